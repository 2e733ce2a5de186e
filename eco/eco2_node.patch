--- a/rtl/engine/bpc_eng_ring_node.sv
+++ b/rtl/engine/bpc_eng_ring_node.sv
@@ -240,7 +240,9 @@
     if (word_done && (!core_up || crossing_busy)) begin
       error_set = 1'b1;
     end
-    if (packet_end && packet_taken && packet_command != RING_RESERVED && byte_count != 2'd3) begin
+    // ECO 2: a request of fewer than 3 bytes is too short, and sets the
+    // bit, whether or not u_ring refused it.
+    if (packet_end && packet_target && packet_command != RING_RESERVED && byte_count != 2'd3) begin
       error_set = 1'b1;
     end
     if (packet_end && packet_taken && packet_command == RING_TABLE && word_byte != 3'd0) begin
