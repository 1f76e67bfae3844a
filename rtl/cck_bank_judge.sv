// ============================================================================
// cck_bank_judge.sv : load distances, marks, ages and verdict
// ============================================================================

module cck_bank_judge
  import cck_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           enable,

  input  logic [AGENT_W-1:0]             agent,
  input  logic [AGENTS-1:0]              writer,
  input  logic [SEQ_W-1:0]               load_seq,
  input  logic [SEQ_W-1:0]               writer_diag,
  input  logic [VER_W-1:0]               count,
  input  logic [AGENTS-1:0]              valid,
  input  logic [AGENTS-1:0][FIELD_W-1:0] fields,
  input  logic [ROW_W-1:0]               row,
  input  logic [DIAG_W-1:0]              diag,

  output logic                           unwritten,
  output logic                           stale
);

  // ==========================================================================
  // Distances and ages (E9)
  // ==========================================================================

  logic [AGENTS-1:0][SEQ_W-1:0] field_seq;
  logic [AGENTS-1:0][VER_W-1:0] field_version;
  logic [AGENTS-1:0]            row_valid;
  logic [AGENTS-1:0][SEQ_W-1:0] row_seq;
  logic [AGENTS-1:0][SEQ_W-1:0] diag_seq;
  logic [AGENTS-1:0][SEQ_W-1:0] field_distance;
  logic [AGENTS-1:0][SEQ_W-1:0] row_distance;
  logic [AGENTS-1:0]            own;
  logic [AGENTS-1:0][VER_W-1:0] age;
  logic [SEQ_W-1:0]             load_distance;
  logic [SEQ_W-1:0]             writer_seq;
  logic [VER_W-1:0]             writer_age;
  logic [SEQ_W-1:0]             writer_distance;
  logic                         writer_valid;
  logic                         load_equal;

  // Fields are masked with their valid bits first, so the unknown contents of
  // a RAM word that was never written stop here.
  for (genvar x = 0; x < AGENTS; x++) begin : g_writer
    assign field_seq[x]      = {SEQ_W{valid[x]}} & fields[x][FIELD_W-1:VER_W];
    assign field_version[x]  = {VER_W{valid[x]}} & fields[x][VER_W-1:0];
    assign row_valid[x]      = row[ENTRY_W*x+SEQ_W];
    assign row_seq[x]        = row[ENTRY_W*x +: SEQ_W];
    assign diag_seq[x]       = diag[SEQ_W*x +: SEQ_W];
    assign field_distance[x] = diag_seq[x] - field_seq[x];
    assign row_distance[x]   = diag_seq[x] - row_seq[x];
    assign own[x]            = agent == AGENT_W'(x);
    assign age[x]            = count - field_version[x];
  end

  // Writer's field, selected with the one-hot writer
  always_comb begin
    writer_seq      = '0;
    writer_age      = '0;
    writer_distance = '0;
    for (int x = 0; x < AGENTS; x++) begin
      writer_seq      = writer_seq      | ({SEQ_W{writer[x]}}   & field_seq[x]);
      writer_age      = writer_age      | ({VER_W{writer[x]}}   & age[x]);
      writer_distance = writer_distance | ({SEQ_W{writer[x]}}   & field_distance[x]);
    end
  end

  assign writer_valid = |(writer & valid);

  // Returned word against the writer's field
  assign load_distance = writer_diag - load_seq;
  assign load_equal    = load_seq == writer_seq;

  // E9 flops
  logic                         judge_clk;
  logic [AGENTS-1:0]            candidate_e9;
  logic [AGENTS-1:0]            own_e9;
  logic [AGENTS-1:0][SEQ_W-1:0] field_distance_e9;
  logic [AGENTS-1:0][SEQ_W-1:0] row_distance_e9;
  logic [AGENTS-1:0][VER_W-1:0] age_e9;
  logic [VER_W-1:0]             writer_age_e9;
  logic                         writer_valid_e9;
  logic [SEQ_W-1:0]             writer_distance_e9;
  logic [SEQ_W-1:0]             load_distance_e9;
  logic                         load_equal_e9;

  cck_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (judge_clk)
  );

  always_ff @(posedge judge_clk) begin
    candidate_e9       <= valid & row_valid;
    own_e9             <= valid & own;
    field_distance_e9  <= field_distance;
    row_distance_e9    <= row_distance;
    age_e9             <= age;
    writer_age_e9      <= writer_age;
    writer_valid_e9    <= writer_valid;
    writer_distance_e9 <= writer_distance;
    load_distance_e9   <= load_distance;
    load_equal_e9      <= load_equal;
  end

  // ==========================================================================
  // Marks, sequence and age compares, verdict (E10)
  // ==========================================================================

  logic [AGENTS-1:0] marked;
  logic [AGENTS-1:0] younger;
  logic [AGENTS-1:0] not_older;
  logic              load_newer;
  logic              load_beyond;
  logic              stale_equal;
  logic              stale_older;

  // A field is marked when the agent has seen a sequence of its writer at
  // least as new, or when it is the agent's own field.
  for (genvar x = 0; x < AGENTS; x++) begin : g_age
    assign marked[x]    = own_e9[x] | (candidate_e9[x] & (field_distance_e9[x] >= row_distance_e9[x]));
    assign younger[x]   = age_e9[x] <  writer_age_e9;
    assign not_older[x] = age_e9[x] <= writer_age_e9;
  end

  // The writer's own field has an equal age, so it counts in stale_older
  // exactly when it is marked, and never in stale_equal.
  assign stale_equal = |(marked & younger);
  assign stale_older = |(marked & not_older);

  // A sequence 2^13 or more behind the diagonal was never written within
  // the horizon, and one ahead of it was never written at all.
  assign load_newer  = load_distance_e9 < writer_distance_e9;
  assign load_beyond = load_distance_e9[SEQ_W-1];
  assign unwritten   = ~writer_valid_e9 | load_beyond | load_newer;
  assign stale      = ~unwritten & ((load_equal_e9 & stale_equal) | (~load_equal_e9 & stale_older));

endmodule
