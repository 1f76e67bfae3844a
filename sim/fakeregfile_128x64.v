// ============================================================================
// fakeregfile_128x64.v : behavioural model of the 128x64 register file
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

  reg  [63:0] mem [0:127];
  reg  [63:0] read_data;

  // A read and a write of one address at one edge return X in the written
  // bits, whichever port the simulator runs first, so a design that relies
  // on either order fails in four-state simulation.
  realtime    read_time;
  reg  [6:0]  read_address;
  reg  [63:0] read_unknown;
  realtime    write_time;
  reg  [6:0]  write_address;
  reg  [63:0] write_mask;
  realtime    late_time;
  reg  [63:0] late_unknown;
  wire [63:0] unknown;

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time    = $realtime;
      read_address = raddr_in;
      read_unknown = (write_time == $realtime && write_address === raddr_in) ? write_mask : 64'd0;
      read_data   <= mem[raddr_in];
    end
  end

  // Masked write port
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time     = $realtime;
      write_address  = waddr_in;
      write_mask     = wmask_in;
      if (read_time == $realtime && read_address === waddr_in) begin
        late_time    = $realtime;
        late_unknown = wmask_in;
      end
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  assign unknown   = read_unknown | ((late_time == read_time) ? late_unknown : 64'd0);
  assign rdata_out = (read_data & ~unknown) | ({64{1'bx}} & unknown);

endmodule
