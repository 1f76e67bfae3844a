// ============================================================================
// cck_trace_ram.sv : trace RAM wrapper with gated macro clock
// ============================================================================

module cck_trace_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // Macro clock
  cck_clock_gate u_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  // Macro
  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
