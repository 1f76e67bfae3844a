// ============================================================================
// cck_ingress_seen.sv : seen table, diagonal and rows sent to banks
// ============================================================================

module cck_ingress_seen
  import cck_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  // First stage: store fields as they arrive, load fields zero when empty
  input  logic [SLICES-1:0][AGENT_W-1:0]   st_writer,
  input  logic [SLICES-1:0][SEQ_W-1:0]     st_seq,
  input  logic [SLICES-1:0][AGENT_W-1:0]   ld_agent,
  input  logic [SLICES-1:0][AGENT_W-1:0]   ld_writer,
  input  logic [SLICES-1:0][SEQ_W-1:0]     ld_seq,

  // Second stage
  input  logic [SLICES-1:0]                st_update,
  input  logic [SLICES-1:0]                ld_update,
  output logic [SLICES-1:0]                st_accept,

  // Third stage
  output logic [SLICES-1:0][ROW_W-1:0]     ld_row,
  output logic [DIAG_W-1:0]                diag
);

  localparam int MSB = SEQ_W - 1;

  // Every compare that would sit behind a state update is taken one stage
  // early against each value the state can hold by then (the older state,
  // or an event of the cycle before), and the updates of that cycle pick
  // the right one. This keeps the diagonal and the table to a short loop.

  // ==========================================================================
  // State
  // ==========================================================================

  logic [AGENTS-1:0]                         diag_valid_q;
  logic [AGENTS-1:0][SEQ_W-1:0]              diag_seq_q;
  logic [AGENTS-1:0]                         diag_moved_q;
  logic [SLICES-1:0]                         win_q;

  logic [AGENTS-1:0][AGENTS-1:0]             seen_valid_q;
  logic [AGENTS-1:0][AGENTS-1:0][SEQ_W-1:0]  seen_seq_q;
  logic [SLICES-1:0]                         applied_q;

  // ==========================================================================
  // First stage: stores against the diagonal two cycles back and against
  // the stores of the cycle before
  // ==========================================================================

  logic [SLICES-1:0][AGENTS-1:0]    st_hot;
  logic [SLICES-1:0][SLICES-1:0]    st_same;
  logic [SLICES-1:0][SLICES-1:0]    st_beats;
  logic [SLICES-1:0]                st_old_valid;
  logic [SLICES-1:0]                st_old_newer;
  logic [SLICES-1:0][SLICES-1:0]    st_prev_same;
  logic [SLICES-1:0][SLICES-1:0]    st_prev_newer;

  logic [SLICES-1:0][AGENTS-1:0]    st_hot_e2;
  logic [SLICES-1:0][SLICES-1:0]    st_same_e2;
  logic [SLICES-1:0][SLICES-1:0]    st_beats_e2;
  logic [SLICES-1:0][SEQ_W-1:0]     st_seq_e2;
  logic [SLICES-1:0]                st_old_valid_e2;
  logic [SLICES-1:0]                st_old_newer_e2;
  logic [SLICES-1:0][SLICES-1:0]    st_prev_same_e2;
  logic [SLICES-1:0][SLICES-1:0]    st_prev_newer_e2;

  // Of two stores of one writer, the later slot beats the earlier one when
  // strictly newer, and loses otherwise (a tie goes to the earlier slot).
  always_comb begin
    st_same  = '0;
    st_beats = '0;
    for (int i = 0; i < SLICES; i++) begin
      st_hot[i]       = AGENTS'(1) << st_writer[i];
      st_old_valid[i] = diag_valid_q[st_writer[i]];
      st_old_newer[i] = newer(st_seq[i], diag_seq_q[st_writer[i]]);
      for (int j = 0; j < SLICES; j++) begin
        st_prev_same[i][j]  = |(st_hot[i] & st_hot_e2[j]);
        st_prev_newer[i][j] = newer(st_seq[i], st_seq_e2[j]);
      end
      for (int j = i + 1; j < SLICES; j++) begin
        st_same[i][j]  = st_writer[i] == st_writer[j];
        st_same[j][i]  = st_same[i][j];
        st_beats[j][i] = newer(st_seq[j], st_seq[i]);
        st_beats[i][j] = ~st_beats[j][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    st_hot_e2        <= st_hot;
    st_same_e2       <= st_same;
    st_beats_e2      <= st_beats;
    st_seq_e2        <= st_seq;
    st_old_valid_e2  <= st_old_valid;
    st_old_newer_e2  <= st_old_newer;
    st_prev_same_e2  <= st_prev_same;
    st_prev_newer_e2 <= st_prev_newer;
  end

  // ==========================================================================
  // Second stage: stores judged against the diagonal of earlier cycles
  // ==========================================================================

  logic [SLICES-1:0]             base_forward;
  logic [SLICES-1:0]             base_valid;
  logic [SLICES-1:0]             base_newer;
  logic [SLICES-1:0][SLICES-1:0] pair;
  logic [SLICES-1:0]             lead;
  logic [SLICES-1:0]             win_valid;
  logic [SLICES-1:0]             win_first;
  logic [SLICES-1:0]             win_fresh;
  logic [SLICES-1:0]             win;
  logic [AGENTS-1:0]             diag_moved;
  logic [AGENTS-1:0]             diag_valid_d;
  logic [AGENTS-1:0][SEQ_W-1:0]  diag_seq_d;

  // The diagonal a store meets is the winner of the cycle before, if that
  // store had the same writer, else the diagonal two cycles back.
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      base_forward[i] = 1'b0;
      base_newer[i]   = 1'b0;
      for (int j = 0; j < SLICES; j++) begin
        base_forward[i] = base_forward[i] | (win_q[j] & st_prev_same_e2[i][j]);
        base_newer[i]   = base_newer[i] | (win_q[j] & st_prev_same_e2[i][j] & st_prev_newer_e2[i][j]);
      end
      base_valid[i] = base_forward[i] | st_old_valid_e2[i];
      base_newer[i] = base_newer[i] | (~base_forward[i] & st_old_newer_e2[i]);
      st_accept[i]  = st_update[i] & (~base_valid[i] | base_newer[i]);
    end
  end

  // Newest accepted store of each writer. With a valid diagonal every
  // accepted store lies less than 2^13 ahead of it, so the pair order is a
  // total order there. A writer's first stores after reset use the same
  // pairs, and a cycle in that order falls back to the lowest slot.
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        pair[i][j] = st_update[i] & st_update[j] & st_same_e2[i][j];
      end
    end
    for (int i = 0; i < SLICES; i++) begin
      win_valid[i] = st_accept[i];
      win_first[i] = st_update[i];
      lead[i]      = st_update[i];
      for (int j = 0; j < SLICES; j++) begin
        win_valid[i] = win_valid[i] & ~(st_accept[j] & pair[i][j] & st_beats_e2[j][i]);
        win_first[i] = win_first[i] & ~(pair[i][j] & st_beats_e2[j][i]);
        lead[i]      = lead[i] & ~(pair[i][j] & (j < i));
      end
    end
    for (int i = 0; i < SLICES; i++) begin
      win_fresh[i] = win_first[i] | lead[i];
      for (int j = 0; j < SLICES; j++) begin
        win_fresh[i] = win_fresh[i] & ~(lead[i] & pair[i][j] & win_first[j]);
      end
      win[i] = base_valid[i] ? win_valid[i] : win_fresh[i];
    end
  end

  // Diagonal of the cycle, diag_t
  always_comb begin
    for (int w = 0; w < AGENTS; w++) begin
      diag_moved[w] = 1'b0;
      diag_seq_d[w] = '0;
      for (int i = 0; i < SLICES; i++) begin
        diag_moved[w] = diag_moved[w] | (win[i] & st_hot_e2[i][w]);
        diag_seq_d[w] = diag_seq_d[w] | (st_seq_e2[i] & {SEQ_W{win[i] & st_hot_e2[i][w]}});
      end
      diag_valid_d[w] = diag_valid_q[w] | diag_moved[w];
      diag_seq_d[w]   = diag_seq_d[w] | (diag_seq_q[w] & {SEQ_W{~diag_moved[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      diag_valid_q <= '0;
      diag_seq_q   <= '0;
      diag_moved_q <= '0;
      win_q        <= '0;
    end
    else begin
      diag_valid_q <= diag_valid_d;
      diag_seq_q   <= diag_seq_d;
      diag_moved_q <= diag_moved;
      win_q        <= win;
    end
  end

  // ==========================================================================
  // Second stage: loads against each diagonal and entry they may meet
  // ==========================================================================

  logic [SLICES-1:0][AGENTS-1:0]  agent_hot;
  logic [SLICES-1:0][AGENTS-1:0]  writer_hot;
  logic [SLICES-1:0][SEQ_W-1:0]   ld_seq_e2;

  always_ff @(posedge clk) begin
    for (int l = 0; l < SLICES; l++) begin
      agent_hot[l]  <= AGENTS'(1) << ld_agent[l];
      writer_hot[l] <= AGENTS'(1) << ld_writer[l];
    end
    ld_seq_e2 <= ld_seq;
  end

  logic [SLICES-1:0]              open;
  logic [SLICES-1:0][SLICES-1:0]  same;
  logic [SLICES-1:0][SLICES-1:0]  beats;
  logic [SLICES-1:0][ENTRY_W-1:0] own;
  logic [SLICES-1:0]              old_valid;
  logic [SLICES-1:0]              old_covered;
  logic [SLICES-1:0][SEQ_W-1:0]   old_seq;
  logic [SLICES-1:0][SEQ_W-1:0]   entry_seq;
  logic [SLICES-1:0][SLICES-1:0]  store_same;
  logic [SLICES-1:0][SLICES-1:0]  store_covered;
  logic [SLICES-1:0]              entry_newer;
  logic [SLICES-1:0][SLICES-1:0]  prev_same;
  logic [SLICES-1:0][SLICES-1:0]  prev_newer;

  logic [SLICES-1:0]              open_q;
  logic [SLICES-1:0][AGENTS-1:0]  agent_hot_q;
  logic [SLICES-1:0][AGENTS-1:0]  writer_hot_q;
  logic [SLICES-1:0][SEQ_W-1:0]   ld_seq_q;
  logic [SLICES-1:0][SLICES-1:0]  same_q;
  logic [SLICES-1:0][SLICES-1:0]  beats_q;
  logic [SLICES-1:0][ENTRY_W-1:0] own_q;
  logic [SLICES-1:0]              old_valid_q;
  logic [SLICES-1:0]              old_covered_q;
  logic [SLICES-1:0][SLICES-1:0]  store_same_q;
  logic [SLICES-1:0][SLICES-1:0]  store_covered_q;
  logic [SLICES-1:0]              entry_newer_q;
  logic [SLICES-1:0][SLICES-1:0]  prev_same_q;
  logic [SLICES-1:0][SLICES-1:0]  prev_newer_q;

  // The diagonal a load meets is the winning store of its own cycle for its
  // writer, else the diagonal before the cycle. The entry it may update is
  // the one written by a load of the cycle before, else the table entry two
  // cycles back.
  always_comb begin
    same  = '0;
    beats = '0;
    for (int l = 0; l < SLICES; l++) begin
      open[l]      = ld_update[l] & ~|(agent_hot[l] & writer_hot[l]);
      own[l]       = '0;
      old_valid[l] = |(diag_valid_q & writer_hot[l]);
      old_seq[l]   = '0;
      entry_seq[l] = '0;
      for (int w = 0; w < AGENTS; w++) begin
        own[l]     = own[l] | ({diag_valid_q[w], diag_seq_q[w]} & {ENTRY_W{agent_hot[l][w]}});
        old_seq[l] = old_seq[l] | (diag_seq_q[w] & {SEQ_W{writer_hot[l][w]}});
        for (int a = 0; a < AGENTS; a++) begin
          entry_seq[l] = entry_seq[l] | (seen_seq_q[a][w] & {SEQ_W{agent_hot[l][a] & writer_hot[l][w]}});
        end
      end
      old_covered[l] = ~sub_msb(old_seq[l], ld_seq_e2[l]);
      entry_newer[l] = newer(ld_seq_e2[l], entry_seq[l]);
      for (int i = 0; i < SLICES; i++) begin
        store_same[l][i]    = |(writer_hot[l] & st_hot_e2[i]);
        store_covered[l][i] = ~sub_msb(st_seq_e2[i], ld_seq_e2[l]);
        prev_same[l][i]     = |(agent_hot[l] & agent_hot_q[i]) & |(writer_hot[l] & writer_hot_q[i]);
        prev_newer[l][i]    = newer(ld_seq_e2[l], ld_seq_q[i]);
      end
      for (int j = l + 1; j < SLICES; j++) begin
        same[l][j]  = |(agent_hot[l] & agent_hot[j]) & |(writer_hot[l] & writer_hot[j]);
        same[j][l]  = same[l][j];
        beats[j][l] = newer(ld_seq_e2[j], ld_seq_e2[l]);
        beats[l][j] = ~beats[j][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q <= '0;
    end
    else begin
      open_q <= open;
    end
  end

  always_ff @(posedge clk) begin
    agent_hot_q     <= agent_hot;
    writer_hot_q    <= writer_hot;
    ld_seq_q        <= ld_seq_e2;
    same_q          <= same;
    beats_q         <= beats;
    own_q           <= own;
    old_valid_q     <= old_valid;
    old_covered_q   <= old_covered;
    store_same_q    <= store_same;
    store_covered_q <= store_covered;
    entry_newer_q   <= entry_newer;
    prev_same_q     <= prev_same;
    prev_newer_q    <= prev_newer;
  end

  // ==========================================================================
  // Third stage: table update against diag_t, held in the diagonal flops
  // ==========================================================================

  logic [AGENTS-1:0][AGENTS-1:0][SEQ_W-1:0]  age;
  logic [AGENTS-1:0][AGENTS-1:0]             live;
  logic [SLICES-1:0]                         forward;
  logic [SLICES-1:0]                         covered;
  logic [SLICES-1:0]                         cond;
  logic [SLICES-1:0]                         carried;
  logic [SLICES-1:0]                         newer_than_entry;
  logic [SLICES-1:0]                         newest;
  logic [SLICES-1:0]                         ready;
  logic [SLICES-1:0]                         target_live;
  logic [SLICES-1:0]                         applied;
  logic [AGENTS-1:0][AGENTS-1:0][SLICES-1:0] select;
  logic [AGENTS-1:0][AGENTS-1:0]             seen_valid_d;
  logic [AGENTS-1:0][AGENTS-1:0][SEQ_W-1:0]  seen_seq_d;

  // Aging against diag_t
  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      for (int w = 0; w < AGENTS; w++) begin
        age[a][w]  = diag_seq_q[w] - seen_seq_q[a][w];
        live[a][w] = seen_valid_q[a][w] & ~age[a][w][MSB];
      end
    end
  end

  // Update condition and order of the loads
  always_comb begin
    for (int l = 0; l < SLICES; l++) begin
      forward[l]          = 1'b0;
      covered[l]          = 1'b0;
      carried[l]          = 1'b0;
      newer_than_entry[l] = 1'b0;
      for (int i = 0; i < SLICES; i++) begin
        forward[l]          = forward[l] | (win_q[i] & store_same_q[l][i]);
        covered[l]          = covered[l] | (win_q[i] & store_same_q[l][i] & store_covered_q[l][i]);
        carried[l]          = carried[l] | (applied_q[i] & prev_same_q[l][i]);
        newer_than_entry[l] = newer_than_entry[l] | (applied_q[i] & prev_same_q[l][i] & prev_newer_q[l][i]);
      end
      covered[l]          = covered[l] | (~forward[l] & old_valid_q[l] & old_covered_q[l]);
      newer_than_entry[l] = newer_than_entry[l] | (~carried[l] & entry_newer_q[l]);
      cond[l]             = open_q[l] & covered[l];
    end
    for (int l = 0; l < SLICES; l++) begin
      newest[l] = cond[l];
      for (int j = 0; j < SLICES; j++) begin
        newest[l] = newest[l] & ~(cond[j] & same_q[l][j] & beats_q[j][l]);
      end
      ready[l] = newest[l] & newer_than_entry[l];
    end
  end

  // The newest load of an entry takes it when newer than a live entry, or
  // when the entry is empty or has just aged out.
  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      for (int w = 0; w < AGENTS; w++) begin
        for (int l = 0; l < SLICES; l++) begin
          select[a][w][l] = agent_hot_q[l][a] & writer_hot_q[l][w] & newest[l] & (ready[l] | ~live[a][w]);
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      for (int w = 0; w < AGENTS; w++) begin
        seen_valid_d[a][w] = |select[a][w] | live[a][w];
        seen_seq_d[a][w]   = seen_seq_q[a][w] & {SEQ_W{~|select[a][w]}};
        for (int l = 0; l < SLICES; l++) begin
          seen_seq_d[a][w] = seen_seq_d[a][w] | (ld_seq_q[l] & {SEQ_W{select[a][w][l]}});
        end
      end
    end
  end

  // Loads that wrote their entry, for the cycle after
  always_comb begin
    for (int l = 0; l < SLICES; l++) begin
      target_live[l] = 1'b0;
      for (int a = 0; a < AGENTS; a++) begin
        for (int w = 0; w < AGENTS; w++) begin
          target_live[l] = target_live[l] | (live[a][w] & agent_hot_q[l][a] & writer_hot_q[l][w]);
        end
      end
      applied[l] = newest[l] & (ready[l] | ~target_live[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      applied_q <= '0;
    end
    else begin
      applied_q <= applied;
    end
  end

  // ==========================================================================
  // Table rows, each on its own gated clock
  // ==========================================================================

  // A row can change only when a load of its agent arrives or when the
  // diagonal of a writer it holds has moved, which is the only way an entry
  // ages out.
  logic [AGENTS-1:0] row_busy;
  logic [AGENTS-1:0] row_clk;

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      row_busy[a] = ~reset_n | |(seen_valid_q[a] & diag_moved_q);
      for (int l = 0; l < SLICES; l++) begin
        row_busy[a] = row_busy[a] | (open_q[l] & agent_hot_q[l][a]);
      end
    end
  end

  for (genvar a = 0; a < AGENTS; a++) begin : g_row
    cck_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_busy[a]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[a])
    );

    for (genvar w = 0; w < AGENTS; w++) begin : g_entry
      if (w == a) begin : g_diagonal
        assign seen_valid_q[a][w] = 1'b0;
        assign seen_seq_q[a][w]   = '0;
      end
      else begin : g_off_diagonal
        logic             valid_q;
        logic [SEQ_W-1:0] seq_q;

        always_ff @(posedge row_clk[a]) begin
          if (!reset_n) begin
            valid_q <= 1'b0;
          end
          else begin
            valid_q <= seen_valid_d[a][w];
          end
        end

        always_ff @(posedge row_clk[a]) begin
          seq_q <= seen_seq_d[a][w];
        end

        assign seen_valid_q[a][w] = valid_q;
        assign seen_seq_q[a][w]   = seq_q;
      end
    end
  end

  // ==========================================================================
  // Rows and diagonal sent with the loads
  // ==========================================================================

  // Entries 2^13 or more behind diag_t go out as zero. The agent's own entry
  // is its diagonal as it stood before the cycle.
  always_comb begin
    for (int l = 0; l < SLICES; l++) begin
      for (int x = 0; x < AGENTS; x++) begin
        ld_row[l][x*ENTRY_W+:ENTRY_W] = own_q[l] & {ENTRY_W{agent_hot_q[l][x]}};
        for (int a = 0; a < AGENTS; a++) begin
          ld_row[l][x*ENTRY_W+:ENTRY_W] = ld_row[l][x*ENTRY_W+:ENTRY_W] | ({1'b1, seen_seq_q[a][x]} & {ENTRY_W{live[a][x] & agent_hot_q[l][a]}});
        end
      end
    end
  end

  assign diag = diag_seq_q;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Top bit of a - b modulo 2^14
  function automatic logic sub_msb(input logic [SEQ_W-1:0] a,
                                   input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return difference[MSB];
  endfunction

  // a strictly newer than b, both within 2^13 of one another
  function automatic logic newer(input logic [SEQ_W-1:0] a,
                                 input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return (difference != '0) & ~difference[MSB];
  endfunction

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifndef SYNTHESIS
  // reset_n powers up at a random value in simulation like any other flop,
  // so the checks also wait for an edge that has reset the table
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!reset_n) reset_seen <= 1'b1;

  // Every held entry is live until its writer's diagonal moves
  for (genvar a = 0; a < AGENTS; a++) begin : g_check
    row_aged: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      (seen_valid_q[a] & ~live[a] & ~diag_moved_q) == '0);
  end

  // At most one store of a writer sets the diagonal
  for (genvar w = 0; w < AGENTS; w++) begin : g_check_diag
    one_winner: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      (3'(win[0] & st_hot_e2[0][w]) + 3'(win[1] & st_hot_e2[1][w]) + 3'(win[2] & st_hot_e2[2][w]) + 3'(win[3] & st_hot_e2[3][w])) <= 3'd1);
  end
`endif

endmodule
