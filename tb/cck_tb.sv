// ============================================================================
// cck_tb.sv : self-checking top-level testbench of the checker
// ============================================================================

module cck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cck_pkg::*;
  import cck_model_pkg::*;
  import cck_tb_pkg::*;

  // ==========================================================================
  // Clock, reset and pins
  // ==========================================================================

  real          period_ns;
  logic         clk     = 1'b0;
  logic         rst_n   = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;

  logic [3:0]   ev_st_valid  = '0;
  logic [7:0]   ev_st_type   = '0;
  logic [11:0]  ev_st_agent  = '0;
  logic [135:0] ev_st_line   = '0;
  logic [255:0] ev_st_data   = '0;
  logic [3:0]   ev_ld_valid  = '0;
  logic [7:0]   ev_ld_type   = '0;
  logic [11:0]  ev_ld_agent  = '0;
  logic [135:0] ev_ld_line   = '0;
  logic [255:0] ev_ld_data   = '0;
  logic [15:0]  ev_timestamp = '0;

  wire  [31:0]  out_verdict;
  wire          out_err_valid;
  wire  [123:0] out_err_record;
  wire          out_cfg_valid;
  wire  [63:0]  out_cfg_data;

  cck_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .out_verdict    (out_verdict),
    .out_err_valid  (out_err_valid),
    .out_err_record (out_err_record),
    .out_cfg_valid  (out_cfg_valid),
    .out_cfg_data   (out_cfg_data)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  localparam int MAX_REPORTS = 20;
  localparam int WATCHDOG    = 2000;

  cck_schedule      schedule;
  string        test_name;
  longint       seed;
  int           run_cycles    = 0;
  int           played        = 0;
  int           mismatches    = 0;
  int           checked       = 0;
  int           latency       = -1;
  int           count_from    = 1 << 30;
  int           count_to      = 1 << 30;
  longint       verdict_count = 0;
  int           seen_codes [16];

  function automatic void report(string text);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("MISMATCH %s", text);
  endfunction

  // Compares the east outputs that the receiver samples at edge e
  function automatic void check_outputs(int e);
    expect_t     expected;
    string       where;
    bit          flushed;
    logic [3:0]  got;
    if (e < schedule.check_from) return;

    flushed = 1'b0;
    for (int r = e - 15; r <= e - 3; r++)
      if (schedule.reset_was_low(r)) flushed = 1'b1;
    expected  = '0;
    where = flushed ? "reset" : "idle";
    expected.known     = 8'hFF;
    expected.err_known = 1'b1;
    expected.cfg_known = 1'b1;
    if (!flushed && schedule.expected_at.exists(e)) begin
      expected = schedule.expected_at[e];
      where    = schedule.phase_at[e];
    end

    for (int k = 0; k < 8; k++) begin
      got = out_verdict[4*k +: 4];
      if (!$isunknown(got) && got != V_NONE) seen_codes[got]++;
      if (e >= count_from && e < count_to && !$isunknown(got) && got != V_NONE) verdict_count++;
      checked++;
      if (expected.known[k]) begin
        if (got !== expected.verdict[4*k +: 4])
          report($sformatf("%s edge %0d event cycle %0d slot %0d verdict: expected %s got %s",
                           where, e, e - LATENCY, k, verdict_name(expected.verdict[4*k +: 4]),
                           $isunknown(got) ? "X" : verdict_name(got)));
      end else if (got !== V_PASS && got !== V_STALE && got !== V_UNWRITTEN) begin
        report($sformatf("%s edge %0d slot %0d verdict: expected a load verdict, got %h",
                         where, e, k, got));
      end
    end

    if (out_err_valid !== expected.err_valid && expected.err_known)
      report($sformatf("%s edge %0d out_err_valid: expected %0b got %b", where, e,
                       expected.err_valid, out_err_valid));
    if (out_err_record !== expected.err_record && expected.err_known)
      report($sformatf("%s edge %0d out_err_record: expected %h got %h", where, e,
                       expected.err_record, out_err_record));
    if (out_cfg_valid !== expected.cfg_valid)
      report($sformatf("%s edge %0d out_cfg_valid: expected %0b got %b", where, e,
                       expected.cfg_valid, out_cfg_valid));
    if (out_cfg_data !== expected.cfg_data && expected.cfg_known)
      report($sformatf("%s edge %0d out_cfg_data: expected %h got %h", where, e,
                       expected.cfg_data, out_cfg_data));

    if (schedule.marker_edge >= 0 && e >= schedule.latency_from && latency < 0 && out_verdict !== 32'd0)
      latency = e - schedule.marker_edge;
  endfunction

  // ==========================================================================
  // Playback
  // ==========================================================================

  task automatic drive_pins(int e);
    event_t ev [8];
    for (int k = 0; k < 8; k++) ev[k] = schedule.pin_events[e - 1][k*EVENT_W +: EVENT_W];
    for (int s = 0; s < 4; s++) begin
      ev_st_valid[s]          = ev[s].valid;
      ev_st_type[2*s +: 2]    = ev[s].kind;
      ev_st_agent[3*s +: 3]   = ev[s].agent;
      ev_st_line[34*s +: 34]  = ev[s].line;
      ev_st_data[64*s +: 64]  = ev[s].data;
      ev_ld_valid[s]          = ev[s + 4].valid;
      ev_ld_type[2*s +: 2]    = ev[s + 4].kind;
      ev_ld_agent[3*s +: 3]   = ev[s + 4].agent;
      ev_ld_line[34*s +: 34]  = ev[s + 4].line;
      ev_ld_data[64*s +: 64]  = ev[s + 4].data;
    end
    ev_timestamp = schedule.pin_stamp[e - 1];
    rst_n        = !schedule.pin_reset_low[e - 1];
  endtask

  // Drives the schedule. Called just after a falling edge, so the outputs now are
  // what the receiver samples at the coming rising edge, and the pins driven
  // now are sampled by the checker at that edge.
  task automatic play();
    for (int e = 1; e <= schedule.edge_count; e++) begin
      played = e;
      check_outputs(e);
      if (mismatches >= MAX_REPORTS) break;
      drive_pins(e);
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Figures of the workload, from what the outputs carried
  function automatic void workload_figures();
    int cycles;
    cycles = schedule.traffic_end - schedule.traffic_start;
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE events_per_kcycle %0d", verdict_count * 1000 / cycles);
    $display("FIGURE traffic_start_ns %0d", longint'(period_ns * (real'(schedule.traffic_start) - 0.5)));
    $display("FIGURE traffic_end_ns %0d", longint'(period_ns * (real'(schedule.traffic_end) - 0.5)));
    for (int v = 1; v < 16; v++)
      if (seen_codes[v] > 0) $display("workload verdicts %-10s %0d", verdict_name(v), seen_codes[v]);
  endfunction

  // West pins to east pins, from the marked event to the first verdict out
  function automatic void latency_figure();
    if (latency < 0) begin
      $display("BENCH LATENCY west-to-east not seen");
      report($sformatf("no verdict of the event marked at edge %0d", schedule.marker_edge));
    end else begin
      $display("BENCH LATENCY west-to-east %0d cycles", latency);
      if (latency != LATENCY)
        report($sformatf("latency measured %0d cycles, specified %0d", latency, LATENCY));
    end
  endfunction

  task automatic finish_run();
    if (schedule.marker_edge >= 0) latency_figure();
    $display("FIGURE cycles %0d", schedule.edge_count);
    $display("checked %0d verdict slots, %0d mismatches, %0d model disagreements, %0d open verdicts",
             checked, mismatches, schedule.model_errors, schedule.model.unspecified);
    if (mismatches > 0 || schedule.model_errors > 0)
      $display("BENCH FAIL %s", test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    for (int v = 0; v < 16; v++) seen_codes[v] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    schedule = new(seed);
    if (!schedule.run(test_name)) begin
      $display("unknown test %s", test_name);
      schedule.model_errors++;
    end
    run_cycles = schedule.edge_count;
    if (test_name == "workload") begin
      count_from = schedule.traffic_start + LATENCY;
      count_to   = schedule.traffic_end + LATENCY;
    end

    play();
    if (test_name == "workload") workload_figures();
    finish_run();
  end

  // Stops a run that outlasts its schedule by WATCHDOG cycles
  initial begin
    real limit_ns;
    if (!$value$plusargs("period_ns=%f", limit_ns)) limit_ns = 1.0;
    wait (run_cycles > 0);
    #(limit_ns * (run_cycles + WATCHDOG));
    $display("watchdog: run %s stopped at edge %0d of %0d", test_name, played, run_cycles);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
