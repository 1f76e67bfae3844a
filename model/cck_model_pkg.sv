// ============================================================================
// cck_model_pkg.sv : reference model of the coherence checker
// ============================================================================

package cck_model_pkg;

  import cck_pkg::*;

  // ==========================================================================
  // Constants and types
  // ==========================================================================

  localparam longint SEQ_MASK     = 64'd16383;
  localparam longint HORIZON      = 64'd8192;
  localparam longint EPOCH        = 64'd8192;
  localparam int     LATENCY      = 13;
  localparam int     CONFIG_DELAY = 14;
  localparam int     FREEZE_DELAY = 13;
  localparam int     HISTORY      = 64;
  localparam int     TRACE_DEPTH  = 256;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [2:0]  agent;
    logic [33:0] line;
    logic [63:0] data;
  } event_t;

  // One cycle of east outputs. A clear bit in known marks a verdict that the
  // specification leaves open (detection limit L2), which is not compared.
  typedef struct packed {
    logic [31:0]  verdict;
    logic [7:0]   known;
    logic         err_valid;
    logic [123:0] err_record;
    logic         err_known;
    logic         cfg_valid;
    logic [63:0]  cfg_data;
    logic         cfg_known;
  } expect_t;

  // ==========================================================================
  // Signature word
  // ==========================================================================

  function automatic logic [15:0] crc16(input logic [47:0] head);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ head[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_word(input int writer, input longint seq,
                                            input logic [33:0] line);
    logic [47:0] head;
    head = {writer[2:0], seq[13:0], line[30:0]};
    return {head, crc16(head)};
  endfunction

  function automatic logic [123:0] make_record(input int slot, input logic [3:0] verdict,
                                               input event_t ev, input logic [15:0] stamp);
    return {slot[2:0], verdict, ev.agent, ev.line, ev.data, stamp};
  endfunction

  function automatic string verdict_name(input logic [3:0] verdict);
    case (verdict)
      V_NONE:      return "NONE";
      V_PASS:      return "PASS";
      V_UNTRACKED: return "UNTRACKED";
      V_CONFIG:    return "CONFIG";
      V_CRC:       return "CRC";
      V_TYPE:      return "TYPE";
      V_ADDRESS:   return "ADDRESS";
      V_WRITER:    return "WRITER";
      V_SEQUENCE:  return "SEQUENCE";
      V_STALE:     return "STALE";
      V_UNWRITTEN: return "UNWRITTEN";
      default:     return $sformatf("CODE%0d", verdict);
    endcase
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  // Sequences and versions are kept as unbounded integers. A 14-bit sequence
  // from the pins is placed by its distance behind the writer's diagonal, and
  // the line counter and field versions are plain counts since reset, so no
  // comparison below wraps.
  class cck_model;

    // Registers and held record
    bit           enable;
    bit [24:0]    window;
    bit           held;
    bit [123:0]   held_record;

    // Register and freeze views by cycle
    int           history_cycle  [HISTORY];
    bit           history_enable [HISTORY];
    bit [24:0]    history_window [HISTORY];
    bit           history_frozen [HISTORY];
    int           base_cycle;

    // Seen table
    bit           diag_valid [AGENTS];
    longint       diag       [AGENTS];
    bit           seen_valid [AGENTS][AGENTS];
    longint       seen       [AGENTS][AGENTS];

    // Bank vectors
    longint       count       [SLICES][BANK_LINES];
    bit           field_valid [SLICES][BANK_LINES][AGENTS];
    longint       field_seq   [SLICES][BANK_LINES][AGENTS];
    longint       field_ver   [SLICES][BANK_LINES][AGENTS];

    // Traces
    logic [63:0]  trace_word  [SLICES][TRACE_DEPTH];
    bit           trace_known [SLICES][TRACE_DEPTH];
    int           trace_cycle [SLICES][TRACE_DEPTH];
    bit [7:0]     pointer     [SLICES];

    // Results of the last step, for directed checks
    logic [3:0]   verdict [8];
    int           unspecified;
    int           stores_written;

    function new();
      for (int s = 0; s < SLICES; s++)
        for (int e = 0; e < TRACE_DEPTH; e++) begin
          trace_word[s][e]  = '0;
          trace_known[s][e] = 1'b0;
          trace_cycle[s][e] = 0;
        end
      unspecified    = 0;
      stores_written = 0;
      reset(-100);
    endfunction

    // ------------------------------------------------------------------------
    // Reset, with rst_n sampled low at edge cycle
    // ------------------------------------------------------------------------

    // The trace RAM keeps its contents. Stores still in flight may or may
    // not have reached it when the pipeline is cleared, so their entries
    // become unknown.
    function void reset(int cycle);
      for (int s = 0; s < SLICES; s++)
        for (int e = 0; e < TRACE_DEPTH; e++)
          if (trace_known[s][e] && trace_cycle[s][e] >= cycle - LATENCY)
            trace_known[s][e] = 1'b0;

      enable      = 1'b1;
      window      = '0;
      held        = 1'b0;
      held_record = '0;
      base_cycle  = cycle + 1;
      for (int h = 0; h < HISTORY; h++) history_cycle[h] = -1;

      for (int a = 0; a < AGENTS; a++) begin
        diag_valid[a] = 1'b0;
        diag[a]       = 0;
        for (int w = 0; w < AGENTS; w++) begin
          seen_valid[a][w] = 1'b0;
          seen[a][w]       = 0;
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        pointer[s] = '0;
        for (int i = 0; i < BANK_LINES; i++) begin
          count[s][i] = 0;
          for (int x = 0; x < AGENTS; x++) begin
            field_valid[s][i][x] = 1'b0;
            field_seq[s][i][x]   = 0;
            field_ver[s][i][x]   = 0;
          end
        end
      end

      for (int k = 0; k < 8; k++) verdict[k] = V_NONE;
    endfunction

    // ------------------------------------------------------------------------
    // Views by cycle
    // ------------------------------------------------------------------------

    function bit history_hit(int cycle);
      return cycle >= base_cycle && cycle >= 0 && history_cycle[cycle % HISTORY] == cycle;
    endfunction

    function bit enable_seen(int cycle);
      return history_hit(cycle) ? history_enable[cycle % HISTORY] : 1'b1;
    endfunction

    function bit [24:0] window_seen(int cycle);
      return history_hit(cycle) ? history_window[cycle % HISTORY] : 25'd0;
    endfunction

    function bit frozen_seen(int cycle);
      return history_hit(cycle) ? history_frozen[cycle % HISTORY] : 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress checks
    // ------------------------------------------------------------------------

    // PASS here means the event is still open. A store waits for its
    // sequence check, a load for its bank.
    function logic [3:0] ingress_verdict(int slot, event_t ev, bit enabled, bit [24:0] base);
      int slice;
      bit is_store;
      slice    = slot % 4;
      is_store = slot < 4;
      if (!ev.valid)                                   return V_NONE;
      if (ev.kind == T_DATA && !enabled)               return V_NONE;
      if (ev.kind == T_RESERVED)                       return V_TYPE;
      if (ev.kind != T_DATA)                           return (is_store && slice == 0) ? V_CONFIG : V_TYPE;
      if (crc16(ev.data[63:16]) != ev.data[15:0])      return V_CRC;
      if (ev.data[46:16] != ev.line[30:0])             return V_ADDRESS;
      if (ev.line[1:0] != slice[1:0])                  return V_ADDRESS;
      if (ev.line[33:9] != base)                       return V_UNTRACKED;
      if (int'(ev.line[8:2]) >= BANK_LINES)            return V_UNTRACKED;
      if (is_store && ev.data[63:61] != ev.agent)      return V_WRITER;
      return V_PASS;
    endfunction

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    function logic [63:0] status_word(bit frozen);
      return {frozen, 31'd0, pointer[3], pointer[2], pointer[1], pointer[0]};
    endfunction

    function logic [63:0] read_register(logic [7:0] address, logic [47:0] argument,
                                        bit frozen, output bit known);
      known = 1'b1;
      case (address)
        R_CTRL:         return {63'd0, enable};
        R_WINDOW:       return {39'd0, window};
        R_TRACE_STATUS: return status_word(frozen);
        R_ERROR_LOW:    return held ? {held_record[63:0]} : 64'd0;
        R_ERROR_HIGH:   return held ? {1'b1, 3'd0, held_record[123:64]} : 64'd0;
        R_TRACE_DATA: begin
          if (!frozen) return status_word(frozen);
          known = trace_known[argument[9:8]][argument[7:0]];
          return trace_word[argument[9:8]][argument[7:0]];
        end
        default:        return 64'd0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Bank
    // ------------------------------------------------------------------------

    function void vector_store(int slice, int index, int writer, longint seq);
      longint c;
      count[slice][index]++;
      c = count[slice][index];
      field_seq[slice][index][writer]   = seq;
      field_ver[slice][index][writer]   = c;
      field_valid[slice][index][writer] = 1'b1;

      // Fields two epochs old dropped at a new epoch
      if (c % EPOCH == 0)
        for (int x = 0; x < AGENTS; x++)
          if (x != writer && field_valid[slice][index][x] &&
              c / EPOCH - field_ver[slice][index][x] / EPOCH >= 2)
            field_valid[slice][index][x] = 1'b0;
    endfunction

    // Verdict of a load with the given marks
    function logic [3:0] judge(int slice, int index, int writer, bit equal, bit marked[AGENTS]);
      longint age_writer;
      age_writer = count[slice][index] - field_ver[slice][index][writer];
      if (equal) begin
        for (int x = 0; x < AGENTS; x++)
          if (marked[x] && count[slice][index] - field_ver[slice][index][x] < age_writer)
            return V_STALE;
        return V_PASS;
      end
      if (marked[writer]) return V_STALE;
      for (int x = 0; x < AGENTS; x++)
        if (x != writer && marked[x] && count[slice][index] - field_ver[slice][index][x] <= age_writer)
          return V_STALE;
      return V_PASS;
    endfunction

    // Sequences are compared by their distance behind the diagonal, as the
    // specification defines it. A field lagging its writer by the horizon or
    // more gives an open mark (limit L2): the verdict is known only when both
    // values of every open mark give the same one.
    function logic [3:0] bank_load(int slice, int index, int agent, int writer,
                                   logic [13:0] seq, bit row_valid[AGENTS],
                                   longint row[AGENTS], output bit known);
      longint     load_distance, field_distance;
      bit         fixed  [AGENTS];
      bit         lowest [AGENTS];
      bit         highest [AGENTS];
      logic [3:0] low, high;
      known = 1'b1;

      if (!field_valid[slice][index][writer]) return V_UNWRITTEN;
      load_distance  = (diag[writer] - longint'(seq)) & SEQ_MASK;
      field_distance = (diag[writer] - field_seq[slice][index][writer]) & SEQ_MASK;
      if (load_distance >= HORIZON)       return V_UNWRITTEN;
      if (load_distance < field_distance) return V_UNWRITTEN;

      for (int x = 0; x < AGENTS; x++) begin
        fixed[x] = x == agent || !row_valid[x] ||
                   diag[x] - field_seq[slice][index][x] < HORIZON;
        lowest[x] = field_valid[slice][index][x] &&
                    (x == agent || (row_valid[x] &&
                     ((diag[x] - field_seq[slice][index][x]) & SEQ_MASK) >= diag[x] - row[x]));
        highest[x] = field_valid[slice][index][x] && (lowest[x] || !fixed[x]);
        if (!fixed[x]) lowest[x] = 1'b0;
      end

      low  = judge(slice, index, writer, load_distance == field_distance, lowest);
      high = judge(slice, index, writer, load_distance == field_distance, highest);
      known = low == high;
      return high;
    endfunction

    // ------------------------------------------------------------------------
    // One accepted cycle
    // ------------------------------------------------------------------------

    function expect_t step(int cycle, event_t ev[8], logic [15:0] stamp);
      expect_t     result;
      bit          enabled, frozen, known, clear;
      bit [24:0]   base;
      bit          eligible   [8];
      bit          accepted   [4];
      longint      store_seq  [4];
      bit          next_valid [AGENTS];
      longint      next_diag  [AGENTS];
      bit          row_valid  [4][AGENTS];
      longint      row        [4][AGENTS];
      bit          update_valid [AGENTS][AGENTS];
      longint      update       [AGENTS][AGENTS];
      int          writer, agent, lowest;
      longint      delta, distance, value;
      logic [13:0] seq;

      result           = '0;
      result.known     = 8'hFF;
      result.err_known = 1'b1;
      result.cfg_known = 1'b1;

      enabled = enable_seen(cycle - CONFIG_DELAY);
      base    = window_seen(cycle - CONFIG_DELAY);
      frozen  = frozen_seen(cycle - FREEZE_DELAY);

      // Ingress checks
      for (int k = 0; k < 8; k++) begin
        verdict[k]  = ingress_verdict(k, ev[k], enabled, base);
        eligible[k] = ev[k].valid && ev[k].kind == T_DATA && enabled &&
                      crc16(ev[k].data[63:16]) == ev[k].data[15:0] &&
                      (k >= 4 || ev[k].data[63:61] == ev[k].agent);
      end

      // Configuration read, before this cycle's stores and verdicts
      if (ev[0].valid && ev[0].kind == T_CFG_READ) begin
        result.cfg_valid = 1'b1;
        result.cfg_data  = read_register(ev[0].data[55:48], ev[0].data[47:0], frozen, known);
        result.cfg_known = known;
      end

      // Stores against the diagonal of earlier cycles
      for (int s = 0; s < 4; s++) begin
        accepted[s]  = 1'b0;
        store_seq[s] = 0;
        if (!eligible[s]) continue;
        writer = ev[s].agent;
        seq    = ev[s].data[60:47];
        if (!diag_valid[writer]) begin
          accepted[s] = 1'b1;
        end else begin
          delta        = (longint'(seq) - diag[writer]) & SEQ_MASK;
          accepted[s]  = delta >= 1 && delta < HORIZON;
          store_seq[s] = accepted[s] ? diag[writer] + delta
                                     : diag[writer] - ((diag[writer] - longint'(seq)) & SEQ_MASK);
        end
        if (!accepted[s] && verdict[s] == V_PASS) verdict[s] = V_SEQUENCE;
      end

      // First stores of a writer after reset, placed around the first one
      for (int s = 0; s < 4; s++) begin
        if (!accepted[s] || diag_valid[ev[s].agent]) continue;
        writer = ev[s].agent;
        seq    = ev[s].data[60:47];
        store_seq[s] = longint'(seq);
        for (int e = 0; e < s; e++)
          if (accepted[e] && !diag_valid[writer] && ev[e].agent == writer) begin
            delta = (longint'(seq) - store_seq[e]) & SEQ_MASK;
            store_seq[s] = delta < HORIZON ? store_seq[e] + delta : store_seq[e] + delta - 16384;
            break;
          end
      end

      // Newest accepted store sets the diagonal
      for (int w = 0; w < AGENTS; w++) begin
        next_valid[w] = diag_valid[w];
        next_diag[w]  = diag[w];
      end
      for (int s = 0; s < 4; s++) begin
        if (!accepted[s]) continue;
        writer = ev[s].agent;
        if (!next_valid[writer] || store_seq[s] > next_diag[writer]) begin
          next_valid[writer] = 1'b1;
          next_diag[writer]  = store_seq[s];
        end
      end
      for (int w = 0; w < AGENTS; w++) begin
        diag_valid[w] = next_valid[w];
        diag[w]       = next_diag[w];
      end

      // Rows of earlier cycles, horizon against diag_t
      for (int s = 0; s < 4; s++) begin
        agent = ev[s + 4].agent;
        for (int x = 0; x < AGENTS; x++) begin
          row[s][x]       = seen[agent][x];
          row_valid[s][x] = seen_valid[agent][x] && diag_valid[x] &&
                            diag[x] - seen[agent][x] < HORIZON;
        end
      end

      // Bank of each slice, store before load
      for (int s = 0; s < 4; s++) begin
        if (verdict[s] == V_PASS || verdict[s] == V_SEQUENCE)
          vector_store(s, int'(ev[s].line[8:2]), ev[s].agent, store_seq[s]);
        if (verdict[s + 4] == V_PASS) begin
          verdict[s + 4] = bank_load(s, int'(ev[s + 4].line[8:2]), ev[s + 4].agent,
                                     ev[s + 4].data[63:61], ev[s + 4].data[60:47],
                                     row_valid[s], row[s], known);
          if (!known) begin
            result.known[s + 4] = 1'b0;
            unspecified++;
          end
        end
      end

      // Load updates of the seen table, newest wins
      for (int a = 0; a < AGENTS; a++)
        for (int w = 0; w < AGENTS; w++) update_valid[a][w] = 1'b0;
      for (int k = 4; k < 8; k++) begin
        if (!eligible[k]) continue;
        agent  = ev[k].agent;
        writer = ev[k].data[63:61];
        seq    = ev[k].data[60:47];
        if (writer == agent || !diag_valid[writer]) continue;
        distance = (diag[writer] - longint'(seq)) & SEQ_MASK;
        if (distance >= HORIZON) continue;
        value = diag[writer] - distance;
        if (!update_valid[agent][writer] || value > update[agent][writer]) begin
          update_valid[agent][writer] = 1'b1;
          update[agent][writer]       = value;
        end
      end
      for (int a = 0; a < AGENTS; a++)
        for (int w = 0; w < AGENTS; w++)
          if (update_valid[a][w] && (!seen_valid[a][w] || update[a][w] > seen[a][w])) begin
            seen_valid[a][w] = 1'b1;
            seen[a][w]       = update[a][w];
          end

      // Entries beyond the horizon are dropped
      for (int a = 0; a < AGENTS; a++)
        for (int w = 0; w < AGENTS; w++)
          if (w != a && seen_valid[a][w] && diag[w] - seen[a][w] >= HORIZON)
            seen_valid[a][w] = 1'b0;

      // Trace writes
      for (int s = 0; s < 4; s++)
        if (ev[s].valid && ev[s].kind == T_DATA && enabled && !frozen) begin
          trace_word[s][pointer[s]]  = ev[s].data;
          trace_known[s][pointer[s]] = 1'b1;
          trace_cycle[s][pointer[s]] = cycle;
          pointer[s]                 = pointer[s] + 8'd1;
          stores_written++;
        end

      // Merge stage, configuration write before the error record
      clear = 1'b0;
      if (ev[0].valid && ev[0].kind == T_CFG_WRITE)
        case (ev[0].data[55:48])
          R_CTRL: begin
            enable = ev[0].data[0];
            clear  = ev[0].data[1];
          end
          R_WINDOW: window = ev[0].data[24:0];
          default: ;
        endcase
      if (clear) begin
        held        = 1'b0;
        held_record = '0;
      end

      lowest = -1;
      for (int k = 7; k >= 0; k--)
        if (is_error(verdict[k])) lowest = k;
      if (lowest >= 0) begin
        result.err_valid  = 1'b1;
        result.err_record = make_record(lowest, verdict[lowest], ev[lowest], stamp);
        if (!held) begin
          held        = 1'b1;
          held_record = result.err_record;
        end
      end
      for (int k = 0; k < 8; k++)
        if (!result.known[k] && (lowest < 0 || k <= lowest)) result.err_known = 1'b0;

      history_cycle[cycle % HISTORY]  = cycle;
      history_enable[cycle % HISTORY] = enable;
      history_window[cycle % HISTORY] = window;
      history_frozen[cycle % HISTORY] = held;

      for (int k = 0; k < 8; k++) result.verdict[4*k +: 4] = verdict[k];
      return result;
    endfunction

  endclass

endpackage
