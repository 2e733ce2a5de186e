// Candidate compare and token choice

module bpc_eng_matcher
  import bpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0][63:0] slot_data,
  input  logic [7:0]       oldest_word,
  input  logic [7:0]       fill_word,

  output logic [3:0]       queue_index,
  input  logic [24:0]      queue_entry,
  input  logic [10:0]      inserted_seq,

  output logic             history_read,
  output logic [5:0]       history_row_even,
  output logic [5:0]       history_row_odd,
  input  logic [63:0]      history_even,
  input  logic [63:0]      history_odd,

  input  logic             block_open,
  output logic             token_valid,
  output logic [15:0]      token_data,
  output logic             block_done,
  output logic [10:0]      match_seq
);

  localparam int WIDTH = COMPARE_BYTES;
  // A window of WIDTH bytes at any byte of a lookahead word spans this many words
  localparam int CURRENT_WORDS = (WIDTH + 14) / 8;
  localparam logic [5:0] MAX_LENGTH = 6'd35;
  localparam logic [5:0] MIN_LENGTH = 6'd4;
  localparam logic [7:0] LAST_START = 8'd252;

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_CHAIN = 2'd2;

  // Rows of the even and odd words that hold a byte and the byte 8 later
  function automatic logic [11:0] bank_rows(input logic [10:0] source);
    logic [6:0] word;
    word = source[9:3];
    return {word[6:1] + {5'd0, word[0]}, word[6:1]};
  endfunction

  // Whether a source word and the word after it are still in the lookahead.
  // A valid candidate lies at most 127 words behind the oldest lookahead word, so eight bits of word number suffice.
  function automatic logic [1:0] recent_words(input logic [10:0] source, input logic [7:0] oldest);
    logic [7:0] lag;
    lag = source[10:3] - oldest;
    return {lag == 8'hFF || (lag[7:3] == 5'd0 && lag[2:0] != 3'd7), lag[7:3] == 5'd0};
  endfunction

  // Queue entry fields
  logic        head_valid;
  logic [10:0] head_source;
  logic        chain_valid;
  logic [10:0] chain_source;
  logic        chain_nearer_entry;

  assign {chain_nearer_entry, chain_valid, chain_source, head_valid, head_source} = queue_entry;

  // Resolution outputs used by earlier stages
  logic        flush;
  logic        restart;
  logic [10:0] next_match_seq;

  // Extension request from the result stage
  logic        extend;
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [7:0]  s2_position;
  logic [10:0] s2_next_source;
  logic [10:0] s2_next_current;
  logic [5:0]  s2_next_offset;
  logic [5:0]  s2_limit;
  logic [9:0]  s2_distance;
  logic        s2_need_chain;
  logic        s2_chain_nearer;
  logic        s2_start;
  logic        s2_more;
  logic [5:0]  s2_length;
  logic [7:0]  s2_literal;

  // Prepared request
  logic [10:0] issue_seq;
  logic        issue_chain;
  logic        prep_valid;
  logic [1:0]  prep_kind;
  logic [10:0] prep_position;
  logic [10:0] prep_source;
  logic [5:0]  prep_limit;
  logic        prep_need_chain;
  logic        prep_chain_nearer;
  logic        issue_from_prep;

  logic [7:0]  issue_offset;
  logic        tail;
  logic [8:0]  remaining;
  logic [5:0]  limit;
  logic [10:0] last_byte;
  logic [7:0]  last_lag;
  logic        loaded;
  logic [7:0]  ready_lag;
  logic        ready;
  logic [7:0]  lead;
  logic        gate;
  logic        prep_load;
  logic        literal_only;
  logic [10:0] source;
  logic        advance;
  logic [10:0] issue_next;

  assign queue_index = issue_seq[3:0];
  assign issue_offset = issue_seq[7:0];
  assign tail = issue_offset > LAST_START;
  assign remaining = 9'd256 - {1'b0, issue_offset};
  assign limit = remaining > 9'(MAX_LENGTH) ? MAX_LENGTH : remaining[5:0];
  assign last_byte = issue_seq + {5'd0, limit} - 11'd1;
  assign last_lag = last_byte[10:3] - fill_word;
  assign loaded = last_lag[7];
  assign ready_lag = issue_seq[7:0] - inserted_seq[7:0];
  assign ready = tail || ready_lag[7];
  assign lead = issue_seq[7:0] - match_seq[7:0];

  // Run ahead of the match position only inside an open block.
  // Until the block opens, only the match position itself is prepared, because results for later positions would be dropped while it waits.
  assign gate = issue_seq[10:8] == match_seq[10:8] && lead < 8'd4 && (block_open || lead == 8'd0);
  assign prep_load = (!prep_valid || issue_from_prep) && !restart && gate && ready && loaded;

  assign literal_only = tail || !head_valid;
  assign source = issue_chain ? chain_source : head_source;
  assign advance = literal_only || issue_chain || !chain_valid;
  assign issue_next = issue_seq + 11'd1;

  // Restart the issue pointer in the cycle after a match, from the match position it has set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seq <= '0;
      issue_chain <= 1'b0;
      prep_valid <= 1'b0;
    end else if (restart) begin
      issue_seq <= match_seq;
      issue_chain <= 1'b0;
      prep_valid <= 1'b0;
    end else if (prep_load) begin
      if (advance) begin
        issue_seq <= issue_next;
      end
      issue_chain <= !advance;
      prep_valid <= 1'b1;
    end else if (issue_from_prep) begin
      prep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_load) begin
      prep_kind <= literal_only ? KIND_LITERAL : (issue_chain ? KIND_CHAIN : KIND_HEAD);
      prep_position <= issue_seq;
      prep_source <= source;
      prep_limit <= limit;
      prep_need_chain <= chain_valid;
      prep_chain_nearer <= chain_nearer_entry;
    end
  end

  // Issue: an extension of the current position goes ahead of the prepared request
  logic        request_valid;
  logic [1:0]  request_kind;
  logic [7:0]  request_position;
  logic [10:0] request_source;
  logic [10:0] request_current;
  logic [5:0]  request_offset;
  logic [5:0]  request_limit;
  logic        request_need_chain;
  logic        request_chain_nearer;
  logic [1:0]  request_recent;

  assign extend = s2_valid && s2_more && s2_position == match_seq[7:0];
  assign issue_from_prep = prep_valid && !extend;
  assign request_valid = extend || prep_valid;
  assign request_kind = extend ? s2_kind : prep_kind;
  assign request_position = extend ? s2_position : prep_position[7:0];
  assign request_source = extend ? s2_next_source : prep_source;
  assign request_current = extend ? s2_next_current : prep_position;
  assign request_offset = extend ? s2_next_offset : 6'd0;
  assign request_limit = extend ? s2_limit : prep_limit;
  assign request_need_chain = extend ? s2_need_chain : prep_need_chain;
  assign request_chain_nearer = extend ? s2_chain_nearer : prep_chain_nearer;
  assign request_recent = extend ? recent_words(s2_next_source, oldest_word) : recent_words(prep_source, oldest_word);

  assign history_read = request_valid && request_kind != KIND_LITERAL;
  assign {history_row_even, history_row_odd} = bank_rows(request_source);

  // Take each candidate word from the lookahead until it has been written to the history
  logic [2:0]                  source_slot;
  logic [2:0]                  current_slot;
  logic [64*CURRENT_WORDS-1:0] current_words;

  assign source_slot = request_source[5:3];
  assign current_slot = request_current[5:3];

  always_comb begin
    for (int word = 0; word < CURRENT_WORDS; word++) begin
      current_words[64*word +: 64] = slot_data[current_slot + 3'(word)];
    end
  end

  // Compare stage registers
  logic        s1_valid;
  logic        s1_clk;
  logic [1:0]  s1_kind;
  logic [7:0]  s1_position;
  logic [10:0] s1_source;
  logic [10:0] s1_current;
  logic [5:0]  s1_offset;
  logic [5:0]  s1_limit;
  logic        s1_need_chain;
  logic        s1_chain_nearer;
  logic        s1_recent_low;
  logic        s1_recent_high;
  logic [63:0] s1_recent_low_data;
  logic [63:0] s1_recent_high_data;
  logic [8*WIDTH-1:0] s1_current_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= request_valid;
    end
  end

  bpc_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (request_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind <= request_kind;
    s1_position <= request_position;
    s1_source <= request_source;
    s1_current <= request_current;
    s1_offset <= request_offset;
    s1_limit <= request_limit;
    s1_need_chain <= request_need_chain;
    s1_chain_nearer <= request_chain_nearer;
    {s1_recent_high, s1_recent_low} <= request_recent;
    s1_recent_low_data <= slot_data[source_slot];
    s1_recent_high_data <= slot_data[source_slot + 3'd1];
    s1_current_bytes <= (8*WIDTH)'(current_words >> {request_current[2:0], 3'd0});
  end

  // Compare
  logic [63:0]        stored_low;
  logic [63:0]        stored_high;
  logic [8*WIDTH-1:0] candidate_bytes;
  logic [4:0]         pair_bytes;
  logic [4:0]         step;
  logic [5:0]         span;
  logic [10:0]        distance;
  logic [WIDTH-1:0]   equal;
  logic [4:0]         run;
  logic               more;

  assign stored_low = s1_source[3] ? history_odd : history_even;
  assign stored_high = s1_source[3] ? history_even : history_odd;
  assign candidate_bytes = (8*WIDTH)'({s1_recent_high ? s1_recent_high_data : stored_high,
                                       s1_recent_low ? s1_recent_low_data : stored_low} >> {s1_source[2:0], 3'd0});
  assign span = s1_limit - s1_offset;
  assign distance = s1_current - s1_source;

  // Compare only the lanes that the word pair holds, at most 16 less the source's byte in its word.
  // Below a width of 10 the pair always holds them all.
  assign pair_bytes = 5'd16 - {2'd0, s1_source[2:0]};
  assign step = pair_bytes < 5'(WIDTH) ? pair_bytes : 5'(WIDTH);

  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      equal[index] = candidate_bytes[8*index +: 8] == s1_current_bytes[8*index +: 8]
                     && 6'(index) < span;
    end
    run = step;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (!equal[index] && 5'(index) < step) begin
        run = 5'(index);
      end
    end
  end

  assign more = s1_kind != KIND_LITERAL && run == step && s1_offset + {1'b0, step} < s1_limit;

  // Result stage registers
  logic        s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  bpc_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_position <= s1_position;
    s2_distance <= distance[9:0];
    s2_need_chain <= s1_need_chain;
    s2_chain_nearer <= s1_chain_nearer;
    s2_limit <= s1_limit;
    s2_start <= s1_offset == 6'd0;
    s2_literal <= s1_current_bytes[7:0];
    s2_more <= more;
    s2_length <= s1_offset + {1'b0, run};
    s2_next_source <= s1_source + {6'd0, step};
    s2_next_current <= s1_current + {6'd0, step};
    s2_next_offset <= s1_offset + {1'b0, step};
  end

  // Results gathered for the match position
  logic       got_literal;
  logic       head_done;
  logic [5:0] head_length;
  logic [9:0] head_distance_kept;
  logic       need_chain;
  logic       chain_nearer;
  logic       chain_done;
  logic [5:0] chain_length;
  logic [9:0] chain_distance_kept;
  logic [7:0] literal;

  logic       event_here;
  logic       head_event;
  logic       chain_event;
  logic       now_literal;
  logic       now_head_done;
  logic [5:0] now_head_length;
  logic [9:0] now_head_distance;
  logic       now_need_chain;
  logic       now_chain_nearer;
  logic       now_chain_done;
  logic [5:0] now_chain_length;
  logic [9:0] now_chain_distance;
  logic [7:0] now_literal_byte;
  logic       complete;
  logic       resolve;
  logic       chain_wins;
  logic [5:0] best_length;
  logic [9:0] best_distance;
  logic       is_match;
  logic [10:0] one_later;
  logic [10:0] event_later;
  logic [10:0] head_kept_later;
  logic [10:0] chain_kept_later;
  logic [10:0] head_later;
  logic [10:0] chain_later;
  logic        head_crosses;
  logic        chain_crosses;
  logic        crosses;

  // Results carry the low eight bits of their position, which is enough for the few positions in flight
  assign event_here = s2_valid && s2_position == match_seq[7:0];
  assign head_event = event_here && s2_kind == KIND_HEAD;
  assign chain_event = event_here && s2_kind == KIND_CHAIN;

  assign now_literal = got_literal || (event_here && s2_kind == KIND_LITERAL);
  assign now_head_done = head_done || (head_event && !s2_more);
  assign now_head_length = head_event ? s2_length : head_length;
  assign now_head_distance = head_event ? s2_distance : head_distance_kept;
  assign now_need_chain = head_event ? s2_need_chain : need_chain;
  assign now_chain_nearer = head_event ? s2_chain_nearer : chain_nearer;
  assign now_chain_done = chain_done || (chain_event && !s2_more);
  assign now_chain_length = chain_event ? s2_length : chain_length;
  assign now_chain_distance = chain_event ? s2_distance : chain_distance_kept;
  assign now_literal_byte = event_here && s2_start ? s2_literal : literal;

  assign complete = now_literal || (now_head_done && (!now_need_chain || now_chain_done));
  assign resolve = complete && block_open;

  // Prefer the head candidate unless the chain candidate is longer, or as long and nearer
  assign chain_wins = now_need_chain
                      && (now_chain_length > now_head_length
                          || (now_chain_length == now_head_length && now_chain_nearer));
  assign best_length = chain_wins ? now_chain_length : now_head_length;
  assign best_distance = chain_wins ? now_chain_distance : now_head_distance;
  assign is_match = !now_literal && best_length >= MIN_LENGTH;

  // Form the possible next positions from registers, ahead of the choice
  assign one_later = match_seq + 11'd1;
  assign event_later = match_seq + {5'd0, s2_length};
  assign head_kept_later = match_seq + {5'd0, head_length};
  assign chain_kept_later = match_seq + {5'd0, chain_length};
  assign head_later = head_event ? event_later : head_kept_later;
  assign chain_later = chain_event ? event_later : chain_kept_later;
  assign next_match_seq = !is_match ? one_later : (chain_wins ? chain_later : head_later);
  assign flush = resolve && is_match;

  // Detect the end of the block on bit 8 of each sum, since a step is shorter than a block
  assign head_crosses = head_later[8] != match_seq[8];
  assign chain_crosses = chain_later[8] != match_seq[8];
  assign crosses = !is_match ? match_seq[7:0] == 8'hFF : (chain_wins ? chain_crosses : head_crosses);
  assign block_done = resolve && crosses;

  assign token_valid = resolve;
  assign token_data = is_match ? {1'b1, 5'(best_length - MIN_LENGTH), best_distance}
                               : {8'd0, now_literal_byte};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_seq <= '0;
      got_literal <= 1'b0;
      head_done <= 1'b0;
      chain_done <= 1'b0;
    end else if (resolve) begin
      match_seq <= next_match_seq;
      got_literal <= 1'b0;
      head_done <= 1'b0;
      chain_done <= 1'b0;
    end else begin
      got_literal <= now_literal;
      head_done <= now_head_done;
      chain_done <= now_chain_done;
    end
  end

  always_ff @(posedge clk) begin
    head_length <= now_head_length;
    head_distance_kept <= now_head_distance;
    need_chain <= now_need_chain;
    chain_nearer <= now_chain_nearer;
    chain_length <= now_chain_length;
    chain_distance_kept <= now_chain_distance;
    literal <= now_literal_byte;
  end

endmodule
