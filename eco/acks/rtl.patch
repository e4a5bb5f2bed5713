Release 1.1.2 RTL, applied by eco/acks/sources.mk to release 1.1's patched copy in
build/eco/rtl, giving build/acks/rtl.

The ack buffer keeps six bits of an ack's transaction ID, so an ack with an ID of
64 or more would act on the entry that its low six bits name. Such an ack names
no entry, and is now queued with opcode 3, which the issue stage consumes with no
effect.

diff -ruN a/rtl/rfo_mesh_in.sv b/rtl/rfo_mesh_in.sv
--- a/rtl/rfo_mesh_in.sv
+++ b/rtl/rfo_mesh_in.sv
@@ -261,11 +261,16 @@
   logic [3:0] ack_count;
   logic ack_empty;
   logic [7:0] ack_head;
+  logic [1:0] ack_arriving_kind;
   logic ack_keep;
   logic ack_pop;
 
+  // Queue an ack with an ID of 64 or more as opcode 3. Only the ID's low six
+  // bits are kept, and they would name a live entry.
+  assign ack_arriving_kind = flit_transaction[7:6] == 2'd0 ? flit_opcode : ACK_NONE;
+
   assign ack_empty = ack_count == 0;
-  assign ack_head = ack_empty ? {flit_opcode, flit_transaction[5:0]} : ack_store[ack_read];
+  assign ack_head = ack_empty ? {ack_arriving_kind, flit_transaction[5:0]} : ack_store[ack_read];
   assign ack_valid = !ack_empty || ack_arrives;
   assign ack_kind = ack_kind_t'(ack_head[7:6]);
   assign ack_entry = ack_head[5:0];
@@ -282,7 +287,7 @@
       end
     end else begin
       if (ack_arrives) begin
-        ack_store[ack_write] <= {flit_opcode, flit_transaction[5:0]};
+        ack_store[ack_write] <= {ack_arriving_kind, flit_transaction[5:0]};
       end
       if (ack_keep) begin
         ack_write <= ack_write + 3'd1;
