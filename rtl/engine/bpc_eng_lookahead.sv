// Engine lookahead buffer

module bpc_eng_lookahead (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             word_valid,
  input  logic [63:0]      word_data,
  input  logic             word_first,
  output logic             word_take,

  input  logic             retire,

  output logic [7:0][63:0] slot_data,
  output logic [7:0]       slot_first,
  output logic [7:0]       oldest_word,
  output logic [7:0]       fill_word
);

  logic [3:0] occupancy;

  assign occupancy = fill_word[3:0] - oldest_word[3:0];
  assign word_take = word_valid && !occupancy[3];

  // Word pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_word <= '0;
      fill_word <= '0;
    end else begin
      oldest_word <= oldest_word + {7'd0, retire};
      fill_word <= fill_word + {7'd0, word_take};
    end
  end

  // Slots, indexed by the low bits of the word number
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;

    bpc_clock_gate u_gate (
      .clk     (clk),
      .enable  ((word_take && fill_word[2:0] == 3'(slot)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [64:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= {word_first, word_data};
    end

    assign {slot_first[slot], slot_data[slot]} = stored;
  end

endmodule
