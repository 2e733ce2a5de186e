// Inserter against its need_high mutant
module need_high_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             word_valid,
  input logic [7:0][63:0] slot_data,
  input logic [7:0]       slot_first,
  input logic [10:0]      match_seq,
  input logic             token_valid,
  input logic [15:0]      token_data,
  input logic             block_done,
  input logic             buf_ready
);

  // Start in reset and release it on a clock edge
  logic reset_n = 1'b0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Word pointers of the lookahead
  // Both inserters read slot data and first flags from free inputs, which
  // covers every content that the lookahead slots can hold.
  logic       word_take;
  logic       retire;
  logic [7:0] oldest_word;
  logic [7:0] fill_word;

  bpc_eng_lookahead u_lookahead (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (1'b0),
    .word_valid  (word_valid),
    .word_data   (64'd0),
    .word_first  (1'b0),
    .word_take   (word_take),
    .retire      (retire),
    .slot_data   (),
    .slot_first  (),
    .oldest_word (oldest_word),
    .fill_word   (fill_word)
  );

  // Original inserter, which closes the retire loop
  logic        clearing_original;
  logic [10:0] insert_seq_original;
  logic [10:0] inserted_seq_original;
  logic        queue_write_original;
  logic [3:0]  queue_index_original;
  logic [24:0] queue_entry_original;

  bpc_eng_inserter u_original (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .slot_data    (slot_data),
    .slot_first   (slot_first),
    .fill_word    (fill_word),
    .match_seq    (match_seq),
    .clearing     (clearing_original),
    .insert_seq   (insert_seq_original),
    .inserted_seq (inserted_seq_original),
    .queue_write  (queue_write_original),
    .queue_index  (queue_index_original),
    .queue_entry  (queue_entry_original)
  );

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
    .insert_seq  (insert_seq_original),
    .slot_data   (slot_data),
    .oldest_word (oldest_word),
    .retire      (retire),
    .retire_word (),
    .retire_data (),
    .tok_valid   (),
    .tok_data    (),
    .raw_valid   (),
    .raw_index   (),
    .raw_data    (),
    .blk_end     ()
  );

  // Mutant inserter on the same inputs
  // While its outputs match the original, it sees exactly what it would see
  // in its own engine, so the comparison below covers the closed loop.
  logic        clearing_mutant;
  logic [10:0] insert_seq_mutant;
  logic [10:0] inserted_seq_mutant;
  logic        queue_write_mutant;
  logic [3:0]  queue_index_mutant;
  logic [24:0] queue_entry_mutant;

  bpc_eng_inserter_mutant u_mutant (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .slot_data    (slot_data),
    .slot_first   (slot_first),
    .fill_word    (fill_word),
    .match_seq    (match_seq),
    .clearing     (clearing_mutant),
    .insert_seq   (insert_seq_mutant),
    .inserted_seq (inserted_seq_mutant),
    .queue_write  (queue_write_mutant),
    .queue_index  (queue_index_mutant),
    .queue_entry  (queue_entry_mutant)
  );

  // Compare the outputs
  always_comb begin
    assert (clearing_original == clearing_mutant);
    assert (insert_seq_original == insert_seq_mutant);
    assert (inserted_seq_original == inserted_seq_mutant);
    assert (queue_write_original == queue_write_mutant);
    assert (queue_index_original == queue_index_mutant);
    assert (queue_entry_original == queue_entry_mutant);
  end

  // Compare every register file port
  // The script ties the mutant's read data to the original's, which is sound
  // only while both copies drive their register files the same way.
  always_comb begin
    assert (u_original.u_head_table.u_table.rd_en == u_mutant.u_head_table.u_table.rd_en);
    assert (u_original.u_head_table.u_table.rd_addr == u_mutant.u_head_table.u_table.rd_addr);
    assert (u_original.u_head_table.u_table.wr_en == u_mutant.u_head_table.u_table.wr_en);
    assert (u_original.u_head_table.u_table.wr_addr == u_mutant.u_head_table.u_table.wr_addr);
    assert (u_original.u_head_table.u_table.wr_data == u_mutant.u_head_table.u_table.wr_data);
    assert (u_original.u_head_table.u_table.wr_mask == u_mutant.u_head_table.u_table.wr_mask);
    assert (u_original.u_chain.g_bank[0].u_bank.rd_en == u_mutant.u_chain.g_bank[0].u_bank.rd_en);
    assert (u_original.u_chain.g_bank[0].u_bank.rd_addr == u_mutant.u_chain.g_bank[0].u_bank.rd_addr);
    assert (u_original.u_chain.g_bank[0].u_bank.wr_en == u_mutant.u_chain.g_bank[0].u_bank.wr_en);
    assert (u_original.u_chain.g_bank[0].u_bank.wr_addr == u_mutant.u_chain.g_bank[0].u_bank.wr_addr);
    assert (u_original.u_chain.g_bank[0].u_bank.wr_data == u_mutant.u_chain.g_bank[0].u_bank.wr_data);
    assert (u_original.u_chain.g_bank[0].u_bank.wr_mask == u_mutant.u_chain.g_bank[0].u_bank.wr_mask);
    assert (u_original.u_chain.g_bank[1].u_bank.rd_en == u_mutant.u_chain.g_bank[1].u_bank.rd_en);
    assert (u_original.u_chain.g_bank[1].u_bank.rd_addr == u_mutant.u_chain.g_bank[1].u_bank.rd_addr);
    assert (u_original.u_chain.g_bank[1].u_bank.wr_en == u_mutant.u_chain.g_bank[1].u_bank.wr_en);
    assert (u_original.u_chain.g_bank[1].u_bank.wr_addr == u_mutant.u_chain.g_bank[1].u_bank.wr_addr);
    assert (u_original.u_chain.g_bank[1].u_bank.wr_data == u_mutant.u_chain.g_bank[1].u_bank.wr_data);
    assert (u_original.u_chain.g_bank[1].u_bank.wr_mask == u_mutant.u_chain.g_bank[1].u_bank.wr_mask);
  end

  // Keep the matcher behind the lookahead fill
  // This is an assumption about bpc_eng_matcher, which compares loaded bytes
  // only. It is not proved here.
  logic [7:0] match_lag;

  assign match_lag = fill_word - match_seq[10:3];

  always_comb begin
    if (reset_n) begin
      assume (!match_lag[7]);
    end
  end

  // Hold both copies in step
  // These registers keep their value while the inserter waits, so they are
  // compared directly to make the induction close.
  always_comb begin
    assert (u_original.clear_address == u_mutant.clear_address);
    assert (u_original.position == u_mutant.position);
    assert (u_original.stream_count == u_mutant.stream_count);
    assert (u_original.window_ready == u_mutant.window_ready);
    assert (u_original.window_low == u_mutant.window_low);
  end

  // Bound the word pointers
  // The lookahead holds at most eight words, and a word is retired only once
  // the inserter has reached it, so the next word stays loaded from position
  // 5 to position 7 of a word.
  logic [7:0] next_word;
  logic [7:0] high_lag;
  logic [7:0] insert_lead;

  assign next_word = insert_seq_original[10:3] + 8'd1;
  assign high_lag = next_word - fill_word;
  assign insert_lead = insert_seq_original[10:3] - oldest_word;

  always_comb begin
    assert (8'(fill_word - oldest_word) <= 8'd8);
    assert (8'(insert_lead + 8'd1) <= 8'd9);
    assert (8'(fill_word - insert_seq_original[10:3]) <= 8'd9);
    assert (insert_seq_original[2:0] < 3'd6 || high_lag[7]);
  end

endmodule
