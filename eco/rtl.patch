# Release 1.1 RTL: the EXPIRIES register (word offset 0x0F) counts grants released by their timer, and ID reads 0x52464F02.
diff -ruN a/rtl/kilgore_rfo.sv b/rtl/kilgore_rfo.sv
--- a/rtl/kilgore_rfo.sv
+++ b/rtl/kilgore_rfo.sv
@@ -141,6 +141,7 @@
   logic hint_dropped;
   logic grant_sent;
   logic release_sent;
+  logic expiry_sent;
   logic diag_request;
   logic diag_write;
   logic [8:0] diag_set;
@@ -345,6 +346,7 @@
     .hint_dropped(hint_dropped),
     .grant_sent(grant_sent),
     .release_sent(release_sent),
+    .expiry_sent(expiry_sent),
     .diag_request(diag_request),
     .diag_write(diag_write),
     .diag_set(diag_set),
@@ -585,6 +587,7 @@
     .hint_dropped(hint_dropped),
     .grant_sent(grant_sent),
     .release_sent(release_sent),
+    .expiry_sent(expiry_sent),
     .diag_done(diag_done),
     .diag_rdata(diag_rdata)
   );
diff -ruN a/rtl/rfo_regs.sv b/rtl/rfo_regs.sv
--- a/rtl/rfo_regs.sv
+++ b/rtl/rfo_regs.sv
@@ -29,6 +29,7 @@
   input  logic hint_dropped,
   input  logic grant_sent,
   input  logic release_sent,
+  input  logic expiry_sent,
   output logic diag_request,
   output logic diag_write,
   output logic [8:0] diag_set,
@@ -58,8 +59,9 @@
   localparam logic [5:0] DIAG_CTRL = 6'h0C;
   localparam logic [5:0] DIAG_DATA_LO = 6'h0D;
   localparam logic [5:0] DIAG_DATA_HI = 6'h0E;
+  localparam logic [5:0] EXPIRIES = 6'h0F;
 
-  localparam logic [31:0] ID_VALUE = 32'h5246_4F01;
+  localparam logic [31:0] ID_VALUE = 32'h5246_4F02;
 
   logic write_pending;
   logic [5:0] write_offset;
@@ -72,6 +74,7 @@
   logic write_hint_drops;
   logic write_grants;
   logic write_releases;
+  logic write_expiries;
   logic write_diag_ctrl;
   logic write_diag_lo;
   logic write_diag_hi;
@@ -89,6 +92,8 @@
   logic [15:0] grant_next;
   logic [15:0] release_count;
   logic [15:0] release_next;
+  logic [15:0] expiry_count;
+  logic [15:0] expiry_next;
   logic log_valid;
   logic log_uncorrectable;
   logic [8:0] log_set;
@@ -141,6 +146,7 @@
   assign write_hint_drops = write_pending && write_offset == HINT_DROPS;
   assign write_grants = write_pending && write_offset == GRANTS;
   assign write_releases = write_pending && write_offset == RELEASES;
+  assign write_expiries = write_pending && write_offset == EXPIRIES;
   assign write_diag_ctrl = write_pending && write_offset == DIAG_CTRL && !diag_busy;
   assign write_diag_lo = write_pending && write_offset == DIAG_DATA_LO && !diag_busy;
   assign write_diag_hi = write_pending && write_offset == DIAG_DATA_HI && !diag_busy;
@@ -155,6 +161,7 @@
   assign hint_drop_next = count_next(hint_drop_count, hint_dropped, write_hint_drops);
   assign grant_next = count_next(grant_count, grant_sent, write_grants);
   assign release_next = count_next(release_count, release_sent, write_releases);
+  assign expiry_next = count_next(expiry_count, expiry_sent, write_expiries);
 
   // Error log, which a write to either ECC counter empties
   assign log_update = (ecc_corrected | ecc_uncorrected) & ~write_ecc_corrected & ~write_ecc_uncorrected;
@@ -189,6 +196,7 @@
       hint_drop_count <= 16'd0;
       grant_count <= 16'd0;
       release_count <= 16'd0;
+      expiry_count <= 16'd0;
       log_valid <= 1'b0;
       log_uncorrectable <= 1'b0;
       log_set <= 9'd0;
@@ -208,6 +216,7 @@
       hint_drop_count <= hint_drop_next;
       grant_count <= grant_next;
       release_count <= release_next;
+      expiry_count <= expiry_next;
       log_valid <= log_valid_next;
       log_uncorrectable <= log_uncorrectable_next;
       log_set <= log_set_next;
@@ -240,6 +249,7 @@
       DIAG_CTRL: read_value = {diag_busy_next, 14'd0, diag_write_next, 4'd0, diag_way_next, diag_set_next};
       DIAG_DATA_LO: read_value = diag_data_next[31:0];
       DIAG_DATA_HI: read_value = diag_data_next[63:32];
+      EXPIRIES: read_value = {16'd0, expiry_next};
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/rfo_resolve.sv b/rtl/rfo_resolve.sv
--- a/rtl/rfo_resolve.sv
+++ b/rtl/rfo_resolve.sv
@@ -105,6 +105,7 @@
   output logic hint_dropped,
   output logic grant_sent,
   output logic release_sent,
+  output logic expiry_sent,
   output logic diag_done,
   output logic [63:0] diag_rdata
 );
@@ -271,6 +272,7 @@
   logic d_response;
   logic d_grant;
   logic d_release;
+  logic d_expiry;
   completion_t d_completion;
   logic d_targets_valid;
   logic [CORES-1:0] d_targets;
@@ -314,6 +316,7 @@
     d_response = 1'b0;
     d_grant = 1'b0;
     d_release = 1'b0;
+    d_expiry = 1'b0;
     d_completion = COMPLETE_NONE;
     d_targets_valid = 1'b0;
     d_targets = '0;
@@ -567,6 +570,7 @@
         OP_EXPIRY: begin
           if (act_valid && (act_kind == ENTRY_HINT) && (act_phase == PHASE_GRANTED) && act_expired) begin
             d_release = 1'b1;
+            d_expiry = 1'b1;
             d_update = 1'b1;
             d_phase_valid = 1'b1;
             d_phase = PHASE_RELEASING;
@@ -701,6 +705,7 @@
   logic [63:0] rs_result_data;
   logic rs_grant;
   logic rs_release;
+  logic rs_expiry;
   logic rs_response;
   completion_t rs_completion;
   logic [ENTRY_BITS-1:0] rs_entry;
@@ -719,6 +724,7 @@
       rs_result_data <= '0;
       rs_grant <= 1'b0;
       rs_release <= 1'b0;
+      rs_expiry <= 1'b0;
       rs_response <= 1'b0;
       rs_completion <= COMPLETE_NONE;
       rs_entry <= '0;
@@ -751,6 +757,7 @@
       rs_result_data <= d_result_data;
       rs_grant <= d_grant;
       rs_release <= d_release;
+      rs_expiry <= d_expiry;
       rs_response <= d_response && (d_outcome == OUTCOME_DONE);
       rs_completion <= d_completion;
       rs_entry <= d_grant ? primary_entry : act_index;
@@ -803,6 +810,7 @@
   // RS plus one: messages, completed with the payload read
   logic c5_grant;
   logic c5_release;
+  logic c5_expiry;
   logic c5_response;
   completion_t c5_completion;
   logic [ENTRY_BITS-1:0] c5_entry;
@@ -814,6 +822,7 @@
     if (!rst_n) begin
       c5_grant <= 1'b0;
       c5_release <= 1'b0;
+      c5_expiry <= 1'b0;
       c5_response <= 1'b0;
       c5_completion <= COMPLETE_NONE;
       c5_entry <= '0;
@@ -823,6 +832,7 @@
     end else begin
       c5_grant <= rs_grant;
       c5_release <= rs_release;
+      c5_expiry <= rs_expiry;
       c5_response <= rs_response;
       c5_completion <= rs_completion;
       c5_entry <= rs_entry;
@@ -874,5 +884,6 @@
   assign release_response = c5_completion_response;
   assign grant_sent = c5_grant || c5_completion_grant;
   assign release_sent = c5_release;
+  assign expiry_sent = c5_expiry;
 
 endmodule
