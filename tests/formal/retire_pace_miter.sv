// Token and retire pace of the match side
module retire_pace_miter (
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

  // Pace the tokens against the retired words
  // The token buffer proof slot_gate assumes both rules.
  logic retire_before = 1'b0;
  logic last_before = 1'b0;

  always_ff @(posedge clk) begin
    retire_before <= u_match.retire && reset_n;
    last_before <= u_match.retire && u_match.oldest_word[4:0] == 5'd31 && reset_n;
  end

  always_comb begin
    if (reset_n) begin
      assert (!(retire_before && u_match.retire && u_match.token_valid));
      assert (!(last_before && u_match.token_valid));
    end
  end

  // Block framing of the token writer
  // A block opens only after blk_end, blk_end follows the retire of the
  // block's last word by two cycles, and that word retires only once the match
  // position has left its block, which closed the block.
  logic [10:0] match_seq;
  logic [7:0]  oldest_word;
  logic        block_open;
  logic        closed;

  assign match_seq = u_match.u_matcher.match_seq;
  assign oldest_word = u_match.u_lookahead.oldest_word;
  assign block_open = u_match.u_token_writer.block_open;
  assign closed = u_match.u_token_writer.closed;

  always_comb begin
    if (reset_n) begin
      assert (!(closed && block_open));
      assert (!(blk_end && (block_open || closed)));
      assert (!blk_end || (oldest_word[4:0] == 5'd0 && match_seq[10:8] == oldest_word[7:5]));
      assert (!raw_valid || raw_index == 5'(oldest_word - 8'd1));
      assert (!(raw_valid && raw_index == 5'd31) || (!block_open && !closed && match_seq[10:8] == oldest_word[7:5]));
      assert (3'(match_seq[10:8] - oldest_word[7:5]) <= 3'd1);
      assert (match_seq[10:8] == oldest_word[7:5] || (!block_open && !closed && match_seq[7:0] == 8'd0));
      assert (!blk_end || !raw_valid);
      assert (block_open || match_seq[7:0] == 8'd0);
    end
  end

  // Keep every compare inside its block
  // A match never runs past the end of its block, so a block ends with the
  // match position exactly on the next block's first byte.
  always_comb begin
    if (reset_n) begin
      assert (!u_match.u_matcher.prep_valid
              || 9'(u_match.u_matcher.prep_position[7:0]) + 9'(u_match.u_matcher.prep_limit) <= 9'd256);
      assert (!u_match.u_matcher.s1_valid
              || (u_match.u_matcher.s1_offset <= u_match.u_matcher.s1_limit
                  && 9'(u_match.u_matcher.s1_position) + 9'(u_match.u_matcher.s1_limit) <= 9'd256));
      assert (!u_match.u_matcher.s2_valid
              || (u_match.u_matcher.s2_length <= u_match.u_matcher.s2_limit
                  && (!u_match.u_matcher.s2_more || u_match.u_matcher.s2_next_offset < u_match.u_matcher.s2_limit)
                  && 9'(u_match.u_matcher.s2_position) + 9'(u_match.u_matcher.s2_limit) <= 9'd256));
      assert (!u_match.u_matcher.head_done
              || 9'(match_seq[7:0]) + 9'(u_match.u_matcher.head_length) <= 9'd256);
      assert (!u_match.u_matcher.chain_done
              || 9'(match_seq[7:0]) + 9'(u_match.u_matcher.chain_length) <= 9'd256);
    end
  end

  // Time since the last match
  // A match token restarts the issue pointer, so the next token is at least
  // five cycles later. Age 1 is the cycle after the match token.
  logic [2:0] age = 3'd7;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age <= 3'd7;
    end else if (u_match.u_matcher.flush) begin
      age <= 3'd1;
    end else if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  // Requests in flight are either for the match position or up to three
  // positions ahead of it, or stale ones for positions already passed
  logic [7:0] match_low;
  logic [7:0] prep_ahead;
  logic [7:0] s1_ahead;
  logic [7:0] s2_ahead;
  logic       prep_current;
  logic       s1_current;
  logic       s2_current;

  assign match_low = match_seq[7:0];
  assign prep_ahead = u_match.u_matcher.prep_position[7:0] - match_low;
  assign s1_ahead = u_match.u_matcher.s1_position - match_low;
  assign s2_ahead = u_match.u_matcher.s2_position - match_low;
  assign prep_current = u_match.u_matcher.prep_valid && prep_ahead <= 8'd3;
  assign s1_current = u_match.u_matcher.s1_valid && s1_ahead <= 8'd3;
  assign s2_current = u_match.u_matcher.s2_valid && s2_ahead <= 8'd3;

  // The chain request of the issue position still has to be prepared
  logic       chain_waits;
  logic [7:0] issue_ahead;

  assign issue_ahead = u_match.u_matcher.issue_seq[7:0] - match_low;
  assign chain_waits = u_match.u_matcher.issue_chain && !u_match.u_matcher.prep_valid;

  // A candidate of the match position that is being extended makes it a match
  logic extending;

  assign extending = (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_more)
                     || (u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_offset != 6'd0);

  // The match position is already known to end as a match, so the restart
  // after it drops every request for a later position
  logic match_certain;

  assign match_certain = extending
                  || (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind != 2'd0
                      && u_match.u_matcher.s2_length >= 6'd4)
                  || (u_match.u_matcher.head_done && u_match.u_matcher.head_length >= 6'd4)
                  || (u_match.u_matcher.chain_done && u_match.u_matcher.chain_length >= 6'd4);

  // The head candidate of the match position has returned its first result
  logic head_later;

  assign head_later = u_match.u_matcher.head_done
                      || (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind == 2'd1
                          && !u_match.u_matcher.s2_start)
                      || (u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_kind == 2'd1
                          && u_match.u_matcher.s1_offset != 6'd0);

  // The match position has a result, and s1 holds a first request, not an extension
  logic match_answered;
  logic s1_first;

  assign match_answered = u_match.u_matcher.got_literal || head_later;
  assign s1_first = s1_current && u_match.u_matcher.s1_offset == 6'd0;


  always_comb begin
    if (reset_n) begin
      assert (age != 3'd0);
      assert (u_match.u_matcher.restart == (age == 3'd1));
      assert (!u_match.u_matcher.prep_valid || prep_ahead <= 8'd3 || (prep_ahead >= 8'd216 && age == 3'd1));
      assert (!u_match.u_matcher.s1_valid || s1_ahead <= 8'd3 || (s1_ahead >= 8'd216 && age <= 3'd2));
      assert (!u_match.u_matcher.s2_valid || s2_ahead <= 8'd3 || (s2_ahead >= 8'd216 && age <= 3'd3));
      assert (age >= 3'd3 || !prep_current);
      assert (age != 3'd2 || !u_match.u_matcher.prep_valid);
      assert (age >= 3'd4 || !s1_current);
      assert (age >= 3'd5 || !s2_current);
      assert (age >= 3'd5 || !(u_match.u_matcher.got_literal || u_match.u_matcher.head_done
                               || u_match.u_matcher.chain_done));
      assert (!u_match.u_matcher.resolve || age >= 3'd5);
      assert (!(u_match.u_matcher.got_literal && (u_match.u_matcher.head_done || u_match.u_matcher.chain_done)));
      assert (!u_match.u_matcher.prep_valid || u_match.u_matcher.prep_kind != 2'd3);
      assert (!u_match.u_matcher.s1_valid || u_match.u_matcher.s1_kind != 2'd3);
      assert (!u_match.u_matcher.s2_valid || u_match.u_matcher.s2_kind != 2'd3);
      assert (!(u_match.u_matcher.s2_valid && u_match.u_matcher.s2_kind == 2'd0 && u_match.u_matcher.s2_more));
      assert (!(u_match.u_matcher.s2_valid && u_match.u_matcher.s2_more && u_match.u_matcher.s2_next_offset < 6'd9));
      assert (!(u_match.u_matcher.s1_valid && u_match.u_matcher.s1_offset != 6'd0 && u_match.u_matcher.s1_offset < 6'd9));
      assert (!(u_match.u_matcher.s2_valid && !u_match.u_matcher.s2_start && u_match.u_matcher.s2_length < 6'd9));
      assert (!(s1_current && u_match.u_matcher.s1_offset != 6'd0 && s1_ahead != 8'd0));
      // the tail of a block has literal requests only
      assert (!(u_match.u_matcher.prep_valid && u_match.u_matcher.prep_position[7:0] > 8'd252
                && u_match.u_matcher.prep_kind != 2'd0));
      assert (!(u_match.u_matcher.s1_valid && u_match.u_matcher.s1_position > 8'd252 && u_match.u_matcher.s1_kind != 2'd0));
      assert (!(u_match.u_matcher.s2_valid && u_match.u_matcher.s2_position > 8'd252 && u_match.u_matcher.s2_kind != 2'd0));
      assert (!(match_low > 8'd252 && (u_match.u_matcher.head_done || u_match.u_matcher.chain_done)));
      assert (!(u_match.u_matcher.issue_chain && u_match.u_matcher.issue_seq[7:0] > 8'd252));
      // the issue pointer is one past the prepared request, or on it with the chain request still to come
      if (age >= 3'd3) begin
        assert (11'(u_match.u_matcher.issue_seq - match_seq) <= 11'd4);
        if (u_match.u_matcher.issue_chain) begin
          assert ((u_match.u_matcher.prep_valid && u_match.u_matcher.prep_kind == 2'd1
                   && u_match.u_matcher.prep_position == u_match.u_matcher.issue_seq)
                  || (!u_match.u_matcher.prep_valid && chain_waits));
        end else if (u_match.u_matcher.prep_valid) begin
          assert (u_match.u_matcher.issue_seq == u_match.u_matcher.prep_position + 11'd1);
        end
      end
      if (age == 3'd2) begin
        assert (u_match.u_matcher.issue_seq == match_seq && !u_match.u_matcher.issue_chain);
      end
      if (age >= 3'd3 && (u_match.u_matcher.got_literal || u_match.u_matcher.head_done)) begin
        assert (issue_ahead != 8'd0 || chain_waits);
      end
      if (age >= 3'd3 && s1_current) begin
        assert (issue_ahead > s1_ahead || (chain_waits && issue_ahead == s1_ahead));
      end
      if (age >= 3'd3 && s2_current) begin
        assert (issue_ahead > s2_ahead || (chain_waits && issue_ahead == s2_ahead));
      end
      // requests leave in position order, a chain request after its head
      // request and an extension after the step it extends
      if (prep_current && s1_current) begin
        assert (s1_ahead <= prep_ahead);
        assert (s1_ahead != prep_ahead || (u_match.u_matcher.prep_kind == 2'd2 && u_match.u_matcher.s1_kind == 2'd1));
      end
      if (prep_current && s2_current) begin
        assert (s2_ahead <= prep_ahead);
        assert (s2_ahead != prep_ahead || (u_match.u_matcher.prep_kind == 2'd2 && u_match.u_matcher.s2_kind == 2'd1));
      end
      if (s1_current && s2_current && u_match.u_matcher.s1_offset == 6'd0) begin
        assert (s2_ahead <= s1_ahead);
        assert (s2_ahead != s1_ahead || u_match.u_matcher.s1_kind != 2'd0);
      end
      if (s1_current && s2_current && s1_ahead == s2_ahead && u_match.u_matcher.s1_offset == 6'd0) begin
        assert ((u_match.u_matcher.s2_kind == 2'd1 && u_match.u_matcher.s1_kind == 2'd2)
                || (u_match.u_matcher.s2_kind == 2'd2 && u_match.u_matcher.s1_kind == 2'd1));
      end
      // a chain request follows its head request, which asked for it
      if (u_match.u_matcher.s2_valid && u_match.u_matcher.s2_kind == 2'd2 && s2_current) begin
        assert ((s2_ahead == 8'd0 && head_later && u_match.u_matcher.need_chain) || (s2_ahead != 8'd0 && match_certain));
      end
      if (u_match.u_matcher.s1_valid && u_match.u_matcher.s1_kind == 2'd2 && s1_current) begin
        assert ((s1_ahead == 8'd0 && head_later && u_match.u_matcher.need_chain)
                || (s2_current && s2_ahead == s1_ahead && u_match.u_matcher.s2_kind == 2'd1
                    && u_match.u_matcher.s2_start && u_match.u_matcher.s2_need_chain)
                || (s1_ahead != 8'd0 && match_certain));
      end
      if (u_match.u_matcher.prep_valid && u_match.u_matcher.prep_kind == 2'd2 && prep_current) begin
        assert ((prep_ahead == 8'd0 && head_later && u_match.u_matcher.need_chain)
                || (s2_current && s2_ahead == prep_ahead && u_match.u_matcher.s2_kind == 2'd1
                    && u_match.u_matcher.s2_start && u_match.u_matcher.s2_need_chain)
                || (s1_current && s1_ahead == prep_ahead && u_match.u_matcher.s1_kind == 2'd1
                    && u_match.u_matcher.s1_offset == 6'd0 && u_match.u_matcher.s1_need_chain)
                || (prep_ahead != 8'd0 && match_certain));
      end
      if (u_match.u_matcher.chain_done) begin
        assert (head_later && u_match.u_matcher.need_chain);
      end
      // an extension of the head candidate carries the chain flag of its first step
      if (u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_kind == 2'd1
          && u_match.u_matcher.s1_offset != 6'd0) begin
        assert (u_match.u_matcher.s1_need_chain == u_match.u_matcher.need_chain);
      end
      if (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind == 2'd1
          && !u_match.u_matcher.s2_start) begin
        assert (u_match.u_matcher.s2_need_chain == u_match.u_matcher.need_chain);
      end
      if (age >= 3'd3 && chain_waits) begin
        assert (!(s1_current && s1_ahead == issue_ahead && u_match.u_matcher.s1_kind == 2'd2));
        assert (!(s2_current && s2_ahead == issue_ahead && u_match.u_matcher.s2_kind == 2'd2));
        assert (!(issue_ahead == 8'd0 && u_match.u_matcher.chain_done));
      end
      if (age >= 3'd3 && chain_waits && !(match_certain && issue_ahead != 8'd0)) begin
        assert ((s1_current && s1_ahead == issue_ahead && u_match.u_matcher.s1_kind == 2'd1
                 && u_match.u_matcher.s1_need_chain)
                || (s2_current && s2_ahead == issue_ahead && u_match.u_matcher.s2_kind == 2'd1
                    && u_match.u_matcher.s2_need_chain)
                || (issue_ahead == 8'd0 && head_later && u_match.u_matcher.need_chain));
      end
      // nothing runs ahead of a match position that waits for its block to open
      if (!block_open || u_match.u_matcher.got_literal
          || (u_match.u_matcher.head_done && (!u_match.u_matcher.need_chain || u_match.u_matcher.chain_done))) begin
        assert (!(prep_current && prep_ahead != 8'd0));
        assert (!(s1_current && s1_ahead != 8'd0));
        assert (!(s2_current && s2_ahead != 8'd0));
      end
      // the queue entry of a head request that asks for a chain request stays in place
      if (age >= 3'd2 && u_match.u_matcher.issue_chain && match_low <= 8'd252) begin
        assert (u_match.u_matcher.head_valid && u_match.u_matcher.chain_valid
                && issue_ahead <= 8'd3 && u_match.u_matcher.issue_seq[7:0] <= 8'd252);
        assert (8'(u_match.u_inserter.inserted_seq[7:0] - u_match.u_matcher.issue_seq[7:0]) inside {[8'd1:8'd24]});
      end
      // a literal request is the only request of its position
      if (u_match.u_matcher.s2_valid && u_match.u_matcher.s2_kind == 2'd0 && s2_current) begin
        assert (!(u_match.u_matcher.s1_valid && s1_ahead == s2_ahead));
        assert (!(u_match.u_matcher.prep_valid && prep_ahead == s2_ahead));
        assert (!(chain_waits && issue_ahead == s2_ahead));
      end
      if (u_match.u_matcher.s1_valid && u_match.u_matcher.s1_kind == 2'd0 && s1_current) begin
        assert (!(u_match.u_matcher.s2_valid && s2_ahead == s1_ahead));
        assert (!(u_match.u_matcher.prep_valid && prep_ahead == s1_ahead));
        assert (!(chain_waits && issue_ahead == s1_ahead));
      end
      if (u_match.u_matcher.prep_valid && u_match.u_matcher.prep_kind == 2'd0 && prep_current) begin
        assert (!(u_match.u_matcher.s2_valid && s2_ahead == prep_ahead));
        assert (!(u_match.u_matcher.s1_valid && s1_ahead == prep_ahead));
      end
      // an extension belongs to a candidate that is not done yet
      if (u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_offset != 6'd0) begin
        assert (u_match.u_matcher.s1_kind != 2'd0);
        assert (!(u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind == u_match.u_matcher.s1_kind));
        if (u_match.u_matcher.s1_kind == 2'd1) begin
          assert (!u_match.u_matcher.head_done);
        end else begin
          assert (head_later && u_match.u_matcher.need_chain && !u_match.u_matcher.chain_done);
        end
      end
      if (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_more) begin
        if (u_match.u_matcher.s2_kind == 2'd1) begin
          assert (!u_match.u_matcher.head_done);
        end else begin
          assert (head_later && u_match.u_matcher.need_chain && !u_match.u_matcher.chain_done);
        end
      end
      // a gathered result has no request left in flight
      if (u_match.u_matcher.got_literal) begin
        assert (!(u_match.u_matcher.prep_valid && prep_ahead == 8'd0));
        assert (!(u_match.u_matcher.s1_valid && s1_ahead == 8'd0));
        assert (!(u_match.u_matcher.s2_valid && s2_ahead == 8'd0));
      end
      if (u_match.u_matcher.head_done) begin
        assert (!(u_match.u_matcher.prep_valid && prep_ahead == 8'd0 && u_match.u_matcher.prep_kind != 2'd2));
        assert (!(u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_kind != 2'd2));
        assert (!(u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind != 2'd2));
      end
      if (u_match.u_matcher.chain_done) begin
        assert (!(u_match.u_matcher.prep_valid && prep_ahead == 8'd0 && u_match.u_matcher.prep_kind != 2'd1));
        assert (!(u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_kind != 2'd1));
        assert (!(u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind != 2'd1));
      end
      // nothing runs ahead into the next block
      assert (!prep_current || 9'(match_low) + 9'(prep_ahead) <= 9'd255);
      assert (!s1_current || 9'(match_low) + 9'(s1_ahead) <= 9'd255);
      assert (!s2_current || 9'(match_low) + 9'(s2_ahead) <= 9'd255);
      if (age >= 3'd3) begin
        assert (u_match.u_matcher.issue_seq[10:8] == match_seq[10:8]
                || u_match.u_matcher.issue_seq[7:0] == 8'd0);
      end
      // the requests in flight cover the positions from the match position up to the
      // issue pointer, one step apart
      if (age >= 3'd3 && !match_certain) begin
        if (s2_current) begin
          assert (s2_ahead == 8'd0 || (s2_ahead == 8'd1 && match_answered));
        end
        if (s1_first) begin
          assert (s2_current ? (8'(s1_ahead - s2_ahead) <= 8'd1)
                             : (s1_ahead == 8'd0 || (s1_ahead == 8'd1 && match_answered)));
        end
        if (prep_current) begin
          assert (s1_first ? (8'(prep_ahead - s1_ahead) <= 8'd1)
                           : s2_current ? (8'(prep_ahead - s2_ahead) <= 8'd1)
                                        : (prep_ahead == 8'd0 || (prep_ahead == 8'd1 && match_answered)));
        end
        assert (prep_current ? (8'(issue_ahead - prep_ahead) <= 8'd1)
                             : s1_first ? (8'(issue_ahead - s1_ahead) <= 8'd1)
                                        : s2_current ? (8'(issue_ahead - s2_ahead) <= 8'd1)
                                                     : (issue_ahead == 8'd0 || (issue_ahead == 8'd1 && match_answered)));
      end
      // once the issue pointer has passed the match position, its first request is on its way
      if (age >= 3'd3 && issue_ahead != 8'd0) begin
        assert (u_match.u_matcher.got_literal || head_later
                || (u_match.u_matcher.prep_valid && prep_ahead == 8'd0 && u_match.u_matcher.prep_kind != 2'd2)
                || (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind != 2'd2)
                || (u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_kind != 2'd2));
      end
      // requests for later positions come after the first request of the match position
      if (s2_current && s2_ahead != 8'd0) begin
        assert (u_match.u_matcher.got_literal || head_later);
      end
      if (s1_current && s1_ahead != 8'd0) begin
        assert (u_match.u_matcher.got_literal || head_later
                || (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind != 2'd2));
      end
      if (prep_current && prep_ahead != 8'd0) begin
        assert (u_match.u_matcher.got_literal || head_later
                || (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind != 2'd2)
                || (u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_kind != 2'd2));
      end
      // and a head request that asks for a chain request is followed by it
      if (head_later && u_match.u_matcher.need_chain && !u_match.u_matcher.chain_done) begin
        assert ((u_match.u_matcher.prep_valid && prep_ahead == 8'd0 && u_match.u_matcher.prep_kind == 2'd2)
                || (u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_kind == 2'd2)
                || (u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind == 2'd2)
                || (chain_waits && issue_ahead == 8'd0));
      end
      if (s1_current && u_match.u_matcher.s1_kind == 2'd1 && u_match.u_matcher.s1_need_chain
          && u_match.u_matcher.s1_offset == 6'd0 && !(match_certain && s1_ahead != 8'd0)) begin
        assert ((u_match.u_matcher.prep_valid && prep_ahead == s1_ahead && u_match.u_matcher.prep_kind == 2'd2)
                || (chain_waits && issue_ahead == s1_ahead));
      end
      if (s2_current && u_match.u_matcher.s2_kind == 2'd1 && u_match.u_matcher.s2_need_chain
          && u_match.u_matcher.s2_start && !(match_certain && s2_ahead != 8'd0)) begin
        assert ((u_match.u_matcher.prep_valid && prep_ahead == s2_ahead && u_match.u_matcher.prep_kind == 2'd2)
                || (u_match.u_matcher.s1_valid && s1_ahead == s2_ahead && u_match.u_matcher.s1_kind == 2'd2)
                || (chain_waits && issue_ahead == s2_ahead));
      end
      if (u_match.u_matcher.issue_chain) begin
        assert (u_match.u_matcher.prep_need_chain);
      end
      if (age >= 3'd3 && u_match.u_matcher.prep_valid && u_match.u_matcher.prep_kind == 2'd1
          && u_match.u_matcher.prep_need_chain) begin
        assert (u_match.u_matcher.issue_chain);
      end
      if (u_match.u_matcher.prep_valid && prep_ahead == 8'd0) begin
        assert (!u_match.u_matcher.got_literal && !u_match.u_matcher.chain_done);
        assert (!(u_match.u_matcher.s1_valid && s1_ahead == 8'd0 && u_match.u_matcher.s1_kind != 2'd1));
        assert (!(u_match.u_matcher.s2_valid && s2_ahead == 8'd0 && u_match.u_matcher.s2_kind != 2'd1));
        if (u_match.u_matcher.prep_kind != 2'd2) begin
          assert (!u_match.u_matcher.head_done);
          assert (!(u_match.u_matcher.s1_valid && s1_ahead == 8'd0));
          assert (!(u_match.u_matcher.s2_valid && s2_ahead == 8'd0));
        end
      end
    end
  end

  // Keep every compare within 35 bytes
  always_comb begin
    if (reset_n) begin
      assert (!u_match.u_matcher.prep_valid || u_match.u_matcher.prep_limit <= 6'd35);
      assert (!u_match.u_matcher.s1_valid || u_match.u_matcher.s1_limit <= 6'd35);
      assert (!u_match.u_matcher.s2_valid || u_match.u_matcher.s2_limit <= 6'd35);
      assert (!u_match.u_matcher.head_done || u_match.u_matcher.head_length <= 6'd35);
      assert (!u_match.u_matcher.chain_done || u_match.u_matcher.chain_length <= 6'd35);
    end
  end

  // Insertion ahead of the match position
  // A position is prepared only once it has been inserted, unless it lies in
  // the block's tail, and the inserter runs at most 16 positions ahead of the
  // match position.
  logic [10:0] insert_seq;
  logic [10:0] inserted_seq;
  logic [10:0] insert_ahead;
  logic [10:0] inserted_ahead;
  logic        match_tail;

  assign insert_seq = u_match.u_inserter.insert_seq;
  assign inserted_seq = u_match.u_inserter.inserted_seq;
  assign insert_ahead = insert_seq - match_seq;
  assign inserted_ahead = insert_seq - inserted_seq;
  assign match_tail = match_low > 8'd252;

  // Positions of the block's tail resolve without waiting for insertion
  logic [1:0] tail_steps;

  assign tail_steps = match_low > 8'd252 ? 2'(match_low - 8'd253) : (match_low == 8'd0 ? 2'd3 : 2'd0);

  // Insertion stages, with the positions that each holds
  logic [4:0]  stage_valid;
  logic [10:0] stage_seq [5];
  logic [2:0]  stages_valid;
  logic [2:0]  later_valid [5];
  logic [2:0]  earlier_valid [5];

  assign stage_valid = {u_match.u_inserter.stage5_valid, u_match.u_inserter.stage4_valid,
                        u_match.u_inserter.stage3_valid, u_match.u_inserter.stage2_valid,
                        u_match.u_inserter.stage1_valid};
  // The last three positions of a stream are skipped, not inserted
  logic       skip_pending = 1'b0;
  logic [1:0] skip_gap = 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skip_pending <= 1'b0;
    end else if (u_match.u_inserter.skip) begin
      skip_pending <= 1'b1;
      skip_gap <= 2'(8'd0 - insert_seq[7:0]);
    end else if (u_match.u_inserter.stage5_valid && u_match.u_inserter.stage5_seq[10:8] == insert_seq[10:8]) begin
      skip_pending <= 1'b0;
    end
  end

  assign stage_seq[0] = u_match.u_inserter.stage1_seq;
  assign stage_seq[1] = u_match.u_inserter.stage2_seq;
  assign stage_seq[2] = u_match.u_inserter.stage3_seq;
  assign stage_seq[3] = u_match.u_inserter.stage4_seq;
  assign stage_seq[4] = u_match.u_inserter.stage5_seq;

  always_comb begin
    stages_valid = 3'($countones(stage_valid));
    for (int k = 0; k < 5; k++) begin
      later_valid[k] = 3'd0;
      earlier_valid[k] = 3'd0;
      for (int j = 0; j < 5; j++) begin
        if (j > k && stage_valid[j]) later_valid[k] = later_valid[k] + 3'd1;
        if (j < k && stage_valid[j]) earlier_valid[k] = earlier_valid[k] + 3'd1;
      end
    end
  end

  always_comb begin
    if (reset_n) begin
      assert (inserted_ahead == 11'(stages_valid) + (skip_pending ? 11'(skip_gap) : 11'd0));
      assert (!skip_pending || skip_gap != 2'd0);
      assert (!skip_pending || (inserted_seq[10:8] != insert_seq[10:8] && insert_seq[7:0] <= 8'd5
                                && 9'(inserted_seq[7:0]) + 9'(skip_gap) <= 9'd256 && inserted_seq[7:0] >= 8'd248));
      for (int k = 0; k < 5; k++) begin
        if (stage_valid[k]) begin
          assert (11'(stage_seq[k] - inserted_seq) == 11'(later_valid[k])
                  + ((skip_pending && stage_seq[k][10:8] != inserted_seq[10:8]) ? 11'(skip_gap) : 11'd0));
          assert (!skip_pending || stage_seq[k][10:8] != inserted_seq[10:8] || 9'(stage_seq[k][7:0]) + 9'(skip_gap) <= 9'd255);
        end
      end
      assert (insert_ahead <= 11'd19 || insert_ahead >= 11'd2014 - 11'(tail_steps));
      assert (11'(inserted_seq - match_seq) <= 11'd16 || 11'(inserted_seq - match_seq) >= 11'd1990);
      for (int k = 0; k < 5; k++) begin
        assert (!stage_valid[k] || 11'(stage_seq[k] - match_seq) <= 11'd15 || 11'(stage_seq[k] - match_seq) >= 11'd1990);
      end
      assert (!prep_current || u_match.u_matcher.prep_position[7:0] > 8'd252
              || 8'(inserted_seq[7:0] - u_match.u_matcher.prep_position[7:0]) inside {[8'd1:8'd127]});
      assert (!s1_current || u_match.u_matcher.s1_position > 8'd252
              || 8'(inserted_seq[7:0] - u_match.u_matcher.s1_position) inside {[8'd1:8'd127]});
      assert (!s2_current || u_match.u_matcher.s2_position > 8'd252
              || 8'(inserted_seq[7:0] - u_match.u_matcher.s2_position) inside {[8'd1:8'd127]});
      assert (!(u_match.u_matcher.got_literal || u_match.u_matcher.head_done || u_match.u_matcher.chain_done)
              || match_tail || 8'(inserted_seq[7:0] - match_low) inside {[8'd1:8'd127]});
    end
  end

  // Words that the match position has passed and the inserter has reached
  // retire one a cycle, so two retire in a row only within four cycles of a
  // match token. Later, a retire is followed by another only after the match
  // position has moved into a new word.
  logic [7:0]  lag;
  logic [10:0] reach;

  assign lag = match_seq[10:3] - oldest_word;
  assign reach = insert_seq - {oldest_word, 3'd0};

  always_comb begin
    if (reset_n) begin
      assert (lag <= 8'd5);
      assert (reach <= 11'd40 || reach >= 11'd2040);
      if (lag >= 8'd2) begin
        case (age)
          3'd1: assert (reach <= 11'd27 || reach[10]);
          3'd2: assert (reach <= 11'd20 || reach[10]);
          3'd3: assert (reach <= 11'd13 || reach[10]);
          3'd4: assert (reach <= 11'd6 || reach[10]);
          default: assert (reach == 11'd0 || reach[10]);
        endcase
      end
      if (lag == 8'd1 && age >= 3'd5 && !reach[10] && reach >= 11'd7) begin
        assert (match_seq[2:0] == 3'd0);
      end
    end
  end

endmodule
