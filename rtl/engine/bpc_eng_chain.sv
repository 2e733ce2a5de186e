// Hash chain banks

module bpc_eng_chain (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        clear,
  input  logic [6:0]  clear_address,

  input  logic        write,
  input  logic [9:0]  write_index,
  input  logic [15:0] write_value,

  input  logic        read,
  input  logic [9:0]  read_index,
  output logic [15:0] read_value
);

  logic [63:0] read_data [2];
  logic [63:0] lane_mask;
  logic        read_bank;
  logic [1:0]  read_lane;

  assign lane_mask = 64'hFFFF << {write_index[1:0], 4'd0};

  // Bank by entry bit 9, four entries to a word
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    bpc_rf_128x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (read && read_index[9] == 1'(bank)),
      .rd_addr (read_index[8:2]),
      .rd_data (read_data[bank]),
      .wr_en   (clear || (write && write_index[9] == 1'(bank))),
      .wr_addr (clear ? clear_address : write_index[8:2]),
      .wr_data (clear ? 64'd0 : {4{write_value}}),
      .wr_mask (clear ? '1 : lane_mask)
    );
  end

  always_ff @(posedge clk) begin
    read_bank <= read_index[9];
    read_lane <= read_index[1:0];
  end

  assign read_value = read_data[read_bank][{read_lane, 4'd0} +: 16];

endmodule
