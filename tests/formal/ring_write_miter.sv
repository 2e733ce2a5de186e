// Slice ring node against its handshake write mutant
module ring_write_miter (
  (* gclk *) input logic formal_clock,
  input logic       rst_n,
  input logic       ring_rst_n,
  input logic       ring_in_valid,
  input logic [7:0] ring_in_data,
  input logic       from_engine_valid,
  input logic [7:0] from_engine_data,
  input logic       drained,
  input logic       ring_edge
);

  // Toggle the core clock on every formal step
  logic clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // Toggle the ring clock after 6 to 10 steps
  // The free input ring_edge picks every ring half period anew, so the ring
  // period moves between 6 and 10 core cycles around the nominal 8 and the
  // two clocks meet at every phase.
  logic       ring_clk = 1'b0;
  logic [3:0] ring_count = 4'd0;

  always_ff @(posedge formal_clock) begin
    if (ring_count == 4'd9 || (ring_count >= 4'd5 && ring_edge)) begin
      ring_clk <= !ring_clk;
      ring_count <= 4'd0;
    end else begin
      ring_count <= ring_count + 4'd1;
    end
  end

  // Start both domains in reset and release each on its own clock
  logic reset_n = 1'b0;
  logic ring_reset_n = 1'b0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  logic       to_engine_valid_original;
  logic       to_engine_valid_mutant;
  logic [7:0] to_engine_data_original;
  logic [7:0] to_engine_data_mutant;
  logic       ring_out_valid_original;
  logic       ring_out_valid_mutant;
  logic [7:0] ring_out_data_original;
  logic [7:0] ring_out_data_mutant;
  logic       hold_original;
  logic       hold_mutant;

  bpc_ring u_original (
    .clk               (clk),
    .rst_n             (reset_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .scan_en           (1'b0),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .to_engine_valid   (to_engine_valid_original),
    .to_engine_data    (to_engine_data_original),
    .from_engine_valid (from_engine_valid),
    .from_engine_data  (from_engine_data),
    .ring_out_valid    (ring_out_valid_original),
    .ring_out_data     (ring_out_data_original),
    .hold              (hold_original),
    .drained           (drained)
  );

  bpc_ring_mutant u_mutant (
    .clk               (clk),
    .rst_n             (reset_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .scan_en           (1'b0),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .to_engine_valid   (to_engine_valid_mutant),
    .to_engine_data    (to_engine_data_mutant),
    .from_engine_valid (from_engine_valid),
    .from_engine_data  (from_engine_data),
    .ring_out_valid    (ring_out_valid_mutant),
    .ring_out_data     (ring_out_data_mutant),
    .hold              (hold_mutant),
    .drained           (drained)
  );

  // Compare the outputs
  always_comb begin
    assert (to_engine_valid_original == to_engine_valid_mutant);
    assert (to_engine_data_original == to_engine_data_mutant);
    assert (ring_out_valid_original == ring_out_valid_mutant);
    assert (ring_out_data_original == ring_out_data_mutant);
    assert (hold_original == hold_mutant);
  end

endmodule
