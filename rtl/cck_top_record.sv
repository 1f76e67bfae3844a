// ============================================================================
// cck_top_record.sv : lowest erroring slot and its error record
// ============================================================================

module cck_top_record
  import cck_pkg::*;
(
  // Verdicts of the cycle
  input  logic [SLICES-1:0][3:0]         st_verdict,
  input  logic [SLICES-1:0][3:0]         ld_verdict,

  // Loads as the banks return them
  input  logic [SLICES-1:0][AGENT_W-1:0] ld_agent,
  input  logic [SLICES-1:0][31:0]        ld_line,
  input  logic [SLICES-1:0][AGENT_W-1:0] ld_writer,
  input  logic [SLICES-1:0][SEQ_W-1:0]   ld_seq,

  // Lowest error decided in the ingress
  input  logic [2:0]                     ingress_slot,
  input  logic [3:0]                     ingress_verdict,
  input  logic [AGENT_W-1:0]             ingress_agent,
  input  logic [LINE_W-1:0]              ingress_line,
  input  logic [DATA_W-1:0]              ingress_data,
  input  logic [TS_W-1:0]                timestamp,

  output logic                           error,
  output logic [2:0]                     slot,
  output logic [RECORD_W-1:0]            record
);

  localparam int SLOTS = 2 * SLICES;

  logic [SLOTS-1:0]       slot_error;
  logic [SLOTS-1:0]       slot_first;
  logic [SLICES-1:0]      bank_pick;
  logic                   from_bank;
  logic [1:0]             bank_slice;
  logic [3:0]             bank_verdict;
  logic [AGENT_W-1:0]     bank_agent;
  logic [31:0]            bank_line;
  logic [AGENT_W-1:0]     bank_writer;
  logic [SEQ_W-1:0]       bank_seq;
  logic [LINE_W-1:0]      rebuilt_line;
  logic [PAYLOAD_W-1:0]   rebuilt_payload;
  logic [RECORD_W-1:0]    rebuilt;
  logic [RECORD_W-1:0]    carried;

  // Lowest erroring slot
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slot_error[s]        = is_error(st_verdict[s]);
      slot_error[SLICES+s] = is_error(ld_verdict[s]);
    end
    slot_first = slot_error & ~(slot_error - 1'b1);
    error      = |slot_error;
    slot       = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot = slot | (3'(k) & {3{slot_first[k]}});
    end
  end

  // A STALE or UNWRITTEN load is judged in its bank, and its word is
  // rebuilt here with a fresh CRC. Every other error comes from the ingress.
  always_comb begin
    bank_slice   = '0;
    bank_verdict = '0;
    bank_agent   = '0;
    bank_line    = '0;
    bank_writer  = '0;
    bank_seq     = '0;
    for (int b = 0; b < SLICES; b++) begin
      bank_pick[b] = slot_first[SLICES+b] & ((ld_verdict[b] == V_STALE) | (ld_verdict[b] == V_UNWRITTEN));
      bank_slice   = bank_slice | (2'(b) & {2{bank_pick[b]}});
      bank_verdict = bank_verdict | (ld_verdict[b] & {4{bank_pick[b]}});
      bank_agent   = bank_agent | (ld_agent[b] & {AGENT_W{bank_pick[b]}});
      bank_line    = bank_line | (ld_line[b] & {32{bank_pick[b]}});
      bank_writer  = bank_writer | (ld_writer[b] & {AGENT_W{bank_pick[b]}});
      bank_seq     = bank_seq | (ld_seq[b] & {SEQ_W{bank_pick[b]}});
    end
    from_bank = |bank_pick;
  end

  assign rebuilt_line    = {bank_line, bank_slice};
  assign rebuilt_payload = {bank_writer, bank_seq, rebuilt_line[30:0]};
  assign rebuilt         = {3'(SLICES) | 3'(bank_slice), bank_verdict, bank_agent, rebuilt_line, rebuilt_payload, signature_crc(rebuilt_payload), timestamp};
  assign carried         = {ingress_slot, ingress_verdict, ingress_agent, ingress_line, ingress_data, timestamp};

  assign record = (rebuilt & {RECORD_W{from_bank}}) | (carried & {RECORD_W{error & ~from_bank}});

endmodule
