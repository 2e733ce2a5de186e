// Reset synchronizer
module bpc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic capture;
  logic stable;

  // Sample the raw reset in both stages so that assertion and release are both synchronous to clk.
  always_ff @(posedge clk) begin
    capture <= rst_n_in;
    stable <= capture;
  end

  assign rst_n_out = stable;

endmodule
