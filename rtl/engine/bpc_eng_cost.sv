// Engine table cost

module bpc_eng_cost (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tok_valid,
  input  logic [15:0] tok_data,
  input  logic        blk_end,
  input  logic [3:0]  table_enable,

  input  logic        even_cycle,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,

  output logic        choice_valid,
  output logic [2:0]  choice_mode,
  output logic [11:0] choice_length
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [2:0] MODE_RAW = 3'd4;
  localparam logic [11:0] RAW_LENGTH = 12'd2048;

  // Count matches outside the queue, since they need no table read
  logic       literal_in;
  logic       match_in;
  logic [6:0] match_count;

  assign literal_in = tok_valid && !tok_data[15];
  assign match_in = tok_valid && tok_data[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_count <= '0;
    end else if (blk_end) begin
      match_count <= {6'd0, match_in};
    end else begin
      match_count <= match_count + {6'd0, match_in};
    end
  end

  // Literal queue, with an end entry carrying the block's match count
  logic [8:0] queue [QUEUE_DEPTH];
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       head_end;
  logic       pop;
  logic [1:0] push_count;

  assign head_end = queue[head][8];
  assign pop = count != 4'd0 && (head_end || even_cycle);
  assign rd_en = pop && !head_end;
  assign rd_addr = queue[head][7:0];
  assign push_count = {1'b0, blk_end} + {1'b0, literal_in};

  always_ff @(posedge clk) begin
    if (blk_end) begin
      queue[tail] <= {2'b10, match_count};
      if (literal_in) begin
        queue[tail + 3'd1] <= {1'b0, tok_data[7:0]};
      end
    end else if (literal_in) begin
      queue[tail] <= {1'b0, tok_data[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + {2'd0, pop};
      tail <= tail + {1'b0, push_count};
      count <= count + {2'd0, push_count} - {3'd0, pop};
    end
  end

  // Read stage
  logic       read_valid;
  logic       read_end;
  logic [6:0] read_matches;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    read_end <= head_end;
    read_matches <= queue[head][6:0];
  end

  // Length stage
  logic       length_valid;
  logic       length_end;
  logic [6:0] length_matches;
  logic [3:0] code_length [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    length_end <= read_end;
    length_matches <= read_matches;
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
      for (int table_index = 0; table_index < 4; table_index++) begin
        total[table_index] <= cost[table_index] + {1'b0, length_matches, 4'd0};
      end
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
