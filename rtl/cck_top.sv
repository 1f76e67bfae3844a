// ============================================================================
// cck_top.sv : checker top, ingress, four banks and merge
// ============================================================================

module cck_top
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

  // East verdicts and read data
  output logic [31:0]               out_verdict,
  output logic                      out_err_valid,
  output logic [RECORD_W-1:0]       out_err_record,
  output logic                      out_cfg_valid,
  output logic [DATA_W-1:0]         out_cfg_data
);

  // Stages from the top's input flops (E6) to the merge inputs (E12)
  localparam int DELAY = 7;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The first flop feeds every partition, which registers it once more, and
  // the second one resets the top's own logic, so all levels leave reset on
  // one edge.
  logic reset_sync;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_sync <= rst_n;
    reset_n    <= reset_sync;
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [4*SLICES-1:0]       bk_st_verdict;
  logic [3*SLICES-1:0]       bk_st_writer;
  logic [SEQ_W*SLICES-1:0]   bk_st_seq;
  logic [INDEX_W*SLICES-1:0] bk_st_index;
  logic [3*SLICES-1:0]       bk_ld_verdict;
  logic [3*SLICES-1:0]       bk_ld_agent;
  logic [TAG_W*SLICES-1:0]   bk_ld_tag;
  logic [INDEX_W*SLICES-1:0] bk_ld_index;
  logic [3*SLICES-1:0]       bk_ld_writer;
  logic [SEQ_W*SLICES-1:0]   bk_ld_seq;
  logic [ROW_W*SLICES-1:0]   bk_ld_row;
  logic [DIAG_W*SLICES-1:0]  bk_diag;

  logic                      tp_cfg_valid;
  logic                      tp_cfg_write;
  logic [CFG_ADDR_W-1:0]     tp_cfg_address;
  logic [CFG_WDATA_W-1:0]    tp_cfg_wdata;
  logic [DATA_W-1:0]         tp_cfg_rdata;
  logic                      tp_err_valid;
  logic [2:0]                tp_err_slot;
  logic [3:0]                tp_err_verdict;
  logic [AGENT_W-1:0]        tp_err_agent;
  logic [LINE_W-1:0]         tp_err_line;
  logic [DATA_W-1:0]         tp_err_data;
  logic [TS_W-1:0]           tp_timestamp;

  logic                      ig_enable;
  logic [TAG_W-1:0]          ig_window;
  logic                      ig_freeze;

  logic [SLICES-1:0][3:0]         vd_st_verdict;
  logic [SLICES-1:0][3:0]         vd_ld_verdict;
  logic [SLICES-1:0][AGENT_W-1:0] vd_ld_agent;
  logic [SLICES-1:0][31:0]        vd_ld_line;
  logic [SLICES-1:0][AGENT_W-1:0] vd_ld_writer;
  logic [SLICES-1:0][SEQ_W-1:0]   vd_ld_seq;

  logic [7:0] scan_ingress;
  logic [7:0] scan_bank3;
  logic [7:0] scan_bank2;
  logic [7:0] scan_bank1;

  cck_ingress u_ingress (
    .clk            (clk),
    .rst_n          (reset_sync),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_ingress),
    .ev_st_valid    (ev_st_valid),
    .ev_st_type     (ev_st_type),
    .ev_st_agent    (ev_st_agent),
    .ev_st_line     (ev_st_line),
    .ev_st_data     (ev_st_data),
    .ev_ld_valid    (ev_ld_valid),
    .ev_ld_type     (ev_ld_type),
    .ev_ld_agent    (ev_ld_agent),
    .ev_ld_line     (ev_ld_line),
    .ev_ld_data     (ev_ld_data),
    .ev_timestamp   (ev_timestamp),
    .bk_st_verdict  (bk_st_verdict),
    .bk_st_writer   (bk_st_writer),
    .bk_st_seq      (bk_st_seq),
    .bk_st_index    (bk_st_index),
    .bk_ld_verdict  (bk_ld_verdict),
    .bk_ld_agent    (bk_ld_agent),
    .bk_ld_tag      (bk_ld_tag),
    .bk_ld_index    (bk_ld_index),
    .bk_ld_writer   (bk_ld_writer),
    .bk_ld_seq      (bk_ld_seq),
    .bk_ld_row      (bk_ld_row),
    .bk_diag        (bk_diag),
    .tp_cfg_valid   (tp_cfg_valid),
    .tp_cfg_write   (tp_cfg_write),
    .tp_cfg_address (tp_cfg_address),
    .tp_cfg_wdata   (tp_cfg_wdata),
    .tp_cfg_rdata   (tp_cfg_rdata),
    .tp_err_valid   (tp_err_valid),
    .tp_err_slot    (tp_err_slot),
    .tp_err_verdict (tp_err_verdict),
    .tp_err_agent   (tp_err_agent),
    .tp_err_line    (tp_err_line),
    .tp_err_data    (tp_err_data),
    .tp_timestamp   (tp_timestamp),
    .ig_enable      (ig_enable),
    .ig_window      (ig_window),
    .ig_freeze      (ig_freeze)
  );

  cck_bank u_bank3 (
    .clk           (clk),
    .rst_n         (reset_sync),
    .scan_en       (scan_en),
    .scan_in       (scan_ingress),
    .scan_out      (scan_bank3),
    .in_st_verdict (bk_st_verdict[3*4+:4]),
    .in_st_writer  (bk_st_writer[3*AGENT_W+:AGENT_W]),
    .in_st_seq     (bk_st_seq[3*SEQ_W+:SEQ_W]),
    .in_st_index   (bk_st_index[3*INDEX_W+:INDEX_W]),
    .in_ld_verdict (bk_ld_verdict[3*3+:3]),
    .in_ld_agent   (bk_ld_agent[3*AGENT_W+:AGENT_W]),
    .in_ld_tag     (bk_ld_tag[3*TAG_W+:TAG_W]),
    .in_ld_index   (bk_ld_index[3*INDEX_W+:INDEX_W]),
    .in_ld_writer  (bk_ld_writer[3*AGENT_W+:AGENT_W]),
    .in_ld_seq     (bk_ld_seq[3*SEQ_W+:SEQ_W]),
    .in_ld_row     (bk_ld_row[3*ROW_W+:ROW_W]),
    .in_diag       (bk_diag[3*DIAG_W+:DIAG_W]),
    .vd_st_verdict (vd_st_verdict[3]),
    .vd_ld_verdict (vd_ld_verdict[3]),
    .vd_ld_agent   (vd_ld_agent[3]),
    .vd_ld_line    (vd_ld_line[3]),
    .vd_ld_writer  (vd_ld_writer[3]),
    .vd_ld_seq     (vd_ld_seq[3])
  );

  cck_bank u_bank2 (
    .clk           (clk),
    .rst_n         (reset_sync),
    .scan_en       (scan_en),
    .scan_in       (scan_bank3),
    .scan_out      (scan_bank2),
    .in_st_verdict (bk_st_verdict[2*4+:4]),
    .in_st_writer  (bk_st_writer[2*AGENT_W+:AGENT_W]),
    .in_st_seq     (bk_st_seq[2*SEQ_W+:SEQ_W]),
    .in_st_index   (bk_st_index[2*INDEX_W+:INDEX_W]),
    .in_ld_verdict (bk_ld_verdict[2*3+:3]),
    .in_ld_agent   (bk_ld_agent[2*AGENT_W+:AGENT_W]),
    .in_ld_tag     (bk_ld_tag[2*TAG_W+:TAG_W]),
    .in_ld_index   (bk_ld_index[2*INDEX_W+:INDEX_W]),
    .in_ld_writer  (bk_ld_writer[2*AGENT_W+:AGENT_W]),
    .in_ld_seq     (bk_ld_seq[2*SEQ_W+:SEQ_W]),
    .in_ld_row     (bk_ld_row[2*ROW_W+:ROW_W]),
    .in_diag       (bk_diag[2*DIAG_W+:DIAG_W]),
    .vd_st_verdict (vd_st_verdict[2]),
    .vd_ld_verdict (vd_ld_verdict[2]),
    .vd_ld_agent   (vd_ld_agent[2]),
    .vd_ld_line    (vd_ld_line[2]),
    .vd_ld_writer  (vd_ld_writer[2]),
    .vd_ld_seq     (vd_ld_seq[2])
  );

  cck_bank u_bank1 (
    .clk           (clk),
    .rst_n         (reset_sync),
    .scan_en       (scan_en),
    .scan_in       (scan_bank2),
    .scan_out      (scan_bank1),
    .in_st_verdict (bk_st_verdict[1*4+:4]),
    .in_st_writer  (bk_st_writer[1*AGENT_W+:AGENT_W]),
    .in_st_seq     (bk_st_seq[1*SEQ_W+:SEQ_W]),
    .in_st_index   (bk_st_index[1*INDEX_W+:INDEX_W]),
    .in_ld_verdict (bk_ld_verdict[1*3+:3]),
    .in_ld_agent   (bk_ld_agent[1*AGENT_W+:AGENT_W]),
    .in_ld_tag     (bk_ld_tag[1*TAG_W+:TAG_W]),
    .in_ld_index   (bk_ld_index[1*INDEX_W+:INDEX_W]),
    .in_ld_writer  (bk_ld_writer[1*AGENT_W+:AGENT_W]),
    .in_ld_seq     (bk_ld_seq[1*SEQ_W+:SEQ_W]),
    .in_ld_row     (bk_ld_row[1*ROW_W+:ROW_W]),
    .in_diag       (bk_diag[1*DIAG_W+:DIAG_W]),
    .vd_st_verdict (vd_st_verdict[1]),
    .vd_ld_verdict (vd_ld_verdict[1]),
    .vd_ld_agent   (vd_ld_agent[1]),
    .vd_ld_line    (vd_ld_line[1]),
    .vd_ld_writer  (vd_ld_writer[1]),
    .vd_ld_seq     (vd_ld_seq[1])
  );

  cck_bank u_bank0 (
    .clk           (clk),
    .rst_n         (reset_sync),
    .scan_en       (scan_en),
    .scan_in       (scan_bank1),
    .scan_out      (scan_out),
    .in_st_verdict (bk_st_verdict[0*4+:4]),
    .in_st_writer  (bk_st_writer[0*AGENT_W+:AGENT_W]),
    .in_st_seq     (bk_st_seq[0*SEQ_W+:SEQ_W]),
    .in_st_index   (bk_st_index[0*INDEX_W+:INDEX_W]),
    .in_ld_verdict (bk_ld_verdict[0*3+:3]),
    .in_ld_agent   (bk_ld_agent[0*AGENT_W+:AGENT_W]),
    .in_ld_tag     (bk_ld_tag[0*TAG_W+:TAG_W]),
    .in_ld_index   (bk_ld_index[0*INDEX_W+:INDEX_W]),
    .in_ld_writer  (bk_ld_writer[0*AGENT_W+:AGENT_W]),
    .in_ld_seq     (bk_ld_seq[0*SEQ_W+:SEQ_W]),
    .in_ld_row     (bk_ld_row[0*ROW_W+:ROW_W]),
    .in_diag       (bk_diag[0*DIAG_W+:DIAG_W]),
    .vd_st_verdict (vd_st_verdict[0]),
    .vd_ld_verdict (vd_ld_verdict[0]),
    .vd_ld_agent   (vd_ld_agent[0]),
    .vd_ld_line    (vd_ld_line[0]),
    .vd_ld_writer  (vd_ld_writer[0]),
    .vd_ld_seq     (vd_ld_seq[0])
  );

  // ==========================================================================
  // E6: input flops on the ingress outputs
  // ==========================================================================

  logic                   tp_cfg_valid_q;
  logic                   tp_cfg_write_q;
  logic [CFG_ADDR_W-1:0]  tp_cfg_address_q;
  logic [CFG_WDATA_W-1:0] tp_cfg_wdata_q;
  logic [DATA_W-1:0]      tp_cfg_rdata_q;
  logic                   tp_err_valid_q;
  logic [2:0]             tp_err_slot_q;
  logic [3:0]             tp_err_verdict_q;
  logic [AGENT_W-1:0]     tp_err_agent_q;
  logic [LINE_W-1:0]      tp_err_line_q;
  logic [DATA_W-1:0]      tp_err_data_q;
  logic [TS_W-1:0]        tp_timestamp_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tp_cfg_valid_q <= 1'b0;
      tp_err_valid_q <= 1'b0;
    end
    else begin
      tp_cfg_valid_q <= tp_cfg_valid;
      tp_err_valid_q <= tp_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    tp_cfg_write_q   <= tp_cfg_write;
    tp_cfg_address_q <= tp_cfg_address;
    tp_cfg_wdata_q   <= tp_cfg_wdata;
    tp_cfg_rdata_q   <= tp_cfg_rdata;
    tp_err_slot_q    <= tp_err_slot;
    tp_err_verdict_q <= tp_err_verdict;
    tp_err_agent_q   <= tp_err_agent;
    tp_err_line_q    <= tp_err_line;
    tp_err_data_q    <= tp_err_data;
    tp_timestamp_q   <= tp_timestamp;
  end

  // ==========================================================================
  // E7 to E12: delay to the bank verdicts
  // ==========================================================================

  // A packet needs its write data or its read answer, never both
  logic [DELAY-1:0]                  config_valid_d;
  logic [DELAY-1:0]                  config_write_d;
  logic [DELAY-1:0][CFG_ADDR_W-1:0]  config_address_d;
  logic [DELAY-1:0][DATA_W-1:0]      config_payload_d;
  logic [DELAY-1:0]                  error_valid_d;
  logic [DELAY-1:0][2:0]             error_slot_d;
  logic [DELAY-1:0][3:0]             error_verdict_d;
  logic [DELAY-1:0][AGENT_W-1:0]     error_agent_d;
  logic [DELAY-1:0][LINE_W-1:0]      error_line_d;
  logic [DELAY-1:0][DATA_W-1:0]      error_data_d;
  logic [DELAY-1:0][TS_W-1:0]        timestamp_d;
  logic [DELAY-1:1]                  config_clk;
  logic [DELAY-1:1]                  error_clk;

  assign config_valid_d[0]   = tp_cfg_valid_q;
  assign config_write_d[0]   = tp_cfg_write_q;
  assign config_address_d[0] = tp_cfg_address_q;
  assign config_payload_d[0] = tp_cfg_write_q ? {{(DATA_W-CFG_WDATA_W){1'b0}}, tp_cfg_wdata_q} : tp_cfg_rdata_q;
  assign error_valid_d[0]    = tp_err_valid_q;
  assign error_slot_d[0]     = tp_err_slot_q;
  assign error_verdict_d[0]  = tp_err_verdict_q;
  assign error_agent_d[0]    = tp_err_agent_q;
  assign error_line_d[0]     = tp_err_line_q;
  assign error_data_d[0]     = tp_err_data_q;
  assign timestamp_d[0]      = tp_timestamp_q;

  // Packet and error words load only behind a valid, on gated clocks
  for (genvar d = 1; d < DELAY; d++) begin : g_delay
    logic                  config_write_q;
    logic [CFG_ADDR_W-1:0] config_address_q;
    logic [DATA_W-1:0]     config_payload_q;
    logic [2:0]            error_slot_q;
    logic [3:0]            error_verdict_q;
    logic [AGENT_W-1:0]    error_agent_q;
    logic [LINE_W-1:0]     error_line_q;
    logic [DATA_W-1:0]     error_data_q;

    cck_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (config_valid_d[d-1]),
      .scan_en   (scan_en),
      .gated_clk (config_clk[d])
    );

    cck_clock_gate u_error_gate (
      .clk       (clk),
      .enable    (error_valid_d[d-1]),
      .scan_en   (scan_en),
      .gated_clk (error_clk[d])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        config_valid_d[d] <= 1'b0;
        error_valid_d[d]  <= 1'b0;
      end
      else begin
        config_valid_d[d] <= config_valid_d[d-1];
        error_valid_d[d]  <= error_valid_d[d-1];
      end
    end

    always_ff @(posedge clk) begin
      timestamp_d[d] <= timestamp_d[d-1];
    end

    always_ff @(posedge config_clk[d]) begin
      config_write_q   <= config_write_d[d-1];
      config_address_q <= config_address_d[d-1];
      config_payload_q <= config_payload_d[d-1];
    end

    always_ff @(posedge error_clk[d]) begin
      error_slot_q    <= error_slot_d[d-1];
      error_verdict_q <= error_verdict_d[d-1];
      error_agent_q   <= error_agent_d[d-1];
      error_line_q    <= error_line_d[d-1];
      error_data_q    <= error_data_d[d-1];
    end

    assign config_write_d[d]   = config_write_q;
    assign config_address_d[d] = config_address_q;
    assign config_payload_d[d] = config_payload_q;
    assign error_slot_d[d]     = error_slot_q;
    assign error_verdict_d[d]  = error_verdict_q;
    assign error_agent_d[d]    = error_agent_q;
    assign error_line_d[d]     = error_line_q;
    assign error_data_d[d]     = error_data_q;
  end

  // ==========================================================================
  // E12: input flops on the bank verdicts
  // ==========================================================================

  logic [SLICES-1:0][3:0]         st_verdict_q;
  logic [SLICES-1:0][3:0]         ld_verdict_q;
  logic [SLICES-1:0][AGENT_W-1:0] ld_agent_q;
  logic [SLICES-1:0][31:0]        ld_line_q;
  logic [SLICES-1:0][AGENT_W-1:0] ld_writer_q;
  logic [SLICES-1:0][SEQ_W-1:0]   ld_seq_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_verdict_q <= '0;
      ld_verdict_q <= '0;
    end
    else begin
      st_verdict_q <= vd_st_verdict;
      ld_verdict_q <= vd_ld_verdict;
    end
  end

  always_ff @(posedge clk) begin
    ld_agent_q  <= vd_ld_agent;
    ld_line_q   <= vd_ld_line;
    ld_writer_q <= vd_ld_writer;
    ld_seq_q    <= vd_ld_seq;
  end

  // ==========================================================================
  // E13: merge
  // ==========================================================================

  logic                error;
  logic [2:0]          error_slot;
  logic [RECORD_W-1:0] record;
  logic                enable;
  logic [TAG_W-1:0]    window;
  logic                held;
  logic                read_valid;
  logic [DATA_W-1:0]   read_data;

  cck_top_record u_record (
    .st_verdict      (st_verdict_q),
    .ld_verdict      (ld_verdict_q),
    .ld_agent        (ld_agent_q),
    .ld_line         (ld_line_q),
    .ld_writer       (ld_writer_q),
    .ld_seq          (ld_seq_q),
    .ingress_slot    (error_slot_d[DELAY-1]),
    .ingress_verdict (error_verdict_d[DELAY-1]),
    .ingress_agent   (error_agent_d[DELAY-1]),
    .ingress_line    (error_line_d[DELAY-1]),
    .ingress_data    (error_data_d[DELAY-1]),
    .timestamp       (timestamp_d[DELAY-1]),
    .error           (error),
    .slot            (error_slot),
    .record          (record)
  );

  cck_top_control u_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .config_valid   (config_valid_d[DELAY-1]),
    .config_write   (config_write_d[DELAY-1]),
    .config_address (config_address_d[DELAY-1]),
    .config_payload (config_payload_d[DELAY-1]),
    .error          (error),
    .record         (record),
    .enable         (enable),
    .window         (window),
    .held           (held),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  // East output flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_verdict    <= '0;
      out_err_valid  <= 1'b0;
      out_err_record <= '0;
      out_cfg_valid  <= 1'b0;
      out_cfg_data   <= '0;
    end
    else begin
      out_verdict    <= {ld_verdict_q, st_verdict_q};
      out_err_valid  <= error;
      out_err_record <= record;
      out_cfg_valid  <= read_valid;
      out_cfg_data   <= read_data;
    end
  end

  // Configuration back to the ingress, one edge after the registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ig_enable <= 1'b1;
      ig_window <= '0;
      ig_freeze <= 1'b0;
    end
    else begin
      ig_enable <= enable;
      ig_window <= window;
      ig_freeze <= held;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifndef SYNTHESIS
  // reset_n powers up at a random value in simulation like any other flop,
  // so the check also waits for an edge that has reset the top
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!reset_n) reset_seen <= 1'b1;

  // An error that is not a bank's STALE or UNWRITTEN is the ingress's lowest
  ingress_error_aligned: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    ~error | (record[120:117] == V_STALE) | (record[120:117] == V_UNWRITTEN) |
      (error_valid_d[DELAY-1] & (error_slot_d[DELAY-1] == error_slot)));
`endif

endmodule
