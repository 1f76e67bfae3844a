// ============================================================================
// cck_bank.sv : check bank, one per home slice
// ============================================================================

module cck_bank
  import cck_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  input  logic [3:0]               in_st_verdict,
  input  logic [AGENT_W-1:0]       in_st_writer,
  input  logic [SEQ_W-1:0]         in_st_seq,
  input  logic [INDEX_W-1:0]       in_st_index,
  input  logic [2:0]               in_ld_verdict,
  input  logic [AGENT_W-1:0]       in_ld_agent,
  input  logic [TAG_W-1:0]         in_ld_tag,
  input  logic [INDEX_W-1:0]       in_ld_index,
  input  logic [AGENT_W-1:0]       in_ld_writer,
  input  logic [SEQ_W-1:0]         in_ld_seq,
  input  logic [ROW_W-1:0]         in_ld_row,
  input  logic [DIAG_W-1:0]        in_diag,

  output logic [3:0]               vd_st_verdict,
  output logic [3:0]               vd_ld_verdict,
  output logic [AGENT_W-1:0]       vd_ld_agent,
  output logic [TAG_W+INDEX_W-1:0] vd_ld_line,
  output logic [AGENT_W-1:0]       vd_ld_writer,
  output logic [SEQ_W-1:0]         vd_ld_seq
);

  localparam int RAMS = AGENTS / 2;

  typedef struct packed {
    logic [AGENT_W-1:0] agent;
    logic [TAG_W-1:0]   tag;
    logic [INDEX_W-1:0] index;
    logic [AGENT_W-1:0] writer;
    logic [SEQ_W-1:0]   seq;
  } load_t;

  // Scan chains are inserted by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // ==========================================================================
  // Input flops (E6)
  // ==========================================================================

  logic [3:0]         store_verdict_e6;
  logic [AGENT_W-1:0] store_writer_e6;
  logic [SEQ_W-1:0]   store_seq_e6;
  logic [INDEX_W-1:0] store_index_e6;
  logic [3:0]         load_verdict_e6;
  load_t              load_e6;
  logic [ROW_W-1:0]   row_e6;
  logic [DIAG_W-1:0]  diag_e6;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_verdict_e6 <= V_NONE;
      load_verdict_e6  <= V_NONE;
    end else begin
      store_verdict_e6 <= in_st_verdict;
      load_verdict_e6  <= {1'b0, in_ld_verdict};
    end
  end

  always_ff @(posedge clk) begin
    store_writer_e6 <= in_st_writer;
    store_seq_e6    <= in_st_seq;
    store_index_e6  <= in_st_index;
    load_e6.agent   <= in_ld_agent;
    load_e6.tag     <= in_ld_tag;
    load_e6.index   <= in_ld_index;
    load_e6.writer  <= in_ld_writer;
    load_e6.seq     <= in_ld_seq;
    row_e6          <= in_ld_row;
    diag_e6         <= in_diag;
  end

  // ==========================================================================
  // Verdict pipeline (E7 to E10)
  // ==========================================================================

  logic       store_update_e6;
  logic       load_valid_e6;
  logic       load_judge_e6;

  logic [3:0] store_verdict_e7;
  logic [3:0] store_verdict_e8;
  logic [3:0] store_verdict_e9;
  logic [3:0] store_verdict_e10;
  logic [3:0] load_verdict_e7;
  logic [3:0] load_verdict_e8;
  logic [3:0] load_verdict_e9;
  logic [3:0] load_verdict_e10;
  logic       load_valid_e7;
  logic       load_valid_e8;
  logic       load_valid_e9;
  logic       load_valid_e10;
  logic       load_judge_e7;
  logic       load_judge_e8;
  logic       load_judge_e9;
  logic       judged_unwritten;
  logic       judged_stale;
  logic       unwritten_e10;
  logic       stale_e10;

  // Stores that update the vector, loads left open by the ingress
  assign store_update_e6 = (store_verdict_e6 == V_PASS) | (store_verdict_e6 == V_SEQUENCE);
  assign load_valid_e6   = load_verdict_e6 != V_NONE;
  assign load_judge_e6   = load_verdict_e6 == V_PASS;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_verdict_e7  <= V_NONE;
      store_verdict_e8  <= V_NONE;
      store_verdict_e9  <= V_NONE;
      store_verdict_e10 <= V_NONE;
      load_verdict_e7   <= V_NONE;
      load_verdict_e8   <= V_NONE;
      load_verdict_e9   <= V_NONE;
      load_verdict_e10  <= V_NONE;
      load_valid_e7     <= 1'b0;
      load_valid_e8     <= 1'b0;
      load_valid_e9     <= 1'b0;
      load_valid_e10    <= 1'b0;
      load_judge_e7     <= 1'b0;
      load_judge_e8     <= 1'b0;
      load_judge_e9     <= 1'b0;
      unwritten_e10     <= 1'b0;
      stale_e10         <= 1'b0;
    end else begin
      store_verdict_e7  <= store_verdict_e6;
      store_verdict_e8  <= store_verdict_e7;
      store_verdict_e9  <= store_verdict_e8;
      store_verdict_e10 <= store_verdict_e9;
      load_verdict_e7   <= load_verdict_e6;
      load_verdict_e8   <= load_verdict_e7;
      load_verdict_e9   <= load_verdict_e8;
      load_verdict_e10  <= load_verdict_e9;
      load_valid_e7     <= load_valid_e6;
      load_valid_e8     <= load_valid_e7;
      load_valid_e9     <= load_valid_e8;
      load_valid_e10    <= load_valid_e9;
      load_judge_e7     <= load_judge_e6;
      load_judge_e8     <= load_judge_e7;
      load_judge_e9     <= load_judge_e8;
      unwritten_e10     <= load_judge_e9 & judged_unwritten;
      stale_e10         <= load_judge_e9 & judged_stale;
    end
  end

  // ==========================================================================
  // Load pipeline (E7 to E10)
  // ==========================================================================

  load_t             load_e7;
  load_t             load_e8;
  load_t             load_e9;
  load_t             load_e10;
  logic [ROW_W-1:0]  row_e7;
  logic [DIAG_W-1:0] diag_e7;
  logic              load_clk_e7;
  logic              load_clk_e8;
  logic              load_clk_e9;
  logic              load_clk_e10;
  logic              judge_clk_e7;
  logic              judge_clk_e8;

  // Load fields, clocked by every load
  cck_clock_gate u_load_gate_e7 (
    .clk       (clk),
    .enable    (load_valid_e6),
    .scan_en   (scan_en),
    .gated_clk (load_clk_e7)
  );

  cck_clock_gate u_load_gate_e8 (
    .clk       (clk),
    .enable    (load_valid_e7),
    .scan_en   (scan_en),
    .gated_clk (load_clk_e8)
  );

  cck_clock_gate u_load_gate_e9 (
    .clk       (clk),
    .enable    (load_valid_e8),
    .scan_en   (scan_en),
    .gated_clk (load_clk_e9)
  );

  cck_clock_gate u_load_gate_e10 (
    .clk       (clk),
    .enable    (load_valid_e9),
    .scan_en   (scan_en),
    .gated_clk (load_clk_e10)
  );

  always_ff @(posedge load_clk_e7)
    load_e7 <= load_e6;

  always_ff @(posedge load_clk_e8)
    load_e8 <= load_e7;

  always_ff @(posedge load_clk_e9)
    load_e9 <= load_e8;

  always_ff @(posedge load_clk_e10)
    load_e10 <= load_e9;

  // Row and diagonal, clocked by loads the bank judges
  cck_clock_gate u_judge_gate_e7 (
    .clk       (clk),
    .enable    (load_judge_e6),
    .scan_en   (scan_en),
    .gated_clk (judge_clk_e7)
  );

  cck_clock_gate u_judge_gate_e8 (
    .clk       (clk),
    .enable    (load_judge_e7),
    .scan_en   (scan_en),
    .gated_clk (judge_clk_e8)
  );

  // Load line decoded ahead of the line read
  logic [BANK_LINES-1:0] load_line_e6;
  logic [BANK_LINES-1:0] load_line_e7;

  for (genvar i = 0; i < BANK_LINES; i++) begin : g_load_line
    assign load_line_e6[i] = load_e6.index == INDEX_W'(i);
  end

  always_ff @(posedge judge_clk_e7) begin
    row_e7       <= row_e6;
    diag_e7      <= diag_e6;
    load_line_e7 <= load_line_e6;
  end

  // ==========================================================================
  // Line state (store update at E7, load read for E8)
  // ==========================================================================

  logic [VER_W-1:0]  write_version_e7;
  logic [VER_W-1:0]  line_count;
  logic [AGENTS-1:0] line_valid;

  cck_bank_lines u_lines (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .store_update  (store_update_e6),
    .store_index   (store_index_e6),
    .store_writer  (store_writer_e6),
    .write_version (write_version_e7),
    .load_line     (load_line_e7),
    .load_count    (line_count),
    .load_valid    (line_valid)
  );

  // ==========================================================================
  // Field writes in flight (E7, E8)
  // ==========================================================================

  logic [AGENTS-1:0]  write_select_e6;
  logic [AGENTS-1:0]  write_select_e7;
  logic [AGENTS-1:0]  write_select_e8;
  logic [INDEX_W-1:0] write_index_e7;
  logic [INDEX_W-1:0] write_index_e8;
  logic [SEQ_W-1:0]   write_seq_e7;
  logic [FIELD_W-1:0] write_field_e7;
  logic [FIELD_W-1:0] write_field_e8;

  for (genvar x = 0; x < AGENTS; x++) begin : g_select
    assign write_select_e6[x] = store_update_e6 & (store_writer_e6 == AGENT_W'(x));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_e7 <= '0;
      write_select_e8 <= '0;
    end else begin
      write_select_e7 <= write_select_e6;
      write_select_e8 <= write_select_e7;
    end
  end

  always_ff @(posedge clk) begin
    write_index_e7 <= store_index_e6;
    write_seq_e7   <= store_seq_e6;
    write_index_e8 <= write_index_e7;
    write_field_e8 <= write_field_e7;
  end

  // Field with the line's new version
  assign write_field_e7 = {write_seq_e7, write_version_e7};

  // ==========================================================================
  // Vector RAMs (read address at E7, write at E8)
  // ==========================================================================

  logic [DATA_W-1:0] write_data;
  logic [DATA_W-1:0] ram_data [RAMS];

  assign write_data = {{(DATA_W-2*FIELD_W){1'b0}}, write_field_e7, write_field_e7};

  cck_vector_ram u_ram0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (load_judge_e6),
    .read_address  (load_e6.index),
    .read_data     (ram_data[0]),
    .write_enable  (write_select_e7[0] | write_select_e7[1]),
    .write_address (write_index_e7),
    .write_data    (write_data),
    .write_mask    ({{(DATA_W-2*FIELD_W){1'b0}}, {FIELD_W{write_select_e7[1]}}, {FIELD_W{write_select_e7[0]}}})
  );

  cck_vector_ram u_ram1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (load_judge_e6),
    .read_address  (load_e6.index),
    .read_data     (ram_data[1]),
    .write_enable  (write_select_e7[2] | write_select_e7[3]),
    .write_address (write_index_e7),
    .write_data    (write_data),
    .write_mask    ({{(DATA_W-2*FIELD_W){1'b0}}, {FIELD_W{write_select_e7[3]}}, {FIELD_W{write_select_e7[2]}}})
  );

  cck_vector_ram u_ram2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (load_judge_e6),
    .read_address  (load_e6.index),
    .read_data     (ram_data[2]),
    .write_enable  (write_select_e7[4] | write_select_e7[5]),
    .write_address (write_index_e7),
    .write_data    (write_data),
    .write_mask    ({{(DATA_W-2*FIELD_W){1'b0}}, {FIELD_W{write_select_e7[5]}}, {FIELD_W{write_select_e7[4]}}})
  );

  cck_vector_ram u_ram3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (load_judge_e6),
    .read_address  (load_e6.index),
    .read_data     (ram_data[3]),
    .write_enable  (write_select_e7[6] | write_select_e7[7]),
    .write_address (write_index_e7),
    .write_data    (write_data),
    .write_mask    ({{(DATA_W-2*FIELD_W){1'b0}}, {FIELD_W{write_select_e7[7]}}, {FIELD_W{write_select_e7[6]}}})
  );

  // ==========================================================================
  // Field bypass and vector flops (E8)
  // ==========================================================================

  // The RAM misses the store of the load's own cycle, written at E8, and the
  // store of the cycle before, written on the read edge. Both are taken from
  // the write flops instead, the newer first.
  logic [AGENTS-1:0][FIELD_W-1:0] ram_field;
  logic [AGENTS-1:0]              recent_hit;
  logic [AGENTS-1:0]              older_hit;
  logic [AGENTS-1:0][FIELD_W-1:0] field_e7;

  for (genvar x = 0; x < AGENTS; x++) begin : g_bypass
    assign ram_field[x]   = ram_data[x/2][FIELD_W*(x%2) +: FIELD_W];
    assign recent_hit[x]  = write_select_e7[x] & (write_index_e7 == load_e7.index);
    assign older_hit[x]   = write_select_e8[x] & (write_index_e8 == load_e7.index);
    assign field_e7[x]    = recent_hit[x] ? write_field_e7 :
                            older_hit[x]  ? write_field_e8 :
                                            ram_field[x];
  end

  logic [ROW_W-1:0]               row_e8;
  logic [DIAG_W-1:0]              diag_e8;
  logic [SEQ_W-1:0]               writer_diag_e8;
  logic [AGENTS-1:0]              writer_e8;
  logic [VER_W-1:0]               count_e8;
  logic [AGENTS-1:0]              valid_e8;
  logic [AGENTS-1:0][FIELD_W-1:0] field_e8;

  always_ff @(posedge judge_clk_e8) begin
    row_e8         <= row_e7;
    diag_e8        <= diag_e7;
    writer_diag_e8 <= diag_e7[SEQ_W*load_e7.writer +: SEQ_W];
    writer_e8      <= AGENTS'(1) << load_e7.writer;
    count_e8       <= line_count;
    valid_e8       <= line_valid;
    field_e8       <= field_e7;
  end

  // ==========================================================================
  // Judgement (E9, E10)
  // ==========================================================================

  cck_bank_judge u_judge (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (load_judge_e8),
    .agent       (load_e8.agent),
    .writer      (writer_e8),
    .load_seq    (load_e8.seq),
    .writer_diag (writer_diag_e8),
    .count       (count_e8),
    .valid       (valid_e8),
    .fields      (field_e8),
    .row         (row_e8),
    .diag        (diag_e8),
    .unwritten   (judged_unwritten),
    .stale       (judged_stale)
  );

  // ==========================================================================
  // Output flops (E11)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_st_verdict <= V_NONE;
      vd_ld_verdict <= V_NONE;
    end else begin
      vd_st_verdict <= store_verdict_e10;
      vd_ld_verdict <= unwritten_e10 ? V_UNWRITTEN :
                       stale_e10     ? V_STALE     :
                                       load_verdict_e10;
    end
  end

  // Load fields read zero without a load
  always_ff @(posedge clk) begin
    vd_ld_agent  <= {AGENT_W{load_valid_e10}} & load_e10.agent;
    vd_ld_line   <= {(TAG_W+INDEX_W){load_valid_e10}} & {load_e10.tag, load_e10.index};
    vd_ld_writer <= {AGENT_W{load_valid_e10}} & load_e10.writer;
    vd_ld_seq    <= {SEQ_W{load_valid_e10}} & load_e10.seq;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Ingress verdicts, and indexes of the events that reach the vector.
  // Synthesis reads this block as empty. It is kept there, because dropping
  // it changes the netlist that ABC returns.
  always @(posedge clk) begin
`ifndef SYNTHESIS
    // reset_n powers up at a random value in simulation like any other
    // flop, so the checks also wait for an edge that has reset the bank
    static logic reset_seen = 1'b0;

    reset_seen |= ~reset_n;
    if (reset_n && reset_seen) begin
      assert (store_verdict_e6 <= V_SEQUENCE);
      assert (load_verdict_e6 <= V_ADDRESS && load_verdict_e6 != V_CONFIG);
      assert (!store_update_e6 || int'(store_index_e6) < BANK_LINES);
      assert (!load_judge_e6 || int'(load_e6.index) < BANK_LINES);
    end
`endif
  end

endmodule
