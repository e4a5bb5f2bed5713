// Hints, races on one line, and tracker capacity

  task automatic wait_granted(rfo_op hint, int limit = 400);
    longint start;
    start = tick;
    while (!hint.granted) begin
      @(posedge clk);
      if (tick - start > limit) begin
        fail($sformatf("%s was never granted", hint.text()));
        report_outstanding();
        finish_test();
      end
    end
  endtask

  task automatic wait_release(bit [35:0] line, int limit = 400);
    longint start;
    start = tick;
    while (!(release_open.exists(line) && release_open[line])) begin
      @(posedge clk);
      if (tick - start > limit) begin
        fail($sformatf("no release for line 0x%09h", line));
        report_outstanding();
        finish_test();
      end
    end
  endtask

  // Make a line shared by the given cores
  task automatic share(bit [35:0] line, int cores[$]);
    rfo_op op;
    foreach (cores[i]) begin
      op = issue(K_READ, cores[i], line);
      wait_op(op);
    end
  endtask

  // Raw filter words of one idle set against the model
  task automatic check_set_words(int set_index, string when);
    bit [63:0] raw;
    if (!model.words_agreed(set_index)) begin
      $display("cycle %0d: set %0d %s not compared, the model still allows more than one content", tick, set_index,
               when);
      return;
    end
    for (int w = 0; w < 8; w++) begin
      diag_read(set_index, w, raw);
      if (raw != model.diag_word(set_index, w))
        fail($sformatf("set %0d way %0d holds 0x%016h %s, model 0x%016h", set_index, w, raw, when,
                       model.diag_word(set_index, w)));
    end
  endtask

  // Hand an ack that a core holds back to the ingress in a given cycle
  function automatic void send_held_ack(int opcode, int core, longint when);
    foreach (scheduled[i])
      if (scheduled[i].opcode == opcode && scheduled[i].core == core) begin
        scheduled[i].due = when;
        return;
      end
    fail($sformatf("no %s from core %0d is held back", ack_name(opcode), core));
  endfunction

  task automatic test_hints();
    rfo_op hint;
    rfo_op store;
    rfo_op other;
    rfo_op op;
    bit [35:0] line;
    longint granted;
    int claims;
    start_block();
    write_timeout(3000);

    // Hint to an unshared line, granted in its own pass, then claimed
    $display("cycle %0d: hint to an unshared line, claimed", tick);
    line = line_of(3, 'h10);
    hint = issue(K_HINT, 1, line);
    wait_granted(hint);
    store = issue(K_STORE, 1, line);
    single(store);
    expect_bits(store, 0, 0, 0, 0, 1);
    op = issue(K_QUERY, 0, line);
    single(op);
    expect_bits(op, 1, 1, 1, 0, 0);
    check_set_words(3, "after a claim");

    // Hint from the only sharer
    line = line_of(4, 'h11);
    share(line, '{2});
    hint = issue(K_HINT, 2, line);
    wait_granted(hint);
    store = issue(K_STORE, 2, line);
    single(store);
    expect_bits(store, 0, 0, 0, 0, 1);

    // Hint that invalidates two other sharers first
    $display("cycle %0d: hint with other sharers", tick);
    line = line_of(260, 'h12);
    share(line, '{4, 3, 5});
    hint = issue(K_HINT, 3, line);
    wait_granted(hint);
    expect_after_last_ack(hint, grant_tick[line], "grant");
    store = issue(K_STORE, 3, line);
    single(store);
    expect_bits(store, 0, 0, 0, 0, 1);
    check_set_words(260, "after a claim of a counted round");

    // Dropped hints: owner, line with an entry, HINT_EN clear
    $display("cycle %0d: dropped hints", tick);
    hint = issue(K_HINT, 3, line);
    wait_op(hint);
    line = line_of(261, 'h13);
    share(line, '{7});
    hold_inval[7] = 1;
    hint = issue(K_HINT, 6, line);
    wait_cycles(30);
    other = issue(K_HINT, 8, line);
    wait_cycles(30);
    hold_inval[7] = 0;
    wait_granted(hint);
    wait_cycles(20);
    if (other.granted)
      fail("a hint for a line with an entry was granted");
    store = issue(K_STORE, 6, line);
    single(store);
    // A hint dropped on a counting line changes nothing, even when the round is then cancelled
    line = line_of(262, 'h13);
    share(line, '{7, 9});
    hold_inval[7] = 1;
    hint = issue(K_HINT, 9, line);
    wait_cycles(30);
    other = issue(K_HINT, 8, line);
    wait_cycles(30);
    op = issue(K_READ, 10, line);
    wait_cycles(20);
    hold_inval[7] = 0;
    single(op);
    if (hint.granted || other.granted)
      fail("a hint was granted on a line whose round was cancelled");
    op = issue(K_QUERY, 0, line);
    single(op);
    expect_bits(op, 1, 0, 0, 0, 0);

    ahb_write(REG_CTRL, 0);
    model.ctx.hint_en = 0;
    hint = issue(K_HINT, 9, line_of(5, 'h14));
    wait_op(hint);
    settle();
    if (hint.granted)
      fail("a hint was granted with HINT_EN clear");
    ahb_write(REG_CTRL, 1);
    model.ctx.hint_en = 1;
    check_counters("after dropped hints");

    // Grant that times out: released, then the core is an ordinary sharer
    $display("cycle %0d: grant timeout", tick);
    write_timeout(40);
    line = line_of(6, 'h15);
    hint = issue(K_HINT, 9, line);
    wait_granted(hint);
    wait_release(line, 200);
    if (release_tick[line] - grant_tick[line] < 40 || release_tick[line] - grant_tick[line] > 40 + 12)
      fail($sformatf("release %0d cycles after the grant, TIMEOUT is 40", release_tick[line] - grant_tick[line]));
    settle();
    op = issue(K_QUERY, 0, line);
    single(op);
    expect_bits(op, 1, 0, 0, 0, 0);
    check_set_words(6, "after a release by the timer");
    write_timeout(0);
    line = line_of(7, 'h16);
    hint = issue(K_HINT, 10, line);
    wait_granted(hint);
    wait_release(line, 100);
    settle();

    // A hint followed in the next cycle by its own store miss: either order
    $display("cycle %0d: hint then its own store miss", tick);
    write_timeout(3000);
    for (int i = 0; i < 6; i++) begin
      line = line_of(8 + i * 50, 'h17 + i);
      if (i >= 3)
        share(line, '{11, 12});
      hint = issue(K_HINT, 11, line);
      store = issue(K_STORE, 11, line);
      wait_op(store);
      settle();
      $display("cycle %0d: hint and store %0d cycle apart: store claimed %0d, hint granted %0d", tick,
               store.arrival - hint.arrival, store.result[60], hint.granted);
      if (store.arrival - hint.arrival != 1)
        fail("the store miss did not follow its hint in the next cycle");
    end

    // Hints interleaved with claims, one flit per cycle
    $display("cycle %0d: hints interleaved with claims", tick);
    for (int round = 0; round < 2; round++) begin
      rfo_op hints[$];
      for (int i = 0; i < 12; i++) begin
        line = line_of(round * 128 + i * 9 + 1, 'h300 + i);
        if (round == 1 && i % 2 == 1)
          share(line, '{(i + 5) % 24});
      end
      settle();
      for (int i = 0; i < 12; i++) begin
        line = line_of(round * 128 + i * 9 + 1, 'h300 + i);
        hints.push_back(issue(K_HINT, i, line));
        if (i >= 1)
          void'(issue(K_STORE, i - 1, hints[i - 1].line));
      end
      void'(issue(K_STORE, 11, hints[11].line));
      settle();
      claims = 0;
      foreach (outstanding[i])
        if (outstanding[i].kind == K_STORE && outstanding[i].result[60])
          claims++;
      $display("cycle %0d: round %0d of interleaved hints: %0d claims", tick, round, claims);
    end
    check_counters("after the hint stream");
  endtask

  task automatic test_races();
    rfo_op hint;
    rfo_op op;
    rfo_op other;
    rfo_ingress stray;
    rfo_op ops[$];
    bit [35:0] line;
    longint credits_before;
    longint last_ack;
    int kinds[$];
    int cores[$];
    int outcomes[2];
    start_block();
    write_timeout(3000);

    // A competing lookup to a granted line waits for the release ack
    kinds = '{K_READ, K_SNOOP, K_STORE, K_EVICT, K_QUERY, K_DROP};
    cores = '{2, 28, 3, 0, 0, 1};
    foreach (kinds[k]) begin
      $display("cycle %0d: %s to a granted line", tick, kind_name(kinds[k]));
      line = line_of(20 + k, 'h40 + k);
      hint = issue(K_HINT, 1, line);
      wait_granted(hint);
      hold_release[1] = 1;
      credits_before = request_credits_returned;
      op = issue(kinds[k], cores[k], line);
      wait_release(line);
      if (op.source == S_LLC)
        other = issue(K_QUERY, 0, line_of(200 + k, 'h77));
      wait_cycles(40);
      if (op.result_seen || op.response_seen)
        fail($sformatf("%s completed before the release ack", op.text()));
      if (op.source == S_LLC && !other.result_seen)
        fail("an LLC request was not taken while one skid buffer slot held a parked request");
      if ((kinds[k] == K_READ || kinds[k] == K_STORE) && request_credits_returned != credits_before)
        fail($sformatf("request credit returned while %s was parked", op.text()));
      hold_release[1] = 0;
      single(op);
      if (op.result_tick <= release_ack_tick[line])
        fail($sformatf("%s completed before the release ack", op.text()));
      check_set_words(20 + k, $sformatf("after a %s released a grant", kind_name(kinds[k])));
    end

    // Several competitors at once
    $display("cycle %0d: four competitors to one granted line", tick);
    line = line_of(30, 'h50);
    share(line, '{5});
    hint = issue(K_HINT, 5, line);
    wait_granted(hint);
    hold_release[5] = 1;
    ops.delete();
    ops.push_back(issue(K_READ, 6, line));
    ops.push_back(issue(K_SNOOP, 29, line));
    ops.push_back(issue(K_STORE, 7, line));
    ops.push_back(issue(K_EVICT, 0, line));
    wait_release(line);
    wait_cycles(40);
    foreach (ops[i])
      if (ops[i].result_seen)
        fail($sformatf("%s completed before the release ack", ops[i].text()));
    hold_release[5] = 0;
    settle();

    // A re-read, snoop, store miss or eviction between the first and the last ack cancels the pre-grant
    $display("cycle %0d: competitors while a hint counts acks", tick);
    kinds = '{K_READ, K_STORE, K_STORE, K_SNOOP, K_EVICT, K_QUERY, K_DROP};
    cores = '{5, 5, 4, 29, 0, 0, 5};
    foreach (kinds[variant]) begin
      $display("cycle %0d: %s while a hint counts acks", tick, kind_name(kinds[variant]));
      line = line_of(31 + variant, 'h51);
      share(line, '{4, 5, 6});
      settle();
      hold_inval[6] = 1;
      hint = issue(K_HINT, 4, line);
      wait_cycles(40);
      op = issue(kinds[variant], cores[variant], line);
      wait_cycles(40);
      if (op.result_seen)
        fail($sformatf("%s completed while the hint round still counted acks", op.text()));
      hold_inval[6] = 0;
      wait_acks_sent(6, last_ack);
      single(op);
      if (hint.granted)
        fail("a cancelled pre-grant was granted");
      if (op.result_tick <= last_ack)
        fail($sformatf("%s completed at cycle %0d, before the last ack of the hint round at %0d", op.text(),
                       op.result_tick, last_ack));
    end

    // A grant ack for an entry still counting has no effect: the claim then waits for the real one
    $display("cycle %0d: grant ack for an entry that is not granted", tick);
    line = line_of(38, 'h52);
    share(line, '{4, 6});
    settle();
    hold_inval[6] = 1;
    hint = issue(K_HINT, 4, line);
    wait_cycles(40);
    stray = new(3);
    stray.opcode = A_GRANT;
    stray.index = entry_of_line(line);
    stray.core = 4;
    ack_queue.push_back(stray);
    wait_cycles(20);
    hold_grant[4] = 1;
    hold_inval[6] = 0;
    wait_granted(hint);
    op = issue(K_STORE, 4, line);
    wait_op(op);
    expect_bits(op, 0, 0, 0, 0, 1);
    other = issue(K_STORE, 5, line);
    wait_cycles(40);
    if (other.result_seen)
      fail("a store miss completed before the grant ack of a claimed entry");
    hold_grant[4] = 0;
    single(other);

    // Timer expiry aimed at the cycle of the claim
    $display("cycle %0d: expiry against claim", tick);
    write_timeout(60);
    outcomes = '{0, 0};
    for (int offset = -5; offset <= 5; offset++) begin
      line = line_of(40 + offset + 5, 'h60);
      hint = issue(K_HINT, 8, line);
      wait_granted(hint);
      op = issue(K_STORE, 8, line, grant_tick[line] + 60 - 2 + offset);
      wait_op(op);
      settle();
      outcomes[op.result[60]]++;
      $display("cycle %0d: store %0d cycles after the grant: %s", tick, op.arrival - grant_tick[line],
               op.result[60] ? "claimed" : "released first");
    end
    $display("cycle %0d: expiry against claim: %0d claimed, %0d released first", tick, outcomes[1], outcomes[0]);

    // Store miss crossing a release on the mesh
    $display("cycle %0d: store miss crossing its release", tick);
    write_timeout(50);
    for (int variant = 0; variant < 2; variant++) begin
      line = line_of(60 + variant, 'h70);
      hint = issue(K_HINT, 9, line);
      wait_granted(hint);
      hold_release[9] = 1;
      if (variant == 1)
        void'(issue(K_READ, 10, line));
      wait_release(line);
      op = issue(K_STORE, 9, line);
      wait_cycles(20);
      hold_release[9] = 0;
      wait_op(op);
      settle();
      expect_bits(op, variant == 1, 0, 0, variant == 1, 0);
      if (op.result_tick <= release_ack_tick[line])
        fail($sformatf("%s completed before the release ack", op.text()));
    end

    // A grant held back by egress credit keeps its entry until the grant ack
    $display("cycle %0d: grant without egress credit", tick);
    write_timeout(3000);
    hold_egress[1] = 1;
    ops.delete();
    for (int i = 0; i < 4; i++) begin
      hint = issue(K_HINT, 12 + i, line_of(70 + i, 'h80));
      wait_granted(hint);
      ops.push_back(hint);
    end
    line = line_of(80, 'h81);
    hint = issue(K_HINT, 16, line);
    wait_cycles(30);
    if (hint.granted)
      fail("a grant left without egress credit");
    op = issue(K_STORE, 16, line);
    wait_op(op);
    expect_bits(op, 0, 0, 0, 0, 1);
    ops.push_back(issue(K_STORE, 17, line));
    wait_cycles(40);
    if (inval_tick.exists(line))
      fail("an invalidation for the claimed line left before its grant");
    if (ops[4].result_seen)
      fail($sformatf("%s completed while the grant was still on its way", ops[4].text()));
    hold_egress[1] = 0;
    wait_op(ops[4]);
    if (!inval_tick.exists(line) || inval_tick[line] <= grant_tick[line])
      fail("the invalidation of the claimed line did not follow its grant");
    for (int i = 0; i < 4; i++)
      void'(issue(K_STORE, 12 + i, ops[i].line));
    settle();
    freeing_ack_sweep();
    llc_buffer_full();
    check_counters("after the races");
  endtask

  // A hint that reaches DC in the cycle after an internal operation has acted on its line is replayed, and
  // so dropped. A release ack and a grant ack that free the entry both act on the line, so a hint sent at a
  // given distance from either ack must meet the same fate.
  task automatic freeing_ack_sweep();
    bit acted_release[int];
    bit acted_grant[int];
    rfo_op hint;
    rfo_op other;
    rfo_op op;
    bit [35:0] line;
    longint sent;
    longint ack_tick;
    int index;
    int offset;
    int first_release;
    int first_grant;
    write_timeout(30);
    for (int scenario = 0; scenario < 2; scenario++) begin
      $display("cycle %0d: hints around the %s that frees their line's entry", tick,
               scenario == 0 ? "release ack" : "grant ack");
      for (int delay = -7; delay <= 4; delay++) begin
        line = line_of(160 + scenario * 16 + delay + 7, 'hA60);
        if (scenario == 0) begin
          // Granted, acked, then released by the timer; the release ack waits
          hold_release[3] = 1;
          hint = issue(K_HINT, 3, line);
          wait_granted(hint);
          wait_release(line);
        end
        else begin
          // Claimed while the grant ack waits, so the entry closes
          hold_grant[3] = 1;
          hint = issue(K_HINT, 3, line);
          wait_granted(hint);
          op = issue(K_STORE, 3, line);
          wait_op(op);
        end
        wait_cycles(20);
        index = entry_of_line(line);
        sent = tick + 4;
        send_held_ack(scenario == 0 ? A_RELEASE : A_GRANT, 3, sent);
        hold_release[3] = 0;
        hold_grant[3] = 0;
        other = issue(K_HINT, 5, line, sent + delay);
        while (tick <= sent || !other.sent)
          @(posedge clk);
        ack_tick = last_ack_tick[index];
        wait_op(other);
        settle();
        offset = int'(other.arrival - ack_tick);
        if (scenario == 0)
          acted_release[offset] = other.granted;
        else
          acted_grant[offset] = other.granted;
      end
    end

    // Both acks leave the same window, and a hint sent later than one that acted also acts
    first_release = first_acting(acted_release);
    first_grant = first_acting(acted_grant);
    $display("cycle %0d: hints act from %0d cycles after a release ack and from %0d after a grant ack", tick,
             first_release, first_grant);
    foreach (acted_release[d])
      if (acted_grant.exists(d) && acted_release[d] != acted_grant[d])
        fail($sformatf("a hint sent %0d cycles after the ack that freed its line's entry %s after a release ack, %s after a grant ack",
                       d, acted_release[d] ? "acted" : "was dropped", acted_grant[d] ? "acted" : "was dropped"));
    foreach (acted_release[d])
      if (d > first_release && !acted_release[d])
        fail($sformatf("a hint %0d cycles after a release ack was dropped, one sent earlier acted", d));
    foreach (acted_grant[d])
      if (d > first_grant && !acted_grant[d])
        fail($sformatf("a hint %0d cycles after a grant ack was dropped, one sent earlier acted", d));
    if (first_release <= -7 || first_release >= 4 || first_grant <= -7 || first_grant >= 4)
      $display("cycle %0d: the sweep of hint distances does not span the replay window", tick);
    write_timeout(3000);
  endtask

  function automatic int first_acting(bit acted[int]);
    int first;
    first = 1000;
    foreach (acted[d])
      if (acted[d] && d < first)
        first = d;
    return first;
  endfunction

  // The LLC request buffer takes eight requests while they wait on granted lines, and no ninth
  task automatic llc_buffer_full();
    rfo_op hint;
    rfo_op ops[$];
    rfo_op extra;
    $display("cycle %0d: eight LLC requests parked on granted lines", tick);
    for (int i = 0; i < LLC_SLOTS; i++) begin
      hint = issue(K_HINT, 1, line_of(190 + i, 'hB10));
      wait_granted(hint);
    end
    hold_release[1] = 1;
    for (int i = 0; i < LLC_SLOTS; i++) begin
      ops.push_back(issue(i % 2 == 0 ? K_QUERY : K_DROP, 4 + i, line_of(190 + i, 'hB10)));
      wait_cycles(8);
    end
    extra = issue(K_QUERY, 0, line_of(198, 'hB11));
    wait_cycles(30);
    foreach (ops[i])
      if (!ops[i].sent)
        fail($sformatf("LLC request %0d of %0d was not taken", i + 1, LLC_SLOTS));
    if (extra.sent)
      fail("a ninth LLC request was taken while eight waited in the request buffer");
    if (llc_req_ready)
      fail("llc_req_ready high while eight LLC requests wait in the request buffer");
    foreach (ops[i])
      if (ops[i].result_seen)
        fail($sformatf("%s completed before the release ack", ops[i].text()));
    hold_release[1] = 0;
    foreach (ops[i])
      wait_op(ops[i]);
    wait_op(extra);
    settle();
  endtask

  task automatic test_capacity();
    rfo_op hint;
    rfo_op op;
    rfo_op stores[$];
    rfo_op hints[$];
    bit [35:0] lines[$];
    bit [35:0] line;
    int allocated;
    int entries;
    bit [31:0] value;
    start_block();
    write_timeout(16'hFFFF);

    // Learn how many entries hints may hold: each hint waits on an ack from core 20
    $display("cycle %0d: filling the tracker with hints", tick);
    for (int i = 0; i < 50; i++) begin
      lines.push_back(line_of(100 + i, 'h900 + i));
      void'(issue(K_READ, 20, lines[i]));
    end
    settle();
    hold_inval[20] = 1;
    allocated = 0;
    for (int i = 0; i < 50; i++) begin
      hint = issue(K_HINT, i % 20, lines[i]);
      hints.push_back(hint);
      wait_cycles(30);
      if (!inval_tick.exists(lines[i]))
        break;
      allocated++;
    end
    entries = allocated + 4;
    $display("cycle %0d: hints hold %0d entries, so TRACKER_ENTRIES is %0d", tick, allocated, entries);
    if (entries < 24 || entries > 48)
      fail($sformatf("hints took %0d entries, outside 20 to 44", allocated));
    model.ctx.tracker_entries = entries;
    settle();
    ahb_read(REG_HINT_DROPS, value);
    if (value[15:0] != 1)
      fail($sformatf("HINT_DROPS reads %0d after the first dropped hint", value[15:0]));
    check_counters("with hints holding their entries");

    // A miss in a full set whose victim has sharers takes a reserved entry
    $display("cycle %0d: victim with sharers while hints hold their entries", tick);
    for (int i = 0; i < 8; i++) begin
      share(line_of(400, 'hA00 + i), '{21});
      share(line_of(401, 'hB00 + i), '{21});
    end
    settle();
    hold_inval[21] = 1;
    op = issue(K_READ, 22, line_of(400, 'hA08));
    wait_op(op);
    wait_cycles(20);
    if (!inval_tick.exists(line_of(400, 'hA00)))
      fail("the victim of a full set was not invalidated");

    // A hint that misses in a full set is dropped when hints hold their entries
    hint = issue(K_HINT, 23, line_of(401, 'hB08));
    wait_cycles(30);
    settle();
    if (hint.granted)
      fail("a hint beyond the hint entries was granted");

    // Demand rounds take the remaining entries, then park
    $display("cycle %0d: demand rounds on the last entries", tick);
    stores.delete();
    for (int i = 0; i < 4; i++) begin
      line = line_of(300 + i, 'hC00);
      share(line, '{20});
    end
    for (int i = 0; i < 4; i++) begin
      stores.push_back(issue(K_STORE, 19, line_of(300 + i, 'hC00)));
      wait_cycles(30);
    end
    if (!inval_tick.exists(line_of(302, 'hC00)))
      fail("a demand round could not use a reserved entry");
    if (inval_tick.exists(line_of(303, 'hC00)))
      fail("a demand round took an entry beyond the tracker");
    wait_cycles(30);
    if (stores[3].result_seen)
      fail("a store miss needing a round completed with the tracker full");

    // Free the victim round: the parked store miss takes its entry
    hold_inval[21] = 0;
    wait_cycles(60);
    if (!inval_tick.exists(line_of(303, 'hC00)))
      fail("a parked round did not start when an entry was freed");
    hold_inval[20] = 0;
    foreach (stores[i])
      wait_op(stores[i]);
    settle();

    // Claim every grant to free the tracker
    foreach (hints[i])
      if (hints[i].granted)
        void'(issue(K_STORE, hints[i].core, hints[i].line));
    settle();

    // With room, a hint missing in a full set gets its grant and a victim round
    $display("cycle %0d: hint that misses in a full set", tick);
    hint = issue(K_HINT, 23, line_of(401, 'hB09));
    wait_granted(hint);
    settle();
    if (!inval_tick.exists(line_of(401, 'hB00)))
      fail("the victim of the hint's set was not invalidated");

    // A store miss to the line evicted one cycle earlier waits for the victim round
    $display("cycle %0d: store miss to a line just evicted", tick);
    for (int i = 0; i < 8; i++)
      share(line_of(402, 'hD00 + i), '{21});
    settle();
    hold_inval[21] = 1;
    op = issue(K_STORE, 22, line_of(402, 'hD08));
    stores.delete();
    stores.push_back(issue(K_STORE, 18, line_of(402, 'hD00)));
    wait_cycles(50);
    if (stores[0].result_seen)
      fail("a store miss to a line in its victim round completed early");
    hold_inval[21] = 0;
    wait_op(stores[0]);
    if (stores[0].arrival != op.arrival + 1)
      fail("the second store miss did not follow the first in the next cycle");
    if (stores[0].result_tick <= last_ack_tick[int'(entry_of_line(line_of(402, 'hD00)))])
      fail("the store miss to the victim line completed before the victim round");
    settle();

    // Claim the grant still held from the full set, so the tracker starts empty
    void'(issue(K_STORE, 23, line_of(401, 'hB09)));
    settle();
    tracker_full();
    grant_timers(entries);
    check_counters("after the capacity runs");
  endtask

  // With every entry held, lookups that need an entry or a way park until one is freed
  task automatic tracker_full();
    rfo_op hints[$];
    rfo_op stores[$];
    rfo_op parked[$];
    rfo_op hint;
    rfo_op op;
    int allowed;
    $display("cycle %0d: lookups on a full tracker", tick);
    write_timeout(16'hFFFF);
    share(line_of(440, 'hE00), '{2});
    share(line_of(441, 'hE01), '{2});
    for (int i = 0; i < 8; i++)
      share(line_of(442, 'hE10 + i), '{3});
    for (int i = 0; i < 4; i++)
      share(line_of(443 + i, 'hE20), '{20});
    settle();

    // Eight granted hints hold every way of one set, and a hint for another line of it finds no way
    for (int i = 0; i < 8; i++) begin
      hints.push_back(issue(K_HINT, i, line_of(447, 'hE30 + i)));
      wait_granted(hints[i]);
    end
    hint = issue(K_HINT, 8, line_of(447, 'hE38));
    wait_op(hint);
    settle();
    if (hint.granted)
      fail("a hint was granted in a set whose every way an entry holds");

    // Hints take the rest of their entries, and demand rounds the last four
    allowed = model.ctx.tracker_entries - 4;
    for (int i = 8; i < allowed; i++) begin
      hints.push_back(issue(K_HINT, i, line_of(448 + i, 'hE40)));
      wait_granted(hints[i]);
    end
    hold_inval[20] = 1;
    for (int i = 0; i < 4; i++) begin
      stores.push_back(issue(K_STORE, 19, line_of(443 + i, 'hE20)));
      wait_cycles(10);
    end

    // Lookups that need an entry or a way
    parked.push_back(issue(K_SNOOP, 28, line_of(440, 'hE00)));
    parked.push_back(issue(K_EVICT, 0, line_of(441, 'hE01)));
    parked.push_back(issue(K_READ, 4, line_of(442, 'hE18)));
    parked.push_back(issue(K_STORE, 5, line_of(447, 'hE40)));
    wait_cycles(60);
    foreach (parked[i])
      if (parked[i].result_seen)
        fail($sformatf("%s completed with every tracker entry held", parked[i].text()));

    // Claims free the hint entries one at a time, and the parked lookups then complete
    for (int i = hints.size() - 1; i >= 0; i--) begin
      op = issue(K_STORE, hints[i].core, hints[i].line);
      wait_op(op);
    end
    foreach (parked[i])
      wait_op(parked[i]);
    hold_inval[20] = 0;
    foreach (stores[i])
      wait_op(stores[i]);
    settle();
  endtask

  // Every entry's grant timer: the release comes TIMEOUT cycles after the grant, and not sooner
  task automatic grant_timers(int entries);
    localparam int TIMER = 'h0FFF;
    localparam int LATE = 1024;
    bit [63:0] covered;
    longint start;
    write_timeout(TIMER);
    covered = '0;
    for (int pass = 0; pass < 2; pass++) begin
      rfo_op hints[$];
      rfo_op stores[$];
      bit waiting;
      $display("cycle %0d: grant timers, pass %0d, TIMEOUT 0x%0h", tick, pass, TIMER);

      // In the second pass demand rounds hold four entries, so the hints take the others
      if (pass == 1) begin
        for (int i = 0; i < 4; i++)
          share(line_of(470 + i, 'hF00), '{20});
        settle();
        hold_inval[20] = 1;
        for (int i = 0; i < 4; i++) begin
          stores.push_back(issue(K_STORE, 19, line_of(470 + i, 'hF00)));
          wait_cycles(10);
        end
      end
      for (int i = 0; i < entries - 4; i++)
        hints.push_back(issue(K_HINT, i, line_of(474 + i, 'hF10 + pass)));
      foreach (hints[i]) begin
        wait_granted(hints[i], 600);
        covered[entry_of_line(hints[i].line)] = 1'b1;
      end

      // Wait for every release, then hold each to its window
      start = tick;
      waiting = 1;
      while (waiting) begin
        @(posedge clk);
        waiting = 0;
        foreach (hints[i])
          if (!release_tick.exists(hints[i].line) || release_tick[hints[i].line] < grant_tick[hints[i].line])
            waiting = 1;
        if (tick - start > TIMER + LATE + 200) begin
          fail("a grant was never released by its timer");
          report_outstanding();
          finish_test();
        end
      end
      foreach (hints[i]) begin
        longint held;
        held = release_tick[hints[i].line] - grant_tick[hints[i].line];
        if (held < TIMER || held > TIMER + LATE)
          fail($sformatf("entry %0d released its grant %0d cycles after it was sent, TIMEOUT is %0d",
                         entry_of_line(hints[i].line), held, TIMER));
      end
      hold_inval[20] = 0;
      settle();
    end
    $display("cycle %0d: grant timers checked on %0d of %0d entries", tick, $countones(covered), entries);
  endtask

  // Entry index of the last invalidation seen for a line
  function automatic int entry_of_line(bit [35:0] line);
    int found;
    found = 0;
    foreach (entry_line[index])
      if (entry_line[index] == line)
        found = index;
    return found;
  endfunction
