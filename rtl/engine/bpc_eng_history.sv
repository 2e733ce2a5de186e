// Match history banks

module bpc_eng_history (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write,
  input  logic [6:0]  write_word,
  input  logic [63:0] write_data,

  input  logic        read,
  input  logic [5:0]  read_row_even,
  input  logic [5:0]  read_row_odd,
  output logic [63:0] read_even,
  output logic [63:0] read_odd
);

  // Even words
  bpc_rf_64x64 u_even (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read),
    .rd_addr (read_row_even),
    .rd_data (read_even),
    .wr_en   (write && !write_word[0]),
    .wr_addr (write_word[6:1]),
    .wr_data (write_data),
    .wr_mask ('1)
  );

  // Odd words
  bpc_rf_64x64 u_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read),
    .rd_addr (read_row_odd),
    .rd_data (read_odd),
    .wr_en   (write && write_word[0]),
    .wr_addr (write_word[6:1]),
    .wr_data (write_data),
    .wr_mask ('1)
  );

endmodule
