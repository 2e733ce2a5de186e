// Token buffer against its slot 1 clock gate mutant
module slot_gate_miter (
  (* gclk *) input logic formal_clock,
  input logic             rst_n,
  input logic             token_valid,
  input logic [15:0]      token_data,
  input logic             block_done,
  input logic [10:0]      match_seq,
  input logic [10:0]      insert_seq,
  input logic [7:0][63:0] slot_data,
  input logic [7:0]       oldest_word,
  input logic             cost_rd_en,
  input logic [6:0]       cost_rd_addr,
  input logic             block_costed,
  input logic             rd_en,
  input logic [6:0]       rd_addr,
  input logic             block_release
);

  // Toggle the core clock on every formal step
  logic clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // Start in reset and release it on a clock edge
  logic reset_n = 1'b0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Token writer, which registers the token and raw word outputs
  // Its match and insert positions, oldest word and slot data are free
  // inputs, so it retires words at any time the assumption below allows.
  logic        retire;
  logic        tok_valid;
  logic [15:0] tok_data;
  logic        raw_valid;
  logic [4:0]  raw_index;
  logic [63:0] raw_data;
  logic        blk_end;
  logic        buf_ready;

  bpc_eng_token_writer u_token_writer (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (1'b0),
    .token_valid (token_valid),
    .token_data  (token_data),
    .block_done  (block_done),
    .block_open  (),
    .buf_ready   (buf_ready),
    .match_seq   (match_seq),
    .insert_seq  (insert_seq),
    .slot_data   (slot_data),
    .oldest_word (oldest_word),
    .retire      (retire),
    .retire_word (),
    .retire_data (),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .raw_valid   (raw_valid),
    .raw_index   (raw_index),
    .raw_data    (raw_data),
    .blk_end     (blk_end)
  );

  // Pace the tokens against the retired words
  // Both rules hold for bpc_eng_match and are proved by the proof retire_pace.
  // No token comes in the second of two cycles that retire a word, and none in
  // the cycle after the last word of a block retires, because the next block
  // opens only after blk_end.
  logic retire_before = 1'b0;
  logic last_before = 1'b0;

  always_ff @(posedge clk) begin
    retire_before <= retire && reset_n;
    last_before <= retire && oldest_word[4:0] == 5'd31 && reset_n;
  end

  always_comb begin
    if (reset_n) begin
      assume (!(retire_before && retire && token_valid));
      assume (!(last_before && token_valid));
    end
  end

  // Original and mutant token buffers on the same inputs
  logic        buf_ready_mutant;
  logic [8:0]  cost_available_original;
  logic [8:0]  cost_available_mutant;
  logic        cost_complete_original;
  logic        cost_complete_mutant;
  logic [63:0] cost_rd_data_original;
  logic [63:0] cost_rd_data_mutant;
  logic        block_ready_original;
  logic        block_ready_mutant;
  logic [8:0]  block_tokens_original;
  logic [8:0]  block_tokens_mutant;
  logic [63:0] rd_data_original;
  logic [63:0] rd_data_mutant;

  bpc_eng_token_buffer u_original (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (1'b0),
    .tok_valid      (tok_valid),
    .tok_data       (tok_data),
    .raw_valid      (raw_valid),
    .raw_index      (raw_index),
    .raw_data       (raw_data),
    .blk_end        (blk_end),
    .buf_ready      (buf_ready),
    .cost_available (cost_available_original),
    .cost_complete  (cost_complete_original),
    .cost_rd_en     (cost_rd_en),
    .cost_rd_addr   (cost_rd_addr),
    .cost_rd_data   (cost_rd_data_original),
    .block_costed   (block_costed),
    .block_ready    (block_ready_original),
    .block_tokens   (block_tokens_original),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data_original),
    .block_release  (block_release)
  );

  bpc_eng_token_buffer_mutant u_mutant (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (1'b0),
    .tok_valid      (tok_valid),
    .tok_data       (tok_data),
    .raw_valid      (raw_valid),
    .raw_index      (raw_index),
    .raw_data       (raw_data),
    .blk_end        (blk_end),
    .buf_ready      (buf_ready_mutant),
    .cost_available (cost_available_mutant),
    .cost_complete  (cost_complete_mutant),
    .cost_rd_en     (cost_rd_en),
    .cost_rd_addr   (cost_rd_addr),
    .cost_rd_data   (cost_rd_data_mutant),
    .block_costed   (block_costed),
    .block_ready    (block_ready_mutant),
    .block_tokens   (block_tokens_mutant),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data_mutant),
    .block_release  (block_release)
  );

  // Compare the outputs
  always_comb begin
    assert (buf_ready == buf_ready_mutant);
    assert (cost_available_original == cost_available_mutant);
    assert (cost_complete_original == cost_complete_mutant);
    assert (cost_rd_data_original == cost_rd_data_mutant);
    assert (block_ready_original == block_ready_mutant);
    assert (block_tokens_original == block_tokens_mutant);
    assert (rd_data_original == rd_data_mutant);
  end

  // Compare every port of both buffer memories
  // The script ties the mutant's read data to the original's, which is sound
  // only while both copies drive their memories the same way.
  always_comb begin
    assert (u_original.g_buffer[0].u_memory.rd_en == u_mutant.g_buffer[0].u_memory.rd_en);
    assert (u_original.g_buffer[0].u_memory.rd_addr == u_mutant.g_buffer[0].u_memory.rd_addr);
    assert (u_original.g_buffer[0].u_memory.wr_en == u_mutant.g_buffer[0].u_memory.wr_en);
    assert (u_original.g_buffer[0].u_memory.wr_addr == u_mutant.g_buffer[0].u_memory.wr_addr);
    assert (u_original.g_buffer[0].u_memory.wr_data == u_mutant.g_buffer[0].u_memory.wr_data);
    assert (u_original.g_buffer[1].u_memory.rd_en == u_mutant.g_buffer[1].u_memory.rd_en);
    assert (u_original.g_buffer[1].u_memory.rd_addr == u_mutant.g_buffer[1].u_memory.rd_addr);
    assert (u_original.g_buffer[1].u_memory.wr_en == u_mutant.g_buffer[1].u_memory.wr_en);
    assert (u_original.g_buffer[1].u_memory.wr_addr == u_mutant.g_buffer[1].u_memory.wr_addr);
    assert (u_original.g_buffer[1].u_memory.wr_data == u_mutant.g_buffer[1].u_memory.wr_data);
  end

endmodule
