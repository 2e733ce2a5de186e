// Engine payload collection

module bpc_collect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        out_valid,
  input  logic [3:0][63:0]  out_data,
  input  logic [3:0]        out_last,
  output logic [3:0]        out_ready,

  output logic [3:0]        write_request,
  output logic [3:0][5:0]   write_pointer,
  output logic [3:0][255:0] write_data,
  input  logic [3:0]        write_grant,
  input  logic [3:0]        word_release,

  output logic [3:0]        payload_valid,
  output logic [3:0][20:0]  payload_head,
  input  logic [3:0]        payload_pop
);

  bpc_collect_rx u_rx0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid[0]),
    .out_data      (out_data[0]),
    .out_last      (out_last[0]),
    .out_ready     (out_ready[0]),
    .write_request (write_request[0]),
    .write_pointer (write_pointer[0]),
    .write_data    (write_data[0]),
    .write_grant   (write_grant[0]),
    .word_release  (word_release[0]),
    .payload_valid (payload_valid[0]),
    .payload_head  (payload_head[0]),
    .payload_pop   (payload_pop[0])
  );

  bpc_collect_rx u_rx1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid[1]),
    .out_data      (out_data[1]),
    .out_last      (out_last[1]),
    .out_ready     (out_ready[1]),
    .write_request (write_request[1]),
    .write_pointer (write_pointer[1]),
    .write_data    (write_data[1]),
    .write_grant   (write_grant[1]),
    .word_release  (word_release[1]),
    .payload_valid (payload_valid[1]),
    .payload_head  (payload_head[1]),
    .payload_pop   (payload_pop[1])
  );

  bpc_collect_rx u_rx2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid[2]),
    .out_data      (out_data[2]),
    .out_last      (out_last[2]),
    .out_ready     (out_ready[2]),
    .write_request (write_request[2]),
    .write_pointer (write_pointer[2]),
    .write_data    (write_data[2]),
    .write_grant   (write_grant[2]),
    .word_release  (word_release[2]),
    .payload_valid (payload_valid[2]),
    .payload_head  (payload_head[2]),
    .payload_pop   (payload_pop[2])
  );

  bpc_collect_rx u_rx3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid[3]),
    .out_data      (out_data[3]),
    .out_last      (out_last[3]),
    .out_ready     (out_ready[3]),
    .write_request (write_request[3]),
    .write_pointer (write_pointer[3]),
    .write_data    (write_data[3]),
    .write_grant   (write_grant[3]),
    .word_release  (word_release[3]),
    .payload_valid (payload_valid[3]),
    .payload_head  (payload_head[3]),
    .payload_pop   (payload_pop[3])
  );

endmodule
