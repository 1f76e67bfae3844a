// ============================================================================
// cck_ingress.sv : ingress partition, checks and seen table
// ============================================================================

module cck_ingress
  import cck_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  // West event streams
  input  logic [SLICES-1:0]         ev_st_valid,
  input  logic [2*SLICES-1:0]       ev_st_type,
  input  logic [3*SLICES-1:0]       ev_st_agent,
  input  logic [34*SLICES-1:0]      ev_st_line,
  input  logic [64*SLICES-1:0]      ev_st_data,
  input  logic [SLICES-1:0]         ev_ld_valid,
  input  logic [2*SLICES-1:0]       ev_ld_type,
  input  logic [3*SLICES-1:0]       ev_ld_agent,
  input  logic [34*SLICES-1:0]      ev_ld_line,
  input  logic [64*SLICES-1:0]      ev_ld_data,
  input  logic [TS_W-1:0]           ev_timestamp,

  // To the banks
  output logic [4*SLICES-1:0]       bk_st_verdict,
  output logic [3*SLICES-1:0]       bk_st_writer,
  output logic [SEQ_W*SLICES-1:0]   bk_st_seq,
  output logic [INDEX_W*SLICES-1:0] bk_st_index,
  output logic [3*SLICES-1:0]       bk_ld_verdict,
  output logic [3*SLICES-1:0]       bk_ld_agent,
  output logic [TAG_W*SLICES-1:0]   bk_ld_tag,
  output logic [INDEX_W*SLICES-1:0] bk_ld_index,
  output logic [3*SLICES-1:0]       bk_ld_writer,
  output logic [SEQ_W*SLICES-1:0]   bk_ld_seq,
  output logic [ROW_W*SLICES-1:0]   bk_ld_row,
  output logic [DIAG_W*SLICES-1:0]  bk_diag,

  // To the top
  output logic                      tp_cfg_valid,
  output logic                      tp_cfg_write,
  output logic [CFG_ADDR_W-1:0]     tp_cfg_address,
  output logic [CFG_WDATA_W-1:0]    tp_cfg_wdata,
  output logic [DATA_W-1:0]         tp_cfg_rdata,
  output logic                      tp_err_valid,
  output logic [2:0]                tp_err_slot,
  output logic [3:0]                tp_err_verdict,
  output logic [AGENT_W-1:0]        tp_err_agent,
  output logic [LINE_W-1:0]         tp_err_line,
  output logic [DATA_W-1:0]         tp_err_data,
  output logic [TS_W-1:0]           tp_timestamp,

  // From the top
  input  logic                      ig_enable,
  input  logic [TAG_W-1:0]          ig_window,
  input  logic                      ig_freeze
);

  localparam int SLOTS = 2 * SLICES;

  // Scan chains are inserted by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // E1: west input flops
  // ==========================================================================

  logic [SLICES-1:0]         st_valid_e1;
  logic [2*SLICES-1:0]       st_type_e1;
  logic [3*SLICES-1:0]       st_agent_e1;
  logic [34*SLICES-1:0]      st_line_e1;
  logic [64*SLICES-1:0]      st_data_e1;
  logic [SLICES-1:0]         ld_valid_e1;
  logic [2*SLICES-1:0]       ld_type_e1;
  logic [3*SLICES-1:0]       ld_agent_e1;
  logic [34*SLICES-1:0]      ld_line_e1;
  logic [64*SLICES-1:0]      ld_data_e1;
  logic [TS_W-1:0]           timestamp_e1;
  logic                      enable_q;
  logic [TAG_W-1:0]          window_q;
  logic                      freeze_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_valid_e1 <= '0;
      ld_valid_e1 <= '0;
      enable_q    <= 1'b1;
      window_q    <= '0;
      freeze_q    <= 1'b0;
    end
    else begin
      st_valid_e1 <= ev_st_valid;
      ld_valid_e1 <= ev_ld_valid;
      enable_q    <= ig_enable;
      window_q    <= ig_window;
      freeze_q    <= ig_freeze;
    end
  end

  always_ff @(posedge clk) begin
    st_type_e1   <= ev_st_type;
    st_agent_e1  <= ev_st_agent;
    st_line_e1   <= ev_st_line;
    st_data_e1   <= ev_st_data;
    ld_type_e1   <= ev_ld_type;
    ld_agent_e1  <= ev_ld_agent;
    ld_line_e1   <= ev_ld_line;
    ld_data_e1   <= ev_ld_data;
    timestamp_e1 <= ev_timestamp;
  end

  // ==========================================================================
  // E2: checks
  // ==========================================================================

  // Slots 0 to 3 are the stores of slices 0 to 3, slots 4 to 7 the loads
  logic [SLOTS-1:0]              slot_valid;
  logic [SLOTS-1:0][1:0]         slot_type;
  logic [SLOTS-1:0][AGENT_W-1:0] slot_agent;
  logic [SLOTS-1:0][LINE_W-1:0]  slot_line;
  logic [SLOTS-1:0][DATA_W-1:0]  slot_data;

  logic [SLOTS-1:0][3:0]         verdict_p1;
  logic [SLOTS-1:0]              update_p1;
  logic [SLOTS-1:0]              trace_p1;
  logic [SLOTS-1:0]              config_write_p1;
  logic [SLOTS-1:0][AGENT_W-1:0] agent_p1;
  logic [SLOTS-1:0][LINE_W-1:0]  line_p1;
  logic [SLOTS-1:0][DATA_W-1:0]  data_p1;

  assign slot_valid = {ld_valid_e1, st_valid_e1};
  assign slot_type  = {ld_type_e1, st_type_e1};
  assign slot_agent = {ld_agent_e1, st_agent_e1};
  assign slot_line  = {ld_line_e1, st_line_e1};
  assign slot_data  = {ld_data_e1, st_data_e1};

  for (genvar k = 0; k < SLOTS; k++) begin : g_check
    cck_ingress_check u_check (
      .valid         (slot_valid[k]),
      .kind          (slot_type[k]),
      .agent         (slot_agent[k]),
      .line          (slot_line[k]),
      .data          (slot_data[k]),
      .is_store      (1'(k < SLICES)),
      .config_stream (1'(k == 0)),
      .slice         (2'(k % SLICES)),
      .enable        (enable_q),
      .window        (window_q),
      .verdict       (verdict_p1[k]),
      .seen_update   (update_p1[k]),
      .trace_write   (trace_p1[k]),
      .config_write  (config_write_p1[k]),
      .agent_out     (agent_p1[k]),
      .line_out      (line_p1[k]),
      .data_out      (data_p1[k])
    );
  end

  logic [SLOTS-1:0][3:0]         verdict_e2;
  logic [SLOTS-1:0]              update_e2;
  logic [SLICES-1:0]             trace_e2;
  logic                          config_write_e2;
  logic [SLOTS-1:0][AGENT_W-1:0] agent_e2;
  logic [SLOTS-1:0][LINE_W-1:0]  line_e2;
  logic [SLOTS-1:0][DATA_W-1:0]  data_e2;
  logic [TS_W-1:0]               timestamp_e2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_e2 <= '0;
      update_e2  <= '0;
      trace_e2   <= '0;
    end
    else begin
      verdict_e2 <= verdict_p1;
      update_e2  <= update_p1;
      trace_e2   <= trace_p1[SLICES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    config_write_e2 <= config_write_p1[0];
    agent_e2        <= agent_p1;
    line_e2         <= line_p1;
    data_e2         <= data_p1;
    timestamp_e2    <= timestamp_e1;
  end

  // ==========================================================================
  // E3: diagonal, store sequence, trace access
  // ==========================================================================

  logic [SLICES-1:0][AGENT_W-1:0] st_writer;
  logic [SLICES-1:0][SEQ_W-1:0]   st_seq;
  logic [SLICES-1:0][AGENT_W-1:0] ld_agent;
  logic [SLICES-1:0][AGENT_W-1:0] ld_writer;
  logic [SLICES-1:0][SEQ_W-1:0]   ld_seq;
  logic [SLICES-1:0]              st_accept;
  logic [SLICES-1:0][ROW_W-1:0]   ld_row;
  logic [DIAG_W-1:0]              diag;

  // The seen table decodes its fields one stage early. Store fields are
  // taken before the valid mask, off the critical path, and every use of
  // them is qualified by the store's update flag.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      st_writer[s] = slot_agent[s];
      st_seq[s]    = slot_data[s][60:47];
      ld_agent[s]  = agent_p1[SLICES+s];
      ld_writer[s] = data_p1[SLICES+s][63:61];
      ld_seq[s]    = data_p1[SLICES+s][60:47];
    end
  end

  cck_ingress_seen u_seen (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .st_writer (st_writer),
    .st_seq    (st_seq),
    .ld_agent  (ld_agent),
    .ld_writer (ld_writer),
    .ld_seq    (ld_seq),
    .st_update (update_e2[SLICES-1:0]),
    .ld_update (update_e2[SLOTS-1:SLICES]),
    .st_accept (st_accept),
    .ld_row    (ld_row),
    .diag      (diag)
  );

  // Store verdicts complete
  logic [SLOTS-1:0][3:0] verdict_p2;

  always_comb begin
    verdict_p2 = verdict_e2;
    for (int s = 0; s < SLICES; s++) begin
      if ((verdict_e2[s] == V_PASS) & ~st_accept[s]) begin
        verdict_p2[s] = V_SEQUENCE;
      end
    end
  end

  // Configuration packet and trace
  logic                   config_e2;
  logic                   query;
  logic                   query_entry;
  logic [CFG_ADDR_W-1:0]  config_address_e2;
  logic [DATA_W-1:0]      answer;

  assign config_e2         = verdict_e2[0] == V_CONFIG;
  assign config_address_e2 = data_e2[0][55:48];
  assign query_entry       = config_address_e2 == R_TRACE_DATA;
  assign query             = config_e2 & ~config_write_e2 & (query_entry | (config_address_e2 == R_TRACE_STATUS));

  cck_ingress_trace u_trace (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .freeze        (freeze_q),
    .write_request (trace_e2),
    .write_data    (data_e2[SLICES-1:0]),
    .query         (query),
    .query_entry   (query_entry),
    .query_slice   (data_e2[0][9:8]),
    .query_index   (data_e2[0][7:0]),
    .answer        (answer)
  );

  // Lowest load error, already final here
  logic [SLICES-1:0]      load_error;
  logic [SLICES-1:0]      load_first;
  logic                   load_error_any;
  logic [2:0]             load_error_slot;
  logic [3:0]             load_error_verdict;
  logic [AGENT_W-1:0]     load_error_agent;
  logic [LINE_W-1:0]      load_error_line;
  logic [DATA_W-1:0]      load_error_data;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      load_error[s] = is_error(verdict_e2[SLICES+s]);
    end
    load_first         = load_error & ~(load_error - 1'b1);
    load_error_any     = |load_error;
    load_error_slot    = '0;
    load_error_verdict = '0;
    load_error_agent   = '0;
    load_error_line    = '0;
    load_error_data    = '0;
    for (int s = 0; s < SLICES; s++) begin
      load_error_slot    = load_error_slot | (3'(SLICES + s) & {3{load_first[s]}});
      load_error_verdict = load_error_verdict | (verdict_e2[SLICES+s] & {4{load_first[s]}});
      load_error_agent   = load_error_agent | (agent_e2[SLICES+s] & {AGENT_W{load_first[s]}});
      load_error_line    = load_error_line | (line_e2[SLICES+s] & {LINE_W{load_first[s]}});
      load_error_data    = load_error_data | (data_e2[SLICES+s] & {DATA_W{load_first[s]}});
    end
  end

  // Third-stage flops
  logic [SLOTS-1:0][3:0]          verdict_e3;
  logic                           config_e3;
  logic                           config_write_e3;
  logic [SLICES-1:0][AGENT_W-1:0] st_agent_e3;
  logic [SLICES-1:0][LINE_W-1:0]  st_line_e3;
  logic [SLICES-1:0][DATA_W-1:0]  st_data_e3;
  logic [SLICES-1:0][AGENT_W-1:0] ld_agent_e3;
  logic [SLICES-1:0][31:0]        ld_line_e3;
  logic [SLICES-1:0][16:0]        ld_word_e3;
  logic                           load_error_e3;
  logic [2:0]                     load_error_slot_e3;
  logic [3:0]                     load_error_verdict_e3;
  logic [AGENT_W-1:0]             load_error_agent_e3;
  logic [LINE_W-1:0]              load_error_line_e3;
  logic [DATA_W-1:0]              load_error_data_e3;
  logic [TS_W-1:0]                timestamp_e3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_e3    <= '0;
      config_e3     <= 1'b0;
      load_error_e3 <= 1'b0;
    end
    else begin
      verdict_e3    <= verdict_p2;
      config_e3     <= config_e2;
      load_error_e3 <= load_error_any;
    end
  end

  always_ff @(posedge clk) begin
    config_write_e3 <= config_write_e2;
    for (int s = 0; s < SLICES; s++) begin
      st_agent_e3[s] <= agent_e2[s];
      st_line_e3[s]  <= line_e2[s];
      st_data_e3[s]  <= data_e2[s];
      ld_agent_e3[s] <= agent_e2[SLICES+s];
      ld_line_e3[s]  <= line_e2[SLICES+s][33:2];
      ld_word_e3[s]  <= data_e2[SLICES+s][63:47];
    end
    load_error_slot_e3    <= load_error_slot;
    load_error_verdict_e3 <= load_error_verdict;
    load_error_agent_e3   <= load_error_agent;
    load_error_line_e3    <= load_error_line;
    load_error_data_e3    <= load_error_data;
    timestamp_e3          <= timestamp_e2;
  end

  // ==========================================================================
  // E4: station in the middle of the strip
  // ==========================================================================

  // Lowest erroring slot decided here: a store error, else the load's
  logic [SLICES-1:0]  store_error;
  logic [SLICES-1:0]  store_first;
  logic               error_p3;
  logic [2:0]         error_slot_p3;
  logic [3:0]         error_verdict_p3;
  logic [AGENT_W-1:0] error_agent_p3;
  logic [LINE_W-1:0]  error_line_p3;
  logic [DATA_W-1:0]  error_data_p3;
  logic               take_load;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      store_error[s] = is_error(verdict_e3[s]);
    end
    store_first      = store_error & ~(store_error - 1'b1);
    take_load        = ~|store_error & load_error_e3;
    error_p3         = |store_error | load_error_e3;
    error_slot_p3    = load_error_slot_e3 & {3{take_load}};
    error_verdict_p3 = load_error_verdict_e3 & {4{take_load}};
    error_agent_p3   = load_error_agent_e3 & {AGENT_W{take_load}};
    error_line_p3    = load_error_line_e3 & {LINE_W{take_load}};
    error_data_p3    = load_error_data_e3 & {DATA_W{take_load}};
    for (int s = 0; s < SLICES; s++) begin
      error_slot_p3    = error_slot_p3 | (3'(s) & {3{store_first[s]}});
      error_verdict_p3 = error_verdict_p3 | (verdict_e3[s] & {4{store_first[s]}});
      error_agent_p3   = error_agent_p3 | (st_agent_e3[s] & {AGENT_W{store_first[s]}});
      error_line_p3    = error_line_p3 | (st_line_e3[s] & {LINE_W{store_first[s]}});
      error_data_p3    = error_data_p3 | (st_data_e3[s] & {DATA_W{store_first[s]}});
    end
  end

  logic [SLICES-1:0][3:0]         st_verdict_e4;
  logic [SLICES-1:0][AGENT_W-1:0] st_writer_e4;
  logic [SLICES-1:0][SEQ_W-1:0]   st_seq_e4;
  logic [SLICES-1:0][INDEX_W-1:0] st_index_e4;
  logic [SLICES-1:0][3:0]         ld_verdict_e4;
  logic [SLICES-1:0][AGENT_W-1:0] ld_agent_e4;
  logic [SLICES-1:0][TAG_W-1:0]   ld_tag_e4;
  logic [SLICES-1:0][INDEX_W-1:0] ld_index_e4;
  logic [SLICES-1:0][AGENT_W-1:0] ld_writer_e4;
  logic [SLICES-1:0][SEQ_W-1:0]   ld_seq_e4;
  logic [SLICES-1:0][ROW_W-1:0]   ld_row_e4;
  logic [DIAG_W-1:0]              diag_e4;
  logic                           config_e4;
  logic                           config_write_e4;
  logic [CFG_ADDR_W-1:0]          config_address_e4;
  logic [CFG_WDATA_W-1:0]         config_wdata_e4;
  logic [DATA_W-1:0]              config_rdata_e4;
  logic                           error_e4;
  logic [2:0]                     error_slot_e4;
  logic [3:0]                     error_verdict_e4;
  logic [AGENT_W-1:0]             error_agent_e4;
  logic [LINE_W-1:0]              error_line_e4;
  logic [DATA_W-1:0]              error_data_e4;
  logic [TS_W-1:0]                timestamp_e4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_verdict_e4 <= '0;
      ld_verdict_e4 <= '0;
      config_e4     <= 1'b0;
      error_e4      <= 1'b0;
    end
    else begin
      st_verdict_e4 <= verdict_e3[SLICES-1:0];
      ld_verdict_e4 <= verdict_e3[SLOTS-1:SLICES];
      config_e4     <= config_e3;
      error_e4      <= error_p3;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      st_writer_e4[s] <= st_data_e3[s][63:61];
      st_seq_e4[s]    <= st_data_e3[s][60:47];
      st_index_e4[s]  <= st_line_e3[s][8:2];
      ld_agent_e4[s]  <= ld_agent_e3[s];
      ld_tag_e4[s]    <= ld_line_e3[s][31:7];
      ld_index_e4[s]  <= ld_line_e3[s][6:0];
      ld_writer_e4[s] <= ld_word_e3[s][16:14];
      ld_seq_e4[s]    <= ld_word_e3[s][13:0];
    end
    ld_row_e4         <= ld_row;
    diag_e4           <= diag;
    config_write_e4   <= config_write_e3 & config_e3;
    config_address_e4 <= st_data_e3[0][55:48] & {CFG_ADDR_W{config_e3}};
    config_wdata_e4   <= st_data_e3[0][47:0] & {CFG_WDATA_W{config_e3}};
    config_rdata_e4   <= answer;
    error_slot_e4     <= error_slot_p3;
    error_verdict_e4  <= error_verdict_p3;
    error_agent_e4    <= error_agent_p3;
    error_line_e4     <= error_line_p3;
    error_data_e4     <= error_data_p3;
    timestamp_e4      <= timestamp_e3;
  end

  // ==========================================================================
  // E5: output flops, one set in each bank's band
  // ==========================================================================

  // Load verdicts from the ingress never exceed ADDRESS, so three bits of
  // each carry them to its bank
  logic [3*SLICES-1:0] ld_code_e4;

  for (genvar s = 0; s < SLICES; s++) begin : g_load_code
    assign ld_code_e4[3*s +: 3] = ld_verdict_e4[s][2:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bk_st_verdict <= '0;
      bk_ld_verdict <= '0;
      tp_cfg_valid  <= 1'b0;
      tp_err_valid  <= 1'b0;
    end
    else begin
      bk_st_verdict <= st_verdict_e4;
      bk_ld_verdict <= ld_code_e4;
      tp_cfg_valid  <= config_e4;
      tp_err_valid  <= error_e4;
    end
  end

  always_ff @(posedge clk) begin
    bk_st_writer   <= st_writer_e4;
    bk_st_seq      <= st_seq_e4;
    bk_st_index    <= st_index_e4;
    bk_ld_agent    <= ld_agent_e4;
    bk_ld_tag      <= ld_tag_e4;
    bk_ld_index    <= ld_index_e4;
    bk_ld_writer   <= ld_writer_e4;
    bk_ld_seq      <= ld_seq_e4;
    bk_ld_row      <= ld_row_e4;
    tp_cfg_write   <= config_write_e4;
    tp_cfg_address <= config_address_e4;
    tp_cfg_wdata   <= config_wdata_e4;
    tp_cfg_rdata   <= config_rdata_e4;
    tp_err_slot    <= error_slot_e4;
    tp_err_verdict <= error_verdict_e4;
    tp_err_agent   <= error_agent_e4;
    tp_err_line    <= error_line_e4;
    tp_err_data    <= error_data_e4;
    tp_timestamp   <= timestamp_e4;
  end

  // Each bank has its own copy of the diagonal, placed in its band. The keep
  // stops synthesis from merging the four copies into one.
  for (genvar b = 0; b < SLICES; b++) begin : g_diag
    (* keep *)
    always_ff @(posedge clk) begin
      bk_diag[b*DIAG_W+:DIAG_W] <= diag_e4;
    end
  end

endmodule
