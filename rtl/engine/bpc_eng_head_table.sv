// Hash head table

module bpc_eng_head_table (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        clear,
  input  logic [6:0]  clear_address,

  input  logic        access,
  input  logic [8:0]  bucket,
  input  logic [15:0] position,
  output logic [15:0] candidate
);

  logic [63:0] read_data;
  logic [63:0] lane_mask;
  logic [1:0]  read_lane;

  assign lane_mask = 64'hFFFF << {bucket[1:0], 4'd0};

  // Read the old entry and write the new one in the same cycle, which returns the old word
  bpc_rf_128x64 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (access),
    .rd_addr (bucket[8:2]),
    .rd_data (read_data),
    .wr_en   (access || clear),
    .wr_addr (clear ? clear_address : bucket[8:2]),
    .wr_data (clear ? 64'd0 : {4{position}}),
    .wr_mask (clear ? '1 : lane_mask)
  );

  always_ff @(posedge clk) begin
    read_lane <= bucket[1:0];
  end

  assign candidate = read_data[{read_lane, 4'd0} +: 16];

endmodule
