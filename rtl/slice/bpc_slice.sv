// Turbot-BPC slice

module bpc_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  // Synchronize the core reset
  logic core_reset_synced;
  logic engine_rst_n;
  logic core_reset_delayed;
  logic core_reset_released;
  logic top_rst_n;

  bpc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_synced)
  );

  // Drive the engines from the first register
  always_ff @(posedge clk) begin
    engine_rst_n        <= core_reset_synced;
    core_reset_delayed  <= engine_rst_n;
    core_reset_released <= core_reset_delayed;
  end

  // The top logic enters reset with the synchronizer output and leaves it with the third register. Its ports close
  // three cycles after rst_n falls, and it leaves reset one cycle after the engines, which register the reset again.
  assign top_rst_n = core_reset_synced && core_reset_released;

  // Synchronize the ring reset
  logic ring_reset_synced;
  logic engine_ring_rst_n;
  logic ring_reset_delayed;
  logic ring_reset_released;
  logic top_ring_rst_n;

  bpc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_synced)
  );

  // Release the first node after the engine nodes
  always_ff @(posedge ring_clk) begin
    engine_ring_rst_n   <= ring_reset_synced;
    ring_reset_delayed  <= engine_ring_rst_n;
    ring_reset_released <= ring_reset_delayed;
  end

  assign top_ring_rst_n = ring_reset_synced && ring_reset_released;

  // Receive and stage blocks
  logic         stage_write_valid;
  logic [7:0]   stage_write_address;
  logic [255:0] stage_write_data;
  logic [3:0]   complete_pointer;
  logic [3:0]   free_pointer;
  logic [7:0]   slot_first;
  logic         info_push;
  logic [28:0]  info_data;
  logic         info_pop;

  bpc_input u_input (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tready    (s_axis_tready),
    .write_valid      (stage_write_valid),
    .write_address    (stage_write_address),
    .write_data       (stage_write_data),
    .complete_pointer (complete_pointer),
    .free_pointer     (free_pointer),
    .slot_first       (slot_first),
    .info_push        (info_push),
    .info_data        (info_data),
    .info_pop         (info_pop)
  );

  logic         stage_read_valid;
  logic [7:0]   stage_read_address;
  logic [5:0]   stage_read_tag;
  logic         stage_read_taken;
  logic         stage_data_valid;
  logic [5:0]   stage_data_tag;
  logic [255:0] stage_data;

  bpc_staging u_staging (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .write_valid   (stage_write_valid),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_valid    (stage_read_valid),
    .read_address  (stage_read_address),
    .read_tag      (stage_read_tag),
    .read_taken    (stage_read_taken),
    .data_valid    (stage_data_valid),
    .data_tag      (stage_data_tag),
    .data          (stage_data)
  );

  // Dispatch planes to engines
  logic             hold;
  logic             drained;
  logic             block_dispatched;
  logic             dispatch_stopped;
  logic [3:0]       in_valid;
  logic [3:0][63:0] in_data;
  logic [3:0]       in_first;
  logic [3:0]       in_last;
  logic [3:0]       in_ready;

  bpc_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .hold             (hold),
    .complete_pointer (complete_pointer),
    .free_pointer     (free_pointer),
    .slot_first       (slot_first),
    .read_valid       (stage_read_valid),
    .read_address     (stage_read_address),
    .read_tag         (stage_read_tag),
    .read_taken       (stage_read_taken),
    .data_valid       (stage_data_valid),
    .data_tag         (stage_data_tag),
    .data             (stage_data),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_ready         (in_ready),
    .block_dispatched (block_dispatched),
    .stopped          (dispatch_stopped)
  );

  // Chain engines on the ring
  logic [3:0]       out_valid;
  logic [3:0][63:0] out_data;
  logic [3:0]       out_last;
  logic [3:0]       out_ready;
  logic [4:0]       ring_valid;
  logic [4:0][7:0]  ring_data;

  bpc_engine u_engine0 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (engine_ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .in_valid       (in_valid[0]),
    .in_data        (in_data[0]),
    .in_first       (in_first[0]),
    .in_last        (in_last[0]),
    .in_ready       (in_ready[0]),
    .out_valid      (out_valid[0]),
    .out_data       (out_data[0]),
    .out_last       (out_last[0]),
    .out_ready      (out_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  bpc_engine u_engine1 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (engine_ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .in_valid       (in_valid[1]),
    .in_data        (in_data[1]),
    .in_first       (in_first[1]),
    .in_last        (in_last[1]),
    .in_ready       (in_ready[1]),
    .out_valid      (out_valid[1]),
    .out_data       (out_data[1]),
    .out_last       (out_last[1]),
    .out_ready      (out_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  bpc_engine u_engine2 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (engine_ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .in_valid       (in_valid[2]),
    .in_data        (in_data[2]),
    .in_first       (in_first[2]),
    .in_last        (in_last[2]),
    .in_ready       (in_ready[2]),
    .out_valid      (out_valid[2]),
    .out_data       (out_data[2]),
    .out_last       (out_last[2]),
    .out_ready      (out_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  bpc_engine u_engine3 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (engine_ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .in_valid       (in_valid[3]),
    .in_data        (in_data[3]),
    .in_first       (in_first[3]),
    .in_last        (in_last[3]),
    .in_ready       (in_ready[3]),
    .out_valid      (out_valid[3]),
    .out_data       (out_data[3]),
    .out_last       (out_last[3]),
    .out_ready      (out_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  bpc_ring u_ring (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (top_ring_rst_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .to_engine_valid   (ring_valid[0]),
    .to_engine_data    (ring_data[0]),
    .from_engine_valid (ring_valid[4]),
    .from_engine_data  (ring_data[4]),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .hold              (hold),
    .drained           (drained)
  );

  // Collect payloads and send frames
  logic [3:0]        collect_write_request;
  logic [3:0][5:0]   collect_write_pointer;
  logic [3:0][255:0] collect_write_data;
  logic [3:0]        collect_write_grant;
  logic [3:0]        word_release;
  logic [3:0]        payload_valid;
  logic [3:0][20:0]  payload_head;
  logic [3:0]        payload_pop;

  bpc_collect u_collect (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .write_request (collect_write_request),
    .write_pointer (collect_write_pointer),
    .write_data    (collect_write_data),
    .write_grant   (collect_write_grant),
    .word_release  (word_release),
    .payload_valid (payload_valid),
    .payload_head  (payload_head),
    .payload_pop   (payload_pop)
  );

  bpc_output u_output (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .info_push        (info_push),
    .info_data        (info_data),
    .info_pop         (info_pop),
    .write_request    (collect_write_request),
    .write_pointer    (collect_write_pointer),
    .write_data       (collect_write_data),
    .write_grant      (collect_write_grant),
    .word_release     (word_release),
    .payload_valid    (payload_valid),
    .payload_head     (payload_head),
    .payload_pop      (payload_pop),
    .block_dispatched (block_dispatched),
    .dispatch_stopped (dispatch_stopped),
    .drained          (drained),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready)
  );

  // Tie off top chains until stitching
  assign scan_out[19:16] = 4'd0;

endmodule
