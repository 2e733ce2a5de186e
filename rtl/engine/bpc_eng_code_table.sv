// Engine code table

module bpc_eng_code_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        even_cycle,
  input  logic        cost_rd_en,
  input  logic [7:0]  cost_rd_addr,
  input  logic        pack_rd_en,
  input  logic [7:0]  pack_rd_addr,
  output logic [63:0] rd_data,

  input  logic        tbl_wr_valid,
  input  logic [7:0]  tbl_wr_addr,
  input  logic [63:0] tbl_wr_data
);

  logic       ce;
  logic [7:0] addr;

  // Slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_cycle <= 1'b1;
    end else begin
      even_cycle <= !even_cycle;
    end
  end

  // Ring write first, then the slot owner
  always_comb begin
    if (tbl_wr_valid) begin
      ce = 1'b1;
      addr = tbl_wr_addr;
    end else if (even_cycle) begin
      ce = cost_rd_en;
      addr = cost_rd_addr;
    end else begin
      ce = pack_rd_en;
      addr = pack_rd_addr;
    end
  end

  bpc_sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (tbl_wr_valid),
    .addr    (addr),
    .wdata   (tbl_wr_data),
    .rdata   (rd_data)
  );

endmodule
