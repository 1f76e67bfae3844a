// ============================================================================
// gate_bench_late_verdict.v : routed top with verdict bit 0 one cycle late
// ============================================================================

module cck_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire [3:0]   ev_st_valid,
  input  wire [7:0]   ev_st_type,
  input  wire [11:0]  ev_st_agent,
  input  wire [135:0] ev_st_line,
  input  wire [255:0] ev_st_data,
  input  wire [3:0]   ev_ld_valid,
  input  wire [7:0]   ev_ld_type,
  input  wire [11:0]  ev_ld_agent,
  input  wire [135:0] ev_ld_line,
  input  wire [255:0] ev_ld_data,
  input  wire [15:0]  ev_timestamp,
  output wire [31:0]  out_verdict,
  output wire         out_err_valid,
  output wire [123:0] out_err_record,
  output wire         out_cfg_valid,
  output wire [63:0]  out_cfg_data
);

  wire [31:0] routed_verdict;
  reg         late_bit;

  cck_top_routed routed (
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
    .out_verdict    (routed_verdict),
    .out_err_valid  (out_err_valid),
    .out_err_record (out_err_record),
    .out_cfg_valid  (out_cfg_valid),
    .out_cfg_data   (out_cfg_data)
  );

  // Slot 0's PASS code is bit 0 alone
  always @(posedge clk) late_bit <= routed_verdict[0];

  assign out_verdict = {routed_verdict[31:1], late_bit};

endmodule
