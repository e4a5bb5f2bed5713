Release 1.2.1 testbench, applied by eco/metal/sources.mk to release 1.1's patched
copy in build/eco/tb, giving build/metal/tb.

The register checks expect ID 0x52464F03 and STATUS[4] EXPIRIES_SAT. The saturation
run of +test=expiries reads STATUS beside EXPIRIES in the cycles around the count of
the expiry that reaches 0xFFFF, back to back in saturation while expiries continue,
in the data phase of a clearing write and after reset. The cycle in which an expiry
counts is measured first, with a read of EXPIRIES in every cycle around one expiry.
The clearing write now comes before the reset in the saturation run, since each
would need its own saturated counter, and reaching 0xFFFF takes about 310,000 cycles.
The reset still finds GRANTS and RELEASES saturated.

diff -ruN a/tb/kilgore_rfo_tb.sv b/tb/kilgore_rfo_tb.sv
--- a/tb/kilgore_rfo_tb.sv
+++ b/tb/kilgore_rfo_tb.sv
@@ -95,7 +95,7 @@
   localparam bit [31:0] REG_DIAG_DATA_LO = 'h34;
   localparam bit [31:0] REG_DIAG_DATA_HI = 'h38;
   localparam bit [31:0] REG_EXPIRIES = 'h3C;
-  localparam bit [31:0] ID_VALUE = 32'h52464F02;
+  localparam bit [31:0] ID_VALUE = 32'h52464F03;
 
   localparam int SWEEP_CYCLES = 512;
   localparam int LLC_SLOTS = 8;
@@ -1082,6 +1082,7 @@
   `include "rfo_tests_ecc.svh"
   `include "rfo_tests_bist.svh"
   `include "rfo_tests_expiry.svh"
+  `include "rfo_tests_saturation.svh"
 
   // The expiry tests run in a process of their own. Verilator builds each process as one function, which
   // would otherwise grow the sequencer's and its compile time.
diff -ruN a/tb/rfo_tests_expiry.svh b/tb/rfo_tests_expiry.svh
--- a/tb/rfo_tests_expiry.svh
+++ b/tb/rfo_tests_expiry.svh
@@ -431,7 +431,11 @@
     counts = '{65534, 1, 300};
     expected = 0;
     foreach (counts[step]) begin
-      run_expiry_stream(counts[step]);
+      case (step)
+        1: last_expiry_status();
+        2: saturated_stream_status(counts[step]);
+        default: run_expiry_stream(counts[step]);
+      endcase
       expected = expected + counts[step] > 65535 ? 65535 : expected + counts[step];
       if (expiry_releases_seen != expiry_grants_seen)
         fail($sformatf("%0d grants and %0d releases in the expiry stream", expiry_grants_seen, expiry_releases_seen));
@@ -441,11 +445,15 @@
           fail($sformatf("%s reads 0x%08h after %0d expiries, expected 0x%08h", name[i], value, expiry_releases_seen,
                          expected));
       end
+      expect_register(REG_STATUS, status_value(expected == 65535), 32'hFFFF_FFFF,
+                      $sformatf(" (STATUS with EXPIRIES 0x%04h)", expected));
       $display("cycle %0d: %0d expiries, EXPIRIES reads 0x%04h", tick, expiry_releases_seen, expected);
     end
     $display("cycle %0d: %0d expiries took %0d cycles", tick, expiry_releases_seen, tick - start);
 
-    // Reset while saturated and in mid-stream
+    clear_in_saturation();
+
+    // Reset with GRANTS and RELEASES saturated, in mid-stream
     expiry_hints = 3000;
     wait_cycles(2000);
     $display("cycle %0d: rst_n low for 2 cycles in the expiry stream", tick);
@@ -453,6 +461,7 @@
     wait_init();
     expect_release_counts(0, 0, "after reset in the expiry stream");
     expect_register(REG_GRANTS, 0, 32'hFFFF_FFFF, " (GRANTS after reset in the expiry stream)");
+    expect_register(REG_STATUS, status_value(0), 32'hFFFF_FFFF, " (STATUS after reset in the expiry stream)");
 
     // A clearing write in mid-stream leaves the expiries after it
     $display("cycle %0d: clearing write during the expiry stream", tick);
@@ -485,5 +494,6 @@
     expiry_against_read();
     clear_against_expiry();
     expiry_reset();
+    find_count_position();
     expiry_saturation();
   endtask
diff -ruN a/tb/rfo_tests_saturation.svh b/tb/rfo_tests_saturation.svh
--- a/tb/rfo_tests_saturation.svh
+++ b/tb/rfo_tests_saturation.svh
@@ -0,0 +1,204 @@
+// EXPIRIES_SAT against EXPIRIES
+
+  // Release latency and counting cycle of a lone expiry at TIMEOUT 40
+  int lone_expiry_latency;
+  int count_position;
+
+  // Expected STATUS outside BIST and diagnostic access
+  function automatic bit [31:0] status_value(bit saturated);
+    return {27'd0, saturated, 4'b0001};
+  endfunction
+
+  // Run AHB transfers back to back, one address phase a cycle, the first in the given cycle.
+  // The address phase of transfer i is in cycle when + i, and the data phase of a write is the next transfer's address
+  // phase.
+  task automatic ahb_back_to_back(longint when, bit write[$], bit [31:0] address[$], bit [31:0] wdata[$],
+                                  output bit [31:0] rdata[$]);
+    rdata.delete();
+    @(posedge clk);
+    if (tick >= when)
+      fail($sformatf("AHB transfers due from cycle %0d asked for in cycle %0d", when, tick));
+
+    // Drive each address at the falling edge that starts its cycle, the edge at which tick counts it
+    while (tick < when - 1)
+      @(posedge clk);
+    for (int i = 0; i <= address.size(); i++) begin
+      @(negedge clk);
+      if (i > 0) begin
+        ahb_hwdata <= write[i - 1] ? wdata[i - 1] : 32'h0;
+        rdata.push_back(ahb_hrdata);
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+          fail($sformatf("AHB access to 0x%02h: hreadyout %b hresp %b", address[i - 1], ahb_hreadyout, ahb_hresp));
+      end
+      if (i < address.size()) begin
+        ahb_hsel <= 1'b1;
+        ahb_haddr <= address[i];
+        ahb_htrans <= 2'd2;
+        ahb_hwrite <= write[i];
+        ahb_hsize <= 3'd2;
+        ahb_hburst <= 3'd0;
+        ahb_hprot <= 4'b0011;
+      end
+      else begin
+        ahb_hsel <= 1'b0;
+        ahb_htrans <= 2'd0;
+        ahb_hwrite <= 1'b0;
+      end
+    end
+  endtask
+
+  // Find the address phase, counted from the release at the pins, whose read first returns an expiry's count.
+  // Then read EXPIRIES and STATUS in the data phase of a clearing write.
+  task automatic find_count_position();
+    rfo_op hint;
+    bit [35:0] line;
+    bit write[$];
+    bit [31:0] address[$];
+    bit [31:0] wdata[$];
+    bit [31:0] values[$];
+    longint start;
+    int delay_max;
+    int first;
+    $display("cycle %0d: address phase in which an expiry counts", tick);
+    delay_max = egress_delay_max;
+    egress_delay_max = 0;
+    write_timeout(40);
+    clear_release_counters();
+    expiry_latency(line_of(300, 'hE00), 13, lone_expiry_latency);
+
+    // Read EXPIRIES in every cycle around the second expiry
+    line = line_of(301, 'hE00);
+    hint = issue(K_HINT, 13, line);
+    wait_granted(hint);
+    for (int i = 0; i < 14; i++) begin
+      write.push_back(0);
+      address.push_back(REG_EXPIRIES);
+      wdata.push_back(0);
+    end
+    start = grant_tick[line] + lone_expiry_latency - 10;
+    ahb_back_to_back(start, write, address, wdata, values);
+    wait_released(line);
+    if (int'(release_tick[line] - grant_tick[line]) != lone_expiry_latency)
+      fail($sformatf("the release left %0d cycles after the grant, %0d before", release_tick[line] - grant_tick[line],
+                     lone_expiry_latency));
+    first = -1;
+    foreach (values[i])
+      if (values[i] == 2 && first < 0)
+        first = i;
+      else if (values[i] != (first < 0 ? 1 : 2))
+        fail($sformatf("EXPIRIES reads %0d in address phase %0d around one expiry from 1", values[i],
+                       start + i - (grant_tick[line] + lone_expiry_latency)));
+    if (first <= 0)
+      fail("the expiry did not count within the reads around it");
+    count_position = int'(start + first - (grant_tick[line] + lone_expiry_latency));
+    $display("cycle %0d: EXPIRIES reads the count from address phase %0d", tick, count_position);
+    settle();
+
+    // Clear the count and read both registers in the write's data phase
+    write = '{1, 0, 0};
+    address = '{REG_EXPIRIES, REG_EXPIRIES, REG_STATUS};
+    wdata = '{32'h0, 32'h0, 32'h0};
+    ahb_back_to_back(tick + 2, write, address, wdata, values);
+    model.clear_counters(5);
+    if (values[1] != 0)
+      fail($sformatf("EXPIRIES reads %0d in the data phase of a clearing write", values[1]));
+    if (values[2] != status_value(0))
+      fail($sformatf("STATUS reads 0x%08h in the data phase of a clearing write", values[2]));
+    clear_release_counters();
+    egress_delay_max = delay_max;
+  endtask
+
+  // Check reads around the count, from address phase count_position - 2 on, against the count before it
+  function automatic void check_around_count(bit [31:0] address[$], bit [31:0] values[$], int position, int count_before);
+    for (int i = 0; i < values.size(); i++) begin
+      int count;
+      count = position + i < count_position ? count_before : count_before + 1;
+      count = count > 65535 ? 65535 : count;
+      $display("cycle %0d: address phase %0d: %s reads 0x%08h", tick, position + i,
+               address[i] == REG_STATUS ? "STATUS" : "EXPIRIES", values[i]);
+      if (address[i] == REG_STATUS && values[i] != status_value(count == 65535))
+        fail($sformatf("STATUS reads 0x%08h in address phase %0d, where EXPIRIES reads 0x%04h", values[i], position + i,
+                       count));
+      if (address[i] == REG_EXPIRIES && values[i] != 32'(count))
+        fail($sformatf("EXPIRIES reads 0x%08h in address phase %0d, expected 0x%04h", values[i], position + i, count));
+    end
+  endfunction
+
+  // The expiry that takes EXPIRIES from 0xFFFE to 0xFFFF, with STATUS read in the cycles around its count.
+  // It is a modelled hint with a known release time, and it counts in the stream's tallies.
+  task automatic last_expiry_status();
+    rfo_op hint;
+    bit [35:0] line;
+    bit write[$];
+    bit [31:0] address[$];
+    bit [31:0] wdata[$];
+    bit [31:0] values[$];
+    longint start;
+    $display("cycle %0d: the last expiry to 0xFFFF, STATUS read around its count", tick);
+    write_timeout(40);
+    line = line_of(302, 'hE00);
+    hint = issue(K_HINT, 13, line);
+    wait_granted(hint);
+    write = '{0, 0, 0, 0, 0};
+    address = '{REG_EXPIRIES, REG_STATUS, REG_STATUS, REG_EXPIRIES, REG_STATUS};
+    wdata = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    start = grant_tick[line] + lone_expiry_latency + count_position - 2;
+    ahb_back_to_back(start, write, address, wdata, values);
+    wait_released(line);
+    if (int'(release_tick[line] - grant_tick[line]) != lone_expiry_latency)
+      fail($sformatf("the release left %0d cycles after the grant, %0d before", release_tick[line] - grant_tick[line],
+                     lone_expiry_latency));
+    check_around_count(address, values, int'(start - (grant_tick[line] + lone_expiry_latency)), 65534);
+    settle();
+    expiry_grants_seen++;
+    expiry_releases_seen++;
+    write_timeout(4);
+  endtask
+
+  // Run the stream in saturation with STATUS and EXPIRIES read back to back while it runs
+  task automatic saturated_stream_status(int hints);
+    bit write[$];
+    bit [31:0] address[$];
+    bit [31:0] wdata[$];
+    bit [31:0] values[$];
+    longint first_release;
+    int pairs;
+    $display("cycle %0d: STATUS and EXPIRIES in saturation", tick);
+    write = '{0, 0};
+    address = '{REG_STATUS, REG_EXPIRIES};
+    wdata = '{32'h0, 32'h0};
+    first_release = expiry_releases_seen;
+    pairs = 0;
+    expiry_hints += hints;
+    while (expiry_stream_busy()) begin
+      ahb_back_to_back(tick + 2, write, address, wdata, values);
+      if (values[0] != status_value(1) || values[1] != 32'hFFFF)
+        fail($sformatf("STATUS reads 0x%08h and EXPIRIES 0x%08h in saturation", values[0], values[1]));
+      pairs++;
+    end
+    wait_quiet();
+    $display("cycle %0d: %0d pairs of reads during %0d expiries in saturation", tick, pairs,
+             expiry_releases_seen - first_release);
+  endtask
+
+  // Clear EXPIRIES in saturation and read STATUS in the write's data phase and after it
+  task automatic clear_in_saturation();
+    bit write[$];
+    bit [31:0] address[$];
+    bit [31:0] wdata[$];
+    bit [31:0] values[$];
+    $display("cycle %0d: clearing write in saturation, STATUS read in its data phase", tick);
+    write = '{0, 1, 0, 0, 0};
+    address = '{REG_STATUS, REG_EXPIRIES, REG_STATUS, REG_EXPIRIES, REG_STATUS};
+    wdata = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    ahb_back_to_back(tick + 2, write, address, wdata, values);
+    $display("cycle %0d: STATUS reads 0x%02h before the write, 0x%02h in its data phase, 0x%02h after it", tick,
+             values[0], values[2], values[4]);
+    if (values[0] != status_value(1))
+      fail($sformatf("STATUS reads 0x%08h before a clearing write in saturation", values[0]));
+    if (values[2] != status_value(0))
+      fail($sformatf("STATUS reads 0x%08h in the data phase of a clearing write in saturation", values[2]));
+    if (values[3] != 0 || values[4] != status_value(0))
+      fail($sformatf("EXPIRIES reads 0x%08h and STATUS 0x%08h after a clearing write in saturation", values[3],
+                     values[4]));
+  endtask
