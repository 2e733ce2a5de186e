// Engine packer

module bpc_eng_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        choice_valid,
  input  logic [2:0]  choice_mode,
  input  logic [11:0] choice_length,

  input  logic        block_ready,
  input  logic [8:0]  block_tokens,
  output logic        buf_rd_en,
  output logic [6:0]  buf_rd_addr,
  input  logic [63:0] buf_rd_data,
  output logic        block_release,

  input  logic        even_cycle,
  output logic        tbl_rd_en,
  output logic [7:0]  tbl_rd_addr,
  input  logic [63:0] tbl_rd_data,

  input  logic        tx_room,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last
);

  typedef enum logic [1:0] {
    IDLE,
    RAW,
    CODED
  } state_t;

  localparam logic [2:0] MODE_RAW = 3'd4;

  state_t state;
  logic   start;
  logic   done;

  // Choice queue, two blocks deep
  logic [1:0]  choice_held;
  logic [14:0] choice_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_held <= 2'b00;
    end else begin
      case ({start, choice_valid})
        2'b01: begin
          if (choice_held[0]) begin
            choice_held[1] <= 1'b1;
          end else begin
            choice_held[0] <= 1'b1;
          end
        end
        2'b10: begin
          choice_held <= {1'b0, choice_held[1]};
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case ({start, choice_valid})
      2'b01: begin
        if (choice_held[0]) begin
          choice_slot[1] <= {choice_mode, choice_length};
        end else begin
          choice_slot[0] <= {choice_mode, choice_length};
        end
      end
      2'b10: begin
        choice_slot[0] <= choice_slot[1];
      end
      2'b11: begin
        if (choice_held[1]) begin
          choice_slot[0] <= choice_slot[1];
          choice_slot[1] <= {choice_mode, choice_length};
        end else begin
          choice_slot[0] <= {choice_mode, choice_length};
        end
      end
      default: begin
      end
    endcase
  end

  // Block start
  logic [2:0]  mode;
  logic [8:0]  token_total;
  logic [6:0]  read_limit;
  logic [63:0] descriptor;

  assign start = state == IDLE && choice_held[0] && block_ready && tx_room;
  assign descriptor = {49'd0, choice_slot[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= choice_slot[0][14:12] == MODE_RAW ? RAW : CODED;
    end else if (done) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mode <= choice_slot[0][14:12];
      token_total <= block_tokens;
      if (choice_slot[0][14:12] == MODE_RAW) begin
        read_limit <= 7'd32;
      end else begin
        read_limit <= 7'({1'b0, block_tokens} + 10'd3 >> 2);
      end
    end
  end

  // Buffer reads, raw words or token words
  logic [6:0] read_count;
  logic       read_pending;
  logic       read_final;
  logic       read_final_pending;
  logic       cur_valid;
  logic       next_valid;
  logic       fetch_open;
  logic       raw_push;

  assign read_final = read_count + 7'd1 == read_limit;
  assign fetch_open = {1'b0, cur_valid} + {1'b0, next_valid} + {1'b0, read_pending} < 2'd2;

  always_comb begin
    buf_rd_en = 1'b0;
    buf_rd_addr = {1'b0, read_count[5:0]};
    if (state == RAW) begin
      buf_rd_en = tx_room && read_count != read_limit;
    end else if (state == CODED) begin
      buf_rd_en = fetch_open && read_count != read_limit;
      buf_rd_addr = 7'd32 + {1'b0, read_count[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      read_pending <= 1'b0;
      read_final_pending <= 1'b0;
    end else begin
      if (start) begin
        read_count <= '0;
      end else if (buf_rd_en) begin
        read_count <= read_count + 7'd1;
      end
      read_pending <= buf_rd_en;
      read_final_pending <= buf_rd_en && read_final;
    end
  end

  // Free the buffer once its last word is out of the memory
  assign block_release = read_pending && read_final_pending;
  assign raw_push = state == RAW && read_pending;

  // Token words
  logic [63:0] cur_word;
  logic [63:0] next_word;
  logic [1:0]  lane;
  logic [8:0]  issue_count;
  logic [15:0] token;
  logic        token_match;
  logic        last_token;
  logic        issue;
  logic        cur_pop;
  logic        arrival;
  logic        cur_load;
  logic        next_load;

  assign token = cur_word[16 * lane +: 16];
  assign token_match = token[15];
  assign last_token = issue_count + 9'd1 == token_total;
  assign issue = state == CODED && cur_valid && tx_room && (token_match || !even_cycle);
  assign cur_pop = issue && (lane == 2'd3 || last_token);
  assign arrival = state == CODED && read_pending;
  assign cur_load = (arrival && (!cur_valid || (cur_pop && !next_valid))) || (cur_pop && next_valid);
  assign next_load = arrival && cur_valid && !(cur_pop && !next_valid);

  assign tbl_rd_en = issue && !token_match;
  assign tbl_rd_addr = token[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      lane <= '0;
      issue_count <= '0;
    end else if (start) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      lane <= '0;
      issue_count <= '0;
    end else begin
      cur_valid <= (cur_valid && !cur_pop) || cur_load;
      next_valid <= (next_valid && !cur_pop) || next_load;
      if (issue) begin
        lane <= lane + 2'd1;
        issue_count <= issue_count + 9'd1;
      end
    end
  end

  logic cur_clk;
  logic next_clk;

  bpc_clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (cur_load),
    .scan_en (scan_en),
    .gclk    (cur_clk)
  );

  bpc_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_word <= (cur_pop && next_valid) ? next_word : buf_rd_data;
  end

  always_ff @(posedge next_clk) begin
    next_word <= buf_rd_data;
  end

  // Code stage
  logic        code_valid;
  logic        code_match;
  logic        code_last;
  logic [15:0] code_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    code_match <= token_match;
    code_last <= last_token;
    code_token <= token;
  end

  logic [15:0] entry;
  logic [3:0]  code_length;
  logic [11:0] code_mask;
  logic        bits_valid;
  logic        bits_last;
  logic [15:0] bits;
  logic [4:0]  bits_length;

  assign entry = tbl_rd_data[16 * mode[1:0] +: 16];
  assign code_length = entry[15:12];
  assign code_mask = (12'd1 << code_length) - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= code_valid;
    end
  end

  // Literal is a 0 flag and the code, match a 1 flag, length - 4 and distance
  always_ff @(posedge clk) begin
    bits_last <= code_last;
    if (code_match) begin
      bits <= {code_token[9:0], code_token[14:10], 1'b1};
      bits_length <= 5'd16;
    end else begin
      bits <= {3'd0, entry[11:0] & code_mask, 1'b0};
      bits_length <= {1'b0, code_length} + 5'd1;
    end
  end

  // Append stage
  logic [63:0] accumulator;
  logic [5:0]  fill;
  logic [79:0] wide;
  logic [6:0]  total;
  logic        full_word;
  logic        append_push;
  logic        append_last;
  logic        flush_pending;
  logic        accumulator_clk;

  assign wide = {16'd0, accumulator} | ({64'd0, bits} << fill);
  assign total = {1'b0, fill} + {2'd0, bits_length};
  assign full_word = total[6];
  assign append_push = bits_valid && (full_word || bits_last);
  assign append_last = bits_valid && bits_last && (!full_word || total[5:0] == 6'd0);
  assign done = (state == RAW && block_release) || append_last || flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= bits_valid && bits_last && full_word && total[5:0] != 6'd0;
      if (append_last || flush_pending) begin
        fill <= '0;
      end else if (bits_valid) begin
        fill <= total[5:0];
      end
    end
  end

  bpc_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (bits_valid || flush_pending || !rst_n),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!rst_n || append_last || flush_pending) begin
      accumulator <= '0;
    end else if (full_word) begin
      accumulator <= {48'd0, wide[79:64]};
    end else begin
      accumulator <= wide[63:0];
    end
  end

  // Output words, one source at a time
  logic        push_valid;
  logic [63:0] push_data;
  logic        push_last;
  logic        word_clk;

  // The append and the flush never meet, so the data select waits on no adder.
  always_comb begin
    push_valid = 1'b0;
    push_data = wide[63:0];
    push_last = 1'b0;
    if (start) begin
      push_valid = 1'b1;
      push_data = descriptor;
    end else if (raw_push) begin
      push_valid = 1'b1;
      push_data = buf_rd_data;
      push_last = read_final_pending;
    end else if (flush_pending) begin
      push_valid = 1'b1;
      push_data = accumulator;
      push_last = 1'b1;
    end else if (append_push) begin
      push_valid = 1'b1;
      push_last = append_last;
    end
  end

  // Register the word, so the transmitter is written from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= push_valid;
    end
  end

  bpc_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (push_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= push_data;
    word_last <= push_last;
  end

endmodule
