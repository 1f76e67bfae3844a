// ============================================================================
// cck_bank_lines.sv : version counters, valid and epoch bits
// ============================================================================

module cck_bank_lines
  import cck_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  store_update,
  input  logic [INDEX_W-1:0]    store_index,
  input  logic [AGENT_W-1:0]    store_writer,
  output logic [VER_W-1:0]      write_version,

  input  logic [BANK_LINES-1:0] load_line,
  output logic [VER_W-1:0]      load_count,
  output logic [AGENTS-1:0]     load_valid
);

  localparam int GROUP_W = 4;
  localparam int GROUP   = 1 << GROUP_W;
  localparam int GROUPS  = (BANK_LINES + GROUP - 1) / GROUP;

  logic [VER_W-1:0]      line_count [BANK_LINES];
  logic [VER_W-1:0]      line_next  [BANK_LINES];
  logic [AGENTS-1:0]     line_valid [BANK_LINES];
  logic [AGENTS-1:0]     writer_hit;

  // Store writer
  for (genvar x = 0; x < AGENTS; x++) begin : g_writer
    assign writer_hit[x] = store_writer == AGENT_W'(x);
  end

  // ==========================================================================
  // Line state
  // ==========================================================================

  // Every line computes its own next state, so a store only selects the line
  // to clock and back-to-back stores stay within one cycle. A line clocks on
  // its own store and on every edge of reset.
  for (genvar i = 0; i < BANK_LINES; i++) begin : g_line
    logic              enable;
    logic              line_clk;
    logic [VER_W-1:0]  count;
    logic [AGENTS-1:0] valid;
    logic [AGENTS-1:0] epoch;
    logic [VER_W-1:0]  next_count;
    logic [AGENTS-1:0] next_valid;
    logic [AGENTS-1:0] next_epoch;
    logic              epoch_bit;
    logic              epoch_turn;

    // Next version
    assign next_count = count + 1'b1;
    assign epoch_bit  = next_count[VER_W-1];
    assign epoch_turn = &count[VER_W-2:0];

    // A turn of the epoch drops every other writer whose field is from the
    // epoch before last, so no valid field falls 2^14 versions behind.
    assign next_valid = writer_hit | (valid & ~({AGENTS{epoch_turn}} & ~(epoch ^ {AGENTS{epoch_bit}})));
    assign next_epoch = (writer_hit & {AGENTS{epoch_bit}}) | (~writer_hit & epoch);

    assign enable = ~reset_n | (store_update & (store_index == INDEX_W'(i)));

    cck_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!reset_n) begin
        count <= '0;
        valid <= '0;
        epoch <= '0;
      end else begin
        count <= next_count;
        valid <= next_valid;
        epoch <= next_epoch;
      end
    end

    assign line_count[i] = count;
    assign line_next[i]  = next_count;
    assign line_valid[i] = valid;
  end

  // ==========================================================================
  // Line reads
  // ==========================================================================

  // The store's new version is selected over two cycles: within its group
  // of lines before the update, and among the groups after it.
  logic [GROUPS-1:0][VER_W-1:0] group_version;
  logic [GROUPS-1:0][VER_W-1:0] group_version_e7;
  logic [GROUP-1:0]             member;
  logic [GROUPS-1:0]            group_select;
  logic [GROUPS-1:0]            group_select_e7;

  for (genvar j = 0; j < GROUP; j++) begin : g_member
    assign member[j] = store_index[GROUP_W-1:0] == GROUP_W'(j);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_select[g] = store_update & (store_index[INDEX_W-1:GROUP_W] == (INDEX_W-GROUP_W)'(g));
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_version[g] = '0;
      for (int j = 0; j < GROUP; j++) begin
        if (GROUP * g + j < BANK_LINES)
          group_version[g] = group_version[g] | ({VER_W{member[j]}} & line_next[GROUP*g+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_version_e7 <= group_version;
    group_select_e7  <= group_select;
  end

  always_comb begin
    write_version = '0;
    for (int g = 0; g < GROUPS; g++)
      write_version = write_version | ({VER_W{group_select_e7[g]}} & group_version_e7[g]);
  end

  // The load selects with its registered one-hot line, which is shallower
  // than a binary mux tree over BANK_LINES entries.
  always_comb begin
    load_count = '0;
    load_valid = '0;
    for (int i = 0; i < BANK_LINES; i++) begin
      load_count = load_count | ({VER_W{load_line[i]}}  & line_count[i]);
      load_valid = load_valid | ({AGENTS{load_line[i]}} & line_valid[i]);
    end
  end

endmodule
