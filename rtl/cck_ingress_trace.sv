// ============================================================================
// cck_ingress_trace.sv : store traces, freeze and read-out
// ============================================================================

module cck_ingress_trace
  import cck_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           freeze,

  // Second stage
  input  logic [SLICES-1:0]              write_request,
  input  logic [SLICES-1:0][DATA_W-1:0]  write_data,
  input  logic                           query,
  input  logic                           query_entry,
  input  logic [1:0]                     query_slice,
  input  logic [7:0]                     query_index,

  // Third stage
  output logic [DATA_W-1:0]              answer
);

  logic [SLICES-1:0][7:0]        pointer_q;
  logic [SLICES-1:0]             write;
  logic [SLICES-1:0]             read;
  logic [SLICES-1:0]             access;
  logic [SLICES-1:0][7:0]        address;
  logic [SLICES-1:0][DATA_W-1:0] read_data;
  logic                          serve;
  logic [DATA_W-1:0]             status;

  logic                          query_q;
  logic                          serve_q;
  logic [SLICES-1:0]             slice_q;
  logic [DATA_W-1:0]             status_q;
  logic [DATA_W-1:0]             entry_data;

  // ==========================================================================
  // Accesses at the third-stage edge
  // ==========================================================================

  // The held-error flop blocks writes and enables reads on the same edge, so
  // a RAM never sees a read and a write together.
  assign serve = query & query_entry & freeze;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      write[s]   = write_request[s] & ~freeze;
      read[s]    = serve & (query_slice == 2'(s));
      access[s]  = write[s] | read[s];
      address[s] = read[s] ? query_index : pointer_q[s];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_ram
    cck_trace_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .access     (access[s]),
      .write      (write[s]),
      .address    (address[s]),
      .write_data (write_data[s]),
      .read_data  (read_data[s])
    );
  end

  // Write pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q <= '0;
    end
    else begin
      for (int s = 0; s < SLICES; s++) begin
        pointer_q[s] <= pointer_q[s] + 8'(write[s]);
      end
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  assign status = {freeze, 31'b0, pointer_q[3], pointer_q[2], pointer_q[1], pointer_q[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_q <= 1'b0;
      serve_q <= 1'b0;
    end
    else begin
      query_q <= query;
      serve_q <= serve;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_q[s] <= query_slice == 2'(s);
    end
    status_q <= status;
  end

  // The RAMs keep their contents through reset, so an entry reads back as
  // last written, before a reset too. Only the slice read reaches the answer.
  always_comb begin
    entry_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      entry_data = entry_data | (read_data[s] & {DATA_W{slice_q[s]}});
    end
  end

  assign answer = (entry_data & {DATA_W{serve_q}}) | (status_q & {DATA_W{query_q & ~serve_q}});

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifndef SYNTHESIS
  // reset_n powers up at a random value in simulation like any other flop,
  // so the check also waits for an edge that has reset the freeze flop
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!reset_n) reset_seen <= 1'b1;

  for (genvar s = 0; s < SLICES; s++) begin : g_check
    one_access: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      ~(write[s] & read[s]));
  end
`endif

endmodule
