// Match side against its candidate queue entry 5 mutant
module queue_entry_miter (
  (* gclk *) input logic formal_clock,
  input logic        rst_n,
  input logic        in_valid,
  input logic [63:0] in_data,
  input logic        in_first,
  input logic        in_last,
  input logic        buf_ready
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

  // Original match side, which closes every loop
  logic        in_ready;
  logic        tok_valid;
  logic [15:0] tok_data;
  logic        raw_valid;
  logic [4:0]  raw_index;
  logic [63:0] raw_data;
  logic        blk_end;

  bpc_eng_match u_match (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_ready  (in_ready),
    .tok_valid (tok_valid),
    .tok_data  (tok_data),
    .raw_valid (raw_valid),
    .raw_index (raw_index),
    .raw_data  (raw_data),
    .blk_end   (blk_end),
    .buf_ready (buf_ready)
  );

  // Mutant queue beside the original one, on the same write and read ports
  logic [24:0] read_entry_mutant;

  bpc_eng_cand_queue_mutant u_mutant (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (1'b0),
    .write       (u_match.queue_write),
    .write_index (u_match.queue_write_index),
    .write_entry (u_match.queue_write_entry),
    .read_index  (u_match.queue_read_index),
    .read_entry  (read_entry_mutant)
  );

  // Compare the entry wherever the matcher takes it
  // The matcher uses the queue entry only to load its prepared request. A load
  // during reset is overwritten before use, because prep_valid is reset.
  always_comb begin
    if (reset_n && u_match.u_matcher.prep_load) begin
      assert (u_match.queue_read_entry == read_entry_mutant);
    end
  end

  // Note the first write of entry 5 after reset
  logic written = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= 1'b0;
    end else if (u_match.queue_write && u_match.queue_write_index == 4'd5) begin
      written <= 1'b1;
    end
  end

  // Hold the other entries, and entry 5 once written, equal in both copies
  always_comb begin
    if (reset_n) begin
      assert (u_match.u_cand_queue.g_entry[0].stored == u_mutant.g_entry[0].stored);
      assert (u_match.u_cand_queue.g_entry[1].stored == u_mutant.g_entry[1].stored);
      assert (u_match.u_cand_queue.g_entry[2].stored == u_mutant.g_entry[2].stored);
      assert (u_match.u_cand_queue.g_entry[3].stored == u_mutant.g_entry[3].stored);
      assert (u_match.u_cand_queue.g_entry[4].stored == u_mutant.g_entry[4].stored);
      assert (!written || u_match.u_cand_queue.g_entry[5].stored == u_mutant.g_entry[5].stored);
      assert (u_match.u_cand_queue.g_entry[6].stored == u_mutant.g_entry[6].stored);
      assert (u_match.u_cand_queue.g_entry[7].stored == u_mutant.g_entry[7].stored);
      assert (u_match.u_cand_queue.g_entry[8].stored == u_mutant.g_entry[8].stored);
      assert (u_match.u_cand_queue.g_entry[9].stored == u_mutant.g_entry[9].stored);
      assert (u_match.u_cand_queue.g_entry[10].stored == u_mutant.g_entry[10].stored);
      assert (u_match.u_cand_queue.g_entry[11].stored == u_mutant.g_entry[11].stored);
      assert (u_match.u_cand_queue.g_entry[12].stored == u_mutant.g_entry[12].stored);
      assert (u_match.u_cand_queue.g_entry[13].stored == u_mutant.g_entry[13].stored);
      assert (u_match.u_cand_queue.g_entry[14].stored == u_mutant.g_entry[14].stored);
      assert (u_match.u_cand_queue.g_entry[15].stored == u_mutant.g_entry[15].stored);
    end
  end

  // Bound the positions until entry 5 is written
  // Entry 5 is written when position 5 leaves the last insertion stage, and
  // the matcher prepares a position only after it has left that stage, unless
  // it lies in the block's tail. Until then the inserted positions, the
  // positions in flight and the match and issue positions stay small, so no
  // read of entry 5 can be prepared.
  logic [10:0] match_seq;
  logic [10:0] issue_seq;
  logic [10:0] insert_seq;
  logic [10:0] inserted_seq;
  logic [2:0]  in_flight;

  assign match_seq = u_match.u_matcher.match_seq;
  assign issue_seq = u_match.u_matcher.issue_seq;
  assign insert_seq = u_match.u_inserter.insert_seq;
  assign inserted_seq = u_match.u_inserter.inserted_seq;
  assign in_flight = 3'(u_match.u_inserter.stage1_valid) + 3'(u_match.u_inserter.stage2_valid)
                     + 3'(u_match.u_inserter.stage3_valid) + 3'(u_match.u_inserter.stage4_valid)
                     + 3'(u_match.u_inserter.stage5_valid);

  always_comb begin
    if (reset_n && !written) begin
      assert (inserted_seq <= 11'd5);
      assert (insert_seq == inserted_seq + 11'(in_flight));
      assert (!u_match.u_inserter.stage5_valid || u_match.u_inserter.stage5_seq == inserted_seq);
      assert (!u_match.u_inserter.stage4_valid || u_match.u_inserter.stage4_seq == inserted_seq
              + 11'(u_match.u_inserter.stage5_valid));
      assert (!u_match.u_inserter.stage3_valid || u_match.u_inserter.stage3_seq == inserted_seq
              + 11'(u_match.u_inserter.stage5_valid) + 11'(u_match.u_inserter.stage4_valid));
      assert (!u_match.u_inserter.stage2_valid || u_match.u_inserter.stage2_seq == inserted_seq
              + 11'(u_match.u_inserter.stage5_valid) + 11'(u_match.u_inserter.stage4_valid)
              + 11'(u_match.u_inserter.stage3_valid));
      assert (!u_match.u_inserter.stage1_valid || u_match.u_inserter.stage1_seq == inserted_seq
              + 11'(u_match.u_inserter.stage5_valid) + 11'(u_match.u_inserter.stage4_valid)
              + 11'(u_match.u_inserter.stage3_valid) + 11'(u_match.u_inserter.stage2_valid));
      assert (!u_match.u_inserter.stage1_valid || u_match.u_inserter.stage1_start);
      assert (!u_match.u_inserter.stage2_valid || u_match.u_inserter.stage2_start);
      assert (!u_match.u_inserter.stage3_valid || u_match.u_inserter.stage3_start);
      assert (!u_match.u_inserter.stage4_valid || u_match.u_inserter.stage4_start);
      assert (!u_match.u_inserter.stage5_valid || u_match.u_inserter.stage5_start);
      assert (match_seq <= 11'd67);
      assert (issue_seq <= 11'd71);
      assert (!u_match.u_matcher.prep_valid || u_match.u_matcher.prep_position <= 11'd4);
      assert (!u_match.u_matcher.s1_valid || u_match.u_matcher.s1_position <= 8'd4);
      assert (!u_match.u_matcher.s2_valid || u_match.u_matcher.s2_position <= 8'd4);
      assert (!(u_match.u_matcher.got_literal || u_match.u_matcher.head_done || u_match.u_matcher.chain_done)
              || match_seq <= 11'd4);
    end
  end

endmodule
