// Engine link transmitter

module bpc_dispatch_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [2:0]   word_index,
  input  logic         word_first,

  output logic         in_valid,
  output logic [63:0]  in_data,
  output logic         in_first,
  output logic         in_last,
  input  logic         in_ready
);

  logic [255:0] held_data;
  logic [2:0]   held_count;
  logic [1:0]   held_beat;
  logic [2:0]   held_index;
  logic         held_first;
  logic         held_clock;
  logic         out_clock;

  // The credit count guarantees that the held word is empty when a new word arrives.
  wire out_free  = !in_valid || in_ready;
  wire from_held = out_free && held_count != 3'd0;
  wire direct    = out_free && held_count == 3'd0 && word_valid;
  wire load_out  = from_held || direct;

  // Select the next beat
  logic [63:0] next_data;
  logic        next_first;
  logic        next_last;

  always_comb begin
    if (from_held) begin
      next_data  = held_data[64*held_beat +: 64];
      next_first = held_first && held_beat == 2'd0;
      next_last  = held_index == 3'd7 && held_beat == 2'd3;
    end else begin
      next_data  = word_data[63:0];
      next_first = word_first;
      next_last  = 1'b0;
    end
  end

  // Load the output beat
  bpc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load_out),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    in_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
    end else if (out_free) begin
      in_valid <= load_out;
      in_first <= load_out && next_first;
      in_last  <= load_out && next_last;
    end
  end

  // Hold the rest of the word
  bpc_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 3'd0;
      held_beat  <= 2'd0;
      held_index <= 3'd0;
      held_first <= 1'b0;
    end else if (word_valid) begin
      held_index <= word_index;
      held_first <= word_first;
      held_beat  <= direct ? 2'd1 : 2'd0;
      held_count <= direct ? 3'd3 : 3'd4;
    end else if (from_held) begin
      held_beat  <= held_beat + 2'd1;
      held_count <= held_count - 3'd1;
    end
  end

  // Check that an offered word is held at the next edge
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(word_valid)
    |-> held_data == $past(word_data) && held_index == $past(word_index) && held_first == $past(word_first)
        && held_count >= 3'd3);

endmodule
