// Every state of one filter set that the outputs seen so far allow

class rfo_set_model;
  rfo_context ctx;
  int set_index;
  rfo_set_state states[$];
  int live_min;
  int live_max;
  int hint_min;
  int hint_max;
  string failure;

  localparam int SEARCH_LIMIT = 60000;
  localparam int STATE_LIMIT = 1024;

  function new(rfo_context ctx, int set_index);
    rfo_set_state s;
    this.ctx = ctx;
    this.set_index = set_index;
    s = new(ctx, set_index);
    states.push_back(s);
    failure = "";
    update_counts();
  endfunction

  function void update_counts();
    live_min = 1000;
    live_max = 0;
    hint_min = 1000;
    hint_max = 0;
    foreach (states[i]) begin
      int count;
      count = states[i].live_count(0, 1);
      if (count < live_min) live_min = count;
      count = states[i].live_count(0, 0);
      if (count > live_max) live_max = count;
      count = states[i].live_count(1, 1);
      if (count < hint_min) hint_min = count;
      count = states[i].live_count(1, 0);
      if (count > hint_max) hint_max = count;
    end
  endfunction

  function void add_op(rfo_op op);
    foreach (states[i])
      states[i].ops.push_back(op);
  endfunction

  function void add_ack(rfo_ack a);
    foreach (states[i]) begin
      states[i].acks.push_back(a);
      states[i].normalize();
    end
  endfunction

  // Search the event orders that explain one output; keep the states after it
  function bit advance(int goal, rfo_message seen);
    rfo_set_state frontier[$];
    rfo_set_state found[$];
    rfo_set_state next[$];
    bit visited[string];
    bit kept[string];
    int explored;
    foreach (states[i]) begin
      string k;
      states[i].normalize();
      k = states[i].key();
      if (!visited.exists(k)) begin
        visited[k] = 1;
        frontier.push_back(states[i]);
      end
    end
    explored = 0;
    while (frontier.size() > 0) begin
      rfo_set_state s;
      s = frontier.pop_front();
      explored++;
      if (explored > SEARCH_LIMIT) begin
        failure = $sformatf("set %0d: model search passed %0d states", set_index, SEARCH_LIMIT);
        return 0;
      end
      if (s.goal_met(goal, seen)) begin
        rfo_set_state n;
        string k;
        n = s.copy();
        n.consume(goal, seen);
        n.normalize();
        k = n.key();
        if (!kept.exists(k)) begin
          kept[k] = 1;
          found.push_back(n);
        end
        continue;
      end
      next.delete();
      if (goal == G_HINTS && s.oldest_hint() >= 0)
        s.expand(next, s.independent_lines(), s.ops[s.oldest_hint()].line);
      else
        s.expand(next, goal <= G_INVAL && s.independent_lines() &&
                 !((goal == G_GRANT || goal == G_INVAL) && s.index_held_elsewhere(seen.entry_index, seen.line)),
                 goal <= G_INVAL ? seen.line : '0);
      foreach (next[j]) begin
        string k;
        next[j].normalize();
        k = next[j].key();
        if (!visited.exists(k)) begin
          visited[k] = 1;
          frontier.push_back(next[j]);
        end
      end
    end
    if (found.size() > 0 && goal != G_HINTS) begin
      bit overdue;
      overdue = 0;
      foreach (found[i])
        if (found[i].hint_overdue())
          overdue = 1;
      if (overdue) begin
        if (ctx.debug_set == set_index) begin
          $display("model set %0d at %0d: %0d states before the overdue hints", set_index, ctx.now, found.size());
          foreach (found[i])
            $display("%s", found[i].text());
        end
        states = found;
        return advance(G_HINTS, seen);
      end
    end
    if (found.size() == 0) begin
      failure = $sformatf("set %0d: %s cannot be explained; %0d model states before it:\n", set_index,
                          goal == G_QUIET ? "the idle block" : goal == G_HINTS ? "a hint past its credit return" : (goal == G_FREE ?
                          $sformatf("reuse of entry %0d", seen.entry_index) : seen.text()), states.size());
      foreach (states[i])
        if (i < 3)
          failure = {failure, states[i].text()};
      return 0;
    end
    prune_subsumed(found);
    if (found.size() > STATE_LIMIT) begin
      failure = $sformatf("set %0d: %0d model states remain after %s\n", set_index, found.size(), seen.text());
      foreach (found[i])
        if (i < 2)
          failure = {failure, found[i].text()};
      foreach (found[i])
        failure = {failure, "    key ", found[i].key(), "\n"};
      return 0;
    end
    states = found;
    update_counts();
    if (ctx.debug_set == set_index) begin
      $display("model set %0d at %0d after goal %0d: %0d states", set_index, ctx.now, goal, states.size());
      foreach (states[i])
        $display("%s", states[i].text());
    end
    return 1;
  endfunction

  // Drop a state that another one reaches in one event: that one can still take it later
  function void prune_subsumed(ref rfo_set_state found[$]);
    bit reachable[string];
    rfo_set_state kept[$];
    rfo_set_state next[$];
    if (found.size() < 2)
      return;
    foreach (found[i]) begin
      next.delete();
      found[i].expand(next, 0, '0);
      foreach (next[j]) begin
        next[j].normalize();
        reachable[next[j].key()] = 1;
      end
    end
    foreach (found[i])
      if (!reachable.exists(found[i].key()))
        kept.push_back(found[i]);
    if (kept.size() > 0)
      found = kept;
  endfunction

  // Facts every remaining state agrees on, else -1

  function int agreed(int what);
    int value;
    value = -1;
    foreach (states[i]) begin
      int v;
      case (what)
        0: v = states[i].grants_sent;
        1: v = states[i].releases_sent;
        2: v = states[i].hint_drops;
        3: v = states[i].ecc_corrected;
        4: v = states[i].ecc_uncorrected;
        default: v = states[i].live_count(what == 6, 0);
      endcase
      if (i == 0)
        value = v;
      else if (v != value)
        return -1;
    end
    return value;
  endfunction

  function string text();
    string t;
    t = "";
    foreach (states[i])
      if (i < 3)
        t = {t, states[i].text()};
    return t;
  endfunction
endclass
