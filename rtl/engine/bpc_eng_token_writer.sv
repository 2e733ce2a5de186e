// Token and raw word writer

module bpc_eng_token_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             token_valid,
  input  logic [15:0]      token_data,
  input  logic             block_done,
  output logic             block_open,
  input  logic             buf_ready,

  input  logic [10:0]      match_seq,
  input  logic [10:0]      insert_seq,
  input  logic [7:0][63:0] slot_data,
  input  logic [7:0]       oldest_word,
  output logic             retire,
  output logic [6:0]       retire_word,
  output logic [63:0]      retire_data,

  output logic             tok_valid,
  output logic [15:0]      tok_data,
  output logic             raw_valid,
  output logic [4:0]       raw_index,
  output logic [63:0]      raw_data,
  output logic             blk_end
);

  // Retire a word once the match position has passed it and the inserter holds its own copy
  logic [7:0] match_lead;
  logic [7:0] insert_lead;

  assign match_lead = match_seq[10:3] - oldest_word;
  assign insert_lead = insert_seq[10:3] - oldest_word;
  assign retire = !match_lead[7] && match_lead != 8'd0 && !insert_lead[7];
  assign retire_word = oldest_word[6:0];
  assign retire_data = slot_data[oldest_word[2:0]];

  // Outputs
  logic raw_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
      raw_valid <= 1'b0;
      blk_end <= 1'b0;
    end else begin
      tok_valid <= token_valid;
      raw_valid <= retire;
      blk_end <= raw_valid && raw_index == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      tok_data <= token_data;
    end
  end

  bpc_clock_gate u_raw_gate (
    .clk     (clk),
    .enable  (retire || !rst_n),
    .scan_en (scan_en),
    .gclk    (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_index <= oldest_word[4:0];
    raw_data <= retire_data;
  end

  // Open the next block one cycle after blk_end, so that buf_ready already points at the next buffer
  logic closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b1;
      block_open <= 1'b0;
    end else begin
      if (blk_end) begin
        closed <= 1'b1;
      end else if (closed && buf_ready) begin
        closed <= 1'b0;
      end
      if (closed && buf_ready && !blk_end) begin
        block_open <= 1'b1;
      end else if (block_done) begin
        block_open <= 1'b0;
      end
    end
  end

endmodule
