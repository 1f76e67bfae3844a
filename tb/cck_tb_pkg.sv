// ============================================================================
// cck_tb_pkg.sv : stimulus schedules and directed cases of the testbench
// ============================================================================

package cck_tb_pkg;

  import cck_pkg::*;
  import cck_model_pkg::*;

  localparam int BL      = BANK_LINES;
  localparam int EVENT_W = $bits(event_t);

  // The runs are built ahead of simulation time. Each edge's pins are
  // stored with the model's prediction of the outputs 13 edges later, and
  // the testbench plays the schedule back against the design.
  class cck_schedule;

    cck_model     model;
    string        phase;
    longint       random_state;
    int           edge_count;
    int           check_from;
    int           model_errors;

    // Pins by edge, from edge 1
    logic [8*EVENT_W-1:0] pin_events [$];
    logic [15:0]  pin_stamp [$];
    bit           pin_reset_low [$];

    // Expected outputs by sampling edge
    expect_t      expected_at [int];
    string        phase_at    [int];

    // Stimulus of the coming edge
    event_t       stim [8];
    logic         stim_rst;
    logic [15:0]  stim_stamp;
    bit           accepted;
    expect_t      last;

    // Marks for the figures. The latency is counted from the marker's edge
    // to the first verdict that the receiver samples from latency_from on.
    int           marker_edge;
    int           latency_from;
    int           traffic_start, traffic_end;

    function new(longint seed);
      model        = new();
      phase        = "start";
      edge_count   = 0;
      check_from   = 1 << 30;
      model_errors = 0;
      stim_rst     = 1'b0;
      marker_edge  = -1;
      latency_from = 1 << 30;
      traffic_start = 0;
      traffic_end   = 0;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) random_state = 1;
      for (int a = 0; a < AGENTS; a++) next_seq[a] = 1;
      forget();
      clear_stim();
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    function longint unsigned next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int pick(int range);
      return int'(next_random() % longint'(range));
    endfunction

    function bit chance(int percent);
      return pick(1000) < percent * 10;
    endfunction

    // ------------------------------------------------------------------------
    // Scheduling
    // ------------------------------------------------------------------------

    function bit reset_was_low(int e);
      if (e < 1) return 1'b1;
      return pin_reset_low[e - 1];
    endfunction

    function void model_check(bit ok, string text);
      if (!ok) begin
        model_errors++;
        $display("MODEL %s: %s (edge %0d)", phase, text, edge_count);
      end
    endfunction

    function void clear_stim();
      logic [127:0] noise;
      for (int k = 0; k < 8; k++) begin
        noise         = {next_random(), next_random()};
        stim[k]       = noise[103:0];
        stim[k].valid = 1'b0;
      end
      stim_stamp = next_random();
    endfunction

    // Schedules one clock edge and runs the model on it
    function void tick();
      logic [8*EVENT_W-1:0] packed_events;
      int e;
      e = edge_count + 1;
      for (int k = 0; k < 8; k++) packed_events[k*EVENT_W +: EVENT_W] = stim[k];
      pin_events.push_back(packed_events);
      pin_stamp.push_back(stim_stamp);
      pin_reset_low.push_back(!stim_rst);

      accepted = stim_rst && !reset_was_low(e - 1) && !reset_was_low(e - 2);
      if (!stim_rst) begin
        model.reset(e);
        if (check_from == 1 << 30) check_from = e + 3;
      end else if (accepted) begin
        last = model.step(e, stim, stim_stamp);
        expected_at[e + LATENCY] = last;
        phase_at[e + LATENCY]    = phase;
      end
      edge_count = e;
      clear_stim();
    endfunction

    function void idle(int cycles);
      repeat (cycles) tick();
    endfunction

    // ------------------------------------------------------------------------
    // Event helpers
    // ------------------------------------------------------------------------

    longint       next_seq   [AGENTS];
    logic [63:0]  line_words [SLICES][128][4];
    int           line_depth [SLICES][128];
    logic [24:0]  gen_window = '0;

    function logic [33:0] line_at(int slice, int index);
      return line_in(slice, index, gen_window);
    endfunction

    function logic [33:0] line_in(int slice, int index, logic [24:0] base);
      return {base, 9'd0} + 34'(index * 4 + slice);
    endfunction

    // Random line of the slice outside the tracked block
    function logic [33:0] stray_line(int slice);
      logic [33:0] line;
      line      = 34'(next_random());
      line[1:0] = 2'(slice);
      if (line[33:9] == gen_window) line[33] = ~line[33];
      return line;
    endfunction

    function bit in_block(logic [33:0] line);
      return line[33:9] == gen_window && int'(line[8:2]) < BL;
    endfunction

    function logic [63:0] word(int writer, longint seq, logic [33:0] line);
      return make_word(writer, seq, line);
    endfunction

    function void put(int slot, logic [1:0] kind, int agent, logic [33:0] line, logic [63:0] data);
      stim[slot].valid = 1'b1;
      stim[slot].kind  = kind;
      stim[slot].agent = agent[2:0];
      stim[slot].line  = line;
      stim[slot].data  = data;
    endfunction

    function void remember(logic [33:0] line, logic [63:0] data);
      int s, i;
      if (!in_block(line)) return;
      s = line[1:0];
      i = line[8:2];
      for (int d = 3; d > 0; d--) line_words[s][i][d] = line_words[s][i][d - 1];
      line_words[s][i][0] = data;
      if (line_depth[s][i] < 4) line_depth[s][i]++;
    endfunction

    function void forget();
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 128; i++) line_depth[s][i] = 0;
    endfunction

    // Store on the line's home slice, by default of the writer's next sequence
    function logic [63:0] st(logic [33:0] line, int writer, longint seq = -1);
      logic [63:0] data;
      if (seq < 0) seq = next_seq[writer];
      next_seq[writer] = seq + 1;
      data = word(writer, seq, line);
      put(line[1:0], T_DATA, writer, line, data);
      remember(line, data);
      return data;
    endfunction

    // Load by agent of line on its home slice, returning data
    function void ld(logic [33:0] line, int agent, logic [63:0] data);
      put(4 + line[1:0], T_DATA, agent, line, data);
    endfunction

    function void cfg_write(logic [7:0] address, logic [47:0] wdata);
      put(0, T_CFG_WRITE, pick(8), 34'(next_random()), {8'(next_random()), address, wdata});
    endfunction

    function void cfg_read(logic [7:0] address, logic [47:0] argument = '0);
      put(0, T_CFG_READ, pick(8), 34'(next_random()), {8'(next_random()), address, argument});
    endfunction

    // Hand-derived outcome of the cycle just accepted, checked on the model
    function void want(int slot, logic [3:0] verdict);
      if (!accepted)
        model_check(0, $sformatf("slot %0d wanted %s in a dropped cycle", slot, verdict_name(verdict)));
      else
        model_check(model.verdict[slot] == verdict,
                    $sformatf("slot %0d: hand %s model %s", slot, verdict_name(verdict),
                              verdict_name(model.verdict[slot])));
    endfunction

    function void want_cfg(logic [63:0] data);
      model_check(accepted && last.cfg_valid && last.cfg_data == data,
                  $sformatf("read data: hand %h model %h", data, last.cfg_data));
    endfunction

    function void want_record(logic [123:0] record);
      model_check(accepted && last.err_valid && last.err_record == record,
                  $sformatf("error record: hand %h model %h", record, last.err_record));
    endfunction

    function logic [63:0] status(bit frozen, int p0, int p1, int p2, int p3);
      return {frozen, 31'd0, 8'(p3), 8'(p2), 8'(p1), 8'(p0)};
    endfunction

    // Reset of two edges, then the two edges whose events are dropped
    function void fresh(string name);
      phase    = name;
      stim_rst = 1'b0;
      idle(2);
      stim_rst = 1'b1;
      idle(2);
      forget();
      gen_window = '0;
      for (int a = 0; a < AGENTS; a++) next_seq[a] = 1;
    endfunction

    // A writer's first store after reset is accepted whatever its sequence,
    // so every writer can start anywhere in the 14-bit range
    function void scatter();
      for (int a = 0; a < AGENTS; a++) next_seq[a] = pick(16384);
    endfunction

    // Moves every writer ahead by less than the horizon, so its next store
    // is still accepted
    function void leap(int most);
      for (int a = 0; a < AGENTS; a++) next_seq[a] += 1 + pick(most);
    endfunction

    // Reset in running traffic. The two edges after it still carry traffic,
    // which is dropped, so the generator forgets only after them.
    function void reset_in_traffic(int cycles);
      stim_rst = 1'b0;
      traffic(cycles);
      stim_rst = 1'b1;
      traffic(2);
      forget();
    endfunction

    // ------------------------------------------------------------------------
    // Traffic generator
    // ------------------------------------------------------------------------

    int           hot_index [SLICES][4];
    int           last_index [SLICES];
    int           store_mask   = 4'hF;
    int           load_mode    = 2;
    int           error_rate   = 0;
    int           stray_rate   = 0;

    function void setup_traffic();
      for (int s = 0; s < SLICES; s++) begin
        for (int h = 0; h < 4; h++) hot_index[s][h] = pick(BL);
        last_index[s] = hot_index[s][0];
      end
    endfunction

    function int pick_index(int slice);
      int r;
      r = pick(100);
      if (r < 25) return last_index[slice];
      if (r < 75) return hot_index[slice][pick(4)];
      return pick(BL);
    endfunction

    // One cycle of legal traffic. load_mode 1 returns the newest word only,
    // 2 also returns older words, whose verdict the model decides.
    function void traffic_cycle();
      int          writer, agent, index, depth, r;
      int          cycle_writer;

      cycle_writer = pick(AGENTS);
      for (int s = 0; s < 4; s++) begin
        if (!store_mask[s] || stim[s].valid) continue;
        index         = pick_index(s);
        last_index[s] = index;
        writer        = chance(30) ? cycle_writer : pick(AGENTS);
        if (stray_rate > 0 && chance(stray_rate)) void'(st(stray_line(s), writer));
        else                                      void'(st(line_at(s, index), writer));
      end

      if (load_mode == 0) return;
      for (int s = 0; s < 4; s++) begin
        if (stim[s + 4].valid) continue;
        agent = pick(AGENTS);
        r     = pick(100);
        if (r < 35 && store_mask[s]) index = last_index[s];
        else if (r < 80)             index = hot_index[s][pick(4)];
        else                         index = pick(BL);
        if (line_depth[s][index] == 0) index = last_index[s];
        if (line_depth[s][index] == 0) continue;
        depth = 0;
        if (load_mode == 2) begin
          r = pick(100);
          if (r >= 95 && line_depth[s][index] > 1) depth = 1;
          if (r >= 99 && line_depth[s][index] > 2) depth = 2;
        end
        ld(line_at(s, index), agent, line_words[s][index][depth]);
      end

      if (error_rate > 0 && pick(1000) < error_rate) inject_error();
    endfunction

    // Replaces one event of the cycle by a faulty one
    function void inject_error();
      int          slot, slice, writer, kind;
      logic [33:0] line;
      slot   = pick(8);
      slice  = slot % 4;
      line   = line_at(slice, pick(BL));
      writer = pick(AGENTS);
      kind   = pick(8);
      case (kind)
        0: put(slot, T_DATA, writer, line, word(writer, next_seq[writer], line) ^ 64'h1 << (16 + pick(48)));
        1: put(slot, T_RESERVED, writer, line, word(writer, next_seq[writer], line));
        2: put(slot, T_DATA, writer, line, word(writer, next_seq[writer], line ^ 34'h10));
        3: begin
          line = line_at((slice + 1) % 4, pick(BL));
          put(slot, T_DATA, writer, line, word(writer, next_seq[writer], line));
        end
        4: put(slot, T_DATA, writer, line ^ {25'h1, 9'h0}, word(writer, next_seq[writer], line ^ {25'h1, 9'h0}));
        5: if (slot < 4) put(slot, T_DATA, writer, line, word((writer + 1) % 8, next_seq[writer], line));
           else          ld(line, writer, word((writer + 3) % 8, next_seq[(writer + 3) % 8] - 1, line));
        6: if (slot < 4 && next_seq[writer] > 1) put(slot, T_DATA, writer, line, word(writer, next_seq[writer] - 2, line));
           else          ld(line, writer, word((writer + 1) % 8, next_seq[(writer + 1) % 8] + 3, line));
        default: if (slot > 0) put(slot, pick(2) ? T_CFG_WRITE : T_CFG_READ, writer, line, word(writer, 1, line));
                 else          put(slot, T_RESERVED, writer, line, word(writer, 1, line));
      endcase
    endfunction

    function void traffic(int cycles);
      repeat (cycles) begin
        traffic_cycle();
        tick();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Run workload
    // ------------------------------------------------------------------------

    function void run_workload();
      int cycles;
      cycles = 3000;
      fresh("workload");
      setup_traffic();

      // Latency of one event into an empty pipeline
      phase = "workload latency";
      latency_from = edge_count + 1;
      idle(16);
      void'(st(line_at(0, hot_index[0][0]), 0));
      marker_edge = edge_count + 1;
      tick();
      want(0, V_PASS);
      idle(16);

      // Stores only, to give the loads something to return
      phase      = "workload fill";
      load_mode  = 0;
      traffic(40);

      phase      = "workload traffic";
      load_mode  = 2;
      error_rate = 8;
      traffic_start = edge_count + 1;
      traffic(cycles);
      traffic_end = edge_count + 1;
      idle(LATENCY + 3);
    endfunction

    // ------------------------------------------------------------------------
    // Run review
    // ------------------------------------------------------------------------

    function void run_review();
      logic [33:0]  a, b, l, m, x, z;
      logic [63:0]  w3, data;
      logic [123:0] record;
      int           filler;

      // Writer 1 at 40 then 41, agent 2 saw 40
      fresh("case R3a older word not seen");
      x = line_at(1, 3);
      void'(st(x, 1, 40));                tick(); want(1, V_PASS);
      ld(x, 2, word(1, 40, x));           tick(); want(5, V_PASS);
      void'(st(x, 1, 41));                tick(); want(1, V_PASS);
      ld(x, 2, word(1, 40, x));           tick(); want(5, V_PASS);

      fresh("case R3b older word after newer seen");
      void'(st(x, 1, 40));                tick(); want(1, V_PASS);
      void'(st(x, 1, 41));                tick(); want(1, V_PASS);
      ld(x, 2, word(1, 41, x));           tick(); want(5, V_PASS);
      ld(x, 2, word(1, 40, x));           tick(); want(5, V_STALE);

      // Newest seen version held by writer 7
      fresh("case R5 writer 7 newest");
      z = line_at(0, 12);
      void'(st(z, 0, 10));                tick(); want(0, V_PASS);
      void'(st(z, 7, 20));                tick(); want(0, V_PASS);
      ld(z, 3, word(7, 20, z));           tick(); want(4, V_PASS);
      ld(z, 3, word(0, 10, z));           tick(); want(4, V_STALE);

      // Store and load of one agent, line and slice in one cycle
      fresh("case R6 own store same cycle");
      x = line_at(2, 6);
      void'(st(x, 5, 3));                 tick(); want(2, V_PASS);
      void'(st(x, 2, 9));
      ld(x, 2, word(5, 3, x));            tick(); want(2, V_PASS); want(6, V_STALE);
      void'(st(x, 4, 1));
      ld(x, 6, word(2, 9, x));            tick(); want(2, V_PASS); want(6, V_PASS);

      // Store on the wrong slice updates no bank
      fresh("case R7 wrong slice");
      void'(st(34'h004, 3, 7));           tick(); want(0, V_PASS);
      put(0, T_DATA, 1, 34'h006, word(1, 20, 34'h006));
      tick(); want(0, V_ADDRESS);
      ld(34'h004, 1, word(3, 7, 34'h004));
      tick(); want(4, V_PASS);
      ld(34'h006, 5, word(1, 20, 34'h006));
      tick(); want(6, V_UNWRITTEN);
      void'(st(line_at(1, 4), 1, 20));    tick(); want(1, V_SEQUENCE);
      void'(st(line_at(1, 4), 1, 21));    tick(); want(1, V_PASS);

      // ADDRESS record on the outputs and in the held registers
      fresh("case R10 address record");
      l    = 34'h00B;
      data = word(2, 77, l);
      put(5, T_DATA, 6, l, data);
      stim_stamp = 16'hBEEF;
      tick(); want(5, V_ADDRESS);
      record = {3'd5, V_ADDRESS, 3'd6, l, data, 16'hBEEF};
      want_record(record);
      cfg_read(R_ERROR_LOW);              tick(); want_cfg(record[63:0]);
      cfg_read(R_ERROR_HIGH);             tick(); want_cfg({1'b1, 3'd0, record[123:64]});
      put(2, T_DATA, 2, 34'h003, word(2, 78, 34'h003));
      tick(); want(2, V_ADDRESS);
      idle(3);
      cfg_read(R_ERROR_LOW);              tick(); want_cfg(record[63:0]);
      cfg_read(R_ERROR_HIGH);             tick(); want_cfg({1'b1, 3'd0, record[123:64]});

      // Writer 1's store in the load's cycle, agent 2 saw writer 1 at 90
      fresh("case S1 same-cycle store of a seen writer");
      l = line_at(1, 8);
      m = line_at(2, 8);
      for (int v = 0; v < 6; v++) begin
        void'(st(l, 4 + v % 3));          tick(); want(1, V_PASS);
      end
      w3 = st(l, 3);                      tick(); want(1, V_PASS);
      void'(st(m, 1, 90));                tick(); want(2, V_PASS);
      ld(m, 2, word(1, 90, m));           tick(); want(6, V_PASS);
      while (next_seq[1] <= 100) begin
        void'(st(line_at(3, 9), 1));      tick(); want(3, V_PASS);
      end
      void'(st(l, 1, 101));
      ld(l, 2, w3);                       tick(); want(1, V_PASS); want(5, V_PASS);

      // First event after reset is a load of the agent's own old word
      fresh("case S2 own word after reset");
      l = line_at(3, 10);
      void'(st(l, 3, 100));               tick(); want(3, V_PASS);
      idle(3);
      fresh("case S2 own word after reset");
      ld(l, 3, word(3, 100, l));          tick(); want(7, V_UNWRITTEN);
      void'(st(line_at(0, 11), 3, 8400)); tick(); want(0, V_PASS);
      void'(st(line_at(1, 11), 3, 8401)); tick(); want(1, V_PASS);
      void'(st(l, 3, 8402));              tick(); want(3, V_PASS);
      ld(l, 3, word(3, 8402, l));         tick(); want(7, V_PASS);
      ld(l, 5, word(3, 8402, l));         tick(); want(7, V_PASS);

      // Detection limit L1
      fresh("case S3 limit L1");
      l = line_at(0, 14);
      void'(st(l, 1, 10));                tick(); want(0, V_PASS);
      void'(st(l, 0, 5));                 tick(); want(0, V_PASS);
      void'(st(l, 1, 11));                tick(); want(0, V_PASS);
      ld(l, 0, word(1, 10, l));           tick(); want(4, V_PASS);

      // Detection limit L1, cases (b) to (d)
      fresh("case L1b intermediate store seen");
      l = line_at(1, 14);
      void'(st(l, 0, 1));                 tick(); want(1, V_PASS);
      void'(st(l, 0, 2));                 tick(); want(1, V_PASS);
      ld(l, 1, word(0, 2, l));            tick(); want(5, V_PASS);
      void'(st(l, 0, 3));                 tick(); want(1, V_PASS);
      ld(l, 1, word(0, 1, l));            tick(); want(5, V_PASS);

      fresh("case L1c overwritten version seen");
      l = line_at(2, 14);
      void'(st(l, 0, 1));                 tick(); want(2, V_PASS);
      void'(st(l, 1, 1));                 tick(); want(2, V_PASS);
      ld(l, 0, word(1, 1, l));            tick(); want(6, V_PASS);
      void'(st(l, 1, 2));                 tick(); want(2, V_PASS);
      ld(l, 0, word(0, 1, l));            tick(); want(6, V_PASS);

      fresh("case L1d word the line never held");
      void'(st(line_at(0, 15), 0, 1));    tick(); want(0, V_PASS);
      void'(st(line_at(1, 15), 0, 2));    tick(); want(1, V_PASS);
      ld(line_at(1, 15), 1, word(0, 1, line_at(1, 15)));
      tick(); want(5, V_PASS);
    endfunction

    // ------------------------------------------------------------------------
    // Run reset
    // ------------------------------------------------------------------------

    function void run_reset();
      logic [33:0] l, z;
      logic [63:0] data;
      logic [63:0] old_words [SLICES][BL][3];

      // A field written before reset counts for nothing after it
      fresh("case R2 field written before reset");
      setup_traffic();
      l = line_at(0, 9);
      load_mode = 1;
      store_mask = 4'hE;
      traffic(20);
      data = st(l, 4);
      traffic(1); want(0, V_PASS);
      ld(l, 1, data);
      traffic(1); want(4, V_PASS);
      traffic(6);
      reset_in_traffic(3);
      void'(st(line_at(0, 10), 4, 5));
      ld(l, 1, data);
      traffic(1); want(0, V_PASS); want(4, V_UNWRITTEN);
      store_mask = 4'hF;
      traffic(20);
      idle(4);

      // One-cycle reset with a STALE verdict in flight
      fresh("case S4 one-cycle reset");
      setup_traffic();
      z = line_at(2, 12);
      load_mode  = 1;
      store_mask = 4'hB;
      void'(st(z, 0, 10));                traffic(1);
      void'(st(z, 7, 20));                traffic(1);
      ld(z, 3, word(7, 20, z));           traffic(1);
      traffic(3);
      ld(z, 3, word(0, 10, z));           traffic(1); want(6, V_STALE);
      traffic(4);
      store_mask = 4'hF;
      reset_in_traffic(1);
      traffic(30);
      cfg_read(R_ERROR_HIGH);             traffic(1); want_cfg(64'd0);
      cfg_read(R_ERROR_LOW);              traffic(1); want_cfg(64'd0);
      cfg_read(R_TRACE_STATUS);           traffic(1);
      model_check(last.cfg_data[63] == 1'b0, "trace frozen after a one-cycle reset");
      idle(4);

      fresh("reset");
      setup_traffic();
      load_mode  = 2;
      error_rate = 30;
      traffic(150);

      // Reset of six cycles at edge r with packets in flight. The read at
      // r - 11 is the last one to come out.
      phase = "reset six cycles";
      cfg_write(R_WINDOW, 48'h3);         traffic(1);
      traffic(1);
      cfg_write(R_CTRL, 48'h0);           traffic(1);
      traffic(1);
      cfg_read(R_CTRL);                   traffic(1); want_cfg(64'd0);
      cfg_read(R_WINDOW);                 traffic(1); want_cfg(64'd3);
      cfg_read(R_TRACE_STATUS);           traffic(1);
      traffic(9);
      reset_in_traffic(6);

      phase = "reset first accepted cycle";
      l = line_at(1, hot_index[1][0]);
      ld(l, 2, word(3, next_seq[3] - 1, l));
      traffic(1);
      phase = "reset after";
      cfg_read(R_WINDOW);                 traffic(1); want_cfg(64'd0);
      cfg_read(R_CTRL);                   traffic(1); want_cfg(64'd1);
      cfg_read(R_ERROR_HIGH);             traffic(1);
      traffic(60);

      // One-cycle resets, the second while the pipeline refills
      phase = "reset one cycle";
      traffic(20);
      reset_in_traffic(1);
      traffic(3);
      reset_in_traffic(1);
      traffic(40);
      cfg_read(R_TRACE_STATUS);           traffic(1);
      cfg_read(R_ERROR_LOW);              traffic(1);

      // Reset in the middle of a stream of reads
      phase = "reset reads in flight";
      for (int k = 0; k < 14; k++) begin
        cfg_read(R_TRACE_STATUS);
        traffic(1);
      end
      stim_rst = 1'b0;
      cfg_read(R_TRACE_STATUS);           traffic(1);
      cfg_read(R_TRACE_STATUS);           traffic(1);
      stim_rst = 1'b1;
      for (int k = 0; k < 6; k++) begin
        cfg_read(R_TRACE_STATUS);
        traffic(1);
      end
      forget();
      traffic(30);

      // The trace RAM keeps its contents through reset
      load_mode  = 1;
      error_rate = 0;
      fresh("reset trace contents");
      traffic(80);
      fresh("reset trace contents");
      store_mask = 4'h5;
      traffic(10);
      put(5, T_RESERVED, 1, line_at(1, 0), 64'd0);
      traffic(1);
      store_mask = 4'hF;
      traffic(20);
      cfg_read(R_TRACE_STATUS);         tick();
      cfg_read(R_ERROR_HIGH);           tick();
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < 24; e++) begin
          cfg_read(R_TRACE_DATA, {38'd0, 2'(s), 8'(e * 3)});
          tick();
        end
      idle(4);

      // Every line of every bank, written by three writers before a reset,
      // reads as never written after it
      fresh("reset every line");
      scatter();
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < BL; i++) begin
          for (int s = 0; s < SLICES; s++)
            old_words[s][i][round] = st(line_at(s, i), (s + i + 3 * round) % AGENTS);
          tick();
        end
      idle(3);

      // The sequences run on through the reset. Each writer's first store
      // after it goes outside the window, so its diagonal is valid and no
      // field is written.
      stim_rst = 1'b0;
      idle(2);
      stim_rst = 1'b1;
      idle(2);
      forget();
      for (int w = 0; w < AGENTS; w++) begin
        void'(st(stray_line(w % SLICES), w));
        if (w % SLICES == SLICES - 1) begin
          tick();
          for (int s = 0; s < SLICES; s++) want(s, V_UNTRACKED);
        end
      end
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < BL; i++) begin
          for (int s = 0; s < SLICES; s++)
            ld(line_at(s, i), pick(AGENTS), old_words[s][i][round]);
          tick();
          for (int s = 0; s < SLICES; s++) want(4 + s, V_UNWRITTEN);
        end
      idle(4);

      // Reset alone in full traffic, released in full traffic. The outputs
      // are flushed from r + 3 on, the events sampled at q and q + 1 are
      // dropped, and the one store sampled at q + 2 must be the first
      // verdict out, 13 edges later.
      fresh("reset alone");
      setup_traffic();
      load_mode  = 1;
      error_rate = 0;
      store_mask = 4'hF;
      traffic(40);
      stim_rst = 1'b0;
      latency_from = edge_count + 4;
      traffic(5);
      stim_rst = 1'b1;
      traffic(2);
      forget();

      phase = "reset alone first accepted cycle";
      void'(st(line_at(2, hot_index[2][1]), 5));
      marker_edge = edge_count + 1;
      tick(); want(2, V_PASS);
      for (int k = 0; k < 8; k++) if (k != 2) model_check(last.verdict[4*k +: 4] == V_NONE,
                                                           $sformatf("slot %0d not empty", k));
      idle(LATENCY + 3);
      phase = "reset alone after";
      traffic(40);
      idle(4);
    endfunction

    // ------------------------------------------------------------------------
    // Run config
    // ------------------------------------------------------------------------

    function void run_config();
      logic [33:0] moved_line, kept_line;
      logic [63:0] moved_word;
      int          p;
      longint      saved;
      fresh("config reset values");
      cfg_read(R_CTRL);                   tick(); want_cfg(64'd1);
      cfg_read(R_WINDOW);                 tick(); want_cfg(64'd0);
      cfg_read(R_TRACE_STATUS);           tick(); want_cfg(64'd0);
      cfg_read(R_ERROR_LOW);              tick(); want_cfg(64'd0);
      cfg_read(R_ERROR_HIGH);             tick(); want_cfg(64'd0);
      cfg_read(R_TRACE_DATA, 48'h1FF);    tick(); want_cfg(64'd0);
      cfg_read(8'h02);                    tick(); want_cfg(64'd0);
      cfg_read(8'h06);                    tick(); want_cfg(64'd0);
      cfg_read(8'h0F);                    tick(); want_cfg(64'd0);
      cfg_read(8'h11);                    tick(); want_cfg(64'd0);
      cfg_read(8'hFF);                    tick(); want_cfg(64'd0);

      // Window moved in traffic, 14 cycles to take effect
      phase = "config window move";
      setup_traffic();
      load_mode = 1;
      traffic(30);
      cfg_write(R_WINDOW, 48'h5);         traffic(1);
      p = edge_count;
      cfg_read(R_WINDOW);                 traffic(1); want_cfg(64'd5);
      moved_line  = line_in(1, 3, 25'h5);
      kept_line = line_in(2, 3, 25'h0);
      while (edge_count < p + 16) begin
        moved_word = st(moved_line, 1);
        void'(st(kept_line, 2));
        traffic(1);
        if (edge_count == p + 13) begin want(1, V_UNTRACKED); want(2, V_PASS); end
        if (edge_count == p + 14) begin want(1, V_PASS); want(2, V_UNTRACKED); end
      end
      gen_window = 25'h5;
      store_mask = 4'hD;
      forget();
      traffic(30);
      cfg_write(R_WINDOW, 48'h0);         traffic(1);
      p = edge_count;
      while (edge_count < p + 16) begin
        traffic_cycle();
        ld(moved_line, 3, moved_word);
        tick();
        if (edge_count == p + 13) want(5, V_PASS);
        if (edge_count == p + 14) want(5, V_UNTRACKED);
      end
      gen_window = 25'h0;
      store_mask = 4'hF;
      forget();
      traffic(20);

      // Checking off and on, K = 14 on both sides
      phase = "config enable";
      cfg_write(R_CTRL, 48'h0);           traffic(1);
      p = edge_count;
      cfg_read(R_CTRL);                   traffic(1); want_cfg(64'd0);
      while (edge_count < p + 16) begin
        traffic(1);
        if (edge_count == p + 13) want(1, V_PASS);
        if (edge_count == p + 14) begin
          for (int k = 1; k < 8; k++) want(k, V_NONE);
        end
      end
      cfg_read(R_TRACE_STATUS);           traffic(1);
      saved = next_seq[2];
      void'(st(line_at(2, 40), 2, saved + 100));
      traffic(1); want(2, V_NONE);
      next_seq[2] = saved;
      put(3, T_RESERVED, 3, line_at(3, 1), 64'd0);
      put(5, T_DATA, 1, line_at(1, 1), 64'd0);
      traffic(1); want(3, V_TYPE); want(5, V_NONE);
      cfg_read(R_CTRL);                   traffic(1); want(0, V_CONFIG); want_cfg(64'd0);
      traffic(10);
      cfg_read(R_TRACE_STATUS);           traffic(1);
      cfg_write(R_CTRL, 48'h1);           traffic(1);
      p = edge_count;
      while (edge_count < p + 16) begin
        traffic(1);
        if (edge_count == p + 13) want(1, V_NONE);
        if (edge_count == p + 14) want(1, V_PASS);
      end
      void'(st(line_at(2, 40), 2, saved + 100));
      traffic(1); want(2, V_PASS);
      cfg_read(R_TRACE_STATUS);           traffic(1);

      // Packets back to back
      phase = "config back to back";
      cfg_write(R_WINDOW, 48'h1);         traffic(1);
      cfg_write(R_WINDOW, 48'h2);         traffic(1);
      cfg_read(R_WINDOW);                 traffic(1); want_cfg(64'd2);
      cfg_write(R_CTRL, 48'h1);           traffic(1);
      cfg_read(R_CTRL);                   traffic(1); want_cfg(64'd1);
      cfg_write(R_WINDOW, 48'hFFFF_FFFF_FFFF);
      traffic(1);
      cfg_read(R_WINDOW);                 traffic(1); want_cfg(64'h1FF_FFFF);
      cfg_write(R_CTRL, 48'hFFFF_FFFF_FFFD);
      traffic(1);
      cfg_read(R_CTRL);                   traffic(1); want_cfg(64'd1);
      cfg_write(R_WINDOW, 48'h0);         traffic(1);
      cfg_read(R_WINDOW);                 traffic(1); want_cfg(64'd0);

      // Read-only and unmapped addresses ignore writes
      phase = "config read-only";
      cfg_write(R_TRACE_STATUS, 48'hFFFF_FFFF_FFFF); traffic(1);
      cfg_write(R_ERROR_LOW,    48'hFFFF_FFFF_FFFF); traffic(1);
      cfg_write(R_ERROR_HIGH,   48'hFFFF_FFFF_FFFF); traffic(1);
      cfg_write(R_TRACE_DATA,   48'hFFFF_FFFF_FFFF); traffic(1);
      cfg_write(8'h02,          48'hFFFF_FFFF_FFFF); traffic(1);
      cfg_write(8'h81,          48'h7);              traffic(1);
      cfg_read(R_WINDOW);                 traffic(1); want_cfg(64'd0);
      cfg_read(R_CTRL);                   traffic(1); want_cfg(64'd1);
      cfg_read(R_ERROR_HIGH);             traffic(1);
      cfg_read(8'h02);                    traffic(1); want_cfg(64'd0);
      traffic(14);

      // Configuration types off slice 0's store stream
      phase = "config wrong stream";
      put(1, T_CFG_WRITE, 0, line_at(1, 0), {8'd0, R_WINDOW, 48'h7});
      put(4, T_CFG_READ,  0, line_at(0, 0), {8'd0, R_CTRL, 48'h0});
      put(7, T_CFG_WRITE, 0, line_at(3, 0), {8'd0, R_CTRL, 48'h0});
      tick(); want(1, V_TYPE); want(4, V_TYPE); want(7, V_TYPE);
      cfg_read(R_WINDOW);                 tick(); want_cfg(64'd0);
      idle(14);
      cfg_read(R_CTRL);                   tick(); want_cfg(64'd1);
      traffic(20);

      // Clear while nothing is held
      phase = "config clear";
      cfg_write(R_CTRL, 48'h3);           traffic(1);
      cfg_read(R_CTRL);                   traffic(1); want_cfg(64'd1);
      traffic(20);
      idle(4);
    endfunction

    // ------------------------------------------------------------------------
    // Run trace
    // ------------------------------------------------------------------------

    function void read_traces(int entries, int step);
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < entries; e++) begin
          cfg_read(R_TRACE_DATA, {38'd0, 2'(s), 8'(e * step)});
          if (store_mask != 0) begin
            for (int t = 1; t < 4; t++)
              if (store_mask[t]) void'(st(line_at(t, pick(BL)), pick(AGENTS)));
          end
          tick();
        end
    endfunction

    function void run_trace();
      int          n, c;
      logic [33:0] l;
      logic [63:0] data;

      // First error is a store with a bad CRC
      fresh("case S5 bad CRC store traced");
      for (int v = 0; v < 3; v++) begin
        void'(st(line_at(2, v), 2));      tick();
      end
      data = word(2, next_seq[2], line_at(2, 7)) ^ 64'h0000_0100_0000_0000;
      put(2, T_DATA, 2, line_at(2, 7), data);
      tick(); want(2, V_CRC);
      idle(14);
      cfg_read(R_TRACE_STATUS);           tick(); want_cfg(status(1, 0, 0, 4, 0));
      cfg_read(R_TRACE_DATA, 10'h203);    tick(); want_cfg(data);
      idle(4);

      // Window base, high line bits and sequences all random, so every bit
      // of the traced words is exercised
      fresh("trace full traffic");
      scatter();
      gen_window = 25'(next_random());
      cfg_write(R_WINDOW, {23'd0, gen_window});
      tick();
      idle(14);
      setup_traffic();
      load_mode  = 1;
      stray_rate = 25;

      // A data read of a live trace returns the status word. 300 stores a
      // slice wrap the pointers to 44.
      traffic(300);
      cfg_read(R_TRACE_DATA, 48'h305);    traffic(1); want_cfg(status(0, 44, 44, 44, 44));

      // Error on slice 3 in cycle n with stores on every slice after it
      l = line_at(3, 50 % BL);
      put(7, T_DATA, 6, l, word(6, 5, l) ^ 64'h1_0000);
      traffic(1); want(7, V_CRC);
      n = edge_count;
      while (edge_count < n + 11) traffic(1);
      cfg_read(R_TRACE_DATA, 48'h100);    traffic(1); want_cfg(status(0, 56, 57, 57, 57));
      cfg_read(R_TRACE_DATA, 48'h100);    traffic(1);
      model_check(last.cfg_data[62:32] != 0, "read at n + 13 returns an entry");
      traffic(30);
      cfg_read(R_TRACE_STATUS);           traffic(1); want_cfg(status(1, 56, 58, 58, 58));
      read_traces(256, 1);

      // Clear with an error in its own cycle, held and frozen again
      phase = "trace clear and refreeze";
      cfg_write(R_CTRL, 48'h3);
      put(5, T_DATA, 2, line_at(1, 9), word(2, 3, line_at(1, 9)) ^ 64'h1);
      stim_stamp = 16'h1234;
      traffic(1); want(5, V_CRC);
      c = edge_count;
      cfg_read(R_ERROR_LOW);              traffic(1);
      model_check(last.cfg_data[15:0] == 16'h1234, "record of the clear's own cycle is held");
      traffic(20);
      cfg_read(R_TRACE_STATUS);           traffic(1);
      model_check(last.cfg_data[63], "frozen again after a clear with an error");
      read_traces(8, 31);

      // Clear, then an error with stores on half the slices after it
      phase = "trace half traffic";
      load_mode = 0;
      cfg_write(R_CTRL, 48'h3);           traffic(1);
      c = edge_count;
      while (edge_count < c + 14) begin
        if (edge_count == c + 11) cfg_read(R_TRACE_DATA, 48'h207);
        if (edge_count == c + 12) cfg_read(R_TRACE_DATA, 48'h207);
        traffic(1);
        if (edge_count == c + 12) model_check(last.cfg_data[62:32] != 0, "read at c + 12 returns an entry");
        if (edge_count == c + 13) model_check(last.cfg_data[63:32] == 0, "read at c + 13 returns the status");
      end
      traffic(40);
      store_mask = 4'h5;
      traffic(5);
      put(3, T_DATA, 4, line_at(3, 8), word(5, next_seq[4], line_at(3, 8)));
      traffic(1); want(3, V_WRITER);
      traffic(30);
      cfg_read(R_TRACE_STATUS);           tick();
      read_traces(64, 4);

      // Clear, then an error with no stores after it
      phase = "trace no traffic";
      store_mask = 4'hF;
      cfg_write(R_CTRL, 48'h3);           traffic(1);
      traffic(30);
      store_mask = 4'h0;
      l = line_at(3, hot_index[3][1]);
      if (line_depth[3][hot_index[3][1]] == 0) void'(st(l, 1));
      traffic(1);
      data = line_words[3][hot_index[3][1]][0];
      ld(l, 2, data);
      put(3, T_DATA, 3, l, data);
      traffic(1);
      idle(30);
      cfg_read(R_TRACE_STATUS);           tick();
      read_traces(32, 8);
      for (int e = 0; e < 8; e++) begin
        cfg_read(R_TRACE_DATA, {38'd0, 2'd3, 8'(model.pointer[3] - 8'(e) - 8'd1)});
        tick();
      end

      // Live reads and moving pointers after a clear
      phase = "trace live again";
      store_mask = 4'hF;
      cfg_write(R_CTRL, 48'h3);           traffic(1);
      traffic(20);
      cfg_read(R_TRACE_DATA, 48'h000);    traffic(1);
      model_check(last.cfg_data[63] == 1'b0, "live after clear");
      cfg_read(R_TRACE_STATUS);           traffic(1);
      idle(4);
    endfunction

    // ------------------------------------------------------------------------
    // Run storm
    // ------------------------------------------------------------------------

    function void run_storm();
      logic [33:0]  l, u;
      logic [63:0]  data;
      fresh("storm every slot");
      l = line_at(0, 2);
      void'(st(l, 0, 10));                tick();
      void'(st(l, 5, 30));                tick();
      ld(l, 1, word(5, 30, l));           tick(); want(4, V_PASS);
      next_seq[3] = 50;

      for (int first = 0; first < 8; first++) begin
        if (first <= 0) put(0, T_DATA, 2, line_at(0, 3), word(2, 1, line_at(0, 3)) ^ 64'h4);
        if (first <= 1) put(1, T_RESERVED, 1, line_at(1, 3), word(1, 1, line_at(1, 3)));
        if (first <= 2) put(2, T_DATA, 2, line_at(1, 3), word(2, 2, line_at(1, 3)));
        if (first <= 3) put(3, T_DATA, 3, line_at(3, 3), word(4, 9, line_at(3, 3)));
        if (first <= 4) ld(l, 1, word(0, 10, l));
        if (first <= 5) ld(line_at(1, 2), 6, word(6, 3, line_at(1, 2)));
        if (first <= 6) put(6, T_DATA, 2, line_at(2, 2), word(2, 2, line_at(2, 2)) ^ 64'h8000_0000_0000_0000);
        if (first <= 7) put(7, T_CFG_WRITE, 7, line_at(3, 2), {8'd0, R_WINDOW, 48'h1});
        tick();
        case (first)
          0: begin want(0, V_CRC); want(1, V_TYPE); want(2, V_ADDRESS); want(3, V_WRITER);
                   want(4, V_STALE); want(5, V_UNWRITTEN); want(6, V_CRC); want(7, V_TYPE); end
          4: want(4, V_STALE);
          7: want(7, V_TYPE);
          default: ;
        endcase
      end

      // Order of the checks
      phase = "storm priority";
      put(1, T_RESERVED, 1, line_at(1, 5), word(1, 1, line_at(1, 5)) ^ 64'h1);
      put(2, T_DATA, 2, line_at(1, 5), word(2, 1, line_at(2, 5)) ^ 64'h1);
      put(3, T_DATA, 3, line_at(3, 5) ^ {25'h3, 9'h0}, word(3, 1, line_at(3, 6)));
      put(5, T_DATA, 3, line_at(1, 5) ^ {25'h3, 9'h0}, word(3, 1, line_at(1, 5) ^ {25'h3, 9'h0}));
      tick(); want(1, V_TYPE); want(2, V_CRC); want(3, V_ADDRESS); want(5, V_UNTRACKED);
      put(0, T_DATA, 1, line_at(0, 5) ^ {25'h2, 9'h0}, word(6, 1, line_at(0, 5) ^ {25'h2, 9'h0}));
      void'(st(line_at(1, 6), 6, 40));
      tick(); want(0, V_UNTRACKED); want(1, V_PASS);
      put(1, T_DATA, 2, line_at(1, 6), word(6, 30, line_at(1, 6)));
      put(2, T_DATA, 6, line_at(2, 6), word(6, 30, line_at(2, 6)));
      put(3, T_DATA, 6, line_at(3, 6), word(6, 40, line_at(3, 6)));
      tick(); want(1, V_WRITER); want(2, V_SEQUENCE); want(3, V_SEQUENCE);
      ld(line_at(1, 6), 4, word(6, 40, line_at(1, 6))); tick(); want(5, V_PASS);
      void'(st(line_at(2, 9), 6, 41));    tick(); want(2, V_PASS);
      void'(st(line_at(3, 9), 6, 42));    tick(); want(3, V_PASS);
      ld(line_at(3, 9), 4, word(6, 42, line_at(3, 9))); tick(); want(7, V_PASS);
      ld(line_at(1, 6), 4, word(6, 41, line_at(1, 6))); tick(); want(5, V_UNWRITTEN);
      ld(line_at(1, 6), 4, word(6, 39, line_at(1, 6))); tick(); want(5, V_STALE);
      put(0, T_CFG_READ, 7, 34'h3_FFFF_FFFF, 64'hFF00_0000_0000_0000 | {8'd0, R_CTRL, 48'h0});
      tick(); want(0, V_CONFIG); want_cfg(64'd1);

      // Checking disabled, types still checked
      phase = "storm disabled";
      cfg_write(R_CTRL, 48'h0);           tick();
      idle(14);
      put(1, T_DATA, 1, line_at(1, 7), 64'd0);
      put(2, T_RESERVED, 2, line_at(2, 7), 64'd0);
      put(4, T_CFG_WRITE, 2, line_at(0, 7), 64'd0);
      cfg_read(R_CTRL);
      tick(); want(0, V_CONFIG); want(1, V_NONE); want(2, V_TYPE); want(4, V_TYPE); want_cfg(64'd0);
      cfg_write(R_CTRL, 48'h1);           tick();
      idle(14);

      // Held record stays the first one
      phase = "storm held record";
      cfg_read(R_ERROR_HIGH);             tick();
      model_check(last.cfg_data[63] && last.cfg_data[59:57] == 3'd0 && last.cfg_data[56:53] == V_CRC,
                  "held record is slot 0 CRC of the first storm cycle");

      // Random storm on a random window, with writers moved ahead so that
      // the records carry sequences from the whole range
      phase = "storm random";
      gen_window = 25'(next_random());
      cfg_write(R_WINDOW, {23'd0, gen_window});
      tick();
      idle(14);
      forget();
      leap(8000);
      setup_traffic();
      load_mode  = 2;
      error_rate = 0;
      for (int c = 0; c < 400; c++) begin
        traffic_cycle();
        for (int k = 0; k < 8; k++)
          if (chance(35)) inject_one(k);
        if (c % 50 == 25) cfg_write(R_CTRL, 48'h3);
        else if (c % 50 == 40) cfg_read(R_ERROR_LOW);
        else if (c % 50 == 41) cfg_read(R_ERROR_HIGH);
        tick();
      end
      idle(4);

      // Every error verdict on every slot, alone in its cycle
      phase = "storm records";
      for (int round = 0; round < 3; round++)
        for (int slot = 0; slot < 8; slot++)
          for (int kind = 0; kind < 5; kind++)
            record_case(slot, kind);
      idle(4);
    endfunction

    // One error of the given kind on a random line, held after a clear and
    // read back. Kinds 3 and 4 are WRITER and SEQUENCE on a store slot, and
    // STALE and UNWRITTEN on a load slot.
    function void record_case(int slot, int kind);
      int          slice, agent, other;
      logic [33:0] line, stray;
      logic [63:0] older, latest;
      logic [3:0]  verdict;
      slice = slot % 4;
      agent = pick(AGENTS);
      other = (agent + 1 + pick(AGENTS - 1)) % AGENTS;
      line  = line_at(slice, pick(BL));
      stray = stray_line(slice);

      // The agent's field newer than the other writer's, or a fresh diagonal
      if (kind == 3 && slot >= 4) begin
        older = st(line, other);          tick();
        void'(st(line, agent));           tick();
      end
      if (kind == 4) begin
        latest = st(stray_line(pick(SLICES)), agent);
        tick();
      end
      cfg_write(R_CTRL, 48'h3);           tick();

      case (kind)
        0: begin
          put(slot, T_DATA, agent, stray, word(agent, pick(16384), stray) ^ (64'h1 << pick(64)));
          verdict = V_CRC;
        end
        1: begin
          put(slot, slot == 0 ? T_RESERVED : 2'(1 + pick(3)), agent, stray, {next_random()});
          verdict = V_TYPE;
        end
        2: begin
          put(slot, T_DATA, agent, stray, word(pick(AGENTS), pick(16384), stray_line(slice)));
          verdict = V_ADDRESS;
        end
        3: if (slot < 4) begin
          put(slot, T_DATA, agent, line, word(other, pick(16384), line));
          verdict = V_WRITER;
        end else begin
          ld(line, agent, older);
          verdict = V_STALE;
        end
        default: if (slot < 4) begin
          put(slot, T_DATA, agent, line, word(agent, latest[60:47] - 14'(pick(64)), line));
          verdict = V_SEQUENCE;
        end else begin
          ld(line, pick(AGENTS), word(agent, latest[60:47] + 14'(1 + pick(64)), line));
          verdict = V_UNWRITTEN;
        end
      endcase
      tick(); want(slot, verdict);
      cfg_read(R_ERROR_LOW);              tick();
      cfg_read(R_ERROR_HIGH);             tick();
      model_check(last.cfg_data[63] && last.cfg_data[59:57] == 3'(slot) && last.cfg_data[56:53] == verdict,
                  $sformatf("held record of slot %0d %s", slot, verdict_name(verdict)));
    endfunction

    // Faulty event of a random kind on one slot. The checks before the
    // window take lines from anywhere, so their records carry every bit.
    function void inject_one(int slot);
      int          slice, agent;
      logic [33:0] line, stray, wrong;
      slice = slot % 4;
      agent = pick(AGENTS);
      line  = line_at(slice, pick(BL));
      stray = stray_line(slice);
      wrong = stray_line((slice + 1 + pick(3)) % 4);
      case (pick(8))
        0: put(slot, T_DATA, agent, stray, word(agent, next_seq[agent] + pick(16384), stray) ^ (64'h1 << pick(64)));
        1: put(slot, T_RESERVED, agent, stray, {next_random()});
        2: put(slot, T_DATA, agent, wrong, word(pick(AGENTS), pick(16384), wrong));
        3: put(slot, T_DATA, agent, stray, word(pick(AGENTS), pick(16384), line));
        4: put(slot, T_DATA, agent, line, word((agent + 5) % 8, next_seq[agent], line));
        5: put(slot, T_DATA, agent, line, word(agent, next_seq[agent] - 1 - pick(3), line));
        6: if (slot >= 4) put(slot, T_DATA, agent, line, word(pick(AGENTS), pick(16384), line));
           else           put(slot, T_DATA, agent, line, word((agent + 1) % 8, pick(16384), line));
        default: if (slot == 0) put(slot, T_CFG_READ, agent, stray, {8'(next_random()), 8'(pick(6)), 48'(next_random())});
                 else           put(slot, T_CFG_WRITE, agent, stray, {next_random()});
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Run wrap
    // ------------------------------------------------------------------------

    // Writer 2 stores on every slice until its next sequence reaches target
    function void bulk(longint target);
      int filler;
      filler = 0;
      while (next_seq[2] < target) begin
        for (int s = 0; s < 4 && next_seq[2] < target; s++)
          void'(st(line_at(s, 40 + filler % 16), 2));
        if (filler % 512 == 7) ld(line_at(0, 40 + (filler - 1) % 16), 4, line_words[0][40 + (filler - 1) % 16][0]);
        filler++;
        tick();
      end
    endfunction

    function void run_wrap();
      logic [33:0] a, b, l, m, n;
      logic [33:0] epoch_line [SLICES];
      logic [63:0] once [SLICES];
      logic [63:0] last_word [SLICES][int];
      int          run_writer [SLICES];
      int          run_left [SLICES];
      int          writer, agent, c, filler;

      // Horizon of agent 0's entry for writer 7, seen at 100
      fresh("case R1a seen entry horizon");
      a = line_at(1, 1);
      b = line_at(3, 2);
      l = line_at(2, 5);
      void'(st(b, 3, 60));                tick(); want(3, V_PASS);
      void'(st(b, 7, 99));                tick(); want(3, V_PASS);
      void'(st(a, 7, 100));               tick(); want(1, V_PASS);
      ld(a, 0, word(7, 100, a));          tick(); want(5, V_PASS);
      ld(b, 0, word(3, 60, b));           tick(); want(7, V_STALE);
      void'(st(l, 3, 61));                tick(); want(2, V_PASS);
      filler = 0;
      while (next_seq[7] <= 8290) begin
        for (int s = 0; s < 4 && next_seq[7] <= 8290; s++)
          void'(st(line_at(s, 20 + filler % 8), 7));
        filler++;
        tick();
      end
      ld(b, 0, word(3, 60, b));           tick(); want(7, V_STALE);
      void'(st(line_at(0, 30), 7));       tick();
      // The store of this cycle moves the row entry beyond the horizon
      void'(st(line_at(0, 31), 7));
      ld(b, 0, word(3, 60, b));           tick(); want(0, V_PASS); want(7, V_PASS);
      while (next_seq[7] <= 8400) begin
        for (int s = 0; s < 4 && next_seq[7] <= 8400; s++)
          void'(st(line_at(s, 20 + filler % 8), 7));
        filler++;
        tick();
      end
      void'(st(l, 7, 8401));              tick(); want(2, V_PASS);
      ld(l, 0, word(3, 61, l));           tick(); want(6, V_PASS);
      ld(l, 0, word(7, 8401, l));         tick(); want(6, V_PASS);

      // Seen entry of one writer at 8,500 against a field of another at 200
      fresh("case R1b cross-writer horizon");
      l = line_at(3, 7);
      void'(st(l, 6, 200));               tick(); want(3, V_PASS);
      void'(st(line_at(0, 9), 5, 8499));  tick(); want(0, V_PASS);
      void'(st(l, 5, 8500));              tick(); want(3, V_PASS);
      ld(l, 2, word(5, 8500, l));         tick(); want(7, V_PASS);
      ld(l, 2, word(6, 200, l));          tick(); want(7, V_STALE);
      ld(l, 4, word(6, 200, l));          tick(); want(7, V_PASS);

      // A field of writer 6 at 200 and a seen entry of writer 6 at 8,500
      fresh("case R1b same-writer horizon");
      l = line_at(3, 7);
      void'(st(l, 6, 200));               tick(); want(3, V_PASS);
      while (next_seq[6] < 8500) begin
        for (int s = 0; s < 3 && next_seq[6] < 8500; s++)
          void'(st(line_at(s, 20 + next_seq[6] % 8), 6));
        tick();
      end
      m = line_at(2, 40);
      void'(st(m, 6, 8500));              tick(); want(2, V_PASS);
      ld(m, 2, word(6, 8500, m));         tick(); want(6, V_PASS);
      ld(l, 2, word(6, 200, l));          tick(); want(7, V_UNWRITTEN);
      idle(4);

      // Writer 2 wraps its 14-bit sequence
      fresh("wrap writer sequence");
      m = line_at(1, 2);
      n = line_at(3, 4);
      void'(st(m, 2, 10));                tick(); want(1, V_PASS);
      ld(m, 7, word(2, 10, m));           tick(); want(5, V_PASS);
      bulk(16380);
      void'(st(n, 2));                    tick(); want(3, V_PASS);
      bulk(16390);
      void'(st(n, 2));                    tick(); want(3, V_PASS);
      ld(n, 4, word(2, 16390, n));        tick(); want(7, V_PASS);
      ld(n, 4, word(2, 16380, n));        tick(); want(7, V_STALE);
      bulk(16393);
      void'(st(m, 2));                    tick(); want(1, V_PASS);
      void'(st(m, 2));                    tick(); want(1, V_PASS);
      bulk(16400);
      ld(m, 7, word(2, 16393, m));        tick(); want(5, V_PASS);
      ld(m, 7, word(2, 16394, m));        tick(); want(5, V_PASS);
      void'(st(line_at(0, 60), 2, next_seq[2] - 1)); tick(); want(0, V_SEQUENCE);
      void'(st(line_at(0, 60), 2, next_seq[2] + 8190)); tick(); want(0, V_PASS);
      void'(st(line_at(0, 60), 2, next_seq[2] + 8191)); tick(); want(0, V_SEQUENCE);
      void'(st(line_at(0, 60), 2, next_seq[2] - 8192)); tick(); want(0, V_PASS);
      idle(4);

      // Epochs of one line's version counter in every bank over 16,385
      // stores. Writer 6 stores once and is then loaded by its own agent. For
      // 16 cycles after each epoch change the loads return each writer's
      // last word, stored before the change.
      fresh("wrap line epochs");
      for (int s = 0; s < SLICES; s++) begin
        epoch_line[s] = line_at(s, pick(BL));
        once[s]       = st(epoch_line[s], 6);
        run_left[s]   = 0;
      end
      tick();
      for (int s = 0; s < SLICES; s++) want(s, V_PASS);
      c = 1;
      while (c < 16390) begin
        c++;
        for (int s = 0; s < SLICES; s++) begin
          if (run_left[s] == 0) begin
            run_writer[s] = pick(7);
            if (run_writer[s] == 6) run_writer[s] = 7;
            run_left[s] = 1 + pick(4);
          end
          run_left[s]--;
          last_word[s][run_writer[s]] = st(epoch_line[s], run_writer[s]);
          if (c == 8191 || c == 8192 || c == 8193 || c == 16383 || c == 16384 || c == 16385) begin
            ld(epoch_line[s], 6, once[s]);
          end else begin
            agent = pick(7);
            if (agent == 6) agent = 7;
            if ((c > 8193 && c <= 8209) || (c > 16385 && c <= 16401)) begin
              writer = pick(7);
              if (writer == 6) writer = 7;
              if (last_word[s].exists(writer)) ld(epoch_line[s], agent, last_word[s][writer]);
            end else begin
              ld(epoch_line[s], agent, line_words[s][epoch_line[s][8:2]][pick(100) < 70 ? 0 : 1]);
            end
          end
        end
        tick();
        for (int s = 0; s < SLICES; s++) begin
          if (c == 8191 || c == 8192 || c == 8193 || c == 16383) want(4 + s, V_PASS);
          if (c == 16384 || c == 16385) want(4 + s, V_UNWRITTEN);
        end
      end
      idle(4);
    endfunction

    // ------------------------------------------------------------------------
    // Run window
    // ------------------------------------------------------------------------

    function void edge_pair(logic [33:0] line, int writer, int agent, bit tracked);
      int slice;
      logic [63:0] data;
      slice = line[1:0];
      data  = st(line, writer);
      tick(); want(slice, tracked ? V_PASS : V_UNTRACKED);
      ld(line, agent, data);
      tick(); want(4 + slice, tracked ? V_PASS : V_UNTRACKED);
    endfunction

    function void run_window();
      logic [24:0] bases [3];
      logic [24:0] base;
      logic [33:0] l, alias_line;
      logic [63:0] first, second;
      bases[0] = 25'h0;
      bases[1] = 25'h1F0_00A5;
      bases[2] = 25'h0FF_FFFF;
      for (int b = 0; b < 3; b++) begin
        fresh($sformatf("window base %h", bases[b]));
        base = bases[b];
        cfg_write(R_WINDOW, {23'd0, base}); tick();
        idle(14);
        gen_window = base;

        // First and last lines of the block, and the edge of the tracked part
        edge_pair(line_at(0, 0), 1, 2, 1'b1);
        edge_pair({base, 9'd0} + 34'd511, 3, 4, BL == 128);
        for (int s = 0; s < 4; s++) begin
          edge_pair(line_at(s, BL - 1), s, 7 - s, 1'b1);
          edge_pair(line_at(s, BL), s + 1, 6 - s, 1'b0);
        end

        // Just kept_line the block, and a line differing in bit 33 only
        edge_pair({base, 9'd0} - 34'd1, 5, 6, 1'b0);
        edge_pair({base, 9'd0} + 34'd512, 6, 5, 1'b0);
        edge_pair({~base[24], base[23:0], 9'd0} + 34'd8, 2, 3, 1'b0);

        // The last tracked line keeps its own versions
        l = line_at(2, BL - 1);
        first  = st(l, 1);                tick(); want(2, V_PASS);
        second = st(l, 4);                tick(); want(2, V_PASS);
        ld(l, 3, second);                 tick(); want(6, V_PASS);
        ld(l, 3, first);                  tick(); want(6, V_STALE);

        // A store kept_line the tracked part must not land on an aliased line
        l          = line_at(1, 5);
        alias_line = line_at(1, 5 + 64);
        first = st(l, 3);                 tick(); want(1, V_PASS);
        void'(st(alias_line, 4));         tick(); want(1, 5 + 64 < BL ? V_PASS : V_UNTRACKED);
        ld(l, 4, first);                  tick(); want(5, V_PASS);
        alias_line = line_at(1, 5 + BL);
        void'(st(alias_line, 4));         tick(); want(1, V_UNTRACKED);
        ld(l, 4, first);                  tick(); want(5, V_PASS);
        idle(2);
      end
      idle(4);
    endfunction

    // ------------------------------------------------------------------------
    // Run seen
    // ------------------------------------------------------------------------

    int           crowd_agents  [$];
    int           crowd_writers [$];

    // Few agents and writers on two lines a slice, so that loads of one
    // agent and writer meet in one cycle and in consecutive cycles, and
    // return any of the last four words of their line
    function void crowd_cycle(int store_percent, int load_percent);
      int index, depth;
      for (int s = 0; s < SLICES; s++) begin
        if (!chance(store_percent)) continue;
        index = hot_index[s][pick(2)];
        void'(st(line_at(s, index), crowd_writers[pick(crowd_writers.size())]));
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!chance(load_percent)) continue;
        index = hot_index[s][pick(2)];
        if (line_depth[s][index] == 0) continue;
        depth = pick(line_depth[s][index]);
        ld(line_at(s, index), crowd_agents[pick(crowd_agents.size())], line_words[s][index][depth]);
      end
      tick();
    endfunction

    function void pick_crowd(ref int members [$], input int size);
      int member;
      members.delete();
      while (members.size() < size) begin
        member = pick(AGENTS);
        if (!(member inside {members})) members.push_back(member);
      end
    endfunction

    function void run_seen();
      fresh("seen");
      scatter();
      for (int group = 0; group < 48; group++) begin
        phase = $sformatf("seen group %0d", group);
        pick_crowd(crowd_agents, 1 + pick(2));
        pick_crowd(crowd_writers, 2 + pick(2));
        for (int s = 0; s < SLICES; s++)
          for (int h = 0; h < 2; h++) hot_index[s][h] = pick(BL);
        forget();

        // Writers move ahead, so their sequences sweep the 14-bit range
        foreach (crowd_writers[w]) next_seq[crowd_writers[w]] += pick(2048);
        repeat (6) crowd_cycle(100, 0);
        repeat (90) crowd_cycle(40, 85);

        // No store, so no diagonal moves while the loads update the rows
        repeat (30) crowd_cycle(0, 85);
      end
      idle(4);
    endfunction

    // ------------------------------------------------------------------------
    // Run lines
    // ------------------------------------------------------------------------

    // Every line of every bank takes LINE_STORES stores in a row, so that its
    // version counter passes bit 11. The line's first writer never stores
    // to it again, and its agent loads often, so an old field stays marked
    // while the counter crosses each bit boundary.
    function void run_lines();
      localparam int LINE_STORES = 2080;
      int           offset [SLICES];
      int           index [SLICES];
      int           kept [SLICES];
      logic [63:0]  kept_word [SLICES];
      int           run_writer [SLICES];
      int           run_left [SLICES];
      int           agent, depth;
      logic [33:0]  line;
      logic [63:0]  data;

      fresh("lines");
      scatter();
      for (int s = 0; s < SLICES; s++) offset[s] = pick(BL);

      for (int n = 0; n < BL; n++) begin
        phase = $sformatf("lines step %0d", n);
        for (int s = 0; s < SLICES; s++) begin
          index[s]     = (n + offset[s]) % BL;
          kept[s]      = pick(AGENTS);
          kept_word[s] = st(line_at(s, index[s]), kept[s]);
          run_left[s]  = 0;
        end
        tick();

        for (int c = 1; c < LINE_STORES; c++) begin
          for (int s = 0; s < SLICES; s++) begin
            line = line_at(s, index[s]);
            if (run_left[s] == 0) begin
              run_writer[s] = pick(AGENTS - 1);
              if (run_writer[s] >= kept[s]) run_writer[s]++;
              run_left[s] = 1 + pick(4);
            end
            run_left[s]--;
            void'(st(line, run_writer[s]));

            agent = chance(30) ? kept[s] : pick(AGENTS);
            depth = pick(100);
            if (depth < 10)      data = kept_word[s];
            else if (depth < 70) data = line_words[s][index[s]][0];
            else if (depth < 90) data = line_words[s][index[s]][1];
            else                 data = line_words[s][index[s]][line_depth[s][index[s]] > 2 ? 2 : 1];
            ld(line, agent, data);
          end
          tick();
        end
      end
      idle(4);
    endfunction

    // ------------------------------------------------------------------------
    // Run epochs
    // ------------------------------------------------------------------------

    // A load of a word whose field the line still holds gets PASS or STALE
    function void want_held(int slot);
      if (!accepted)
        model_check(0, $sformatf("slot %0d wanted a held word in a dropped cycle", slot));
      else
        model_check(model.verdict[slot] == V_PASS || model.verdict[slot] == V_STALE,
                    $sformatf("slot %0d: hand PASS or STALE, model %s", slot,
                              verdict_name(model.verdict[slot])));
    endfunction

    // Every line of every bank in turn takes 2 x 8,192 stores and seven
    // more, so that its version counter counts through all 14 bits and
    // changes epoch twice (design specification, section 6.2). All eight
    // writers store the line first. The old writer never stores it again:
    // its field is kept at the first change, which drops nothing, and
    // dropped at the second. Every other writer stores the line again in
    // the second epoch and keeps its field through both changes. One writer
    // makes the store before each change, the change and the seven stores
    // after it, while every writer's last word of the line is loaded, one a
    // cycle, so a field dropped or kept at the wrong store count, or at the
    // wrong change, shows as a wrong UNWRITTEN. In between, agents load
    // recent words and the old writer's word, so that old and new fields
    // are marked and their ages compared as the counter passes each bit.
    function void run_epochs();
      localparam int EPOCH_STORES = 8192;
      localparam int LOAD_PERCENT = 25;
      int           offset [SLICES];
      logic [33:0]  line [SLICES];
      logic [63:0]  last_word [SLICES][AGENTS];
      int           run_writer [SLICES];
      int           run_left [SLICES];
      int           old, turner [2], change, writer, checked, depth, round_at, c, i;
      logic [63:0]  data;

      fresh("epochs");
      scatter();
      for (int s = 0; s < SLICES; s++) offset[s] = pick(BL);
      round_at = EPOCH_STORES + AGENTS;

      for (int n = 0; n < BL; n++) begin
        phase     = $sformatf("epochs step %0d", n);
        old       = pick(AGENTS);
        turner[0] = (old + 1 + pick(AGENTS - 1)) % AGENTS;
        turner[1] = (old + 1 + pick(AGENTS - 2)) % AGENTS;
        if (turner[1] == turner[0]) turner[1] = (old + AGENTS - 1) % AGENTS;
        for (int s = 0; s < SLICES; s++) begin
          line[s]     = line_at(s, (n + offset[s]) % BL);
          run_left[s] = 0;
        end

        // Stores 1 to 8: every writer once, the old writer first
        for (int k = 0; k < AGENTS; k++) begin
          writer = (old + k) % AGENTS;
          for (int s = 0; s < SLICES; s++) last_word[s][writer] = st(line[s], writer);
          tick();
        end

        for (c = AGENTS + 1; c < 2 * EPOCH_STORES + AGENTS; c++) begin
          // Writer of store c. The change's writer stores from the store
          // before the change to the seventh after it, and the loads of
          // the stores from the change on check every writer's field. Then
          // every writer but the old one stores once, in the second epoch.
          checked = -1;
          change  = (c + 1) / EPOCH_STORES - 1;
          if ((c + 1) % EPOCH_STORES <= AGENTS) begin
            if ((c + 1) % EPOCH_STORES == 0)
              phase = $sformatf("epochs step %0d change %0d", n, change + 1);
            else
              checked = (old + (c + 1) % EPOCH_STORES - 1) % AGENTS;
            for (int s = 0; s < SLICES; s++) begin
              run_writer[s] = turner[change];
              run_left[s]   = 0;
            end
          end else if (c >= round_at && c < round_at + AGENTS - 1) begin
            phase = $sformatf("epochs step %0d", n);
            for (int s = 0; s < SLICES; s++)
              run_writer[s] = (old + 1 + c - round_at) % AGENTS;
          end else begin
            for (int s = 0; s < SLICES; s++) begin
              if (run_left[s] == 0) begin
                run_writer[s] = (old + 1 + pick(AGENTS - 1)) % AGENTS;
                run_left[s]   = 1 + pick(4);
              end
              run_left[s]--;
            end
          end

          for (int s = 0; s < SLICES; s++) begin
            last_word[s][run_writer[s]] = st(line[s], run_writer[s]);
            i = line[s][8:2];
            if (checked >= 0) begin
              ld(line[s], (checked + 1 + pick(AGENTS - 1)) % AGENTS, last_word[s][checked]);
            end else if (chance(LOAD_PERCENT)) begin
              depth = pick(100);
              if (depth < 15)      data = last_word[s][old];
              else if (depth < 70) data = line_words[s][i][0];
              else                 data = line_words[s][i][1 + pick(2)];
              ld(line[s], pick(AGENTS), data);
            end
          end
          tick();

          if (checked >= 0)
            for (int s = 0; s < SLICES; s++)
              if (change == 1 && checked == old) want(4 + s, V_UNWRITTEN);
              else                               want_held(4 + s);
        end
      end
      idle(4);
    endfunction

    // ------------------------------------------------------------------------
    // Whole run
    // ------------------------------------------------------------------------

    function bit run(string test_name);
      stim_rst = 1'b0;
      idle(4);
      stim_rst = 1'b1;
      idle(2);

      case (test_name)
        "workload": run_workload();
        "review":   run_review();
        "reset":    run_reset();
        "config":   run_config();
        "trace":    run_trace();
        "storm":    run_storm();
        "wrap":     run_wrap();
        "window":   run_window();
        "seen":     run_seen();
        "lines":    run_lines();
        "epochs":   run_epochs();
        default:    return 1'b0;
      endcase

      idle(LATENCY + 4);
      return 1'b1;
    endfunction

  endclass

endpackage
