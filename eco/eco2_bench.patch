--- a/tb/bpc_slice_tb.sv
+++ b/tb/bpc_slice_tb.sv
@@ -1688,6 +1688,86 @@
     check_errors('0);
   endtask
 
+  // Read every node's ERROR against the model, then clear the bits that are set. The engine clears come
+  // back refused while the slice streams.
+  task automatic check_script_errors(logic [RING_NODES-1:0] expected, bit busy, logic [7:0] header);
+    logic [7:0] value;
+    string node_name;
+    for (int node = 0; node < RING_NODES; node++) begin
+      node_name = node == 0 ? "u_ring" : $sformatf("engine %0d", node - 1);
+      ring_read(node, REG_ERROR, value);
+      if (value !== {7'h0, expected[node]})
+        fail($sformatf("check %0d, after ring packet %0d with header %h: %s ERROR reads %h, model %h",
+                       ring_check_number, ring_packet_number - 1, header, node_name, value, {7'h0, expected[node]}));
+      if (value[0] === 1'b1) begin
+        ring_write(node, 1'b0, REG_ERROR, 8'h01, busy && node != 0);
+        expect_register(node, REG_ERROR, 8'h00, "ERROR after clearing");
+      end
+    end
+  endtask
+
+  // Register writes cut short, to the held slice and then while it streams
+  task automatic run_eco2_short_write();
+    bit done;
+    bit busy;
+    logic [7:0] header;
+    int errors_before;
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    input_gap_percent = 10;
+    load_case("eco2_short_write");
+    load_ring_script("eco2_short_write");
+    configure('0);
+
+    // The packets before the first check go to the slice while it is held idle
+    hold_slice();
+    note("ring writes to the held slice");
+    busy = 1'b0;
+    header = 8'h00;
+    forever begin
+      next_ring_packet(done);
+      if (done)
+        break;
+      if (ring_message.size() > 0) begin
+        header = ring_message[0];
+        ring_exchange();
+        continue;
+      end
+      if (busy && !input_busy)
+        fail($sformatf("the stream ended before check %0d, so the slice may not have been busy", ring_check_number));
+      if (ring_checks[ring_check_number][16])
+        fail($sformatf("checks.hex of case eco2_short_write has no value for check %0d", ring_check_number));
+      errors_before = errors;
+      check_script_errors(ring_checks[ring_check_number][RING_NODES-1:0], busy, header);
+      if (errors == errors_before)
+        note($sformatf("check %0d: ERROR of every node as the model gives", ring_check_number));
+      else
+        note($sformatf("check %0d: ERROR differs from the model", ring_check_number));
+      ring_check_number++;
+
+      // Start the stream after the first check
+      if (!busy) begin
+        release_hold();
+        start_case_frames();
+        fork
+          send_input(case_inputs);
+        join_none
+        wait_frames(1, 50000);
+        busy = 1'b1;
+        note("ring writes of 1 and 2 bytes to the busy slice");
+      end
+    end
+    if (!busy)
+      fail("the ring script of case eco2_short_write has no check, so nothing was sent to the busy slice");
+    if (!ring_checks[ring_check_number][16])
+      fail($sformatf("checks.hex of case eco2_short_write holds more values than the %0d checks of its ring script",
+                     ring_check_number));
+    wait_case_done(200000);
+    hold_slice();
+    check_errors('0);
+    release_hold();
+  endtask
+
   // Run selection
   initial begin
     string test_name;
@@ -1720,6 +1800,7 @@
       "reset_latency": run_reset_latency();
       "eco1_pass": run_eco1_pass();
       "eco1_guard": run_eco1_guard();
+      "eco2_short_write": run_eco2_short_write();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/designs/bpc_engine.json
+++ b/designs/bpc_engine.json
@@ -86,7 +86,8 @@
       "+test=tables",
       "+test=directed",
       "+test=long_stream",
-      "+test=reset_latency"
+      "+test=reset_latency",
+      "+test=eco2_short_write"
     ]
   },
   "spec": "doc/specification.rst",
