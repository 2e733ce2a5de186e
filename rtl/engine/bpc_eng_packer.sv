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
  logic [1:0]  code_table;
  logic [8:0]  token_total;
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
      code_table <= choice_slot[0][13:12];
      token_total <= block_tokens;
    end
  end

  // Raw words
  logic [5:0] raw_count;
  logic       raw_rd_en;
  logic       raw_pending;
  logic       raw_final_pending;
  logic       raw_push;

  assign raw_rd_en = state == RAW && tx_room && !raw_count[5];
  assign raw_push = raw_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_count <= '0;
      raw_pending <= 1'b0;
      raw_final_pending <= 1'b0;
    end else begin
      if (start) begin
        raw_count <= '0;
      end else if (raw_rd_en) begin
        raw_count <= raw_count + 6'd1;
      end
      raw_pending <= raw_rd_en;
      raw_final_pending <= raw_rd_en && raw_count == 6'd31;
    end
  end

  // Token words
  logic        token_valid;
  logic [15:0] token;
  logic        token_match;
  logic        last_token;
  logic        issue;
  logic        token_rd_en;
  logic [5:0]  token_word;
  logic        fetch_done;

  bpc_eng_token_reader u_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (start),
    .active      (state == CODED),
    .available   (token_total),
    .complete    (1'b1),
    .rd_en       (token_rd_en),
    .rd_word     (token_word),
    .rd_data     (buf_rd_data),
    .fetch_done  (fetch_done),
    .token_valid (token_valid),
    .token       (token),
    .token_last  (last_token),
    .token_take  (issue),
    .drained     ()
  );

  assign token_match = token[15];
  assign issue = token_valid && tx_room && (token_match || !even_cycle);
  assign buf_rd_en = raw_rd_en || token_rd_en;
  assign buf_rd_addr = raw_rd_en ? {2'd0, raw_count[4:0]} : 7'd32 + {1'b0, token_word};

  // Free the buffer once its last word is out of the memory
  assign block_release = (raw_pending && raw_final_pending) || fetch_done;

  assign tbl_rd_en = issue && !token_match;
  assign tbl_rd_addr = token[7:0];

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

  assign entry = tbl_rd_data[16 * code_table +: 16];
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
  assign done = (raw_pending && raw_final_pending) || append_last || flush_pending;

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
      push_last = raw_final_pending;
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
