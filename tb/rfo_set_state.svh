// One possible state of one filter set and its tracker entries

class rfo_set_state;
  rfo_context ctx;
  int set_index;
  bit [63:0] word[8];
  bit [2:0] age[8];
  rfo_entry entries[$];
  rfo_op ops[$];
  rfo_ack acks[$];
  rfo_message results[$];
  rfo_message grants[$];
  rfo_message responses[$];
  int grants_sent;
  int releases_sent;
  int hint_drops;
  int ecc_corrected;
  int ecc_uncorrected;
  bit [31:0] ecc_log;
  int ecc_log_serial;
  bit [35:0] last_line;
  bit last_valid;
  string history[$];

  function new(rfo_context ctx, int set_index);
    this.ctx = ctx;
    this.set_index = set_index;
    for (int w = 0; w < 8; w++) begin
      word[w] = '0;
      age[w] = '0;
    end
    grants_sent = 0;
    releases_sent = 0;
    hint_drops = 0;
    ecc_corrected = 0;
    ecc_uncorrected = 0;
    ecc_log = '0;
    ecc_log_serial = -1;
    last_line = '0;
    last_valid = 0;
  endfunction

  function rfo_set_state copy();
    rfo_set_state s;
    s = new(ctx, set_index);
    s.word = word;
    s.age = age;
    foreach (entries[i])
      s.entries.push_back(entries[i].copy());
    s.ops = ops;
    s.acks = acks;
    s.results = results;
    s.grants = grants;
    s.responses = responses;
    s.grants_sent = grants_sent;
    s.releases_sent = releases_sent;
    s.hint_drops = hint_drops;
    s.ecc_corrected = ecc_corrected;
    s.ecc_uncorrected = ecc_uncorrected;
    s.ecc_log = ecc_log;
    s.ecc_log_serial = ecc_log_serial;
    s.last_line = last_line;
    s.last_valid = last_valid;
    s.history = history;
    return s;
  endfunction

  function void note(string text);
    history.push_back(text);
    if (history.size() > 12)
      void'(history.pop_front());
  endfunction

  static function string message_key(rfo_message m);
    return $sformatf("%0d.%0d.%0d.%h.%0d.%0d.%0d%0d%0d%0d%0d%0d%0d.%0d;", m.mclass, m.core, m.txn, m.line, m.hint_txn,
                     m.entry_uid, m.kind, m.hit, m.owned, m.invalidating, m.claimed, m.uncorrectable, m.owned_free,
                     m.owner);
  endfunction

  // Identity for merging equal states
  function string key();
    string k;
    int order[$];
    k = "";
    for (int w = 0; w < 8; w++)
      k = {k, $sformatf("%h%0d", word[w], age[w])};
    foreach (entries[i])
      order.push_back(i);
    order.sort() with (entries[item].uid);
    foreach (order[i])
      k = {k, "|", entries[order[i]].key()};
    k = {k, "#"};
    foreach (ops[i])
      k = {k, $sformatf("%0d,", ops[i].id)};
    k = {k, $sformatf("#%0d#", acks.size())};
    foreach (results[i])
      k = {k, message_key(results[i])};
    k = {k, "#"};
    foreach (grants[i])
      k = {k, message_key(grants[i])};
    k = {k, "#"};
    foreach (responses[i])
      k = {k, message_key(responses[i])};
    k = {k, $sformatf("#%0d.%0d.%0d.%0d.%0d.%h", grants_sent, releases_sent, hint_drops, ecc_corrected,
                      ecc_uncorrected, ecc_log)};
    if (last_valid) begin
      foreach (ops[i])
        if (ops[i].kind == K_HINT && ops[i].line == last_line) begin
          k = {k, $sformatf("#L%h", last_line)};
          break;
        end
    end
    return k;
  endfunction

  // Filter contents

  function void decode_set(output int status[8], output bit [56:0] data[8]);
    for (int w = 0; w < 8; w++)
      status[w] = rfo_ecc::decode(word[w], data[w]);
  endfunction

  static function bit valid_entry(int status, bit [56:0] data);
    return status != 2 && data[27];
  endfunction

  function int hit_way(int status[8], bit [56:0] data[8], bit [35:0] line);
    for (int w = 0; w < 8; w++)
      if (valid_entry(status[w], data[w]) && data[w][26:0] == line[35:9])
        return w;
    return -1;
  endfunction

  function void write_way(int way, bit [56:0] data);
    word[way] = rfo_ecc::encode(data);
    for (int w = 0; w < 8; w++)
      if (w == way)
        age[w] = 0;
      else if (age[w] != 7)
        age[w] = age[w] + 1;
  endfunction

  function void ecc_account(int status[8]);
    int corrected_way;
    int uncorrected_way;
    corrected_way = -1;
    uncorrected_way = -1;
    for (int w = 7; w >= 0; w--) begin
      if (status[w] == 1)
        corrected_way = w;
      if (status[w] == 2)
        uncorrected_way = w;
    end
    if (corrected_way >= 0)
      ecc_corrected++;
    if (uncorrected_way >= 0)
      ecc_uncorrected++;
    if (uncorrected_way >= 0 || corrected_way >= 0) begin
      ecc_log = '0;
      ecc_log[8:0] = set_index;
      ecc_log[11:9] = uncorrected_way >= 0 ? uncorrected_way : corrected_way;
      ecc_log[16] = uncorrected_way >= 0;
      ecc_log[31] = 1'b1;
      ecc_log_serial = ctx.serial;
      ctx.serial++;
    end
  endfunction

  function bit way_held(int way);
    foreach (entries[i])
      if (entries[i].way == way)
        return 1;
    return 0;
  endfunction

  // Free way or victim for a new line; -1 when every way is held
  function int choose_way(int status[8], bit [56:0] data[8], output bit victim);
    int oldest;
    victim = 0;
    for (int w = 0; w < 8; w++)
      if (!way_held(w) && !valid_entry(status[w], data[w]))
        return w;
    oldest = -1;
    for (int w = 0; w < 8; w++)
      if (!way_held(w) && (oldest < 0 || age[w] > age[oldest]))
        oldest = w;
    victim = oldest >= 0;
    return oldest;
  endfunction

  // Tracker entries

  function int entry_for_line(bit [35:0] line);
    foreach (entries[i])
      if (entries[i].line == line)
        return i;
    return -1;
  endfunction

  function int entry_for_uid(int uid);
    foreach (entries[i])
      if (entries[i].uid == uid)
        return i;
    return -1;
  endfunction

  function int entry_for_index(int index);
    foreach (entries[i])
      if (entries[i].index == index && index >= 0)
        return i;
    return -1;
  endfunction

  // An entry that the acks already sent cannot free
  function bit pinned(rfo_entry e);
    int inval_acks;
    bit release_ack;
    bit grant_ack;
    inval_acks = 0;
    release_ack = 0;
    grant_ack = 0;
    foreach (acks[i])
      if (acks[i].index == e.index && e.index >= 0) begin
        if (acks[i].opcode == A_INVAL)
          inval_acks++;
        if (acks[i].opcode == A_RELEASE)
          release_ack = 1;
        if (acks[i].opcode == A_GRANT)
          grant_ack = 1;
      end
    case (e.phase)
      P_COUNTING: return e.acks_due > inval_acks || (e.kind == E_HINT && !e.cancelled);
      P_GRANTED: return 1;
      P_RELEASING: return !release_ack || !(e.grant_acked || grant_ack);
      default: return !grant_ack;
    endcase
  endfunction

  function int live_count(bit hints_only, bit pinned_only);
    int count;
    count = 0;
    foreach (entries[i])
      if ((!hints_only || entries[i].kind == E_HINT) && (!pinned_only || pinned(entries[i])))
        count++;
    return count;
  endfunction

  // Whether a lookup needing entries can have them, and whether it can fail to
  function void capacity(bit is_hint, int need, output bit can_get, output bit can_fail);
    int live_min;
    int live_max;
    int hint_min;
    int hint_max;
    live_min = ctx.others_live_min + live_count(0, 1);
    live_max = ctx.others_live_max + live_count(0, 0);
    hint_min = ctx.others_hint_min + live_count(1, 1);
    hint_max = ctx.others_hint_max + live_count(1, 0);
    can_get = live_min + need <= ctx.entries_high() && (!is_hint || hint_min < ctx.entries_high() - 4);
    can_fail = live_max + need > ctx.entries_low() || (is_hint && hint_max >= ctx.entries_low() - 4);
  endfunction

  function rfo_entry new_entry(rfo_op op, int role, int kind, bit [35:0] line, int way, bit [23:0] targets);
    rfo_entry e;
    e = new();
    e.uid = op.id * 2 + role;
    e.kind = kind;
    e.phase = P_COUNTING;
    e.line = line;
    e.way = way;
    e.unseen = targets;
    e.acks_due = $countones(targets);
    e.op = op;
    e.owner = op.core;
    entries.push_back(e);
    return e;
  endfunction

  function void free_entry(int i);
    note($sformatf("free %s", entries[i].text()));
    last_line = entries[i].line;
    last_valid = 1;
    entries.delete(i);
  endfunction

  function rfo_message result_message(rfo_op op);
    rfo_message m;
    m = new(M_RESULT);
    m.kind = op.kind;
    m.core = (op.kind <= K_SNOOP || op.kind == K_DROP) ? op.core : 0;
    m.txn = op.txn;
    m.line = op.line;
    return m;
  endfunction

  function rfo_message response_message(rfo_op op);
    rfo_message m;
    m = new(M_RESPONSE);
    m.core = op.core;
    m.txn = op.txn;
    m.line = op.line;
    return m;
  endfunction

  function void grant(int i, longint floor);
    rfo_message m;
    rfo_entry e;
    e = entries[i];
    e.phase = P_GRANTED;
    e.grant_floor = floor;
    e.timeout = ctx.timeout == 0 ? 1 : ctx.timeout;
    grants_sent++;
    m = new(M_GRANT);
    m.core = e.owner;
    m.line = e.line;
    m.hint_txn = e.op.txn;
    m.entry_uid = e.uid;
    grants.push_back(m);
    note($sformatf("grant %s", e.text()));
  endfunction

  function void release_entry(int i, string why);
    rfo_message m;
    rfo_entry e;
    e = entries[i];
    e.phase = P_RELEASING;
    releases_sent++;
    m = new(M_RELEASE);
    m.core = e.owner;
    m.line = e.line;
    m.entry_uid = e.uid;
    grants.push_back(m);
    note($sformatf("release (%s) %s", why, e.text()));
  endfunction

  function void drop_hint(int i, string why);
    hint_drops++;
    note($sformatf("drop hint %s (%s)", ops[i].text(), why));
    ops.delete(i);
  endfunction

  // Apply a hint; the alternative is a drop that timing or capacity allows
  function bit apply_hint(int i, bit alternative);
    rfo_op op;
    int status[8];
    bit [56:0] data[8];
    int way;
    bit victim;
    bit [23:0] sharers;
    bit [23:0] others;
    int need;
    bit can_get;
    bit can_fail;
    bit drop_allowed;
    rfo_entry e;
    op = ops[i];
    decode_set(status, data);
    way = hit_way(status, data, op.line);
    sharers = way >= 0 ? data[way][56:33] : '0;
    others = sharers & ~(24'd1 << op.core);
    if (!ctx.hint_en || entry_for_line(op.line) >= 0 ||
        (way >= 0 && data[way][28] && sharers == (24'd1 << op.core))) begin
      if (alternative)
        return 0;
      drop_hint(i, "no hint needed");
      return 1;
    end
    drop_allowed = last_valid && last_line == op.line;
    victim = 0;
    if (way < 0) begin
      way = choose_way(status, data, victim);
      if (way < 0) begin
        if (alternative)
          return 0;
        drop_hint(i, "no free way");
        return 1;
      end
    end
    need = victim ? 2 : 1;
    capacity(1, need, can_get, can_fail);
    if (can_fail)
      drop_allowed = 1;
    if (alternative || !can_get) begin
      if (alternative && !drop_allowed)
        return 0;
      drop_hint(i, "replay or tracker full");
      return 1;
    end
    ops.delete(i);
    ecc_account(status);
    last_valid = 0;
    if (hit_way(status, data, op.line) >= 0 && others != 0) begin
      e = new_entry(op, 0, E_HINT, op.line, way, others);
      note($sformatf("hint counting %s", e.text()));
      return 1;
    end
    if (victim) begin
      e = new_entry(op, 1, E_VICTIM, {data[way][26:0], 9'(set_index)}, way, data[way][56:33]);
      note($sformatf("victim round %s", e.text()));
    end
    e = new_entry(op, 0, E_HINT, op.line, way, '0);
    write_way(way, rfo_ecc::entry_data(op.line, 1, 1, 24'd1 << op.core));
    grant(entries.size() - 1, op.arrival + 4);
    return 1;
  endfunction

  // Apply a read, store miss, snoop or LLC request
  function bit apply_demand(int i);
    rfo_op op;
    int status[8];
    bit [56:0] data[8];
    int way;
    int held;
    bit victim;
    bit [23:0] sharers;
    bit [23:0] others;
    bit [23:0] requester;
    bit owned;
    int owner;
    bit can_get;
    bit can_fail;
    rfo_message result;
    rfo_entry e;
    op = ops[i];

    // Line with an entry
    held = entry_for_line(op.line);
    if (held >= 0) begin
      e = entries[held];
      if (e.kind == E_HINT && e.phase == P_COUNTING) begin
        if (e.cancelled)
          return 0;
        e.cancelled = 1;
        note($sformatf("cancel by %s: %s", op.text(), e.text()));
        return 1;
      end
      if (e.kind == E_HINT && e.phase == P_GRANTED) begin
        if (op.kind == K_STORE && op.core == e.owner) begin
          decode_set(status, data);
          ecc_account(status);
          result = result_message(op);
          result.claimed = 1;
          for (int w = 0; w < 8; w++)
            if (status[w] == 2)
              result.uncorrectable = 1;
          results.push_back(result);
          responses.push_back(response_message(op));
          write_way(e.way, rfo_ecc::entry_data(op.line, 1, 0, 24'd1 << op.core));
          ops.delete(i);
          note($sformatf("claim by %s", op.text()));
          if (e.grant_acked)
            free_entry(held);
          else begin
            e.phase = P_CLOSING;
            last_valid = 0;
          end
          return 1;
        end
        release_entry(held, op.text());
        last_valid = 0;
        return 1;
      end
      return 0;
    end

    // Line without an entry
    decode_set(status, data);
    way = hit_way(status, data, op.line);
    sharers = way >= 0 ? data[way][56:33] : '0;
    owned = way >= 0 ? data[way][28] : 0;
    owner = 0;
    for (int c = 23; c >= 0; c--)
      if (sharers[c])
        owner = c;
    requester = op.core < 24 ? 24'd1 << op.core : '0;
    others = sharers & ~requester;
    result = result_message(op);
    for (int w = 0; w < 8; w++)
      if (status[w] == 2)
        result.uncorrectable = 1;
    if (op.kind <= K_SNOOP) begin
      result.hit = others != 0;
      result.owned = owned && others != 0;
    end
    else begin
      result.hit = sharers != 0;
      result.owned = owned;
      result.owned_free = op.kind == K_DROP && owned && owner == op.core;
    end
    result.owner = result.owned ? owner : 0;

    case (op.kind)
      K_READ, K_STORE: begin
        if (way >= 0) begin
          if (op.kind == K_READ && sharers[op.core]) begin
          end
          else if (op.kind == K_READ)
            write_way(way, rfo_ecc::entry_data(op.line, 0, 0, sharers | requester));
          else if (owned && others == 0) begin
          end
          else if (others == 0)
            write_way(way, rfo_ecc::entry_data(op.line, 1, 0, requester));
          else begin
            capacity(0, 1, can_get, can_fail);
            if (!can_get)
              return 0;
            e = new_entry(op, 0, E_STORE, op.line, way, others);
            e.completion = response_message(op);
            result.invalidating = 1;
            write_way(way, rfo_ecc::entry_data(op.line, 1, 0, requester));
            note($sformatf("store round %s", e.text()));
          end
        end
        else begin
          way = choose_way(status, data, victim);
          if (way < 0)
            return 0;
          if (victim) begin
            capacity(0, 1, can_get, can_fail);
            if (!can_get)
              return 0;
            e = new_entry(op, 1, E_VICTIM, {data[way][26:0], 9'(set_index)}, way, data[way][56:33]);
            note($sformatf("victim round %s", e.text()));
          end
          write_way(way, rfo_ecc::entry_data(op.line, op.kind == K_STORE, 0, requester));
        end
        if (op.kind == K_STORE && !result.invalidating)
          responses.push_back(response_message(op));
      end
      K_SNOOP: begin
        if (way >= 0) begin
          if (others == 0)
            $display("ERROR model: snoop from agent %0d finds only itself as sharer, outside the model", op.core);
          capacity(0, 1, can_get, can_fail);
          if (!can_get)
            return 0;
          e = new_entry(op, 0, E_SNOOP, op.line, way, others);
          e.completion = response_message(op);
          result.invalidating = 1;
          write_way(way, '0);
          note($sformatf("snoop round %s", e.text()));
        end
        else
          responses.push_back(response_message(op));
      end
      K_EVICT: begin
        if (way >= 0) begin
          capacity(0, 1, can_get, can_fail);
          if (!can_get)
            return 0;
          e = new_entry(op, 0, E_EVICT, op.line, way, sharers);
          result.invalidating = 1;
          e.completion = result;
          write_way(way, '0);
          note($sformatf("eviction round %s", e.text()));
        end
      end
      K_DROP: begin
        if (way >= 0 && sharers[op.core])
          write_way(way, rfo_ecc::entry_data(op.line, owned && owner != op.core, 0, sharers & ~requester));
      end
      default: begin
      end
    endcase
    ecc_account(status);
    if (!(op.kind == K_EVICT && result.invalidating))
      results.push_back(result);
    ops.delete(i);
    last_valid = 0;
    note($sformatf("done %s", op.text()));
    return 1;
  endfunction

  // Apply the oldest ack for one entry; return 0 if it has no effect
  function bit apply_ack(int k);
    rfo_ack a;
    int i;
    rfo_entry e;
    a = acks[k];
    acks.delete(k);
    i = entry_for_index(a.index);
    if (i < 0)
      return 0;
    e = entries[i];
    case (a.opcode)
      A_INVAL: begin
        if (e.phase != P_COUNTING || e.acks_due == 0)
          return 0;
        e.acks_due--;
        if (e.acks_due != 0)
          return 1;
        case (e.kind)
          E_HINT: begin
            if (e.cancelled)
              free_entry(i);
            else begin
              write_way(e.way, rfo_ecc::entry_data(e.line, 1, 1, 24'd1 << e.owner));
              grant(i, a.sent + 3);
              last_valid = 0;
            end
          end
          E_STORE, E_SNOOP: begin
            responses.push_back(e.completion);
            free_entry(i);
          end
          E_EVICT: begin
            results.push_back(e.completion);
            free_entry(i);
          end
          default:
            free_entry(i);
        endcase
        return 1;
      end
      A_RELEASE: begin
        if (e.phase != P_RELEASING)
          return 0;
        write_way(e.way, rfo_ecc::entry_data(e.line, 0, 0, 24'd1 << e.owner));
        note($sformatf("release ack %s", e.text()));
        if (e.grant_acked)
          free_entry(i);
        else begin
          e.phase = P_CLOSING;
          last_valid = 0;
        end
        return 1;
      end
      A_GRANT: begin
        if (e.kind != E_HINT || e.phase == P_COUNTING || e.grant_acked)
          return 0;
        e.grant_acked = 1;
        if (e.phase == P_CLOSING)
          free_entry(i);
        return 1;
      end
      default:
        return 0;
    endcase
  endfunction

  // Acks for different entries commute; those for one entry keep their order
  function bit first_for_entry(int k);
    for (int j = 0; j < k; j++)
      if (acks[j].index == acks[k].index)
        return 0;
    return 1;
  endfunction

  // Apply acks whose order against other events makes no difference
  function void normalize();
    for (int k = 0; k < acks.size(); k++) begin
      int i;
      if (!first_for_entry(k))
        continue;
      i = entry_for_index(acks[k].index);
      if (acks[k].opcode == A_INVAL && i >= 0 && entries[i].phase == P_COUNTING && entries[i].acks_due > 1)
        entries[i].acks_due--;
      else if (!(acks[k].opcode == A_NONE || i < 0))
        continue;
      acks.delete(k);
      k = -1;
    end
  endfunction

  // An entry of another line still holds the index that an output names
  function bit index_held_elsewhere(int index, bit [35:0] line);
    foreach (entries[i])
      if (entries[i].index == index && entries[i].line != line)
        return 1;
    return 0;
  endfunction

  // Other lines of the set can be left for later when no way or entry is short
  function bit independent_lines();
    int status[8];
    bit [56:0] data[8];
    int occupied;
    int pending;
    bit [35:0] seen_lines[$];
    decode_set(status, data);
    occupied = 0;
    for (int w = 0; w < 8; w++)
      if (valid_entry(status[w], data[w]) || way_held(w))
        occupied++;
    pending = 0;
    foreach (ops[i]) begin
      bit counted;
      counted = hit_way(status, data, ops[i].line) >= 0;
      foreach (seen_lines[j])
        if (seen_lines[j] == ops[i].line)
          counted = 1;
      if (!counted) begin
        seen_lines.push_back(ops[i].line);
        pending++;
      end
    end
    if (occupied + pending >= 8)
      return 0;
    return ctx.others_live_max + live_count(0, 0) + 2 * ops.size() < ctx.entries_low() - 4;
  endfunction

  // Hints leave their queue in order, so only the oldest can act
  function int oldest_hint();
    foreach (ops[i])
      if (ops[i].kind == K_HINT)
        return i;
    return -1;
  endfunction

  // A hint whose credit came back a while ago has acted by now
  function bit hint_overdue();
    int i;
    i = oldest_hint();
    // Test the index on its own: Verilator may evaluate both sides of && and read ops[-1]
    if (i < 0)
      return 0;
    return ops[i].deadline >= 0 && ops[i].deadline < ctx.now;
  endfunction

  // Every state one event further on
  // Focused on one line, events of other lines wait, except those of the line of the oldest hint,
  // which later events may not overtake
  function bit in_focus(bit focused, bit [35:0] focus, bit [35:0] line);
    int first_hint;
    if (!focused || line == focus)
      return 1;
    first_hint = oldest_hint();
    return first_hint >= 0 && ops[first_hint].line == line;
  endfunction

  function void expand(ref rfo_set_state next[$], input bit focused, input bit [35:0] focus);
    rfo_set_state s;
    int first_hint;
    longint limit;
    first_hint = oldest_hint();
    limit = first_hint >= 0 && ops[first_hint].deadline >= 0 ? ops[first_hint].deadline : ctx.now;
    foreach (acks[k]) begin
      int i;
      if (!first_for_entry(k) || acks[k].sent + 3 > ctx.now || acks[k].sent > limit)
        continue;
      i = entry_for_index(acks[k].index);
      if (i >= 0 && !in_focus(focused, focus, entries[i].line))
        continue;
      s = copy();
      void'(s.apply_ack(k));
      next.push_back(s);
    end
    foreach (ops[i]) begin
      if (ops[i].arrival + 3 > ctx.now || (ops[i].kind != K_HINT && ops[i].arrival > limit))
        continue;
      if (ops[i].kind == K_HINT) begin
        if (i != first_hint)
          continue;
        for (int alternative = 0; alternative < 2; alternative++) begin
          s = copy();
          if (s.apply_hint(i, alternative))
            next.push_back(s);
        end
      end
      else if (in_focus(focused, focus, ops[i].line)) begin
        s = copy();
        if (s.apply_demand(i))
          next.push_back(s);
      end
    end
    foreach (entries[i])
      if (entries[i].phase == P_GRANTED && entries[i].grant_floor + entries[i].timeout <= ctx.now &&
          in_focus(focused, focus, entries[i].line)) begin
        s = copy();
        s.release_entry(i, "timer");
        s.last_valid = 0;
        next.push_back(s);
      end
  endfunction

  // Goals

  // Each class leaves in order; only the order within one line is held to

  function int first_for_line(ref rfo_message queue[$], input bit [35:0] line);
    foreach (queue[i])
      if (queue[i].line == line)
        return i;
    return -1;
  endfunction

  function bit result_ready(rfo_message seen);
    int j;
    j = first_for_line(results, seen.line);
    return j >= 0 && results[j].agrees(seen, -1);
  endfunction

  function bit index_free_for(int index, int uid);
    foreach (entries[i])
      if (entries[i].index == index && entries[i].uid != uid)
        return 0;
    return 1;
  endfunction

  function bit grant_ready(rfo_message seen);
    int i;
    int j;
    j = first_for_line(grants, seen.line);
    if (j < 0)
      return 0;
    i = entry_for_uid(grants[j].entry_uid);
    if (i < 0)
      return 0;
    if (!grants[j].agrees(seen, entries[i].index))
      return 0;
    return index_free_for(seen.entry_index, entries[i].uid);
  endfunction

  function bit response_ready(rfo_message seen);
    int j;
    j = first_for_line(responses, seen.line);
    return j >= 0 && responses[j].agrees(seen, -1);
  endfunction

  function int inval_entry(rfo_message seen);
    foreach (entries[i]) begin
      rfo_entry e;
      e = entries[i];
      if (e.line == seen.line && e.unseen != 0 && seen.core < 24 && e.unseen[seen.core] &&
          (e.unseen & ((24'd1 << seen.core) - 1)) == 0 &&
          (e.index == seen.entry_index || (e.index < 0 && index_free_for(seen.entry_index, e.uid))))
        return i;
    end
    return -1;
  endfunction

  function bit quiet();
    if (ops.size() != 0 || acks.size() != 0 || results.size() != 0 || grants.size() != 0 || responses.size() != 0)
      return 0;
    foreach (entries[i]) begin
      if (entries[i].unseen != 0)
        return 0;
      if (entries[i].phase == P_GRANTED && entries[i].grant_seen >= 0 &&
          ctx.now > entries[i].grant_seen + entries[i].timeout + ctx.release_slack)
        return 0;
    end
    return 1;
  endfunction

  function bit goal_met(int goal, rfo_message seen);
    case (goal)
      G_RESULT: return result_ready(seen);
      G_GRANT: return grant_ready(seen);
      G_RESPONSE: return response_ready(seen);
      G_INVAL: return inval_entry(seen) >= 0;
      G_FREE: return entry_for_index(seen.entry_index) < 0;
      G_HINTS: return !hint_overdue();
      default: return quiet();
    endcase
  endfunction

  function void consume(int goal, rfo_message seen);
    int i;
    int j;
    case (goal)
      G_RESULT: results.delete(first_for_line(results, seen.line));
      G_RESPONSE: responses.delete(first_for_line(responses, seen.line));
      G_GRANT: begin
        j = first_for_line(grants, seen.line);
        i = entry_for_uid(grants[j].entry_uid);
        entries[i].index = seen.entry_index;
        if (seen.mclass == M_GRANT)
          entries[i].grant_seen = ctx.now;
        grants.delete(j);
      end
      G_INVAL: begin
        i = inval_entry(seen);
        entries[i].index = seen.entry_index;
        entries[i].unseen = entries[i].unseen & ~(24'd1 << seen.core);
      end
      default: begin
      end
    endcase
  endfunction

  function string text();
    string t;
    int status[8];
    bit [56:0] data[8];
    decode_set(status, data);
    t = $sformatf("    set %0d:", set_index);
    for (int w = 0; w < 8; w++)
      if (valid_entry(status[w], data[w]))
        t = {t, $sformatf(" w%0d line 0x%09h sharers %h%s%s age %0d;", w, {data[w][26:0], 9'(set_index)},
                          data[w][56:33], data[w][28] ? " owned" : "", data[w][29] ? " pregrant" : "", age[w])};
    t = {t, "\n"};
    foreach (entries[i])
      t = {t, "    ", entries[i].text(), "\n"};
    foreach (ops[i])
      t = {t, $sformatf("    pending %s (arrived %0d)\n", ops[i].text(), ops[i].arrival)};
    foreach (acks[i])
      t = {t, $sformatf("    pending ack %s entry %0d (sent %0d)\n", ack_name(acks[i].opcode), acks[i].index,
                        acks[i].sent)};
    foreach (results[i])
      t = {t, "    expected ", results[i].text(), "\n"};
    foreach (grants[i])
      t = {t, "    expected ", grants[i].text(), "\n"};
    foreach (responses[i])
      t = {t, "    expected ", responses[i].text(), "\n"};
    foreach (history[i])
      t = {t, "    history: ", history[i], "\n"};
    return t;
  endfunction
endclass
