diff --git a/design.json b/design.json
index b7d012e..b6d3bfe 100644
--- a/design.json
+++ b/design.json
@@ -85,7 +85,9 @@
       "+test=tables",
       "+test=directed",
       "+test=long_stream",
-      "+test=reset_latency"
+      "+test=reset_latency",
+      "+test=eco1_pass",
+      "+test=eco1_guard"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/bpc_chain_tb.sv b/tb/bpc_chain_tb.sv
new file mode 100644
index 0000000..665df37
--- /dev/null
+++ b/tb/bpc_chain_tb.sv
@@ -0,0 +1,781 @@
+// Ring chain testbench
+`timescale 1ns / 1ps
+
+module bpc_chain_tb;
+
+  localparam int SLICES = 3;
+  localparam int NODES = 5;
+  localparam int CHAIN_NODES = SLICES * NODES;
+  localparam int LOADED_SLICE = 2;
+
+  // Case files
+  localparam int MAX_INPUT_BEATS = 16384;
+  localparam int MAX_OUTPUT_BEATS = 8192;
+  localparam int RING_SCRIPT_BYTES = 4096;
+  localparam int RING_CHECKS = 16;
+  localparam int TABLE_WORDS = 256;
+  localparam string CASE_FOLDER = "tests/cases/";
+
+  // Ring commands and registers
+  localparam logic [1:0] COMMAND_WRITE = 2'd0;
+  localparam logic [1:0] COMMAND_READ = 2'd1;
+  localparam logic [1:0] COMMAND_TABLE = 2'd2;
+  localparam logic [7:0] REG_CONTROL = 8'h00;
+  localparam logic [7:0] REG_STATUS = 8'h01;
+  localparam logic [7:0] REG_ERROR = 8'h02;
+  localparam logic [7:0] REG_TABLE_ENABLE = 8'h00;
+  localparam int RING_GAP = 10;
+  localparam int RING_REPLY_WAIT = 128;
+  localparam int IDLE_POLLS = 400;
+
+  // A byte leaves a slice 11 ring cycles after it enters, and the first cycle after a ring reset is
+  // sampled at the 6th edge after the rise
+  localparam int SLICE_RING_CYCLES = 11;
+  localparam int RING_RESET_CYCLES = 4;
+  localparam int RING_RESET_OPEN_EDGE = 6;
+
+  // The core logic leaves reset at the 5th edge after the rise
+  localparam int CORE_RESET_OPEN_EDGES = 5;
+  localparam int CORE_RESET_RING_WAIT = 8;
+
+  localparam real RING_PERIOD = 10.0;
+
+  localparam int ERROR_LIMIT = 20;
+
+  // Clocks and ports
+  logic clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic rst_n [SLICES];
+  logic ring_rst_n [SLICES];
+  logic host_valid = 1'b0;
+  logic [7:0] host_data = 8'h00;
+  logic link_valid [SLICES];
+  logic [7:0] link_data [SLICES];
+  logic slice_in_valid [SLICES];
+  logic [7:0] slice_in_data [SLICES];
+  logic [127:0] s_axis_tdata [SLICES];
+  logic s_axis_tvalid [SLICES];
+  logic s_axis_tlast [SLICES];
+  logic s_axis_tuser [SLICES];
+  logic s_axis_tready [SLICES];
+  logic [127:0] m_axis_tdata [SLICES];
+  logic m_axis_tvalid [SLICES];
+  logic m_axis_tlast [SLICES];
+  logic [19:0] scan_out [SLICES];
+
+  initial begin
+    for (int k = 0; k < SLICES; k++) begin
+      rst_n[k] = 1'b0;
+      ring_rst_n[k] = 1'b0;
+      s_axis_tdata[k] = '0;
+      s_axis_tvalid[k] = 1'b0;
+      s_axis_tlast[k] = 1'b0;
+      s_axis_tuser[k] = 1'b0;
+    end
+  end
+
+  // Chain the slices, ring_out of each into ring_in of the next
+  for (genvar k = 0; k < SLICES; k++) begin : chain
+    if (k == 0) begin : first
+      assign slice_in_valid[k] = host_valid;
+      assign slice_in_data[k] = host_data;
+    end else begin : later
+      assign slice_in_valid[k] = link_valid[k - 1];
+      assign slice_in_data[k] = link_data[k - 1];
+    end
+
+    bpc_slice u_slice (
+      .clk(clk),
+      .rst_n(rst_n[k]),
+      .ring_clk(ring_clk),
+      .ring_rst_n(ring_rst_n[k]),
+      .ring_in_valid(slice_in_valid[k]),
+      .ring_in_data(slice_in_data[k]),
+      .ring_out_valid(link_valid[k]),
+      .ring_out_data(link_data[k]),
+      .s_axis_tdata(s_axis_tdata[k]),
+      .s_axis_tvalid(s_axis_tvalid[k]),
+      .s_axis_tlast(s_axis_tlast[k]),
+      .s_axis_tuser(s_axis_tuser[k]),
+      .s_axis_tready(s_axis_tready[k]),
+      .m_axis_tdata(m_axis_tdata[k]),
+      .m_axis_tvalid(m_axis_tvalid[k]),
+      .m_axis_tlast(m_axis_tlast[k]),
+      .m_axis_tready(1'b1),
+      .scan_en(1'b0),
+      .scan_in(20'h0),
+      .scan_out(scan_out[k])
+    );
+  end
+
+  initial begin
+    forever begin
+      #0.625;
+      clk = ~clk;
+    end
+  end
+
+  // Start the ring clock at a phase unrelated to the core clock
+  initial begin
+    #3.3;
+    forever begin
+      #5.0;
+      ring_clk = ~ring_clk;
+    end
+  end
+
+  // Verdict
+  int errors = 0;
+  int cycle = 0;
+  int ring_cycle = 0;
+
+  task automatic finish_bench();
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("%0d errors", errors);
+    end
+    $finish;
+  endtask
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= ERROR_LIMIT)
+      $display("ERROR ring cycle %0d: %s", ring_cycle, message);
+    if (errors == ERROR_LIMIT)
+      finish_bench();
+  endtask
+
+  task automatic note(string message);
+    $display("ring cycle %0d: %s", ring_cycle, message);
+  endtask
+
+  function automatic bit file_exists(string path);
+    int handle;
+    handle = $fopen(path, "r");
+    if (handle == 0)
+      return 1'b0;
+    $fclose(handle);
+    return 1'b1;
+  endfunction
+
+  // Streams of each slice
+  logic [131:0] input_memory [SLICES][MAX_INPUT_BEATS];
+  logic [131:0] output_memory [SLICES][MAX_OUTPUT_BEATS];
+  logic [32:0] meta_memory [4];
+  logic [64:0] table_memory [TABLE_WORDS];
+  logic [63:0] case_table [TABLE_WORDS];
+  string stream_name [SLICES];
+  int stream_inputs [SLICES];
+  int stream_outputs [SLICES];
+  int stream_frames [SLICES];
+  int output_offset [SLICES];
+  int frame_offset [SLICES];
+  int frames_seen [SLICES];
+  logic [3:0] case_enable = 4'h0;
+
+  // Load one stream of a case folder into a slice's memories, with the file prefix given
+  task automatic load_stream(int k, string name, string prefix);
+    string folder;
+    logic [131:0] beat;
+    folder = {CASE_FOLDER, name, "/", prefix};
+    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "input.hex"})
+        || !file_exists({folder, "output.hex"}) || !file_exists({folder, "tables.hex"})) begin
+      fail($sformatf("case %s: a file of stream %s is missing", name, prefix));
+      finish_bench();
+    end
+    foreach (meta_memory[i])
+      meta_memory[i] = {1'b1, 32'h0};
+    foreach (table_memory[i])
+      table_memory[i] = {1'b1, 64'h0};
+    $readmemh({folder, "meta.hex"}, meta_memory);
+    $readmemh({folder, "tables.hex"}, table_memory);
+    foreach (meta_memory[i])
+      if (meta_memory[i][32] !== 1'b0) begin
+        fail($sformatf("case %s: %smeta.hex is short", name, prefix));
+        finish_bench();
+      end
+    foreach (table_memory[i])
+      if (table_memory[i][64] !== 1'b0) begin
+        fail($sformatf("case %s: %stables.hex is short", name, prefix));
+        finish_bench();
+      end
+    foreach (case_table[i])
+      case_table[i] = table_memory[i][63:0];
+    stream_name[k] = {name, "/", prefix};
+    stream_inputs[k] = int'(meta_memory[0][31:0]);
+    stream_outputs[k] = int'(meta_memory[1][31:0]);
+    stream_frames[k] = int'(meta_memory[3][31:0]);
+    if (stream_inputs[k] < 1 || stream_inputs[k] > MAX_INPUT_BEATS || stream_outputs[k] < 1
+        || stream_outputs[k] > MAX_OUTPUT_BEATS) begin
+      fail($sformatf("case %s: %smeta.hex is out of range", name, prefix));
+      finish_bench();
+    end
+
+    // Read the beats through scratch memories, because $readmemh takes no slice of an array
+    for (int i = 0; i < MAX_INPUT_BEATS; i++)
+      input_scratch[i] = {4'hf, 128'h0};
+    for (int i = 0; i < MAX_OUTPUT_BEATS; i++)
+      output_scratch[i] = {4'hf, 128'h0};
+    $readmemh({folder, "input.hex"}, input_scratch);
+    $readmemh({folder, "output.hex"}, output_scratch);
+    for (int i = 0; i < stream_inputs[k]; i++) begin
+      beat = input_scratch[i];
+      if (beat[131:130] !== 2'b00) begin
+        fail($sformatf("case %s: %sinput.hex is short", name, prefix));
+        finish_bench();
+      end
+      input_memory[k][i] = beat;
+    end
+    for (int i = 0; i < stream_outputs[k]; i++) begin
+      beat = output_scratch[i];
+      if (beat[131:129] !== 3'b000) begin
+        fail($sformatf("case %s: %soutput.hex is short", name, prefix));
+        finish_bench();
+      end
+      output_memory[k][i] = beat;
+    end
+    output_offset[k] = 0;
+    frame_offset[k] = 0;
+    frames_seen[k] = 0;
+    case_enable = meta_memory[2][3:0];
+    note($sformatf("slice %0d: stream %s, %0d beats in, %0d frames", k, stream_name[k], stream_inputs[k],
+                   stream_frames[k]));
+  endtask
+
+  logic [131:0] input_scratch [MAX_INPUT_BEATS];
+  logic [131:0] output_scratch [MAX_OUTPUT_BEATS];
+
+  // Compare every frame beat with the model
+  bit core_in_reset [SLICES];
+
+  always @(posedge clk) begin
+    cycle++;
+    for (int k = 0; k < SLICES; k++) begin
+      if (core_in_reset[k] || !rst_n[k])
+        continue;
+      if (m_axis_tvalid[k] === 1'b1) begin
+        if (output_offset[k] >= stream_outputs[k]) begin
+          fail($sformatf("slice %0d: a beat past the %0d beats of stream %s", k, stream_outputs[k],
+                         stream_name[k]));
+        end else if (m_axis_tdata[k] !== output_memory[k][output_offset[k]][127:0]
+                     || m_axis_tlast[k] !== output_memory[k][output_offset[k]][128]) begin
+          fail($sformatf("slice %0d stream %s frame %0d beat %0d: %h, model %h", k, stream_name[k], frames_seen[k],
+                         output_offset[k] - frame_offset[k], m_axis_tdata[k],
+                         output_memory[k][output_offset[k]][127:0]));
+        end
+        output_offset[k]++;
+        if (m_axis_tlast[k] === 1'b1) begin
+          frames_seen[k]++;
+          frame_offset[k] = output_offset[k];
+        end
+      end else if ($isunknown(m_axis_tvalid[k])) begin
+        fail($sformatf("slice %0d: m_axis_tvalid is unknown", k));
+      end
+    end
+  end
+
+  // Stream drivers, inputs changed on the falling edge only
+  bit input_busy [SLICES];
+  bit input_abort [SLICES];
+
+  task automatic send_stream(int k);
+    input_busy[k] = 1'b1;
+    for (int i = 0; i < stream_inputs[k] && !input_abort[k]; i++) begin
+      @(negedge clk);
+      s_axis_tvalid[k] = 1'b1;
+      s_axis_tdata[k] = input_memory[k][i][127:0];
+      s_axis_tlast[k] = input_memory[k][i][128];
+      s_axis_tuser[k] = input_memory[k][i][129];
+      do
+        @(posedge clk);
+      while (s_axis_tready[k] !== 1'b1 && !input_abort[k]);
+    end
+    @(negedge clk);
+    s_axis_tvalid[k] = 1'b0;
+    input_busy[k] = 1'b0;
+  endtask
+
+  task automatic wait_stream_done(int k, int timeout);
+    int waited;
+    waited = 0;
+    while ((frames_seen[k] < stream_frames[k] || input_busy[k]) && waited < timeout) begin
+      @(posedge clk);
+      waited++;
+    end
+    repeat (200) @(posedge clk);
+    if (frames_seen[k] != stream_frames[k] || output_offset[k] != stream_outputs[k])
+      fail($sformatf("slice %0d stream %s: %0d of %0d frames, %0d of %0d beats", k, stream_name[k], frames_seen[k],
+                     stream_frames[k], output_offset[k], stream_outputs[k]));
+    else
+      note($sformatf("slice %0d: all %0d frames of stream %s match the model", k, stream_frames[k],
+                     stream_name[k]));
+  endtask
+
+  // Ring monitors: the length of the packet on every link, and the whole packet at the end of the chain
+  int link_count [SLICES];
+  int last_length [SLICES];
+  int packets_seen [SLICES];
+  int link_first_edge [SLICES];
+  realtime link_first_time [SLICES];
+  logic [7:0] end_packet [$];
+  logic [7:0] last_packet [$];
+
+  always @(posedge ring_clk) begin
+    ring_cycle++;
+    for (int k = 0; k < SLICES; k++) begin
+      if (link_valid[k] === 1'b1) begin
+        if (link_count[k] == 0) begin
+          link_first_edge[k] = ring_cycle;
+          link_first_time[k] = $realtime;
+        end
+        link_count[k]++;
+      end else if (link_count[k] > 0) begin
+        last_length[k] = link_count[k];
+        link_count[k] = 0;
+        packets_seen[k]++;
+      end
+      if (ring_rst_n[k] === 1'b1 && $isunknown(link_valid[k]))
+        fail($sformatf("slice %0d: ring_out_valid is unknown", k));
+    end
+    if (link_valid[SLICES - 1] === 1'b1) begin
+      end_packet.push_back(link_data[SLICES - 1]);
+    end else if (end_packet.size() > 0) begin
+      last_packet = end_packet;
+      end_packet.delete();
+    end
+  end
+
+  // Ring host
+  logic [7:0] ring_message [$];
+
+  function automatic logic [7:0] ring_header(logic [1:0] command, logic broadcast, int hop);
+    return {command, 1'b0, broadcast, 4'(hop)};
+  endfunction
+
+  task automatic ring_drive();
+    foreach (ring_message[i]) begin
+      @(negedge ring_clk);
+      host_valid = 1'b1;
+      host_data = ring_message[i];
+    end
+    @(negedge ring_clk);
+    host_valid = 1'b0;
+    host_data = 8'h00;
+  endtask
+
+  // Send a packet and wait for it at the end of the chain
+  task automatic ring_transfer(output bit back);
+    int seen;
+    int waited;
+    seen = packets_seen[SLICES - 1];
+    ring_drive();
+    repeat (RING_GAP) @(negedge ring_clk);
+    waited = 0;
+    while (packets_seen[SLICES - 1] == seen && waited < RING_REPLY_WAIT) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    back = packets_seen[SLICES - 1] != seen;
+  endtask
+
+  // Read a register of node n of slice k, hop 5k + n
+  task automatic ring_read(int k, int node, logic [7:0] address, output logic [7:0] value);
+    bit back;
+    ring_message = {ring_header(COMMAND_READ, 1'b0, NODES * k + node), address, 8'h00};
+    ring_transfer(back);
+    value = 8'hxx;
+    if (!back)
+      fail($sformatf("read of slice %0d node %0d address %h did not come back", k, node, address));
+    else if (last_packet.size() != 3)
+      fail($sformatf("read of slice %0d node %0d came back as %0d bytes", k, node, last_packet.size()));
+    else
+      value = last_packet[2];
+  endtask
+
+  task automatic ring_write(int k, int node, logic broadcast, logic [7:0] address, logic [7:0] value);
+    bit back;
+    ring_message = {ring_header(COMMAND_WRITE, broadcast, NODES * k + node), address, value};
+    ring_transfer(back);
+    if (!back)
+      fail($sformatf("write to slice %0d node %0d address %h did not come back", k, node, address));
+  endtask
+
+  // Set hold on a slice and read STATUS until it is idle
+  task automatic hold_slice(int k);
+    logic [7:0] status;
+    ring_write(k, 0, 1'b0, REG_CONTROL, 8'h01);
+    for (int polls = 0; polls < IDLE_POLLS; polls++) begin
+      ring_read(k, 0, REG_STATUS, status);
+      if (status[0] === 1'b1)
+        break;
+    end
+    if (status[0] !== 1'b1) begin
+      fail($sformatf("slice %0d: STATUS.idle stayed low for %0d reads", k, IDLE_POLLS));
+      finish_bench();
+    end
+    note($sformatf("slice %0d idle", k));
+  endtask
+
+  // Read every node's ERROR on the chain, then clear the bits that are set
+  task automatic check_errors(logic [CHAIN_NODES-1:0] expected);
+    logic [7:0] value;
+    for (int k = 0; k < SLICES; k++) begin
+      for (int node = 0; node < NODES; node++) begin
+        ring_read(k, node, REG_ERROR, value);
+        if (value !== {7'h0, expected[NODES * k + node]})
+          fail($sformatf("slice %0d node %0d ERROR reads %h, model %h", k, node, value, expected[NODES * k + node]));
+        if (value[0] === 1'b1) begin
+          ring_write(k, node, 1'b0, REG_ERROR, 8'h01);
+          ring_read(k, node, REG_ERROR, value);
+          if (value !== 8'h00)
+            fail($sformatf("slice %0d node %0d ERROR reads %h after clearing", k, node, value));
+        end
+      end
+    end
+    note($sformatf("ERROR of all %0d nodes read, model %h", CHAIN_NODES, expected));
+  endtask
+
+  // Ring script of the case
+  // Bit 8 and bit 16 mark entries that the files leave unwritten
+  logic [8:0] ring_script [RING_SCRIPT_BYTES];
+  logic [8:0] ring_script_back [RING_SCRIPT_BYTES];
+  logic [16:0] ring_checks [RING_CHECKS];
+  logic [7:0] ring_expected [$];
+  int ring_script_offset = 0;
+  int ring_back_offset = 0;
+  int ring_packet_number = 0;
+  int ring_check_number = 0;
+  bit short_script = 1'b0;
+
+  task automatic load_ring_script(string name);
+    string folder;
+    folder = {CASE_FOLDER, name, "/"};
+    if (!file_exists({folder, "ring.hex"}) || !file_exists({folder, "ring_out.hex"})
+        || !file_exists({folder, "checks.hex"})) begin
+      fail($sformatf("case %s: ring.hex, ring_out.hex or checks.hex is missing", name));
+      finish_bench();
+    end
+    foreach (ring_script[i]) begin
+      ring_script[i] = 9'h100;
+      ring_script_back[i] = 9'h100;
+    end
+    foreach (ring_checks[i])
+      ring_checks[i] = 17'h10000;
+    $readmemh({folder, "ring.hex"}, ring_script);
+    $readmemh({folder, "ring_out.hex"}, ring_script_back);
+    $readmemh({folder, "checks.hex"}, ring_checks);
+    ring_script_offset = 0;
+    ring_back_offset = 0;
+    ring_packet_number = 0;
+    ring_check_number = 0;
+  endtask
+
+  // Take the next packet and the packet expected at the end of the chain. An empty packet marks a check.
+  task automatic next_ring_packet();
+    int length;
+    if (ring_script[ring_script_offset][8]) begin
+      fail($sformatf("the ring script ends before packet %0d", ring_packet_number));
+      finish_bench();
+    end
+    length = int'({ring_script[ring_script_offset][7:0], ring_script[ring_script_offset + 1][7:0]});
+    ring_message.delete();
+    for (int i = 0; i < length; i++) begin
+      if (ring_script[ring_script_offset + 2 + i][8])
+        short_script = 1'b1;
+      ring_message.push_back(ring_script[ring_script_offset + 2 + i][7:0]);
+    end
+    ring_script_offset += 2 + length;
+
+    length = int'({ring_script_back[ring_back_offset][7:0], ring_script_back[ring_back_offset + 1][7:0]});
+    ring_expected.delete();
+    for (int i = 0; i < length; i++) begin
+      if (ring_script_back[ring_back_offset + 2 + i][8])
+        short_script = 1'b1;
+      ring_expected.push_back(ring_script_back[ring_back_offset + 2 + i][7:0]);
+    end
+    ring_back_offset += 2 + length;
+    if (short_script || ring_script_back[ring_back_offset - 2 - length][8]) begin
+      fail($sformatf("ring script packet %0d is short", ring_packet_number));
+      finish_bench();
+    end
+  endtask
+
+  // Compare the last packet at the end of the chain with the model
+  task automatic compare_reply(bit back);
+    if (ring_expected.size() == 0) begin
+      if (back)
+        fail($sformatf("ring packet %0d came back as %0d bytes, the model drops it", ring_packet_number,
+                       last_packet.size()));
+    end else if (!back) begin
+      fail($sformatf("ring packet %0d with header %h did not come back", ring_packet_number, ring_message[0]));
+    end else if (last_packet.size() != ring_expected.size()) begin
+      fail($sformatf("ring packet %0d came back as %0d bytes with header %h, model %0d bytes with header %h",
+                     ring_packet_number, last_packet.size(), last_packet[0],
+                     ring_expected.size(), ring_expected[0]));
+    end else begin
+      foreach (ring_expected[i])
+        if (last_packet[i] !== ring_expected[i]) begin
+          fail($sformatf("ring packet %0d with header %h: byte %0d came back as %h, model %h", ring_packet_number,
+                         ring_message[0], i, last_packet[i], ring_expected[i]));
+          break;
+        end
+    end
+    ring_packet_number++;
+  endtask
+
+  task automatic ring_exchange();
+    bit back;
+    next_ring_packet();
+    ring_transfer(back);
+    compare_reply(back);
+  endtask
+
+  task automatic script_check();
+    next_ring_packet();
+    if (ring_message.size() != 0) begin
+      fail($sformatf("the ring script has packet %0d where a check is due", ring_packet_number));
+      finish_bench();
+    end
+    if (ring_checks[ring_check_number][16])
+      fail($sformatf("checks.hex has no value for check %0d", ring_check_number));
+    check_errors(ring_checks[ring_check_number][CHAIN_NODES-1:0]);
+    ring_check_number++;
+  endtask
+
+  task automatic expect_busy(string what);
+    if (!input_busy[0] || !input_busy[1])
+      fail($sformatf("slices 0 and 1 were not both streaming at %s", what));
+  endtask
+
+  // Reset every slice, load the tables into all twelve engines, and start slices 0 and 1
+  task automatic start_chain(string name);
+    bit back;
+    repeat (6) @(negedge ring_clk);
+    for (int k = 0; k < SLICES; k++)
+      ring_rst_n[k] = 1'b1;
+    @(negedge clk);
+    for (int k = 0; k < SLICES; k++)
+      rst_n[k] = 1'b1;
+    repeat (CORE_RESET_RING_WAIT) @(posedge ring_clk);
+
+    load_ring_script(name);
+    load_stream(0, name, "busy_");
+    load_stream(1, name, "busy_");
+    load_stream(LOADED_SLICE, name, "");
+    for (int k = 0; k < SLICES; k++)
+      hold_slice(k);
+
+    // A broadcast is taken by every engine of the chain
+    ring_message = {ring_header(COMMAND_TABLE, 1'b1, 0), 8'h00};
+    for (int s = 0; s < TABLE_WORDS; s++)
+      for (int i = 0; i < 8; i++)
+        ring_message.push_back(case_table[s][8 * i +: 8]);
+    ring_transfer(back);
+    if (!back || last_packet[0][5] !== 1'b0)
+      fail("the table load did not pass the chain unrefused");
+    ring_write(0, 0, 1'b1, REG_TABLE_ENABLE, {4'h0, case_enable});
+    check_errors('0);
+    note("tables loaded into every engine of the chain");
+
+    // Release slice 1 before slice 0, so that the write to slice 1 passes an idle slice
+    for (int k = LOADED_SLICE - 1; k >= 0; k--)
+      ring_write(k, 0, 1'b0, REG_CONTROL, 8'h00);
+    for (int k = 0; k < LOADED_SLICE; k++) begin
+      automatic int slice_number = k;
+      fork
+        send_stream(slice_number);
+      join_none
+    end
+    while (frames_seen[0] == 0 || frames_seen[1] == 0)
+      @(posedge clk);
+    note("slices 0 and 1 streaming, slice 2 held idle");
+  endtask
+
+  // Release slice 2, send its stream, and wait for every frame of the chain
+  task automatic finish_chain();
+    ring_write(LOADED_SLICE, 0, 1'b0, REG_CONTROL, 8'h00);
+    send_stream(LOADED_SLICE);
+    for (int k = 0; k < SLICES; k++)
+      wait_stream_done(k, 200000);
+    check_errors('0);
+  endtask
+
+  // A table write to slice 2 while slices 0 and 1 stream, and writes to slice 0
+  task automatic run_load();
+    start_chain("eco1_chain_load");
+    note("table write to slice 2 engine 1 past the busy slices");
+    expect_busy("the table write to slice 2");
+    ring_exchange();
+    note("writes to the engines of slice 0");
+    ring_exchange();
+    ring_exchange();
+    expect_busy("the writes to slice 0");
+    script_check();
+    finish_chain();
+  endtask
+
+  // Ring reset of slice 1 inside a table write to slice 2, then a write in the first cycle after it
+  // Pull the reset down 20 cycles after the host sends the last byte that must pass. A byte leaves slice 1
+  // 22 cycles after the host sends it, and ring_out stops at the 3rd edge after the fall.
+  localparam int CUT_FALL_OFFSET = 20;
+
+  task automatic ring_reset_cut();
+    logic [7:0] cut_message [$];
+    logic [7:0] cut_expected [$];
+    logic [7:0] late_message [$];
+    int fall;
+    int rise_edge;
+    int seen;
+
+    // Take the cut write and the late write from the script
+    next_ring_packet();
+    cut_message = ring_message;
+    cut_expected = ring_expected;
+    next_ring_packet();
+    late_message = ring_message;
+    if (ring_expected.size() != 0)
+      fail("the model lets the write in the first cycle after the ring reset pass");
+
+    // Time the reset by ring cycle from the first byte, and the late write to reach slice 1 at the 6th edge
+    // after the rise
+    fall = cut_expected.size() + CUT_FALL_OFFSET;
+    seen = packets_seen[SLICES - 1];
+    ring_message = cut_message;
+    note($sformatf("ring reset of slice 1 after byte %0d of a table write to slice 2", cut_expected.size()));
+    fork
+      ring_drive();
+      begin
+        repeat (fall) @(negedge ring_clk);
+        ring_rst_n[1] = 1'b0;
+        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
+        ring_rst_n[1] = 1'b1;
+        rise_edge = ring_cycle;
+      end
+      begin
+        repeat (fall + RING_RESET_CYCLES + RING_RESET_OPEN_EDGE - SLICE_RING_CYCLES - 1) @(negedge ring_clk);
+        foreach (late_message[i]) begin
+          host_valid = 1'b1;
+          host_data = late_message[i];
+          @(negedge ring_clk);
+        end
+        host_valid = 1'b0;
+        host_data = 8'h00;
+      end
+    join
+    repeat (RING_REPLY_WAIT) @(posedge ring_clk);
+
+    // Compare the cut length, the timing of the late write and what left the chain
+    note($sformatf("slice 1 passed %0d bytes before the cut, the late write reached it at edge %0d after the rise",
+                   last_length[1], link_first_edge[0] - rise_edge));
+    if (last_length[1] != cut_expected.size())
+      fail($sformatf("slice 1 passed %0d bytes before the cut, model %0d", last_length[1], cut_expected.size()));
+    if (link_first_edge[0] - rise_edge != RING_RESET_OPEN_EDGE)
+      fail($sformatf("the late write reached slice 1 at edge %0d after the ring reset rose, not edge %0d",
+                     link_first_edge[0] - rise_edge, RING_RESET_OPEN_EDGE));
+    if (packets_seen[SLICES - 1] != seen + 1)
+      fail($sformatf("%0d packets came out of the chain, the model gives 1", packets_seen[SLICES - 1] - seen));
+    ring_message = cut_message;
+    ring_expected = cut_expected;
+    compare_reply(packets_seen[SLICES - 1] != seen);
+    ring_message = late_message;
+    ring_expected.delete();
+    compare_reply(1'b0);
+  endtask
+
+  // Two ring resets of slice 1: the first cuts a write inside its second word, the second before its first
+  // whole word, so that slice 2 takes nothing and only sets its ERROR bit
+  task automatic run_ring_reset();
+    start_chain("eco1_chain_ring_reset");
+    expect_busy("the ring reset");
+    ring_reset_cut();
+
+    note("TABLE_ENABLE write to slice 2 after the ring reset");
+    ring_exchange();
+    expect_busy("the writes after the ring reset");
+    script_check();
+
+    note("second ring reset, after the header and three data bytes of a table write");
+    ring_reset_cut();
+    expect_busy("the second ring reset");
+    script_check();
+    finish_chain();
+  endtask
+
+  // Core reset of slice 1 while a write to slice 2 passes it, then a write and a beat in the first cycle after it
+  task automatic run_core_reset();
+    realtime core_open_time;
+    int seen;
+    start_chain("eco1_chain_core_reset");
+    expect_busy("the core reset");
+
+    note("core reset of slice 1 in mid-traffic");
+    input_abort[1] = 1'b1;
+    @(negedge clk);
+    rst_n[1] = 1'b0;
+    core_in_reset[1] = 1'b1;
+    while (input_busy[1])
+      @(posedge clk);
+    input_abort[1] = 1'b0;
+    repeat (2) @(negedge ring_clk);
+    note("table write to slice 2 through slice 1 in core reset");
+    ring_exchange();
+    if (rst_n[1] !== 1'b0)
+      fail("slice 1 left core reset before the write passed it");
+
+    // Put the next write on slice 1's ring_in at the first ring edge after the core reset ends
+    next_ring_packet();
+    seen = packets_seen[SLICES - 1];
+    fork
+      ring_drive();
+      begin
+        repeat (SLICE_RING_CYCLES) @(posedge ring_clk);
+        @(negedge clk);
+        rst_n[1] = 1'b1;
+        repeat (CORE_RESET_OPEN_EDGES) @(posedge clk);
+        core_open_time = $realtime;
+        core_in_reset[1] = 1'b0;
+        load_stream(1, "eco1_chain_core_reset", "after_");
+        send_stream(1);
+      end
+    join_none
+    @(posedge ring_clk);
+    while (host_valid)
+      @(posedge ring_clk);
+    repeat (RING_GAP) @(negedge ring_clk);
+    repeat (RING_REPLY_WAIT) @(posedge ring_clk);
+    note($sformatf("the write reached slice 1 %0.2f ns after its core reset ended", link_first_time[0] - core_open_time));
+    if (link_first_time[0] <= core_open_time || link_first_time[0] > core_open_time + RING_PERIOD)
+      fail("the write did not reach slice 1 in the first ring cycle after its core reset");
+    compare_reply(packets_seen[SLICES - 1] != seen);
+    script_check();
+    finish_chain();
+  endtask
+
+  // Watchdog
+  initial begin
+    int limit_us;
+    limit_us = 3000;
+    void'($value$plusargs("watchdog_us=%d", limit_us));
+    #(1000.0 * limit_us);
+    fail($sformatf("watchdog after %0d us", limit_us));
+    finish_bench();
+  end
+
+  // Run selection
+  initial begin
+    string test_name;
+    test_name = "load";
+    void'($value$plusargs("test=%s", test_name));
+    note($sformatf("chain test %s, %0d slices", test_name, SLICES));
+    case (test_name)
+      "load": run_load();
+      "ring_reset": run_ring_reset();
+      "core_reset": run_core_reset();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+    finish_bench();
+  end
+
+endmodule
diff --git a/tb/bpc_slice_tb.sv b/tb/bpc_slice_tb.sv
index a0f86bc..35a02ab 100644
--- a/tb/bpc_slice_tb.sv
+++ b/tb/bpc_slice_tb.sv
@@ -732,6 +732,7 @@ module bpc_slice_tb;
   int ring_fall_edges = 0;
   bit ring_window;
   logic [7:0] ring_packet [$];
+  logic [7:0] ring_last_packet [$];
   ring_reply_t ring_replies [$];
 
   always @(posedge ring_clk) begin
@@ -767,6 +768,7 @@ module bpc_slice_tb;
         reply.address = ring_packet.size() > 1 ? ring_packet[1] : 8'h00;
         reply.data = ring_packet.size() > 2 ? ring_packet[2] : 8'h00;
         ring_replies.push_back(reply);
+        ring_last_packet = ring_packet;
         ring_packet.delete();
       end
     end
@@ -1493,6 +1495,199 @@ module bpc_slice_tb;
                      idle_cycles, IDLE_FRAME_CYCLES));
   endtask
 
+  // Ring scripts of the ECO 1 cases
+  localparam int RING_SCRIPT_BYTES = 4096;
+  localparam int RING_CHECKS = 64;
+  localparam int GUARD_WAIT = 64;
+
+  // Bit 8 and bit 16 mark entries that the files leave unwritten
+  logic [8:0] ring_script [RING_SCRIPT_BYTES];
+  logic [8:0] ring_script_back [RING_SCRIPT_BYTES];
+  logic [16:0] ring_checks [RING_CHECKS];
+  logic [7:0] ring_expected [$];
+  int ring_script_offset = 0;
+  int ring_back_offset = 0;
+  int ring_packet_number = 0;
+  int ring_check_number = 0;
+  bit short_script = 1'b0;
+
+  task automatic load_ring_script(string name);
+    string folder;
+    folder = {CASE_FOLDER, name, "/"};
+    if (!file_exists({folder, "ring.hex"}) || !file_exists({folder, "ring_out.hex"})
+        || !file_exists({folder, "checks.hex"})) begin
+      fail($sformatf("case %s: ring.hex, ring_out.hex or checks.hex is missing", name));
+      finish_bench();
+    end
+    foreach (ring_script[i]) begin
+      ring_script[i] = 9'h100;
+      ring_script_back[i] = 9'h100;
+    end
+    foreach (ring_checks[i])
+      ring_checks[i] = 17'h10000;
+    $readmemh({folder, "ring.hex"}, ring_script);
+    $readmemh({folder, "ring_out.hex"}, ring_script_back);
+    $readmemh({folder, "checks.hex"}, ring_checks);
+    ring_script_offset = 0;
+    ring_back_offset = 0;
+    ring_packet_number = 0;
+    ring_check_number = 0;
+  endtask
+
+  // Take the next packet of the script and the packet expected back. An empty packet marks a check.
+  task automatic next_ring_packet(output bit done);
+    int length;
+    done = ring_script[ring_script_offset][8];
+    if (done)
+      return;
+    length = int'({ring_script[ring_script_offset][7:0], ring_script[ring_script_offset + 1][7:0]});
+    ring_message.delete();
+    for (int i = 0; i < length; i++) begin
+      if (ring_script[ring_script_offset + 2 + i][8])
+        short_script = 1'b1;
+      ring_message.push_back(ring_script[ring_script_offset + 2 + i][7:0]);
+    end
+    ring_script_offset += 2 + length;
+
+    length = int'({ring_script_back[ring_back_offset][7:0], ring_script_back[ring_back_offset + 1][7:0]});
+    ring_expected.delete();
+    for (int i = 0; i < length; i++) begin
+      if (ring_script_back[ring_back_offset + 2 + i][8])
+        short_script = 1'b1;
+      ring_expected.push_back(ring_script_back[ring_back_offset + 2 + i][7:0]);
+    end
+    ring_back_offset += 2 + length;
+    if (short_script || ring_script_back[ring_back_offset - 2 - length][8]) begin
+      fail($sformatf("ring script packet %0d is short", ring_packet_number));
+      finish_bench();
+    end
+  endtask
+
+  // Send a script packet and compare every byte that comes back on ring_out
+  task automatic ring_exchange();
+    int waited;
+    ring_replies.delete();
+    ring_send();
+    waited = 0;
+    while (ring_replies.size() == 0 && waited < RING_REPLY_WAIT) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    if (ring_replies.size() == 0) begin
+      fail($sformatf("ring packet %0d with header %h did not come back", ring_packet_number, ring_message[0]));
+    end else if (ring_last_packet.size() != ring_expected.size()) begin
+      fail($sformatf("ring packet %0d came back as %0d bytes with header %h, model %0d bytes with header %h",
+                     ring_packet_number, ring_last_packet.size(), ring_last_packet[0], ring_expected.size(),
+                     ring_expected[0]));
+    end else begin
+      foreach (ring_expected[i])
+        if (ring_last_packet[i] !== ring_expected[i]) begin
+          fail($sformatf("ring packet %0d with header %h: byte %0d came back as %h, model %h",
+                         ring_packet_number, ring_message[0], i, ring_last_packet[i], ring_expected[i]));
+          break;
+        end
+    end
+    ring_packet_number++;
+  endtask
+
+  // Read every node's ERROR while the slice is busy, then clear the bits that are set. The engine
+  // clears come back refused, because u_ring refuses them by the header alone.
+  task automatic check_errors_busy(logic [RING_NODES-1:0] expected);
+    logic [7:0] value;
+    for (int node = 0; node < RING_NODES; node++) begin
+      ring_read(node, REG_ERROR, value);
+      if (value !== {7'h0, expected[node]})
+        fail($sformatf("node %0d ERROR reads %h, expected %h", node, value, expected[node]));
+      if (value[0] === 1'b1) begin
+        ring_write(node, 1'b0, REG_ERROR, 8'h01, node != 0);
+        expect_register(node, REG_ERROR, 8'h00, "ERROR after clearing");
+      end
+    end
+  endtask
+
+  // Writes with every hop while the slice streams
+  task automatic run_eco1_pass();
+    bit done;
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    input_gap_percent = 10;
+    load_case("eco1_pass");
+    load_ring_script("eco1_pass");
+    configure('0);
+    start_case_frames();
+    fork
+      send_input(case_inputs);
+    join_none
+    wait_frames(1, 50000);
+
+    note("ring writes with hop 1 to 15 and broadcasts to the busy slice");
+    forever begin
+      next_ring_packet(done);
+      if (done)
+        break;
+      if (ring_message.size() > 0) begin
+        ring_exchange();
+        continue;
+      end
+      if (!input_busy)
+        fail($sformatf("the stream ended before check %0d, so the slice may not have been busy", ring_check_number));
+      if (ring_checks[ring_check_number][16])
+        fail($sformatf("checks.hex of case eco1_pass has no value for check %0d", ring_check_number));
+      check_errors_busy(ring_checks[ring_check_number][RING_NODES-1:0]);
+      note($sformatf("check %0d: ERROR of every node as the model gives", ring_check_number));
+      ring_check_number++;
+    end
+    if (ring_check_number != 2)
+      fail($sformatf("the ring script of case eco1_pass holds %0d checks, 2 are needed", ring_check_number));
+    wait_case_done(200000);
+    hold_slice();
+    check_errors('0);
+    release_hold();
+  endtask
+
+  // Hold guard after writes to an idle slice
+  task automatic run_eco1_guard();
+    bit done;
+    logic [7:0] status;
+    logic [7:0] message [$];
+    ready_mode = READY_HIGH;
+    input_gap_percent = 0;
+    load_case("eco1_guard");
+    load_ring_script("eco1_guard");
+    configure('0);
+
+    forever begin
+      next_ring_packet(done);
+      if (done)
+        break;
+      message = ring_message;
+      hold_slice();
+      ring_message = message;
+      ring_exchange();
+      next_ring_packet(done);
+      if (done || ring_message.size() != 0) begin
+        fail("the ring script of case eco1_guard has no check after a write");
+        break;
+      end
+      release_hold();
+      ring_read(0, REG_STATUS, status);
+      if (ring_checks[ring_check_number][16])
+        fail($sformatf("checks.hex of case eco1_guard has no value for check %0d", ring_check_number));
+      if (status !== ring_checks[ring_check_number][7:0])
+        fail($sformatf("STATUS reads %h right after hold cleared behind ring packet %0d, model %h",
+                       status, ring_packet_number - 1, ring_checks[ring_check_number][7:0]));
+      ring_check_number++;
+
+      // Let a guard run out before the next write
+      repeat (GUARD_WAIT) @(posedge ring_clk);
+    end
+    note($sformatf("STATUS checked after %0d writes to the idle slice", ring_check_number));
+    start_case_frames();
+    send_input(case_inputs);
+    wait_case_done(50000);
+    check_errors('0);
+  endtask
+
   // Run selection
   initial begin
     string test_name;
@@ -1523,6 +1718,8 @@ module bpc_slice_tb;
       "directed": run_directed();
       "long_stream": run_long_stream();
       "reset_latency": run_reset_latency();
+      "eco1_pass": run_eco1_pass();
+      "eco1_guard": run_eco1_guard();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
