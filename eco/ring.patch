--- a/rtl/slice/bpc_ring.sv
+++ b/rtl/slice/bpc_ring.sv
@@ -33,6 +33,7 @@
   logic       in_refused;
   logic [1:0] in_command;
   logic       in_target;
+  logic       in_own_engine;
   logic       in_engine_write;
   logic       refuse;
   logic       packet_target;
@@ -117,9 +118,15 @@
   assign in_refused = ring_data[RING_REFUSED_BIT];
   assign in_command = ring_data[RING_COMMAND_LSB +: 2];
   assign in_target = ~in_broadcast & (in_hop == 4'd0);
-  assign in_engine_write = (in_command == RING_WRITE || in_command == RING_TABLE) & ~in_target;
 
-  // refuse engine writes unless idle
+  // ECO 1: a write is an engine write of this slice only when it is a
+  // broadcast or its hop names one of the four engines (1 to 4). A write with
+  // hop 5 to 15 is for a later slice on the chain, or has passed its target,
+  // and goes on unmarked and starts no hold guard.
+  assign in_own_engine = in_broadcast | ((in_hop != 4'd0) & (in_hop <= 4'd4));
+  assign in_engine_write = (in_command == RING_WRITE || in_command == RING_TABLE) & in_own_engine;
+
+  // refuse engine writes of this slice unless idle
   assign refuse = in_engine_write & ~engine_writes_allowed;
 
   always_ff @(posedge ring_clk) begin
