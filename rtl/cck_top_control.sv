// ============================================================================
// cck_top_control.sv : registers, held error record and reads
// ============================================================================

module cck_top_control
  import cck_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Packet at the merge stage
  input  logic                   config_valid,
  input  logic                   config_write,
  input  logic [CFG_ADDR_W-1:0]  config_address,
  input  logic [DATA_W-1:0]      config_payload,

  // Error of the cycle
  input  logic                   error,
  input  logic [RECORD_W-1:0]    record,

  // Register state
  output logic                   enable,
  output logic [TAG_W-1:0]       window,
  output logic                   held,

  // Read answer of the cycle
  output logic                   read_valid,
  output logic [DATA_W-1:0]      read_data
);

  logic                 write_ctrl;
  logic                 write_window;
  logic                 clear;
  logic                 hold;
  logic                 record_clk;
  logic [RECORD_W-1:0]  held_record_q;
  logic [RECORD_W-1:0]  held_record;

  // ==========================================================================
  // Writes
  // ==========================================================================

  assign write_ctrl   = config_valid & config_write & (config_address == R_CTRL);
  assign write_window = config_valid & config_write & (config_address == R_WINDOW);
  assign clear        = write_ctrl & config_payload[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b1;
      window <= '0;
    end
    else begin
      if (write_ctrl) begin
        enable <= config_payload[0];
      end
      if (write_window) begin
        window <= config_payload[TAG_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Held first error
  // ==========================================================================

  // The clear acts before the verdicts of its own cycle, so an error in the
  // clear's cycle is held at once.
  assign hold = error & (clear | ~held);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= 1'b0;
    end
    else begin
      held <= hold | (held & ~clear);
    end
  end

  cck_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (hold),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    held_record_q <= record;
  end

  assign held_record = held_record_q & {RECORD_W{held}};

  // ==========================================================================
  // Reads
  // ==========================================================================

  logic [DATA_W-1:0] ctrl_value;
  logic [DATA_W-1:0] window_value;
  logic [DATA_W-1:0] error_low_value;
  logic [DATA_W-1:0] error_high_value;

  assign ctrl_value       = {63'b0, enable};
  assign window_value     = {{(DATA_W-TAG_W){1'b0}}, window};
  assign error_low_value  = held_record[63:0];
  assign error_high_value = {held, 3'b0, held_record[RECORD_W-1:64]};

  assign read_valid = config_valid & ~config_write;

  always_comb begin
    read_data = '0;
    read_data = read_data | (ctrl_value & {DATA_W{config_address == R_CTRL}});
    read_data = read_data | (window_value & {DATA_W{config_address == R_WINDOW}});
    read_data = read_data | (config_payload & {DATA_W{(config_address == R_TRACE_STATUS) | (config_address == R_TRACE_DATA)}});
    read_data = read_data | (error_low_value & {DATA_W{config_address == R_ERROR_LOW}});
    read_data = read_data | (error_high_value & {DATA_W{config_address == R_ERROR_HIGH}});
    read_data = read_data & {DATA_W{read_valid}};
  end

endmodule
