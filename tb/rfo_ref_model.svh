// Reference model of the filter and tracker, checked against every output

class rfo_ref_model;
  rfo_context ctx;
  rfo_set_model sets[int];
  int index_set[int];
  string failure;

  function new();
    ctx = new();
    failure = "";
  endfunction

  // Block after rst_n and the sweep: empty filter and tracker
  function void reset();
    sets.delete();
    index_set.delete();
    ctx.timeout = 'h400;
    ctx.hint_en = 1;
    failure = "";
  endfunction

  function rfo_set_model domain(int set_index);
    if (!sets.exists(set_index)) begin
      rfo_set_model m;
      m = new(ctx, set_index);
      sets[set_index] = m;
    end
    return sets[set_index];
  endfunction

  // Tracker use of every other set
  function void prepare(int set_index, longint now);
    ctx.now = now;
    ctx.others_live_min = 0;
    ctx.others_live_max = 0;
    ctx.others_hint_min = 0;
    ctx.others_hint_max = 0;
    foreach (sets[s])
      if (s != set_index) begin
        ctx.others_live_min += sets[s].live_min;
        ctx.others_live_max += sets[s].live_max;
        ctx.others_hint_min += sets[s].hint_min;
        ctx.others_hint_max += sets[s].hint_max;
      end
  endfunction

  function void lookup(rfo_op op);
    domain(int'(op.line[8:0])).add_op(op);
  endfunction

  function void ack(int opcode, int index, longint now);
    rfo_ack a;
    if (opcode == A_NONE || !index_set.exists(index))
      return;
    a = new(opcode, index, now);
    sets[index_set[index]].add_ack(a);
    sets[index_set[index]].update_counts();
  endfunction

  function bit advance(int set_index, int goal, rfo_message seen, longint now);
    rfo_set_model m;
    m = domain(set_index);
    prepare(set_index, now);
    if (!m.advance(goal, seen)) begin
      failure = m.failure;
      return 0;
    end
    return 1;
  endfunction

  function bit flit(bit [127:0] data, longint now);
    rfo_message seen;
    int set_index;
    int goal;
    seen = rfo_message::from_flit(data);
    set_index = int'(seen.line[8:0]);
    case (seen.mclass)
      M_INVAL: goal = G_INVAL;
      M_RESPONSE: goal = G_RESPONSE;
      default: goal = G_GRANT;
    endcase
    if (seen.mclass != M_RESPONSE) begin
      if (seen.entry_index >= ctx.entries_high()) begin
        failure = $sformatf("%s names an entry beyond the tracker", seen.text());
        return 0;
      end
      if (index_set.exists(seen.entry_index) && index_set[seen.entry_index] != set_index) begin
        rfo_message free;
        free = new(M_INVAL);
        free.entry_index = seen.entry_index;
        if (!advance(index_set[seen.entry_index], G_FREE, free, now)) begin
          failure = {$sformatf("entry %0d reused by %s while still held\n", seen.entry_index, seen.text()), failure};
          return 0;
        end
      end
    end
    if (!advance(set_index, goal, seen, now))
      return 0;
    if (seen.mclass != M_RESPONSE)
      index_set[seen.entry_index] = set_index;
    return 1;
  endfunction

  function bit result(bit [63:0] data, longint now);
    rfo_message seen;
    seen = rfo_message::from_result(data);
    return advance(int'(seen.line[8:0]), G_RESULT, seen, now);
  endfunction

  // Every set has drained
  function bit sync(longint now);
    foreach (sets[s])
      if (!advance(s, G_QUIET, null, now))
        return 0;
    return 1;
  endfunction

  // Counter totals, or -1 where the remaining states disagree
  function int total(int what);
    int sum;
    sum = 0;
    foreach (sets[s]) begin
      int v;
      v = sets[s].agreed(what);
      if (v < 0)
        return -1;
      sum += v;
    end
    return sum;
  endfunction

  function int state_count(int set_index);
    return domain(set_index).states.size();
  endfunction

  // Diagnostic access to an idle set
  function void diag_write(int set_index, int way, bit [63:0] raw);
    rfo_set_model m;
    m = domain(set_index);
    foreach (m.states[i])
      m.states[i].word[way] = raw;
  endfunction

  // Every remaining state of an idle set holds the same filter words
  function bit words_agreed(int set_index);
    rfo_set_model m;
    m = domain(set_index);
    foreach (m.states[i])
      if (m.states[i].word != m.states[0].word)
        return 0;
    return 1;
  endfunction

  function bit [63:0] diag_word(int set_index, int way);
    return domain(set_index).states[0].word[way];
  endfunction

  // Way that the next new line of an idle set takes
  function int next_way(int set_index);
    rfo_set_state s;
    int status[8];
    bit [56:0] data[8];
    bit victim;
    s = domain(set_index).states[0];
    s.decode_set(status, data);
    return s.choose_way(status, data, victim);
  endfunction

  function bit [31:0] ecc_log();
    bit [31:0] log;
    int serial;
    log = '0;
    serial = -1;
    foreach (sets[s])
      if (sets[s].states[0].ecc_log_serial > serial) begin
        serial = sets[s].states[0].ecc_log_serial;
        log = sets[s].states[0].ecc_log;
      end
    return log;
  endfunction

  function void clear_ecc_log();
    foreach (sets[s]) begin
      rfo_set_model m;
      m = sets[s];
      foreach (m.states[i])
        m.states[i].ecc_log_serial = -1;
    end
  endfunction

  function void clear_counters(int what);
    foreach (sets[s]) begin
      rfo_set_model m;
      m = sets[s];
      foreach (m.states[i])
        case (what)
          0: m.states[i].grants_sent = 0;
          1: m.states[i].releases_sent = 0;
          2: m.states[i].hint_drops = 0;
          3: m.states[i].ecc_corrected = 0;
          default: m.states[i].ecc_uncorrected = 0;
        endcase
    end
  endfunction

  function string text(int set_index);
    return domain(set_index).text();
  endfunction
endclass
