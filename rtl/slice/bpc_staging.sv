// Staging buffer

module bpc_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic [7:0]   read_address,
  input  logic [5:0]   read_tag,
  output logic         read_taken,

  output logic         data_valid,
  output logic [5:0]   data_tag,
  output logic [255:0] data
);

  logic [255:0] sram_data;
  logic         read_pending;
  logic [5:0]   pending_tag;
  logic         data_clock;

  // A write takes the port first and the read waits
  assign read_taken = read_valid && !write_valid;

  bpc_sram_256x256 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_valid || read_valid),
    .we      (write_valid),
    .addr    (write_valid ? write_address : read_address),
    .wdata   (write_data),
    .rdata   (sram_data)
  );

  // Pipe the read tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      read_pending <= read_taken;
      data_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_tag <= read_tag;
    data_tag    <= pending_tag;
  end

  // Capture data beside the macro
  bpc_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= sram_data;
  end

endmodule
