// ============================================================================
// fakeram_256x64.v : behavioural model of the trace RAM macro
// ============================================================================

module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input             clk;
  input             ce_in;
  input             we_in;
  input      [7:0]  addr_in;
  input      [63:0] wd_in;
  output reg [63:0] rd_out;

  // Contents power up unknown
  reg [63:0] mem [0:255];

  // One access per edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
