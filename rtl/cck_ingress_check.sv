// ============================================================================
// cck_ingress_check.sv : type, CRC, address, window and writer checks
// ============================================================================

module cck_ingress_check
  import cck_pkg::*;
(
  // Event as registered at the west pins
  input  logic               valid,
  input  logic [1:0]         kind,
  input  logic [AGENT_W-1:0] agent,
  input  logic [LINE_W-1:0]  line,
  input  logic [DATA_W-1:0]  data,

  // Stream identity, tied off by the parent
  input  logic               is_store,
  input  logic               config_stream,
  input  logic [1:0]         slice,

  // Configuration
  input  logic               enable,
  input  logic [TAG_W-1:0]   window,

  // Results
  output logic [3:0]         verdict,
  output logic               seen_update,
  output logic               trace_write,
  output logic               config_write,
  output logic [AGENT_W-1:0] agent_out,
  output logic [LINE_W-1:0]  line_out,
  output logic [DATA_W-1:0]  data_out
);

  logic is_data;
  logic is_config;
  logic type_bad;
  logic crc_good;
  logic address_good;
  logic tracked;
  logic writer_good;
  logic enabled_data;

  // Type
  assign is_data   = kind == T_DATA;
  assign is_config = config_stream & ((kind == T_CFG_WRITE) | (kind == T_CFG_READ));
  assign type_bad  = ~is_data & ~is_config;

  // Word checks
  assign crc_good     = signature_crc(data[63:16]) == data[15:0];
  assign address_good = (data[46:16] == line[30:0]) & (line[1:0] == slice);
  assign tracked      = (line[33:9] == window) & ({1'b0, line[8:2]} < 8'(BANK_LINES));
  assign writer_good  = data[63:61] == agent;

  // Verdict by priority
  always_comb begin
    if (!valid) begin
      verdict = V_NONE;
    end
    else if (type_bad) begin
      verdict = V_TYPE;
    end
    else if (is_config) begin
      verdict = V_CONFIG;
    end
    else if (!enable) begin
      verdict = V_NONE;
    end
    else if (!crc_good) begin
      verdict = V_CRC;
    end
    else if (!address_good) begin
      verdict = V_ADDRESS;
    end
    else if (!tracked) begin
      verdict = V_UNTRACKED;
    end
    else if (is_store & !writer_good) begin
      verdict = V_WRITER;
    end
    else begin
      verdict = V_PASS;
    end
  end

  // Side effects
  assign enabled_data = valid & is_data & enable;
  assign seen_update  = enabled_data & crc_good & (~is_store | writer_good);
  assign trace_write  = enabled_data & is_store;
  assign config_write = kind == T_CFG_WRITE;

  // Empty slots travel as zero so that no unknown reaches a select
  assign agent_out = agent & {AGENT_W{valid}};
  assign line_out  = line & {LINE_W{valid}};
  assign data_out  = data & {DATA_W{valid}};

endmodule
