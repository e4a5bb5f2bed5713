Release 1.2.1 RTL, applied by eco/metal/sources.mk to release 1.1's patched copy in
build/eco/rtl, giving build/metal/rtl.

STATUS[4] EXPIRIES_SAT is the AND of the EXPIRIES counter's next value, the value
that a read of EXPIRIES returns, so it never lags the register. ID reads 0x52464F03.

diff -ruN a/rtl/rfo_regs.sv b/rtl/rfo_regs.sv
--- a/rtl/rfo_regs.sv
+++ b/rtl/rfo_regs.sv
@@ -61,7 +61,7 @@
   localparam logic [5:0] DIAG_DATA_HI = 6'h0E;
   localparam logic [5:0] EXPIRIES = 6'h0F;
 
-  localparam logic [31:0] ID_VALUE = 32'h5246_4F02;
+  localparam logic [31:0] ID_VALUE = 32'h5246_4F03;
 
   logic write_pending;
   logic [5:0] write_offset;
@@ -94,6 +94,7 @@
   logic [15:0] release_next;
   logic [15:0] expiry_count;
   logic [15:0] expiry_next;
+  logic expiries_saturated;
   logic log_valid;
   logic log_uncorrectable;
   logic [8:0] log_set;
@@ -163,6 +164,10 @@
   assign release_next = count_next(release_count, release_sent, write_releases);
   assign expiry_next = count_next(expiry_count, expiry_sent, write_expiries);
 
+  // Flag saturation on the counter's next value, which EXPIRIES reads. A compare on
+  // the flops would lag by a cycle after a clearing write or the last expiry.
+  assign expiries_saturated = &expiry_next;
+
   // Error log, which a write to either ECC counter empties
   assign log_update = (ecc_corrected | ecc_uncorrected) & ~write_ecc_corrected & ~write_ecc_uncorrected;
   assign log_valid_next = log_update | (log_valid & ~write_ecc_corrected & ~write_ecc_uncorrected);
@@ -237,7 +242,7 @@
       ID: read_value = ID_VALUE;
       CTRL: read_value = {31'd0, hint_enable_next};
       TIMEOUT: read_value = {16'd0, timeout_next};
-      STATUS: read_value = {28'd0, diag_busy_next, bist_fail, bist_done, init_done};
+      STATUS: read_value = {27'd0, expiries_saturated, diag_busy_next, bist_fail, bist_done, init_done};
       ECC_CORRECTED: read_value = {16'd0, ecc_corrected_next};
       ECC_UNCORRECTED: read_value = {16'd0, ecc_uncorrected_next};
       ECC_LOG: read_value = {log_valid_next, 14'd0, log_uncorrectable_next, 4'd0, log_way_next, log_set_next};
