// SRAM 256x256 wrapper
module bpc_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic chip_enable;
  logic write_enable;

  // block the macro during scan shift
  assign chip_enable = ce & ~scan_en;
  assign write_enable = we & ~scan_en;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
