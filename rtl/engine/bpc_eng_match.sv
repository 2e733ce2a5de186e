// Engine match side

module bpc_eng_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  output logic        in_ready,

  output logic        tok_valid,
  output logic [15:0] tok_data,
  output logic        raw_valid,
  output logic [4:0]  raw_index,
  output logic [63:0] raw_data,
  output logic        blk_end,
  input  logic        buf_ready
);

  logic             clearing;
  logic             word_valid;
  logic [63:0]      word_data;
  logic             word_first;
  logic             word_take;
  logic             retire;
  logic [6:0]       retire_word;
  logic [63:0]      retire_data;
  logic [7:0][63:0] slot_data;
  logic [7:0]       slot_first;
  logic [7:0]       oldest_word;
  logic [7:0]       fill_word;
  logic [10:0]      match_seq;
  logic [10:0]      insert_seq;
  logic [10:0]      inserted_seq;
  logic             queue_write;
  logic [3:0]       queue_write_index;
  logic [24:0]      queue_write_entry;
  logic [3:0]       queue_read_index;
  logic [24:0]      queue_read_entry;
  logic             history_read;
  logic [5:0]       history_row_even;
  logic [5:0]       history_row_odd;
  logic [63:0]      history_even;
  logic [63:0]      history_odd;
  logic             block_open;
  logic             block_done;
  logic             token_valid;
  logic [15:0]      token_data;

  // Blocks are always 32 beats, so the position count alone marks their ends
  logic unused_last;

  assign unused_last = in_last;

  bpc_eng_link_rx u_link_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .accept     (!clearing),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_ready   (in_ready),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_first (word_first),
    .word_take  (word_take)
  );

  bpc_eng_lookahead u_lookahead (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_first  (word_first),
    .word_take   (word_take),
    .retire      (retire),
    .slot_data   (slot_data),
    .slot_first  (slot_first),
    .oldest_word (oldest_word),
    .fill_word   (fill_word)
  );

  bpc_eng_inserter u_inserter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_data    (slot_data),
    .slot_first   (slot_first),
    .fill_word    (fill_word),
    .match_seq    (match_seq),
    .clearing     (clearing),
    .insert_seq   (insert_seq),
    .inserted_seq (inserted_seq),
    .queue_write  (queue_write),
    .queue_index  (queue_write_index),
    .queue_entry  (queue_write_entry)
  );

  bpc_eng_cand_queue u_cand_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (queue_write),
    .write_index (queue_write_index),
    .write_entry (queue_write_entry),
    .read_index  (queue_read_index),
    .read_entry  (queue_read_entry)
  );

  bpc_eng_history u_history (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (retire),
    .write_word    (retire_word),
    .write_data    (retire_data),
    .read          (history_read),
    .read_row_even (history_row_even),
    .read_row_odd  (history_row_odd),
    .read_even     (history_even),
    .read_odd      (history_odd)
  );

  bpc_eng_matcher u_matcher (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot_data        (slot_data),
    .oldest_word      (oldest_word),
    .fill_word        (fill_word),
    .queue_index      (queue_read_index),
    .queue_entry      (queue_read_entry),
    .inserted_seq     (inserted_seq),
    .history_read     (history_read),
    .history_row_even (history_row_even),
    .history_row_odd  (history_row_odd),
    .history_even     (history_even),
    .history_odd      (history_odd),
    .block_open       (block_open),
    .token_valid      (token_valid),
    .token_data       (token_data),
    .block_done       (block_done),
    .match_seq        (match_seq)
  );

  bpc_eng_token_writer u_token_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .token_valid (token_valid),
    .token_data  (token_data),
    .block_done  (block_done),
    .block_open  (block_open),
    .buf_ready   (buf_ready),
    .match_seq   (match_seq),
    .insert_seq  (insert_seq),
    .slot_data   (slot_data),
    .oldest_word (oldest_word),
    .retire      (retire),
    .retire_word (retire_word),
    .retire_data (retire_data),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .raw_valid   (raw_valid),
    .raw_index   (raw_index),
    .raw_data    (raw_data),
    .blk_end     (blk_end)
  );

endmodule
