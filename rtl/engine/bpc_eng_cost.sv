// Engine table cost

module bpc_eng_cost (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [8:0]  available,
  input  logic        complete,
  output logic        buf_rd_en,
  output logic [6:0]  buf_rd_addr,
  input  logic [63:0] buf_rd_data,
  output logic        block_costed,

  input  logic [3:0]  table_enable,
  input  logic        even_cycle,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,

  output logic        choice_valid,
  output logic [2:0]  choice_mode,
  output logic [11:0] choice_length
);

  localparam logic [2:0] MODE_RAW = 3'd4;
  localparam logic [11:0] RAW_LENGTH = 12'd2048;

  // Tokens come back out of the token buffer, so a burst from the match side waits there
  logic        token_valid;
  logic [15:0] token;
  logic        token_take;
  logic        drained;
  logic [5:0]  read_word;

  bpc_eng_token_reader u_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (block_costed),
    .active      (1'b1),
    .available   (available),
    .complete    (complete),
    .rd_en       (buf_rd_en),
    .rd_word     (read_word),
    .rd_data     (buf_rd_data),
    .fetch_done  (),
    .token_valid (token_valid),
    .token       (token),
    .token_last  (),
    .token_take  (token_take),
    .drained     (drained)
  );

  assign buf_rd_addr = 7'd32 + {1'b0, read_word};

  // Literals on the even slots, matches at once, then one end entry behind the last token
  assign token_take = token_valid && (token[15] || even_cycle);
  assign block_costed = drained;
  assign rd_en = token_take && !token[15];
  assign rd_addr = token[7:0];

  // Read stage
  logic read_valid;
  logic read_match;
  logic read_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= token_take || block_costed;
    end
  end

  always_ff @(posedge clk) begin
    read_match <= token[15];
    read_end <= block_costed;
  end

  // Length stage
  logic       length_valid;
  logic       length_match;
  logic       length_end;
  logic [3:0] code_length [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    length_match <= read_match;
    length_end <= read_end;
    for (int table_index = 0; table_index < 4; table_index++) begin
      code_length[table_index] <= rd_data[16 * table_index + 12 +: 4];
    end
  end

  // Accumulate, and close the block at its end entry
  // A usable table stays below 3,328 bits, so a 12-bit sum can only wrap for a table already ruled out.
  logic [11:0] cost [4];
  logic [3:0]  usable;
  logic        total_valid;
  logic [11:0] total [4];
  logic [3:0]  candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int table_index = 0; table_index < 4; table_index++) begin
        cost[table_index] <= '0;
      end
      usable <= '1;
      total_valid <= 1'b0;
    end else begin
      total_valid <= length_valid && length_end;
      if (length_valid && length_end) begin
        for (int table_index = 0; table_index < 4; table_index++) begin
          cost[table_index] <= '0;
        end
        usable <= '1;
      end else if (length_valid && length_match) begin
        for (int table_index = 0; table_index < 4; table_index++) begin
          cost[table_index] <= cost[table_index] + 12'd16;
        end
      end else if (length_valid) begin
        for (int table_index = 0; table_index < 4; table_index++) begin
          cost[table_index] <= cost[table_index] + 12'd1 + {8'd0, code_length[table_index]};
          if (code_length[table_index] == 4'd0 || code_length[table_index] > 4'd12) begin
            usable[table_index] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (length_valid && length_end) begin
      total <= cost;
      candidate <= usable & table_enable;
    end
  end

  // Pick within each pair, lower index on a tie
  logic [3:0]  eligible;
  logic        pair_valid [2];
  logic        pair_pick [2];
  logic [11:0] pair_cost [2];
  logic        pair_stage_valid;

  always_comb begin
    for (int table_index = 0; table_index < 4; table_index++) begin
      eligible[table_index] = candidate[table_index] && !total[table_index][11];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_stage_valid <= 1'b0;
    end else begin
      pair_stage_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_valid[pair] <= eligible[2 * pair] || eligible[2 * pair + 1];
      if (eligible[2 * pair] && (!eligible[2 * pair + 1] || total[2 * pair] <= total[2 * pair + 1])) begin
        pair_pick[pair] <= 1'b0;
        pair_cost[pair] <= total[2 * pair];
      end else begin
        pair_pick[pair] <= 1'b1;
        pair_cost[pair] <= total[2 * pair + 1];
      end
    end
  end

  // Final choice, raw when no table qualifies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= pair_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid[0] && (!pair_valid[1] || pair_cost[0] <= pair_cost[1])) begin
      choice_mode <= {2'b00, pair_pick[0]};
      choice_length <= pair_cost[0];
    end else if (pair_valid[1]) begin
      choice_mode <= {2'b01, pair_pick[1]};
      choice_length <= pair_cost[1];
    end else begin
      choice_mode <= MODE_RAW;
      choice_length <= RAW_LENGTH;
    end
  end

endmodule
