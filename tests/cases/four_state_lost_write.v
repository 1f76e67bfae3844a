// ============================================================================
// four_state_lost_write.v : register file model that drops every write
// ============================================================================

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,

  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // Contents stay unknown, so a load of a written line reads X
  reg [63:0] mem [0:127];
  reg [63:0] read_data;

  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= mem[raddr_in];
    end
  end

  assign rdata_out = read_data;

endmodule
