// ============================================================================
// scan_flush_bench.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_bench;

  // Chain lengths and inversions traced from the netlist
  `include "chains.vh"

  // Mode shift
  localparam real    PERIOD  = 10.0;
  localparam integer PATTERN = 64;
  localparam integer CYCLES  = 2 * PATTERN + MAX_LENGTH + 8;
  localparam integer REPORTS = 4;

  reg                clk     = 1'b0;
  reg                scan_en = 1'b1;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  // Functional inputs are left open: in mode shift every flop takes SI
  `DESIGN dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Alternating bits, then random bits, then ones to push them out. Every bit
  // sent passes every flop, so a short pattern is enough.
  reg [CHAINS-1:0] sent [0:CYCLES-1];
  integer seed = 11;
  integer cycle;
  integer chain;

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle < PATTERN)
          sent[cycle][chain] = (cycle + chain) % 2;
        else if (cycle < 2 * PATTERN)
          sent[cycle][chain] = $random(seed);
        else
          sent[cycle][chain] = 1'b1;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // scan_in changes just after a rising edge and scan_out is read just before
  // the next one, which leaves the lockup latch half a cycle to follow. A bit
  // sent in cycle c therefore leaves a chain of n flops in cycle c + n.
  integer length;
  integer errors   [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer failed = 0;
  reg     expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain]   = 0;
      compared[chain] = 0;
    end

    @(posedge clk);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(PERIOD * 0.1);
      scan_in = sent[cycle];
      #(PERIOD * 0.8);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[32*chain +: 32];
        if (cycle >= length) begin
          expected = sent[cycle - length][chain] ^ INVERSIONS[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= REPORTS)
              $display("scan-flush: chain %0d cycle %0d scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
      end
      @(posedge clk);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d  length %4d  %s  %0d bits compared, %0d wrong",
               chain, LENGTHS[32*chain +: 32], INVERSIONS[chain] ? "inverting    " : "non-inverting",
               compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0) failed = failed + 1;
    end
    if (failed != 0) begin
      $display("SCAN-FLUSH FAIL (%0d of %0d chains)", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN-FLUSH PASS");
    $finish;
  end

endmodule
