// Random traffic, flow control, reset and the sustained workload

  bit [35:0] pool[$];

  // Lines for random traffic, a few to a set, in both set halves
  function automatic void make_pool(int lines, int per_set);
    pool.delete();
    for (int i = 0; i < lines; i++)
      pool.push_back(line_of((i / per_set) * 61 % 512, 'h100 + i * 13));
  endfunction

  function automatic void set_timeout(int value);
    model.ctx.timeout = value;
  endfunction

  task automatic write_timeout(int value);
    ahb_write(REG_TIMEOUT, 32'(value));
    set_timeout(value);
  endtask

  function automatic int pick_kind();
    int roll;
    roll = $urandom_range(99);
    if (roll < 28) return K_READ;
    if (roll < 46) return K_STORE;
    if (roll < 66) return K_HINT;
    if (roll < 71) return K_SNOOP;
    if (roll < 81) return K_QUERY;
    if (roll < 86) return K_EVICT;
    return K_DROP;
  endfunction

  // Lookups on one line that have not finished; the model's search grows with them
  int per_line = 3;

  function automatic int in_flight(bit [35:0] line);
    int count;
    count = 0;
    foreach (outstanding[i])
      if (outstanding[i].line == line && !outstanding[i].done())
        count++;
    return count;
  endfunction

  // Random lookups for a number of cycles; granted cores often claim
  task automatic random_traffic(int cycles, int busy_percent, int cores = 8);
    rfo_op claims[$];
    longint claim_due[$];
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      while (new_grants.size() > 0) begin
        rfo_op op;
        op = new_grants.pop_front();
        if ($urandom_range(99) < 60) begin
          claims.push_back(op);
          claim_due.push_back(tick + $urandom_range(40));
        end
      end
      for (int i = 0; i < claims.size(); i++)
        if (claim_due[i] <= tick) begin
          void'(issue(K_STORE, claims[i].core, claims[i].line));
          claims.delete(i);
          claim_due.delete(i);
          i--;
        end
      if ($urandom_range(99) < busy_percent && lookup_queue.size() < 12 && llc_queue.size() < 3) begin
        int kind;
        int core;
        bit [35:0] line;
        kind = pick_kind();
        core = kind == K_SNOOP ? 24 + $urandom_range(7) : $urandom_range(cores - 1);
        line = pool[$urandom_range(pool.size() - 1)];
        if (in_flight(line) < per_line)
          void'(issue(kind, core, line));
      end
      if (c % 500 == 499)
        $display("cycle %0d: %0d results, %0d flits so far", tick, results_seen,
                 flits_seen[0] + flits_seen[1] + flits_seen[2] + flits_seen[3]);
    end
  endtask

  task automatic randomise_agents();
    ack_delay_min = 1;
    ack_delay_max = 1 + $urandom_range(14);
    egress_delay_max = $urandom_range(6);
    llc_ready_mode = $urandom_range(1);
    llc_ready_percent = 40 + $urandom_range(60);
  endtask

  task automatic test_random();
    void'($value$plusargs("per_line=%d", per_line));
    start_block();
    reissue_overtaken = 1;
    make_pool(16, 2);
    write_timeout(40 + $urandom_range(120));
    for (int round = 0; round < 4; round++) begin
      randomise_agents();
      $display("cycle %0d: random round %0d, ack delay up to %0d, egress delay up to %0d, llc ready mode %0d, %0d lookups per line",
               tick, round, ack_delay_max, egress_delay_max, llc_ready_mode, per_line);
      random_traffic(900, 70);
      settle();
      check_counters($sformatf("after random round %0d", round));
    end
  endtask

  task automatic expect_flits(int mclass, int first_count, int count, string what);
    if (flits_seen[mclass] - first_count != count)
      fail($sformatf("%0d %s left with credit returns held, the stop's buffers take 4", flits_seen[mclass] - first_count,
                     what));
  endtask

  task automatic egress_credit_use();
    rfo_op op;
    rfo_op ops[$];
    bit [35:0] line;
    int first_count;

    // Five invalidations of one round
    line = line_of(90, 'hE00);
    share(line, '{1, 2, 3, 4, 5});
    settle();
    hold_egress[0] = 1;
    first_count = flits_seen[M_INVAL];
    op = issue(K_STORE, 6, line);
    wait_cycles(60);
    expect_flits(M_INVAL, first_count, 4, "invalidations");
    hold_egress[0] = 0;
    single(op);

    // Five grants
    hold_egress[1] = 1;
    first_count = flits_seen[M_GRANT];
    ops.delete();
    for (int i = 0; i < 5; i++)
      ops.push_back(issue(K_HINT, 10 + i, line_of(91 + i, 'hE01)));
    wait_cycles(60);
    expect_flits(M_GRANT, first_count, 4, "grants");
    hold_egress[1] = 0;
    wait_cycles(20);
    foreach (ops[i])
      void'(issue(K_STORE, ops[i].core, ops[i].line));
    settle();

    // Five responses
    hold_egress[2] = 1;
    first_count = flits_seen[M_RESPONSE];
    ops.delete();
    for (int i = 0; i < 5; i++)
      ops.push_back(issue(K_SNOOP, 24 + i, line_of(96 + i, 'hE02)));
    wait_cycles(60);
    expect_flits(M_RESPONSE, first_count, 4, "responses");
    hold_egress[2] = 0;
    settle();
  endtask

  // Results held back and egress credits withheld under traffic
  task automatic test_flow();
    int held_results;
    start_block();
    reissue_overtaken = 1;
    make_pool(16, 2);
    write_timeout(120);
    ack_delay_max = 6;
    egress_delay_max = 2;

    // Each egress class sends four flits on its starting credits and then waits
    $display("cycle %0d: egress credits in use", tick);
    egress_credit_use();

    $display("cycle %0d: llc_res_ready low for 300 cycles", tick);
    llc_ready_mode = 2;
    held_results = results_seen;
    random_traffic(300, 80);
    if (results_seen != held_results)
      fail("LLC results transferred while llc_res_ready was low");
    if (lookup_queue.size() == 0)
      fail("ingress never backed up while results were held");
    llc_ready_mode = 0;
    random_traffic(200, 60);

    for (int c = 0; c < 3; c++) begin
      $display("cycle %0d: egress class %0d starved for 250 cycles", tick, c);
      hold_egress[c] = 1;
      random_traffic(250, 70);
      hold_egress[c] = 0;
      random_traffic(100, 50);
    end

    $display("cycle %0d: every egress class and the results starved together", tick);
    hold_egress = '{1, 1, 1};
    llc_ready_mode = 2;
    random_traffic(200, 80);
    hold_egress = '{0, 0, 0};
    llc_ready_mode = 1;
    llc_ready_percent = 30;
    egress_delay_max = 12;
    random_traffic(400, 70);
    settle();
    check_counters("after flow control");
  endtask

  // Reset alone, in mid-traffic and during the sweep, at its minimum length
  task automatic test_reset();
    bit [31:0] value;
    rfo_op read;
    rfo_op query;
    start_block(2);
    reissue_overtaken = 1;
    make_pool(16, 2);
    for (int round = 0; round < 3; round++) begin
      int length;
      write_timeout(40 + $urandom_range(100));
      randomise_agents();
      random_traffic(200 + $urandom_range(1000), 75);
      length = round == 0 ? 2 : 2 + $urandom_range(3);
      $display("cycle %0d: rst_n low for %0d cycles in mid-traffic", tick, length);
      fork
        apply_reset(length);
        begin
          @(negedge clk);
          ahb_read(REG_ID, value);
          if (value != 0)
            fail($sformatf("ID reads 0x%08h in reset", value));
        end
      join
      if (round == 1) begin
        wait_cycles(50 + $urandom_range(400));
        $display("cycle %0d: rst_n low for 2 cycles during the sweep", tick);
        apply_reset(2);
      end
      wait_cycles(20);
      ahb_write(REG_TIMEOUT, 32'h10);
      read = issue(K_READ, 2, pool[0]);
      query = issue(K_QUERY, 0, pool[1]);
      wait_init();
      expect_register(REG_TIMEOUT, 32'h400, 32'hFFFF, " (write during the sweep)");
      set_timeout(32'h400);
      wait_op(read);
      wait_op(query);
      if (read.arrival != init_tick + 1)
        fail($sformatf("the first request after reset went out at cycle %0d, first credit at %0d", read.arrival,
                       init_tick));
      if (query.arrival != init_tick)
        fail($sformatf("the first LLC request after reset was taken at cycle %0d, ports opened at %0d",
                       query.arrival, init_tick));
      expect_bits(read, 0, 0, 0, 0, 0);
      expect_bits(query, 0, 0, 0, 0, 0);
      settle();
      check_counters($sformatf("after reset %0d", round));
    end
    write_timeout(80);
    random_traffic(600, 70);
    settle();
    check_counters("after the last reset");
  endtask

  // Results per cycle at the east pins over a window
  function automatic real rate(longint first, longint last);
    int count;
    count = 0;
    foreach (result_ticks[i])
      if (result_ticks[i] >= first && result_ticks[i] < last)
        count++;
    return real'(count) / real'(last - first);
  endfunction

  // Workload lines, their sharers beyond cores 0 and 1, and the reads and drops still in flight
  bit [35:0] workload_lines[$];
  bit [23:0] workload_sharers[48];
  bit [23:0] workload_pending[48];
  longint workload_added[48][24];
  int workload_next;

  function automatic int workload_index(bit [35:0] line);
    foreach (workload_lines[j])
      if (workload_lines[j] == line)
        return j;
    return -1;
  endfunction

  // Note the sharers that finished reads and drops leave on the workload lines
  function automatic void follow_writing();
    rfo_op op;
    foreach (outstanding[i]) begin
      int index;
      op = outstanding[i];
      if (!op.result_seen || op.followed || (op.kind != K_READ && op.kind != K_DROP))
        continue;
      index = workload_index(op.line);
      if (index < 0)
        continue;
      op.followed = 1;
      workload_pending[index][op.core] = 1'b0;
      if (op.kind == K_READ) begin
        workload_sharers[index][op.core] = 1'b1;
        workload_added[index][op.core] = tick;
      end
      else
        workload_sharers[index][op.core] = 1'b0;
    end
  endfunction

  // Queue reads that add a sharer and LLC drops that remove one, up to the given queue depths
  function automatic void queue_writing(int reads, int drops);
    while (lookup_queue.size() < reads) begin
      int core;
      workload_next = (workload_next + 1) % workload_lines.size();
      core = -1;
      for (int c = 2; c < 24; c++)
        if (core < 0 && !workload_sharers[workload_next][c] && !workload_pending[workload_next][c])
          core = c;
      if (core < 0)
        break;
      workload_pending[workload_next][core] = 1'b1;
      void'(issue(K_READ, core, workload_lines[workload_next]));
    end
    for (int attempt = 0; attempt < 8 && llc_queue.size() < drops; attempt++) begin
      int index;
      int core;
      index = $urandom_range(workload_lines.size() - 1);
      core = 2 + $urandom_range(21);
      if (workload_sharers[index][core] && !workload_pending[index][core] && workload_added[index][core] >= 0 &&
          tick > workload_added[index][core] + 20) begin
        workload_pending[index][core] = 1'b1;
        void'(issue(K_DROP, core, workload_lines[index]));
      end
    end
  endfunction

  // Grants at the west pins and claims at the east pins in a window, per cycle
  function automatic real grant_rate(rfo_op hints[$], rfo_op claims[$], longint first, longint last, bit with_claims);
    int count;
    count = 0;
    foreach (hints[i])
      if (hints[i].granted && hints[i].grant_tick >= first && hints[i].grant_tick < last)
        count++;
    if (with_claims)
      foreach (claims[i])
        if (claims[i].result_seen && claims[i].result[60] && claims[i].result_tick >= first &&
            claims[i].result_tick < last)
          count++;
    return real'(count) / real'(last - first);
  endfunction

  // Claim each new grant with a store miss from its core
  function automatic void claim_grants(ref rfo_op claims[$]);
    rfo_op op;
    while (new_grants.size() > 0) begin
      op = new_grants.pop_front();
      claims.push_back(issue(K_STORE, op.core, op.line));
    end
  endfunction

  function automatic int claims_done(rfo_op claims[$]);
    int count;
    count = 0;
    foreach (claims[i])
      if (claims[i].result_seen)
        count++;
    return count;
  endfunction

  // Hints to lines that no other core holds, each granted in its own pass and claimed by its core
  task automatic hint_phase(output real ops_per_cycle);
    localparam int OPEN_HINTS = 14;
    bit [35:0] lines[$];
    rfo_op hints[$];
    rfo_op claims[$];
    longint start;
    int next;
    int unclaimed;

    // Fresh lines one to a set across both halves; every third is first read by the core that will hint it
    for (int i = 0; i < 360; i++) begin
      lines.push_back(line_of((i * 37 + 1) % 512, 'h3000 + i));
      if (i % 3 == 0)
        void'(issue(K_READ, i % 24, lines[i]));
    end
    settle();

    // Keep the hints that have not been claimed well below the entries that hints may hold, so that none is dropped
    $display("cycle %0d: hints that write the filter", tick);
    start = tick;
    next = 0;
    while (tick < start + 800) begin
      @(posedge clk);
      claim_grants(claims);
      while (lookup_queue.size() < 3 && next < lines.size() && next - claims_done(claims) < OPEN_HINTS) begin
        hints.push_back(issue(K_HINT, next % 24, lines[next]));
        next++;
      end
    end
    if (next == lines.size())
      fail("the hint phase ran out of lines");

    // Claim the last grants
    while (claims_done(claims) < hints.size() && tick < start + 2000) begin
      @(posedge clk);
      claim_grants(claims);
    end
    wait_quiet();
    ops_per_cycle = grant_rate(hints, claims, start + 100, start + 700, 1);
    unclaimed = 0;
    foreach (hints[i])
      if (!hints[i].granted)
        fail($sformatf("%s to a line that no other core holds was not granted", hints[i].text()));
    foreach (claims[i])
      if (!claims[i].result[60])
        unclaimed++;
    if (unclaimed > 0)
      fail($sformatf("%0d of %0d store misses after their grants did not claim them", unclaimed, claims.size()));
    $display("cycle %0d: %0d hints granted and claimed", tick, claims.size() - unclaimed);
    settle();
  endtask

  // Hints that run an invalidation round, a third of their grants left to expire, with writing lookups
  task automatic round_phase(output real hints_per_cycle, output int expiries);
    localparam int LINES = 12;
    bit [35:0] lines[LINES];
    bit [23:0] holders[LINES];
    rfo_op active[LINES];
    bit claiming[LINES];
    longint ready[LINES];
    rfo_op hints[$];
    rfo_op claims[$];
    rfo_op op;
    longint start;
    int releases;
    int granted;
    int claimed;
    int core;

    // Lines held by two cores each
    for (int i = 0; i < LINES; i++) begin
      lines[i] = line_of((i * 41 + 7) % 512, 'h4000 + i);
      holders[i] = '0;
      holders[i][(2 * i) % 24] = 1'b1;
      holders[i][(2 * i + 1) % 24] = 1'b1;
      void'(issue(K_READ, (2 * i) % 24, lines[i]));
      void'(issue(K_READ, (2 * i + 1) % 24, lines[i]));
      active[i] = null;
      claiming[i] = 0;
      ready[i] = 0;
    end
    settle();
    write_timeout(64);

    $display("cycle %0d: hints with rounds and expiries", tick);
    start = tick;
    releases = flits_seen[M_RELEASE];
    granted = 0;
    while (tick < start + 800) begin
      @(posedge clk);

      // Claim two grants in three and leave the third to its timer
      while (new_grants.size() > 0) begin
        op = new_grants.pop_front();
        if (!inval_tick.exists(op.line) || inval_tick[op.line] < op.arrival)
          fail($sformatf("%s was granted without an invalidation round", op.text()));
        foreach (active[i])
          if (active[i] == op) begin
            holders[i] = 24'd1 << op.core;
            claiming[i] = granted % 3 != 2;
            if (claiming[i])
              claims.push_back(issue(K_STORE, op.core, op.line));
          end
        granted++;
      end

      // Free a line once its entry is gone: after the claim's result, or after the release and its ack
      foreach (active[i])
        if (active[i] != null && active[i].granted) begin
          if (claiming[i]) begin
            foreach (claims[j])
              if (claims[j].line == lines[i] && claims[j].result_seen && !claims[j].followed) begin
                claims[j].followed = 1;
                active[i] = null;
                ready[i] = tick + 20;
              end
          end
          else if (release_tick.exists(lines[i]) && release_tick[lines[i]] > grant_tick[lines[i]]) begin
            active[i] = null;
            ready[i] = tick + ack_delay_max + 20;
          end
        end

      // Hint a free line from a core that does not hold it
      foreach (active[i])
        if (active[i] == null && ready[i] <= tick && lookup_queue.size() < 2) begin
          core = int'((tick + i) % 24);
          while (holders[i][core])
            core = (core + 1) % 24;
          active[i] = issue(K_HINT, core, lines[i]);
          hints.push_back(active[i]);
        end

      // Mix in a writing lookup every third cycle, so that claims still meet their timers
      follow_writing();
      if (tick % 3 == 0)
        queue_writing(1, tick % 6 == 0 ? 1 : 0);
    end

    // Grants that come after the phase are left to expire
    wait_quiet();
    new_grants.delete();
    hints_per_cycle = grant_rate(hints, claims, start + 100, start + 700, 0);
    granted = 0;
    foreach (hints[i])
      if (!hints[i].granted)
        fail($sformatf("%s to a line with other sharers was not granted", hints[i].text()));
      else
        granted++;
    claimed = 0;
    foreach (claims[i])
      if (claims[i].result[60])
        claimed++;

    // No other lookup touches these lines, so every release was sent by a timer
    expiries = flits_seen[M_RELEASE] - releases;
    if (expiries != granted - claimed)
      fail($sformatf("%0d releases for %0d unclaimed grants", expiries, granted - claimed));
    $display("cycle %0d: %0d hints granted after their rounds, %0d claimed, %0d expired (%0d of them before their store miss)",
             tick, granted, claimed, expiries, claims.size() - claimed);
    settle();
  endtask

  task automatic test_workload();
    int latency;
    longint start;
    real clean;
    real writing;
    real hint_ops;
    real hints;
    int expiries;
    rfo_op op;
    start_block();
    measure_latency(latency);
    $display("FIGURE request_to_result_cycles %0d", latency);

    // Lines shared by cores 0 and 1, across both set halves
    workload_lines.delete();
    for (int i = 0; i < 48; i++) begin
      workload_lines.push_back(line_of(i * 10 + 3, 'h2000 + i));
      workload_sharers[i] = 24'b11;
      workload_pending[i] = '0;
      void'(issue(K_READ, 0, workload_lines[i]));
      void'(issue(K_READ, 1, workload_lines[i]));
    end
    settle();

    // Lookups that leave the filter unchanged
    $display("cycle %0d: clean lookups", tick);
    result_ticks.delete();
    start = tick;
    while (tick < start + 800) begin
      @(posedge clk);
      while (lookup_queue.size() < 4)
        void'(issue(K_READ, $urandom_range(1), workload_lines[$urandom_range(workload_lines.size() - 1)]));
      while (llc_queue.size() < 2)
        void'(issue(K_QUERY, 0, workload_lines[$urandom_range(workload_lines.size() - 1)]));
    end
    clean = rate(start + 100, start + 700);
    wait_quiet();
    $display("FIGURE clean_lookups_per_cycle %0.3f", clean);

    // Lookups that each write the filter: reads add a sharer, LLC drops remove one
    $display("cycle %0d: writing lookups", tick);
    result_ticks.delete();
    start = tick;
    workload_next = 0;
    for (int i = 0; i < workload_lines.size(); i++)
      for (int c = 0; c < 24; c++)
        workload_added[i][c] = -1;
    while (tick < start + 800) begin
      @(posedge clk);
      follow_writing();
      queue_writing(4, 2);
    end
    writing = rate(start + 100, start + 700);
    wait_quiet();
    $display("FIGURE writing_lookups_per_cycle %0.3f", writing);
    settle();

    // Grant, invalidation and release acks come soon, so that the hint phases are not held by the agents
    ack_delay_max = 3;
    egress_delay_max = 1;
    hint_phase(hint_ops);
    $display("FIGURE hint_phase_ops_per_cycle %0.3f", hint_ops);
    round_phase(hints, expiries);
    $display("FIGURE hints_per_cycle %0.3f", hints);

    if (clean < 1.0)
      fail($sformatf("clean lookups ran at %0.3f per cycle, the specification gives one per cycle", clean));
    if (writing < 0.5)
      fail($sformatf("writing lookups ran at %0.3f per cycle, the specification gives one per two cycles", writing));
    if (hint_ops < 0.5)
      fail($sformatf("hints and claims ran at %0.3f per cycle, the specification gives one per two cycles", hint_ops));
    check_counters("after the workload");
  endtask
