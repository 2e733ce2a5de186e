// Match position against the lookahead fill
module match_lead_miter (
  (* gclk *) input logic formal_clock,
  input logic        rst_n,
  input logic        in_valid,
  input logic [63:0] in_data,
  input logic        in_first,
  input logic        in_last,
  input logic        buf_ready
);

  // Run the retire_pace miter, whose helpers bound the requests in flight
  retire_pace_miter u_pace (
    .formal_clock (formal_clock),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_first     (in_first),
    .in_last      (in_last),
    .buf_ready    (buf_ready)
  );

  logic        reset_n;
  logic [10:0] match_seq;
  logic [7:0]  oldest_word;
  logic [7:0]  fill_word;
  logic [10:0] fill_end;

  assign reset_n = u_pace.reset_n;
  assign match_seq = u_pace.u_match.u_matcher.match_seq;
  assign oldest_word = u_pace.u_match.u_lookahead.oldest_word;
  assign fill_word = u_pace.u_match.u_lookahead.fill_word;
  assign fill_end = {fill_word, 3'd0};

  // Check that the bytes before an end position are loaded
  // The window of 64 bytes is the most that the lookahead holds past the match position.
  function automatic logic loaded(input logic [10:0] end_seq, input logic [10:0] fill);
    return 11'(fill - end_seq) <= 11'd64;
  endfunction

  // The rule that need_high assumes
  logic [7:0] match_lag;

  assign match_lag = fill_word - match_seq[10:3];

  always_comb begin
    if (reset_n) begin
      assert (!match_lag[7]);
    end
  end

  // The lookahead holds at most eight words, and the match position never
  // passes the end of the loaded bytes
  always_comb begin
    if (reset_n) begin
      assert (8'(fill_word - oldest_word) <= 8'd8);
      assert (loaded(match_seq, fill_end));
    end
  end

  // Full positions of the requests in flight
  // The compare and result stages carry the low eight bits of the position
  // only. The full position is the current byte less the offset reached.
  logic        prep_valid;
  logic        s1_valid;
  logic        s2_valid;
  logic [10:0] prep_seq;
  logic [10:0] s1_seq;
  logic [10:0] s2_seq;

  assign prep_valid = u_pace.u_match.u_matcher.prep_valid;
  assign s1_valid = u_pace.u_match.u_matcher.s1_valid;
  assign s2_valid = u_pace.u_match.u_matcher.s2_valid;
  assign prep_seq = u_pace.u_match.u_matcher.prep_position;
  assign s1_seq = u_pace.u_match.u_matcher.s1_current - 11'(u_pace.u_match.u_matcher.s1_offset);
  assign s2_seq = u_pace.u_match.u_matcher.s2_next_current - 11'(u_pace.u_match.u_matcher.s2_next_offset);

  // Every request of the match position or the three after it was prepared
  // with all the bytes up to its limit loaded
  always_comb begin
    if (reset_n) begin
      assert (!s1_valid || s1_seq[7:0] == u_pace.u_match.u_matcher.s1_position);
      assert (!s2_valid || s2_seq[7:0] == u_pace.u_match.u_matcher.s2_position);
      if (u_pace.prep_current) begin
        assert (11'(prep_seq - match_seq) <= 11'd3);
        assert (loaded(prep_seq + 11'(u_pace.u_match.u_matcher.prep_limit), fill_end));
      end
      if (u_pace.s1_current) begin
        assert (11'(s1_seq - match_seq) <= 11'd3);
        assert (loaded(s1_seq + 11'(u_pace.u_match.u_matcher.s1_limit), fill_end));
      end
      if (u_pace.s2_current) begin
        assert (11'(s2_seq - match_seq) <= 11'd3);
        assert (loaded(s2_seq + 11'(u_pace.u_match.u_matcher.s2_limit), fill_end));
      end
    end
  end

  // Results gathered for the match position cover loaded bytes only
  always_comb begin
    if (reset_n) begin
      if (u_pace.u_match.u_matcher.got_literal) begin
        assert (loaded(match_seq + 11'd1, fill_end));
      end
      if (u_pace.u_match.u_matcher.head_done) begin
        assert (loaded(match_seq + 11'd1, fill_end));
        assert (loaded(match_seq + 11'(u_pace.u_match.u_matcher.head_length), fill_end));
      end
      if (u_pace.u_match.u_matcher.chain_done) begin
        assert (loaded(match_seq + 11'd1, fill_end));
        assert (loaded(match_seq + 11'(u_pace.u_match.u_matcher.chain_length), fill_end));
      end
    end
  end

endmodule
