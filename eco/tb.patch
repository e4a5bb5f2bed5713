Release 1.1 testbench, applied by eco/eco.mk to a copy of tb/ in build/eco/tb.

Release 1.1 adds EXPIRIES at offset 0x3C, the grants released by their timer, and
ID reads 0x52464F02. The reference model counts the releases that its own timer
expiries send. Where the pins leave the cause of a release open (a competing
lookup and the timer at about the same time), the model keeps the range of the
count, and the bench holds EXPIRIES to that range. The register checks expect the
release 1.1 ID and map. The expiry cases run in +test=expiries; design_eco.json
runs them after +test=basic in one run ("+test=basic,expiries"), because the
bench is limited to twelve runs.

In the workload, no lookup competes for the lines of the phase of hints with
rounds and expiries, so every release there is sent by a timer. The bench reads
EXPIRIES before and after that phase and holds the difference to the number of
releases that the phase saw, and the count itself to the model's range.

tb/ itself stays the release 1.0 testbench, which design.json runs.

diff -ruN a/tb/kilgore_rfo_tb.sv b/tb/kilgore_rfo_tb.sv
--- a/tb/kilgore_rfo_tb.sv	2026-12-26 06:36:40.351695172 +0000
+++ b/tb/kilgore_rfo_tb.sv	2026-12-26 06:36:40.364285585 +0000
@@ -94,7 +94,8 @@
   localparam bit [31:0] REG_DIAG_CTRL = 'h30;
   localparam bit [31:0] REG_DIAG_DATA_LO = 'h34;
   localparam bit [31:0] REG_DIAG_DATA_HI = 'h38;
-  localparam bit [31:0] ID_VALUE = 32'h52464F01;
+  localparam bit [31:0] REG_EXPIRIES = 'h3C;
+  localparam bit [31:0] ID_VALUE = 32'h52464F02;
 
   localparam int SWEEP_CYCLES = 512;
   localparam int LLC_SLOTS = 8;
@@ -170,6 +171,18 @@
   bit [35:0] quick_hint_line;
   bit [63:0] quick_result;
 
+  // Unmodelled stream of grants left to expire, for the EXPIRIES saturation run
+  bit [35:0] expiry_lines[$];
+  int expiry_line_index[bit [35:0]];
+  longint expiry_ready[$];
+  longint expiry_hinted[$];
+  int expiry_acks_due[$];
+  int expiry_hints;
+  int expiry_next;
+  int expiry_txn;
+  longint expiry_grants_seen;
+  longint expiry_releases_seen;
+
   // Lookups in flight and invariant monitors
   rfo_op outstanding[$];
   rfo_op waiting_hints[$];
@@ -274,6 +287,13 @@
     quick_hints_out = 0;
     quick_sent = 0;
     quick_seen = 0;
+    expiry_lines.delete();
+    expiry_line_index.delete();
+    expiry_ready.delete();
+    expiry_hinted.delete();
+    expiry_acks_due.delete();
+    expiry_hints = 0;
+    expiry_next = 0;
     counted_base = '{flits_seen[M_GRANT], flits_seen[M_RELEASE]};
     model.reset();
   endfunction
@@ -434,6 +454,10 @@
     endcase
     if (flit[5:2] != 0 || flit[127:63] != 0 || (m.mclass != M_GRANT && flit[62:55] != 0))
       fail($sformatf("egress flit 0x%032h has non-zero reserved bits", flit));
+    if (m.mclass != M_INVAL && m.mclass != M_RESPONSE && expiry_line_index.exists(m.line)) begin
+      take_expiry_flit(m);
+      return;
+    end
     case (m.mclass)
       M_INVAL: begin
         if (!touched.exists(m.line) || m.core > 23 || !touched[m.line][m.core])
@@ -495,6 +519,40 @@
       model_fail($sformatf("egress %s disagrees with the model", m.text()));
   endfunction
 
+  // Grants and releases of the expiry stream: the owner acks each one in the next cycle
+  function automatic void take_expiry_flit(rfo_message m);
+    rfo_ingress item;
+    int index;
+    index = expiry_line_index[m.line];
+    if (m.core != index % 24)
+      fail($sformatf("%s of the expiry stream goes to core %0d, the hint came from core %0d", m.text(), m.core,
+                     index % 24));
+    if (m.mclass == M_GRANT)
+      expiry_grants_seen++;
+    else
+      expiry_releases_seen++;
+    item = new(3);
+    item.opcode = m.mclass == M_GRANT ? A_GRANT : A_RELEASE;
+    item.index = m.entry_index;
+    item.core = m.core;
+    item.line = m.line;
+    item.due = tick + 1;
+    scheduled.push_back(item);
+  endfunction
+
+  // Next line of the expiry stream that holds no entry, or -1
+  function automatic int ready_expiry_line();
+    for (int k = 0; k < expiry_lines.size(); k++) begin
+      int index;
+      index = (expiry_next + k) % expiry_lines.size();
+      if (expiry_ready[index] >= 0 && expiry_ready[index] <= tick) begin
+        expiry_next = (index + 1) % expiry_lines.size();
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
   function automatic void take_result(bit [63:0] data);
     rfo_message m;
     rfo_op op;
@@ -707,14 +765,25 @@
       if (trace)
         $display("cycle %0d: ingress %s entry %0d from core %0d", tick, ack_name(item.opcode), item.index, item.core);
       last_activity = tick;
-      last_ack_tick[item.index] = tick;
-      if (item.opcode == A_RELEASE && entry_line.exists(item.index)) begin
-        release_open[entry_line[item.index]] = 0;
-        release_ack_tick[entry_line[item.index]] = tick;
-      end
-      if (item.opcode == A_INVAL)
-        inval_ack_tick[item.core] = tick;
-      model.ack(item.opcode, item.index, tick);
+      if (expiry_line_index.exists(item.line) && item.opcode != A_INVAL) begin
+        int index;
+        index = expiry_line_index[item.line];
+        expiry_acks_due[index]--;
+
+        // Hint the line again well after both acks have freed its entry, so that the hint is not replayed
+        if (expiry_acks_due[index] == 0)
+          expiry_ready[index] = tick + 16;
+      end
+      else begin
+        last_ack_tick[item.index] = tick;
+        if (item.opcode == A_RELEASE && entry_line.exists(item.index)) begin
+          release_open[entry_line[item.index]] = 0;
+          release_ack_tick[entry_line[item.index]] = tick;
+        end
+        if (item.opcode == A_INVAL)
+          inval_ack_tick[item.core] = tick;
+        model.ack(item.opcode, item.index, tick);
+      end
     end
     else if (lookup_queue.size() > 0 && lookup_queue[0].due <= tick && credits[lookup_queue[0].flit_class] > 0) begin
       item = lookup_queue.pop_front();
@@ -753,6 +822,28 @@
       mesh_in_flit <= flit;
       last_activity = tick;
     end
+    else if (expiry_hints > 0 && credits[2] > 0) begin
+      int index;
+      index = ready_expiry_line();
+      if (index >= 0) begin
+        bit [127:0] flit;
+        flit = '0;
+        flit[1:0] = 2'd2;
+        flit[10:6] = 5'(index % 24);
+        flit[18:11] = 8'(expiry_txn);
+        flit[54:19] = expiry_lines[index];
+        credits[2]--;
+        expiry_hints--;
+        expiry_txn++;
+        quick_hints_out++;
+        expiry_ready[index] = -1;
+        expiry_hinted[index] = tick;
+        expiry_acks_due[index] = 2;
+        mesh_in_valid <= 1'b1;
+        mesh_in_flit <= flit;
+        last_activity = tick;
+      end
+    end
 
     take_credits();
 
@@ -802,9 +893,13 @@
 
   // AHB-Lite master, zero wait states
 
+  // Cycle in which the last access drove its address phase
+  longint ahb_address_tick;
+
   task automatic ahb_access(bit write, bit [31:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                             input int size = 2, input int trans = 2);
     @(negedge clk);
+    ahb_address_tick = tick;
     ahb_hsel <= 1'b1;
     ahb_haddr <= address;
     ahb_htrans <= 2'(trans);
@@ -868,6 +963,11 @@
       return 0;
     if (quick_queries > 0 || quick_hints > 0 || quick_seen < quick_sent || quick_hints_out > 0)
       return 0;
+    if (expiry_hints > 0)
+      return 0;
+    foreach (expiry_ready[i])
+      if (expiry_ready[i] < 0)
+        return 0;
     foreach (scheduled[i])
       if (!ack_held(scheduled[i]))
         return 0;
@@ -944,15 +1044,29 @@
   task automatic check_counters(string when);
     bit [31:0] value;
     int expected;
-    bit [31:0] address[3];
-    string name[3];
-    address = '{REG_GRANTS, REG_RELEASES, REG_HINT_DROPS};
-    name = '{"GRANTS", "RELEASES", "HINT_DROPS"};
-    for (int i = 0; i < 3; i++) begin
+    int low;
+    int high;
+    bit [31:0] address[4];
+    string name[4];
+    address = '{REG_GRANTS, REG_RELEASES, REG_HINT_DROPS, REG_EXPIRIES};
+    name = '{"GRANTS", "RELEASES", "HINT_DROPS", "EXPIRIES"};
+    for (int i = 0; i < 4; i++) begin
       ahb_read(address[i], value);
       if (i < 2 && value[15:0] != 16'(flits_seen[i + 1] - counted_base[i]))
         fail($sformatf("%s %s reads %0d, %0d such flits were seen", name[i], when, value[15:0],
                        flits_seen[i + 1] - counted_base[i]));
+
+      // A release with a competing lookup in flight can have either cause, so EXPIRIES is held to a range
+      if (i == 3) begin
+        model.expiries(low, high);
+        low = low > 65535 ? 65535 : low;
+        high = high > 65535 ? 65535 : high;
+        if (value[31:16] != 0 || value[15:0] < low || value[15:0] > high)
+          fail($sformatf("%s %s reads %0d, model %0d to %0d", name[i], when, value, low, high));
+        else if (low != high)
+          $display("cycle %0d: %s reads %0d, model %0d to %0d", tick, name[i], value, low, high);
+        continue;
+      end
       expected = model.total(i);
       if (expected < 0)
         $display("cycle %0d: %s reads %0d, model undecided", tick, name[i], value);
@@ -967,11 +1081,48 @@
   `include "rfo_tests_traffic.svh"
   `include "rfo_tests_ecc.svh"
   `include "rfo_tests_bist.svh"
+  `include "rfo_tests_expiry.svh"
+
+  // The expiry tests run in a process of their own. Verilator builds each process as one function, which
+  // would otherwise grow the sequencer's and its compile time.
+  bit expiries_running;
+
+  initial begin
+    wait (expiries_running);
+    test_expiries();
+    expiries_running = 0;
+  end
+
+  // Tests of one run, from +test=NAME or +test=NAME,NAME
+  string test_names[$];
+
+  function automatic void split_tests(string list);
+    int first;
+    test_names.delete();
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (i > first)
+          test_names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
+
+  // Cycles that one test may take
+  function automatic longint test_budget(string name);
+    case (name)
+      "ecc": return 250000;
+      "expiries": return 400000;
+      default: return 40000;
+    endcase
+  endfunction
 
   // Watchdog
   initial begin
     #1;
-    watchdog_cycles = test_name == "ecc" ? 250000 : 40000;
+    watchdog_cycles = 0;
+    foreach (test_names[i])
+      watchdog_cycles += test_budget(test_names[i]);
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     repeat (watchdog_cycles)
       @(posedge clk);
@@ -1039,24 +1190,35 @@
       test_name = "basic";
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
+    split_tests(test_name);
     $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
     bench_reset();
-    case (test_name)
-      "basic": test_basic();
-      "workload": test_workload();
-      "hints": test_hints();
-      "races": test_races();
-      "capacity": test_capacity();
-      "flow": test_flow();
-      "ecc": test_ecc();
-      "reset": test_reset();
-      "random": test_random();
-      "bist": test_bist();
-      "bist_faults": test_bist_faults();
-      default: begin
-        fail($sformatf("unknown test %s", test_name));
-      end
-    endcase
+    if (test_names.size() == 0)
+      fail("no test named in +test");
+    foreach (test_names[i]) begin
+      if (test_names.size() > 1)
+        $display("cycle %0d: test %s", tick, test_names[i]);
+      case (test_names[i])
+        "basic": test_basic();
+        "workload": test_workload();
+        "hints": test_hints();
+        "races": test_races();
+        "capacity": test_capacity();
+        "flow": test_flow();
+        "ecc": test_ecc();
+        "reset": test_reset();
+        "random": test_random();
+        "bist": test_bist();
+        "bist_faults": test_bist_faults();
+        "expiries": begin
+          expiries_running = 1;
+          wait (!expiries_running);
+        end
+        default: begin
+          fail($sformatf("unknown test %s", test_names[i]));
+        end
+      endcase
+    end
     finish_test();
   end
 
diff -ruN a/tb/rfo_ref_model.svh b/tb/rfo_ref_model.svh
--- a/tb/rfo_ref_model.svh	2026-12-26 06:36:40.352181945 +0000
+++ b/tb/rfo_ref_model.svh	2026-12-26 06:36:40.364999884 +0000
@@ -130,6 +130,19 @@
     return sum;
   endfunction
 
+  // Range of EXPIRIES that the outputs seen so far allow
+  function void expiries(output int low, output int high);
+    low = 0;
+    high = 0;
+    foreach (sets[s]) begin
+      int set_low;
+      int set_high;
+      sets[s].expiries(set_low, set_high);
+      low += set_low;
+      high += set_high;
+    end
+  endfunction
+
   function int state_count(int set_index);
     return domain(set_index).states.size();
   endfunction
@@ -199,7 +212,11 @@
           1: m.states[i].releases_sent = 0;
           2: m.states[i].hint_drops = 0;
           3: m.states[i].ecc_corrected = 0;
-          default: m.states[i].ecc_uncorrected = 0;
+          4: m.states[i].ecc_uncorrected = 0;
+          default: begin
+            m.states[i].expiries_low = 0;
+            m.states[i].expiries_high = 0;
+          end
         endcase
     end
   endfunction
diff -ruN a/tb/rfo_set_model.svh b/tb/rfo_set_model.svh
--- a/tb/rfo_set_model.svh	2026-12-26 06:36:40.352233872 +0000
+++ b/tb/rfo_set_model.svh	2026-12-26 06:36:40.365514640 +0000
@@ -59,12 +59,12 @@
     rfo_set_state found[$];
     rfo_set_state next[$];
     bit visited[string];
-    bit kept[string];
+    int kept[string];
     int explored;
     foreach (states[i]) begin
       string k;
       states[i].normalize();
-      k = states[i].key();
+      k = states[i].counted_key();
       if (!visited.exists(k)) begin
         visited[k] = 1;
         frontier.push_back(states[i]);
@@ -87,9 +87,11 @@
         n.normalize();
         k = n.key();
         if (!kept.exists(k)) begin
-          kept[k] = 1;
+          kept[k] = found.size();
           found.push_back(n);
         end
+        else
+          merge_expiries(found[kept[k]], n);
         continue;
       end
       next.delete();
@@ -102,7 +104,7 @@
       foreach (next[j]) begin
         string k;
         next[j].normalize();
-        k = next[j].key();
+        k = next[j].counted_key();
         if (!visited.exists(k)) begin
           visited[k] = 1;
           frontier.push_back(next[j]);
@@ -154,6 +156,14 @@
     return 1;
   endfunction
 
+  // States that differ only in how many releases their timers sent are kept as one, with the range of the count
+  static function void merge_expiries(rfo_set_state into, rfo_set_state other);
+    if (other.expiries_low < into.expiries_low)
+      into.expiries_low = other.expiries_low;
+    if (other.expiries_high > into.expiries_high)
+      into.expiries_high = other.expiries_high;
+  endfunction
+
   // Drop a state that another one reaches in one event: that one can still take it later
   function void prune_subsumed(ref rfo_set_state found[$]);
     bit reachable[string];
@@ -199,6 +209,17 @@
     return value;
   endfunction
 
+  function void expiries(output int low, output int high);
+    low = states[0].expiries_low;
+    high = states[0].expiries_high;
+    foreach (states[i]) begin
+      if (states[i].expiries_low < low)
+        low = states[i].expiries_low;
+      if (states[i].expiries_high > high)
+        high = states[i].expiries_high;
+    end
+  endfunction
+
   function string text();
     string t;
     t = "";
diff -ruN a/tb/rfo_set_state.svh b/tb/rfo_set_state.svh
--- a/tb/rfo_set_state.svh	2026-12-26 06:36:40.352289667 +0000
+++ b/tb/rfo_set_state.svh	2026-12-26 06:36:40.365863404 +0000
@@ -16,6 +16,8 @@
   int hint_drops;
   int ecc_corrected;
   int ecc_uncorrected;
+  int expiries_low;
+  int expiries_high;
   bit [31:0] ecc_log;
   int ecc_log_serial;
   bit [35:0] last_line;
@@ -34,6 +36,8 @@
     hint_drops = 0;
     ecc_corrected = 0;
     ecc_uncorrected = 0;
+    expiries_low = 0;
+    expiries_high = 0;
     ecc_log = '0;
     ecc_log_serial = -1;
     last_line = '0;
@@ -57,6 +61,8 @@
     s.hint_drops = hint_drops;
     s.ecc_corrected = ecc_corrected;
     s.ecc_uncorrected = ecc_uncorrected;
+    s.expiries_low = expiries_low;
+    s.expiries_high = expiries_high;
     s.ecc_log = ecc_log;
     s.ecc_log_serial = ecc_log_serial;
     s.last_line = last_line;
@@ -113,6 +119,11 @@
     return k;
   endfunction
 
+  // Identity with the expiry count, which the pins can leave open
+  function string counted_key();
+    return {key(), $sformatf("#E%0d.%0d", expiries_low, expiries_high)};
+  endfunction
+
   // Filter contents
 
   function void decode_set(output int status[8], output bit [56:0] data[8]);
@@ -764,6 +775,8 @@
           in_focus(focused, focus, entries[i].line)) begin
         s = copy();
         s.release_entry(i, "timer");
+        s.expiries_low++;
+        s.expiries_high++;
         s.last_valid = 0;
         next.push_back(s);
       end
diff -ruN a/tb/rfo_tests_basic.svh b/tb/rfo_tests_basic.svh
--- a/tb/rfo_tests_basic.svh	2026-12-26 06:36:40.352426914 +0000
+++ b/tb/rfo_tests_basic.svh	2026-12-26 06:36:40.366288391 +0000
@@ -63,6 +63,7 @@
     expect_register(REG_DIAG_CTRL, 0, 32'hFFFF_FFFF, " (DIAG_CTRL reset)");
     expect_register(REG_DIAG_DATA_LO, 0, 32'hFFFF_FFFF, " (DIAG_DATA_LO reset)");
     expect_register(REG_DIAG_DATA_HI, 0, 32'hFFFF_FFFF, " (DIAG_DATA_HI reset)");
+    expect_register(REG_EXPIRIES, 0, 32'hFFFF_FFFF, " (EXPIRIES reset)");
 
     // Read and write
     ahb_write(REG_CTRL, 0);
@@ -85,6 +86,8 @@
     expect_register(REG_DIAG_DATA_HI, 32'h0123_4567, 32'hFFFF_FFFF, " (DIAG_DATA_HI)");
     ahb_write(REG_DIAG_DATA_LO, 0);
     ahb_write(REG_DIAG_DATA_HI, 0);
+    ahb_write(REG_EXPIRIES, 32'hFFFF_FFFF);
+    expect_register(REG_EXPIRIES, 0, 32'hFFFF_FFFF, " (EXPIRIES after a write of ones)");
 
     // Read-only registers ignore writes
     ahb_write(REG_ID, 0);
@@ -99,7 +102,7 @@
     expect_register(REG_BIST_CYCLES, 0, 32'hFFFF_FFFF, " (BIST_CYCLES after write)");
 
     // Unmapped offsets read zero and ignore writes
-    for (bit [31:0] offset = 32'h3C; offset < 32'h100; offset += 4) begin
+    for (bit [31:0] offset = 32'h40; offset < 32'h100; offset += 4) begin
       ahb_write(offset, 32'hFFFF_FFFF);
       expect_register(offset, 0, 32'hFFFF_FFFF, " (unmapped)");
     end
@@ -156,13 +159,16 @@
     ahb_write(REG_GRANTS, 32'hFFFF);
     ahb_write(REG_RELEASES, 32'h1);
     ahb_write(REG_HINT_DROPS, 0);
+    ahb_write(REG_EXPIRIES, 32'hFFFF_FFFF);
     model.clear_counters(0);
     model.clear_counters(1);
     counted_base = '{flits_seen[M_GRANT], flits_seen[M_RELEASE]};
     model.clear_counters(2);
+    model.clear_counters(5);
     expect_register(REG_GRANTS, 0, 32'hFFFF_FFFF, " (GRANTS after write)");
     expect_register(REG_RELEASES, 0, 32'hFFFF_FFFF, " (RELEASES after write)");
     expect_register(REG_HINT_DROPS, 0, 32'hFFFF_FFFF, " (HINT_DROPS after write)");
+    expect_register(REG_EXPIRIES, 0, 32'hFFFF_FFFF, " (EXPIRIES after write)");
   endtask
 
   // Each row of the operation table, one lookup at a time
diff -ruN a/tb/rfo_tests_expiry.svh b/tb/rfo_tests_expiry.svh
--- a/tb/rfo_tests_expiry.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/rfo_tests_expiry.svh	2026-12-26 06:36:40.366577553 +0000
@@ -0,0 +1,489 @@
+// Grant expiries and the EXPIRIES counter
+
+  // Clear RELEASES and EXPIRIES in the block and the model, once the block has drained
+  task automatic clear_release_counters();
+    settle();
+    ahb_write(REG_RELEASES, 0);
+    ahb_write(REG_EXPIRIES, 0);
+    model.clear_counters(1);
+    model.clear_counters(5);
+    counted_base[1] = flits_seen[M_RELEASE];
+  endtask
+
+  task automatic expect_release_counts(int releases, int expiries, string when);
+    bit [31:0] value;
+    ahb_read(REG_RELEASES, value);
+    if (value != 32'(releases))
+      fail($sformatf("RELEASES reads %0d %s, expected %0d", value, when, releases));
+    ahb_read(REG_EXPIRIES, value);
+    if (value != 32'(expiries))
+      fail($sformatf("EXPIRIES reads %0d %s, expected %0d", value, when, expiries));
+  endtask
+
+  // Wait for the release of the line's last grant, whether or not its ack has left yet
+  task automatic wait_released(bit [35:0] line, int limit = 400);
+    longint start;
+    start = tick;
+    while (!release_tick.exists(line) || release_tick[line] < grant_tick[line]) begin
+      @(posedge clk);
+      if (tick - start > limit) begin
+        fail($sformatf("no release for line 0x%09h", line));
+        report_outstanding();
+        finish_test();
+      end
+    end
+  endtask
+
+  // Cycles from a grant at the pins to the release that its timer sends, on an idle block
+  task automatic expiry_latency(bit [35:0] line, int core, output int latency);
+    rfo_op hint;
+    hint = issue(K_HINT, core, line);
+    wait_granted(hint);
+    wait_released(line, model.ctx.timeout + 200);
+    latency = int'(release_tick[line] - grant_tick[line]);
+    settle();
+    $display("cycle %0d: with TIMEOUT %0d the release leaves %0d cycles after the grant", tick, model.ctx.timeout,
+             latency);
+  endtask
+
+  // Issue the access at a given cycle
+  task automatic ahb_access_at(bit write, bit [31:0] address, longint when, output bit [31:0] rdata);
+    while (tick < when - 1)
+      @(posedge clk);
+    ahb_access(write, address, 0, rdata);
+  endtask
+
+  // An unclaimed grant released by its timer counts in both counters
+  task automatic expiry_alone();
+    rfo_op hint;
+    bit [35:0] line;
+    $display("cycle %0d: unclaimed grants released by their timer", tick);
+    write_timeout(40);
+    clear_release_counters();
+    for (int i = 0; i < 2; i++) begin
+      line = line_of(120 + i * 256, 'hC40);
+      hint = issue(K_HINT, 6, line);
+      wait_granted(hint);
+      wait_released(line, 200);
+      settle();
+      expect_release_counts(i + 1, i + 1, $sformatf("after %0d grants expired", i + 1));
+    end
+    check_counters("after grants expired");
+  endtask
+
+  // A competing lookup releases the grant, so RELEASES counts and EXPIRIES does not
+  task automatic expiry_after_lookup();
+    rfo_op hint;
+    rfo_op op;
+    bit [35:0] line;
+    int kinds[$];
+    int cores[$];
+    $display("cycle %0d: grants released by competing lookups", tick);
+    write_timeout(3000);
+    clear_release_counters();
+    kinds = '{K_READ, K_SNOOP, K_STORE, K_EVICT, K_QUERY, K_DROP};
+    cores = '{7, 28, 3, 0, 0, 1};
+    foreach (kinds[k]) begin
+      line = line_of(122 + k, 'hC41);
+      hint = issue(K_HINT, 6, line);
+      wait_granted(hint);
+      op = issue(kinds[k], cores[k], line);
+      single(op);
+      expect_release_counts(k + 1, 0, $sformatf("after a %s released a grant", kind_name(kinds[k])));
+    end
+    check_counters("after competing lookups released grants");
+  endtask
+
+  // A timer that runs out on a claimed, closing or releasing entry sends nothing and counts nothing
+  task automatic expiry_without_grant();
+    rfo_op hint;
+    rfo_op op;
+    bit [35:0] line;
+    int releases;
+    $display("cycle %0d: timers of entries that are no longer granted", tick);
+    write_timeout(60);
+
+    // Claimed while the grant ack is held, so the entry closes past its timer
+    clear_release_counters();
+    releases = flits_seen[M_RELEASE];
+    line = line_of(130, 'hC42);
+    hold_grant[8] = 1;
+    hint = issue(K_HINT, 8, line);
+    wait_granted(hint);
+    op = issue(K_STORE, 8, line);
+    wait_op(op);
+    expect_bits(op, 0, 0, 0, 0, 1);
+    wait_cycles(150);
+    expect_release_counts(0, 0, "with a claimed entry closing past its timer");
+    hold_grant[8] = 0;
+    settle();
+
+    // Claimed and freed before its timer
+    line = line_of(131, 'hC42);
+    hint = issue(K_HINT, 8, line);
+    wait_granted(hint);
+    wait_cycles(20);
+    op = issue(K_STORE, 8, line);
+    wait_op(op);
+    expect_bits(op, 0, 0, 0, 0, 1);
+    wait_cycles(150);
+    settle();
+    expect_release_counts(0, 0, "after a claim freed the entry before its timer");
+    if (flits_seen[M_RELEASE] != releases)
+      fail("a release left for a claimed grant");
+
+    // Released by a read while the release ack is held past the timer
+    line = line_of(132, 'hC42);
+    hint = issue(K_HINT, 9, line);
+    wait_granted(hint);
+    hold_release[9] = 1;
+    op = issue(K_READ, 10, line);
+    wait_released(line);
+    wait_cycles(150);
+    if (op.result_seen)
+      fail($sformatf("%s completed before the release ack", op.text()));
+    expect_release_counts(1, 0, "with a releasing entry past its timer");
+    hold_release[9] = 0;
+    single(op);
+    expect_release_counts(1, 0, "after the release ack");
+    if (flits_seen[M_RELEASE] != releases + 1)
+      fail($sformatf("%0d releases left for one grant", flits_seen[M_RELEASE] - releases));
+    check_counters("after timers of entries no longer granted");
+  endtask
+
+  // A claim and an expiry of one entry: whichever reaches C3 first wins
+  task automatic expiry_against_claim();
+    rfo_op hint;
+    rfo_op op;
+    bit [35:0] line;
+    int latency;
+    int outcomes[2];
+    longint releases;
+    bit released;
+    $display("cycle %0d: claim against expiry", tick);
+    write_timeout(60);
+    expiry_latency(line_of(140, 'hC50), 8, latency);
+    outcomes = '{0, 0};
+    for (int offset = -12; offset <= 2; offset++) begin
+      clear_release_counters();
+      line = line_of(141 + offset + 12, 'hC51);
+      hint = issue(K_HINT, 8, line);
+      wait_granted(hint);
+      hold_release[8] = 1;
+      releases = flits_seen[M_RELEASE];
+      op = issue(K_STORE, 8, line, grant_tick[line] + latency + offset);
+      while (!op.sent)
+        @(posedge clk);
+      wait_cycles(40);
+      released = flits_seen[M_RELEASE] != releases;
+      if (released) begin
+        // The expiry went first: the store miss parks until the release ack, then finds its core the only sharer
+        if (op.result_seen || op.response_seen)
+          fail($sformatf("%s completed while the release ack was held", op.text()));
+        expect_release_counts(1, 1, "with an expiry ahead of a claim");
+        hold_release[8] = 0;
+        wait_op(op);
+        settle();
+        if (op.result_tick <= release_ack_tick[line])
+          fail($sformatf("%s completed before the release ack", op.text()));
+        expect_bits(op, 0, 0, 0, 0, 0);
+        expect_release_counts(1, 1, "after an expiry ahead of a claim");
+      end
+      else begin
+        hold_release[8] = 0;
+        wait_op(op);
+        expect_bits(op, 0, 0, 0, 0, 1);
+        wait_cycles(latency + 40);
+        settle();
+        if (flits_seen[M_RELEASE] != releases)
+          fail("a release left after a claim");
+        expect_release_counts(0, 0, "after a claim ahead of an expiry");
+      end
+      outcomes[released]++;
+      $display("cycle %0d: store miss %0d cycles from the release time: %s", tick, offset,
+               released ? "expiry first, counted" : "claimed, not counted");
+    end
+    $display("cycle %0d: claim against expiry: %0d claimed, %0d expired first", tick, outcomes[0], outcomes[1]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("the store misses around the timer did not meet the expiry in both orders");
+    check_counters("after claims against expiries");
+  endtask
+
+  // A read and an expiry of one entry: one release either way, counted as an expiry only when the timer won
+  task automatic expiry_against_read();
+    rfo_op hint;
+    rfo_op op;
+    bit [35:0] line;
+    int latency;
+    bit [31:0] value;
+    int counted[int];
+    int first;
+    $display("cycle %0d: read against expiry", tick);
+    write_timeout(60);
+    expiry_latency(line_of(160, 'hC60), 8, latency);
+    for (int offset = -12; offset <= 2; offset++) begin
+      clear_release_counters();
+      line = line_of(161 + offset + 12, 'hC61);
+      hint = issue(K_HINT, 8, line);
+      wait_granted(hint);
+      op = issue(K_READ, 9, line, grant_tick[line] + latency + offset);
+      single(op);
+      ahb_read(REG_RELEASES, value);
+      if (value != 1)
+        fail($sformatf("RELEASES reads %0d after a read met an expiry, expected 1", value));
+      ahb_read(REG_EXPIRIES, value);
+      if (value > 1)
+        fail($sformatf("EXPIRIES reads %0d after a read met an expiry, expected 0 or 1", value));
+      counted[offset] = value;
+      check_counters("after a read met an expiry");
+      $display("cycle %0d: read %0d cycles from the release time: %s", tick, offset,
+               value == 1 ? "expiry first, counted" : "read first, not counted");
+    end
+    if (!step_of(counted, 1, first))
+      fail("the reads around the timer did not meet the expiry in both orders, or not in one step");
+  endtask
+
+  // Offset from which every value of a sweep is the later one; 0 unless both values occur in one step
+  function automatic bit step_of(int values[int], int later, output int first);
+    int early_count;
+    int later_count;
+    first = 1000;
+    early_count = 0;
+    later_count = 0;
+    foreach (values[offset])
+      if (values[offset] == later) begin
+        later_count++;
+        if (offset < first)
+          first = offset;
+      end
+      else
+        early_count++;
+    if (early_count == 0 || later_count == 0)
+      return 0;
+    foreach (values[offset])
+      if ((offset >= first) != (values[offset] == later))
+        return 0;
+    return 1;
+  endfunction
+
+  // A clearing write in the cycle in which a counter counts wins.
+  // Reads and writes are swept across the release of one expiry, each in a trial of its own. A read returns
+  // the value at the end of its address phase, so the first read that sees the count has its address phase
+  // in the counting cycle, and the first write that clears the count must have its data phase in that cycle.
+  task automatic clear_against_expiry();
+    rfo_op hint;
+    bit [35:0] line;
+    int latency;
+    bit [31:0] value;
+    bit [31:0] address[2];
+    string name[2];
+    int first_read[2];
+    int first_write[2];
+    int trial;
+    $display("cycle %0d: clearing writes against an expiry", tick);
+    address = '{REG_RELEASES, REG_EXPIRIES};
+    name = '{"RELEASES", "EXPIRIES"};
+    write_timeout(40);
+    expiry_latency(line_of(180, 'hC70), 11, latency);
+    trial = 0;
+    foreach (address[r])
+      for (int write = 0; write < 2; write++) begin
+        int seen[int];
+        int first;
+        seen.delete();
+        for (int offset = -10; offset <= 2; offset++) begin
+          int position;
+          clear_release_counters();
+          line = line_of(181 + trial % 300, 'hC71 + trial / 300);
+          trial++;
+          hint = issue(K_HINT, 11, line);
+          wait_granted(hint);
+          ahb_access_at(write, address[r], grant_tick[line] + latency + offset, value);
+          position = int'(ahb_address_tick - (grant_tick[line] + latency));
+          wait_released(line);
+          if (int'(release_tick[line] - grant_tick[line]) != latency)
+            fail($sformatf("the release left %0d cycles after the grant, %0d before", release_tick[line] - grant_tick[line],
+                           latency));
+          settle();
+          if (write)
+            ahb_read(address[r], value);
+          if (value > 1)
+            fail($sformatf("%s reads %0d after one expiry", name[r], value));
+          seen[position] = value;
+        end
+        if (!step_of(seen, write ? 0 : 1, first))
+          fail($sformatf("%s %s around an expiry did not change it in one step", name[r], write ? "writes" : "reads"));
+        if (write)
+          first_write[r] = first;
+        else
+          first_read[r] = first;
+      end
+
+    // Offsets are in address phases from the release at the pins; a write's data phase is one cycle later
+    foreach (address[r]) begin
+      $display("cycle %0d: %s reads see the count from address phase %0d, writes clear it from address phase %0d",
+               tick, name[r], first_read[r], first_write[r]);
+      if (first_write[r] + 1 != first_read[r])
+        fail($sformatf("%s: the count lands at the end of cycle %0d, and a clearing write %s", name[r], first_read[r],
+                       first_write[r] + 1 > first_read[r] ? "in that cycle lost to it" : "before that cycle cleared it"));
+    end
+    if (first_read[0] != first_read[1])
+      fail($sformatf("EXPIRIES counts %0d cycles after RELEASES for one expiry", first_read[1] - first_read[0]));
+    clear_release_counters();
+    check_counters("after clearing writes against expiries");
+  endtask
+
+  // Reset in mid-traffic clears EXPIRIES, and the first access after the sweep reads zero
+  task automatic expiry_reset();
+    rfo_op hint;
+    bit [31:0] value;
+    $display("cycle %0d: reset with grants expiring", tick);
+    write_timeout(20);
+    clear_release_counters();
+    for (int i = 0; i < 3; i++) begin
+      hint = issue(K_HINT, 12 + i, line_of(240 + i, 'hC80));
+      wait_granted(hint);
+    end
+    for (int i = 0; i < 3; i++)
+      wait_released(line_of(240 + i, 'hC80));
+    settle();
+    expect_release_counts(3, 3, "before reset");
+    for (int i = 0; i < 4; i++)
+      void'(issue(K_HINT, 12 + i, line_of(243 + i, 'hC80)));
+    wait_cycles(12);
+    $display("cycle %0d: rst_n low for 2 cycles with hints in flight", tick);
+    reset_cycles_left = 2;
+    @(negedge clk);
+    ahb_read(REG_EXPIRIES, value);
+    if (value != 0)
+      fail($sformatf("EXPIRIES reads 0x%08h in reset", value));
+    while (reset_cycles_left > 0 || reset_asserted)
+      @(posedge clk);
+    wait_init();
+    ahb_read(REG_EXPIRIES, value);
+    if (value != 0)
+      fail($sformatf("EXPIRIES reads 0x%08h in the first access after reset", value));
+    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID after reset)");
+    expect_release_counts(0, 0, "after reset");
+  endtask
+
+  // Lines of the expiry stream, one to a set in both set halves, each hinted by its own core
+  function automatic void start_expiry_stream(int lines);
+    for (int i = 0; i < lines; i++) begin
+      bit [35:0] line;
+      line = line_of(i * 25 + 7, 'hD00 + i);
+      expiry_lines.push_back(line);
+      expiry_line_index[line] = i;
+      expiry_ready.push_back(tick);
+      expiry_hinted.push_back(0);
+      expiry_acks_due.push_back(0);
+    end
+    expiry_grants_seen = 0;
+    expiry_releases_seen = 0;
+  endfunction
+
+  function automatic bit expiry_stream_busy();
+    if (expiry_hints > 0)
+      return 1;
+    foreach (expiry_ready[i])
+      if (expiry_ready[i] < 0)
+        return 1;
+    return 0;
+  endfunction
+
+  // Run the stream until every hint has been granted and released; a hint with no grant is dropped
+  task automatic run_expiry_stream(int hints);
+    expiry_hints += hints;
+    while (expiry_stream_busy()) begin
+      wait_cycles(1000);
+      if (tick % 16000 < 1000)
+        $display("cycle %0d: %0d grants and %0d releases in the expiry stream so far", tick, expiry_grants_seen,
+                 expiry_releases_seen);
+      foreach (expiry_ready[i])
+        if (expiry_ready[i] < 0 && expiry_acks_due[i] == 2 && tick - expiry_hinted[i] > 1000) begin
+          fail($sformatf("the hint of core %0d to line 0x%09h got no grant", i % 24, expiry_lines[i]));
+          expiry_ready[i] = tick;
+        end
+    end
+    wait_quiet();
+  endtask
+
+  // EXPIRIES saturates at 0xFFFF. About 65,535 real expiries are needed, so 20 lines expire side by side with
+  // TIMEOUT 4; each expiry takes three ingress flits (hint, grant ack, release ack), so about three cycles.
+  task automatic expiry_saturation();
+    int counts[3];
+    int expected;
+    bit [31:0] value;
+    bit [31:0] address[3];
+    string name[3];
+    longint seen;
+    longint start;
+    address = '{REG_EXPIRIES, REG_RELEASES, REG_GRANTS};
+    name = '{"EXPIRIES", "RELEASES", "GRANTS"};
+    start_block();
+    $display("cycle %0d: EXPIRIES saturation", tick);
+    write_timeout(4);
+    egress_delay_max = 0;
+    start_expiry_stream(20);
+    start = tick;
+
+    // Up to one below the top, then the top, then past it
+    counts = '{65534, 1, 300};
+    expected = 0;
+    foreach (counts[step]) begin
+      run_expiry_stream(counts[step]);
+      expected = expected + counts[step] > 65535 ? 65535 : expected + counts[step];
+      if (expiry_releases_seen != expiry_grants_seen)
+        fail($sformatf("%0d grants and %0d releases in the expiry stream", expiry_grants_seen, expiry_releases_seen));
+      foreach (address[i]) begin
+        ahb_read(address[i], value);
+        if (value != 32'(expected))
+          fail($sformatf("%s reads 0x%08h after %0d expiries, expected 0x%08h", name[i], value, expiry_releases_seen,
+                         expected));
+      end
+      $display("cycle %0d: %0d expiries, EXPIRIES reads 0x%04h", tick, expiry_releases_seen, expected);
+    end
+    $display("cycle %0d: %0d expiries took %0d cycles", tick, expiry_releases_seen, tick - start);
+
+    // Reset while saturated and in mid-stream
+    expiry_hints = 3000;
+    wait_cycles(2000);
+    $display("cycle %0d: rst_n low for 2 cycles in the expiry stream", tick);
+    apply_reset(2);
+    wait_init();
+    expect_release_counts(0, 0, "after reset in the expiry stream");
+    expect_register(REG_GRANTS, 0, 32'hFFFF_FFFF, " (GRANTS after reset in the expiry stream)");
+
+    // A clearing write in mid-stream leaves the expiries after it
+    $display("cycle %0d: clearing write during the expiry stream", tick);
+    write_timeout(4);
+    egress_delay_max = 0;
+    start_expiry_stream(20);
+    expiry_hints = 600;
+    wait_cycles(300);
+    ahb_write(REG_EXPIRIES, 0);
+    seen = expiry_releases_seen;
+    run_expiry_stream(0);
+    seen = expiry_releases_seen - seen;
+    ahb_read(REG_EXPIRIES, value);
+    if (value > seen || value + 16 < seen)
+      fail($sformatf("EXPIRIES reads %0d after a clearing write, %0d releases left after it", value, seen));
+    ahb_read(REG_RELEASES, value);
+    if (value != 32'(expiry_releases_seen))
+      fail($sformatf("RELEASES reads %0d, %0d releases left since reset", value, expiry_releases_seen));
+  endtask
+
+  task automatic test_expiries();
+    start_block(2);
+    $display("cycle %0d: ID and EXPIRIES from reset", tick);
+    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID)");
+    expect_register(REG_EXPIRIES, 0, 32'hFFFF_FFFF, " (EXPIRIES reset)");
+    expiry_alone();
+    expiry_after_lookup();
+    expiry_without_grant();
+    expiry_against_claim();
+    expiry_against_read();
+    clear_against_expiry();
+    expiry_reset();
+    expiry_saturation();
+  endtask
diff -ruN a/tb/rfo_tests_traffic.svh b/tb/rfo_tests_traffic.svh
--- a/tb/rfo_tests_traffic.svh	2026-12-26 06:36:40.352695648 +0000
+++ b/tb/rfo_tests_traffic.svh	2026-12-26 06:36:40.650278140 +0000
@@ -532,6 +532,10 @@
     real hint_ops;
     real hints;
     int expiries;
+    bit [31:0] expiries_before;
+    bit [31:0] expiries_after;
+    int low;
+    int high;
     rfo_op op;
     start_block();
     measure_latency(latency);
@@ -586,9 +590,19 @@
     egress_delay_max = 1;
     hint_phase(hint_ops);
     $display("FIGURE hint_phase_ops_per_cycle %0.3f", hint_ops);
+    ahb_read(REG_EXPIRIES, expiries_before);
     round_phase(hints, expiries);
     $display("FIGURE hints_per_cycle %0.3f", hints);
 
+    // Every release of the round phase came from a timer, so EXPIRIES counts each one, and the model agrees
+    ahb_read(REG_EXPIRIES, expiries_after);
+    model.expiries(low, high);
+    $display("cycle %0d: EXPIRIES reads %0d, %0d grants expired in the round phase, model %0d to %0d", tick,
+             expiries_after, expiries, low, high);
+    if (expiries_after - expiries_before != 32'(expiries) || expiries_after < low || expiries_after > high)
+      fail($sformatf("EXPIRIES counted %0d in the round phase, %0d grants expired there (model %0d to %0d)",
+                     expiries_after - expiries_before, expiries, low, high));
+
     if (clean < 1.0)
       fail($sformatf("clean lookups ran at %0.3f per cycle, the specification gives one per cycle", clean));
     if (writing < 0.5)
