Release 1.1.2 bench, applied by eco/acks/sources.mk to release 1.1's patched copy in
build/eco/tb, giving build/acks/tb.

Release 1.1.2 adds +test=stray_acks. A tracker entry waits for an ack in a store, snoop,
eviction or hint round, as a grant before or after its claim, and as a release. In each
of these seven states the real ack is held for 60 cycles, and ten cycles after the wait
starts the four ack opcodes arrive with an ID that names no entry (e + 64, e + 128,
e + 192, 255 or e + 32 for entry e, one ID per round). Store rounds on other lines hold
zero to three entries first, so that e varies. Nothing may leave before the real ack,
and the entry must then complete as many cycles after it as in a round without stray
acks. The reference model already ignores an ack whose ID no output has named, so it is
unchanged.

diff -ruN a/tb/kilgore_rfo_tb.sv b/tb/kilgore_rfo_tb.sv
--- a/tb/kilgore_rfo_tb.sv
+++ b/tb/kilgore_rfo_tb.sv
@@ -1082,9 +1082,10 @@
   `include "rfo_tests_ecc.svh"
   `include "rfo_tests_bist.svh"
   `include "rfo_tests_expiry.svh"
+  `include "rfo_tests_acks.svh"
 
-  // The expiry tests run in a process of their own. Verilator builds each process as one function, which
-  // would otherwise grow the sequencer's and its compile time.
+  // The expiry and stray ack tests run in processes of their own. Verilator builds each process as one
+  // function, which would otherwise grow the sequencer's and its compile time.
   bit expiries_running;
 
   initial begin
@@ -1093,6 +1094,14 @@
     expiries_running = 0;
   end
 
+  bit stray_acks_running;
+
+  initial begin
+    wait (stray_acks_running);
+    test_stray_ack_ids();
+    stray_acks_running = 0;
+  end
+
   // Tests of one run, from +test=NAME or +test=NAME,NAME
   string test_names[$];
 
@@ -1210,6 +1219,10 @@
         "random": test_random();
         "bist": test_bist();
         "bist_faults": test_bist_faults();
+        "stray_acks": begin
+          stray_acks_running = 1;
+          wait (!stray_acks_running);
+        end
         "expiries": begin
           expiries_running = 1;
           wait (!expiries_running);
diff -ruN a/tb/rfo_tests_acks.svh b/tb/rfo_tests_acks.svh
--- a/tb/rfo_tests_acks.svh
+++ b/tb/rfo_tests_acks.svh
@@ -0,0 +1,323 @@
+// Acks whose ID names no tracker entry
+
+  // Entry states that wait for an ack
+  localparam int WAIT_STORE = 0;
+  localparam int WAIT_SNOOP = 1;
+  localparam int WAIT_EVICT = 2;
+  localparam int WAIT_HINT = 3;
+  localparam int WAIT_GRANTED = 4;
+  localparam int WAIT_CLOSING = 5;
+  localparam int WAIT_RELEASING = 6;
+  localparam int WAIT_STATES = 7;
+
+  // Stray IDs of one round: none, then e + 64, e + 128, e + 192, 255 and e + 32 for entry e
+  localparam int STRAY_CASES = 6;
+
+  // Cycles from the event that starts the wait to the stray acks and to the real ack
+  localparam int STRAY_DELAY = 10;
+  localparam int REAL_DELAY = 60;
+
+  int stray_serial;
+  int strays_sent;
+  int stray_rounds;
+  rfo_op stray_background[$];
+  longint stray_latency[WAIT_STATES][STRAY_CASES];
+
+  function automatic string wait_name(int state);
+    case (state)
+      WAIT_STORE: return "store round";
+      WAIT_SNOOP: return "snoop round";
+      WAIT_EVICT: return "eviction round";
+      WAIT_HINT: return "hint round";
+      WAIT_GRANTED: return "grant before its claim";
+      WAIT_CLOSING: return "claimed grant";
+      default: return "release";
+    endcase
+  endfunction
+
+  function automatic int stray_id(int stray_case, int entry);
+    case (stray_case)
+      1: return entry + 64;
+      2: return entry + 128;
+      3: return entry + 192;
+      4: return 255;
+      default: return entry + 32;
+    endcase
+  endfunction
+
+  function automatic string stray_label(int stray_case);
+    case (stray_case)
+      0: return "none";
+      1: return "e+64";
+      2: return "e+128";
+      3: return "e+192";
+      4: return "255";
+      default: return "e+32";
+    endcase
+  endfunction
+
+  // Egress flits and LLC results seen so far
+  function automatic longint outputs_seen();
+    return longint'(flits_seen[M_INVAL]) + flits_seen[M_GRANT] + flits_seen[M_RELEASE] + flits_seen[M_RESPONSE] +
+           results_seen;
+  endfunction
+
+  task automatic wait_tick(longint when);
+    while (tick < when)
+      @(posedge clk);
+  endtask
+
+  task automatic wait_invalidation(bit [35:0] line, longint after, int limit = 200);
+    longint start;
+    start = tick;
+    while (!inval_tick.exists(line) || inval_tick[line] < after) begin
+      @(posedge clk);
+      if (tick - start > limit) begin
+        fail($sformatf("no invalidation for line 0x%09h", line));
+        report_outstanding();
+        finish_test();
+      end
+    end
+  endtask
+
+  task automatic wait_result(rfo_op op, int limit = 200);
+    longint start;
+    start = tick;
+    while (!op.result_seen) begin
+      @(posedge clk);
+      if (tick - start > limit) begin
+        fail($sformatf("no LLC result for %s", op.text()));
+        report_outstanding();
+        finish_test();
+      end
+    end
+  endtask
+
+  // Hold entries with store rounds on other lines, so that the round under test takes another index
+  task automatic occupy_entries(int count);
+    bit [35:0] lines[$];
+    longint start;
+    stray_background.delete();
+    for (int i = 0; i < count; i++) begin
+      lines.push_back(line_of((300 + 17 * stray_serial + i) % 512, 'h6B00 + 4 * stray_serial + i));
+      share(lines[i], '{6});
+    end
+    hold_inval[6] = 1;
+    start = tick;
+    foreach (lines[i]) begin
+      stray_background.push_back(issue(K_STORE, 7, lines[i]));
+      wait_invalidation(lines[i], start);
+    end
+    foreach (stray_background[i])
+      wait_result(stray_background[i]);
+  endtask
+
+  task automatic free_entries();
+    hold_inval[6] = 0;
+    foreach (stray_background[i])
+      wait_op(stray_background[i]);
+  endtask
+
+  // Send the four ack opcodes with one ID from a core that holds nothing
+  function automatic void send_strays(int id, longint when);
+    for (int opcode = 0; opcode < 4; opcode++) begin
+      rfo_ingress item;
+      item = new(3);
+      item.opcode = opcode;
+      item.index = id;
+      item.core = 5;
+      item.due = when;
+      scheduled.push_back(item);
+      strays_sent++;
+    end
+  endfunction
+
+  // Nothing may leave while only stray acks have reached the block
+  task automatic expect_silence(longint first, longint last, longint count, string what);
+    wait_tick(last);
+    if (outputs_seen() != count)
+      fail($sformatf("%0d outputs left between cycle %0d and cycle %0d, while %s",
+                     outputs_seen() - count, first, last, what));
+  endtask
+
+  // One round: an entry waits for an ack, stray acks arrive, then the real ack
+  task automatic stray_round(int state, int stray_case);
+    rfo_op op;
+    rfo_op hint;
+    rfo_op claim;
+    bit [35:0] line;
+    int set_index;
+    int entry;
+    int real_opcode;
+    int real_core;
+    int id;
+    longint start;
+    longint trigger;
+    longint strays_due;
+    longint real_due;
+    longint real_tick;
+    longint done_tick;
+    longint outputs;
+    longint sent;
+    string waiting;
+
+    set_index = (40 + 23 * stray_serial) % 512;
+    line = line_of(set_index, 'h5B00 + stray_serial);
+    occupy_entries(stray_case % 4);
+    stray_serial++;
+
+    // Bring the entry into the state under test
+    case (state)
+      WAIT_STORE, WAIT_SNOOP, WAIT_EVICT: begin
+        share(line, '{1});
+        hold_inval[1] = 1;
+        start = tick;
+        case (state)
+          WAIT_STORE: op = issue(K_STORE, 2, line);
+          WAIT_SNOOP: op = issue(K_SNOOP, 28, line);
+          default: op = issue(K_EVICT, 0, line);
+        endcase
+        wait_invalidation(line, start);
+        trigger = inval_tick[line];
+        if (state != WAIT_EVICT) begin
+          wait_result(op);
+          expect_bits(op, 1, 0, 0, 1, 0);
+        end
+        real_opcode = A_INVAL;
+        real_core = 1;
+        waiting = "core 1's invalidation ack is due";
+      end
+      WAIT_HINT: begin
+        share(line, '{1, 3});
+        hold_inval[1] = 1;
+        start = tick;
+        hint = issue(K_HINT, 3, line);
+        wait_invalidation(line, start);
+        trigger = inval_tick[line];
+        real_opcode = A_INVAL;
+        real_core = 1;
+        waiting = "core 1's invalidation ack is due";
+      end
+      WAIT_GRANTED, WAIT_CLOSING: begin
+        hold_grant[3] = 1;
+        hint = issue(K_HINT, 3, line);
+        wait_granted(hint);
+        trigger = hint.grant_tick;
+        if (state == WAIT_CLOSING) begin
+          claim = issue(K_STORE, 3, line);
+          wait_op(claim);
+          expect_bits(claim, 0, 0, 0, 0, 1);
+          op = issue(K_QUERY, 0, line);
+          trigger = claim.result_tick > claim.response_tick ? claim.result_tick : claim.response_tick;
+        end
+        real_opcode = A_GRANT;
+        real_core = 3;
+        waiting = "core 3's grant ack is due";
+      end
+      default: begin
+        hint = issue(K_HINT, 3, line);
+        wait_granted(hint);
+        wait_acks_sent(3, sent);
+        hold_release[3] = 1;
+        op = issue(K_READ, 4, line);
+        wait_release(line);
+        trigger = release_tick[line];
+        real_opcode = A_RELEASE;
+        real_core = 3;
+        waiting = "core 3's release ack is due";
+      end
+    endcase
+    entry = entry_of_line(line);
+
+    // Stray acks, then nothing until the next stimulus
+    strays_due = trigger + STRAY_DELAY;
+    real_due = trigger + REAL_DELAY;
+    id = stray_case == 0 ? -1 : stray_id(stray_case, entry);
+    if (id >= 0)
+      send_strays(id, strays_due);
+    wait_tick(strays_due);
+    outputs = outputs_seen();
+    if (state == WAIT_GRANTED) begin
+      expect_silence(strays_due, trigger + 30, outputs, waiting);
+      claim = issue(K_STORE, 3, line);
+      wait_op(claim);
+      expect_bits(claim, 0, 0, 0, 0, 1);
+      wait_tick(trigger + 40);
+      op = issue(K_QUERY, 0, line);
+      outputs = outputs_seen();
+      expect_silence(trigger + 40, real_due, outputs, "a query waits on the claimed entry");
+    end
+    else
+      expect_silence(strays_due, real_due, outputs, waiting);
+
+    // The real ack, then the completion that it releases
+    send_held_ack(real_opcode, real_core, real_due);
+    hold_inval[1] = 0;
+    hold_grant[3] = 0;
+    hold_release[3] = 0;
+    while (!(last_ack_tick.exists(entry) && last_ack_tick[entry] >= real_due)) begin
+      @(posedge clk);
+      if (tick > real_due + 40) begin
+        fail($sformatf("the %s from core %0d for entry %0d never left", ack_name(real_opcode), real_core, entry));
+        report_outstanding();
+        finish_test();
+      end
+    end
+    real_tick = last_ack_tick[entry];
+    if (state == WAIT_HINT) begin
+      wait_granted(hint);
+      done_tick = hint.grant_tick;
+    end
+    else begin
+      wait_op(op);
+      done_tick = op.needs_response() ? op.response_tick : op.result_tick;
+    end
+    if (done_tick <= real_tick)
+      fail($sformatf("%s of entry %0d completed at cycle %0d, not after the real ack at cycle %0d", wait_name(state),
+                     entry, done_tick, real_tick));
+    stray_latency[state][stray_case] = done_tick - real_tick;
+    if (stray_case != 0 && stray_latency[state][stray_case] != stray_latency[state][0])
+      fail($sformatf("%s of entry %0d completed %0d cycles after the real ack, %0d without stray acks",
+                     wait_name(state), entry, stray_latency[state][stray_case], stray_latency[state][0]));
+    $display("cycle %0d: %s, entry %0d, stray ID %s%s: completed %0d cycles after the real ack", tick,
+             wait_name(state), entry, stray_label(stray_case),
+             stray_case == 0 || stray_case == 4 ? "" : $sformatf(" (%0d)", id), stray_latency[state][stray_case]);
+
+    // Claim a grant of a hint round, then drain and compare the filter
+    if (state == WAIT_HINT) begin
+      claim = issue(K_STORE, 3, line);
+      wait_op(claim);
+      expect_bits(claim, 0, 0, 0, 0, 1);
+    end
+    free_entries();
+    settle();
+    check_set_words(set_index, $sformatf("after the %s with stray ID %s", wait_name(state), stray_label(stray_case)));
+    if (credits[3] != credit_limit[3])
+      fail($sformatf("%0d of %0d ack credits are back after the %s", credits[3], credit_limit[3], wait_name(state)));
+    stray_rounds++;
+  endtask
+
+  task automatic test_stray_ack_ids();
+    start_block();
+    stray_serial = 0;
+    strays_sent = 0;
+    stray_rounds = 0;
+    for (int state = 0; state < WAIT_STATES; state++) begin
+      $display("cycle %0d: stray acks against each %s", tick, wait_name(state));
+      for (int stray_case = 0; stray_case < STRAY_CASES; stray_case++)
+        stray_round(state, stray_case);
+    end
+    check_counters("after the stray acks");
+
+    // Report the cases
+    $display("cycle %0d: %0d rounds, %0d stray acks (opcodes 0 to 3 for each ID), cycles from the real ack to the completion:",
+             tick, stray_rounds, strays_sent);
+    $display("  %-24s%6s%6s%6s%6s%6s%6s", "entry waiting", "none", "e+64", "e+128", "e+192", "255", "e+32");
+    for (int state = 0; state < WAIT_STATES; state++) begin
+      string row;
+      row = $sformatf("  %-24s", wait_name(state));
+      for (int stray_case = 0; stray_case < STRAY_CASES; stray_case++)
+        row = {row, $sformatf("%6d", int'(stray_latency[state][stray_case]))};
+      $display("%s", row);
+    end
+  endtask
