// Engine token buffer

module bpc_eng_token_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tok_valid,
  input  logic [15:0] tok_data,
  input  logic        raw_valid,
  input  logic [4:0]  raw_index,
  input  logic [63:0] raw_data,
  input  logic        blk_end,
  output logic        buf_ready,

  output logic [8:0]  cost_available,
  output logic        cost_complete,
  input  logic        cost_rd_en,
  input  logic [6:0]  cost_rd_addr,
  output logic [63:0] cost_rd_data,
  input  logic        block_costed,

  output logic        block_ready,
  output logic [8:0]  block_tokens,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        block_release
);

  localparam int QUEUE_DEPTH = 4;

  logic       fill_select;
  logic       in_block;
  logic [8:0] fill_count;
  logic [8:0] token_count [2];
  logic [8:0] visible [2];
  logic [1:0] busy;
  logic [1:0] costed;
  logic       drain_select;
  logic       read_select;
  logic       cost_select;
  logic       cost_read_select;

  // Anything issued with blk_end already belongs to the next block
  logic       target;
  logic [8:0] token_index;

  assign target = fill_select ^ blk_end;
  assign token_index = blk_end ? 9'd0 : fill_count;

  // Fill side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      in_block <= 1'b0;
      fill_count <= '0;
    end else if (blk_end) begin
      fill_select <= !fill_select;
      in_block <= tok_valid || raw_valid;
      fill_count <= {8'd0, tok_valid};
    end else begin
      in_block <= in_block || tok_valid || raw_valid;
      fill_count <= fill_count + {8'd0, tok_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (blk_end) begin
      token_count[fill_select] <= fill_count;
    end
  end

  // Point at the buffer that the next block will take, even while one is filling
  assign buf_ready = !busy[fill_select ^ in_block];

  // Token word assembly
  // Tokens collect in one word that is written when the port is free, and must be written
  // only when a token of another word arrives, so tokens take at most one write in four.
  logic [63:0] assembly_data;
  logic        assembly_buffer;
  logic [5:0]  assembly_word;
  logic [8:0]  assembly_count;
  logic        assembly_dirty;
  logic [63:0] merged_data;
  logic        urgent;

  // Place the token lane by lane with constant selects. A variable-base part-select write becomes a
  // negative-offset select in the flattened netlist, and the simulator reads that as zeros.
  always_comb begin
    merged_data = assembly_data;
    for (int lane = 0; lane < 4; lane++) begin
      if (token_index[1:0] == 2'(lane)) begin
        merged_data[16 * lane +: 16] = tok_data;
      end
    end
  end

  assign urgent = tok_valid && assembly_dirty
                  && (assembly_buffer != target || assembly_word != token_index[7:2]);

  // Raw word queue
  // Four slots cover the raw words that fall due after one long match, because the head table
  // inserts at most one position a cycle and so paces the match position.
  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic                   slot_buffer [QUEUE_DEPTH];
  logic [4:0]             slot_index [QUEUE_DEPTH];
  logic [63:0]            slot_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_insert;
  logic [QUEUE_DEPTH-1:0] slot_remove;

  logic [1:0] queued_any;
  logic [1:0] queued_pick [2];
  logic [1:0] urgent_write;
  logic [1:0] queued_write;
  logic [1:0] merged_write;
  logic [1:0] held_write;
  logic [1:0] direct_write;

  // Urgent token word, then queued raw words, then the token word, then a new raw word
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      queued_any[buffer] = 1'b0;
      queued_pick[buffer] = '0;
      for (int slot = QUEUE_DEPTH - 1; slot >= 0; slot--) begin
        if (slot_valid[slot] && slot_buffer[slot] == 1'(buffer)) begin
          queued_any[buffer] = 1'b1;
          queued_pick[buffer] = slot[1:0];
        end
      end
      urgent_write[buffer] = urgent && assembly_buffer == 1'(buffer);
      queued_write[buffer] = !urgent_write[buffer] && queued_any[buffer];
      merged_write[buffer] = tok_valid && target == 1'(buffer) && !urgent_write[buffer] && !queued_any[buffer];
      held_write[buffer] = !tok_valid && assembly_dirty && assembly_buffer == 1'(buffer) && !queued_any[buffer];
      direct_write[buffer] = raw_valid && target == 1'(buffer) && !urgent_write[buffer] && !queued_any[buffer]
                             && !merged_write[buffer] && !held_write[buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_dirty <= 1'b0;
    end else if (tok_valid) begin
      assembly_dirty <= !merged_write[target];
    end else if (held_write[assembly_buffer]) begin
      assembly_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_valid) begin
      assembly_data <= merged_data;
      assembly_buffer <= target;
      assembly_word <= token_index[7:2];
      assembly_count <= token_index + 9'd1;
    end
  end

  // Tokens in each memory, for the cost side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visible[0] <= '0;
      visible[1] <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (urgent_write[buffer] || held_write[buffer]) begin
          visible[buffer] <= assembly_count;
        end else if (merged_write[buffer]) begin
          visible[buffer] <= token_index + 9'd1;
        end else if (block_release && drain_select == 1'(buffer)) begin
          visible[buffer] <= '0;
        end
      end
    end
  end

  // Queue a raw word that lost its port
  always_comb begin
    slot_insert = '0;
    if (raw_valid && !direct_write[target]) begin
      for (int slot = QUEUE_DEPTH - 1; slot >= 0; slot--) begin
        if (!slot_valid[slot]) begin
          slot_insert = '0;
          slot_insert[slot] = 1'b1;
        end
      end
    end
    slot_remove = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (queued_write[buffer]) begin
        slot_remove[queued_pick[buffer]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_remove) | slot_insert;
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic        slot_buffer_q;
    logic [4:0]  slot_index_q;
    logic [63:0] slot_data_q;

    bpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_insert[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_buffer_q <= target;
      slot_index_q <= raw_index;
      slot_data_q <= raw_data;
    end

    assign slot_buffer[slot] = slot_buffer_q;
    assign slot_index[slot] = slot_index_q;
    assign slot_data[slot] = slot_data_q;
  end

  // Buffer ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 2'b00;
      drain_select <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (blk_end && fill_select == 1'(buffer)) begin
          busy[buffer] <= 1'b1;
        end else if (block_release && drain_select == 1'(buffer)) begin
          busy[buffer] <= 1'b0;
        end
      end
      if (block_release) begin
        drain_select <= !drain_select;
      end
    end
  end

  // Cost pointer and the buffers already costed
  // A full buffer that is already costed belongs to the packer, so it offers the cost side nothing until it refills.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_select <= 1'b0;
      costed <= 2'b00;
    end else begin
      if (block_costed) begin
        cost_select <= !cost_select;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (block_costed && cost_select == 1'(buffer)) begin
          costed[buffer] <= 1'b1;
        end else if (block_release && drain_select == 1'(buffer)) begin
          costed[buffer] <= 1'b0;
        end
      end
    end
  end

  assign cost_available = costed[cost_select] ? 9'd0 : visible[cost_select];
  assign cost_complete = busy[cost_select] && !costed[cost_select] && visible[cost_select] == token_count[cost_select];

  // Buffer memories
  logic [63:0] memory_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic        wr_en;
    logic [6:0]  wr_addr;
    logic [63:0] wr_data;
    logic        cost_read;
    logic        memory_rd_en;
    logic [6:0]  memory_rd_addr;

    always_comb begin
      wr_en = urgent_write[buffer] || queued_write[buffer] || merged_write[buffer] || held_write[buffer]
              || direct_write[buffer];
      if (urgent_write[buffer] || held_write[buffer]) begin
        wr_addr = 7'd32 + {1'b0, assembly_word};
        wr_data = assembly_data;
      end else if (queued_write[buffer]) begin
        wr_addr = {2'd0, slot_index[queued_pick[buffer]]};
        wr_data = slot_data[queued_pick[buffer]];
      end else if (merged_write[buffer]) begin
        wr_addr = 7'd32 + {1'b0, token_index[7:2]};
        wr_data = merged_data;
      end else begin
        wr_addr = {2'd0, raw_index};
        wr_data = raw_data;
      end
    end

    // The cost side and the packer never read one buffer in the same cycle, as the packer drains only costed blocks.
    assign cost_read = cost_rd_en && cost_select == 1'(buffer);
    assign memory_rd_en = cost_read || (rd_en && drain_select == 1'(buffer));
    assign memory_rd_addr = cost_read ? cost_rd_addr : rd_addr;

    bpc_rf_128x64 u_memory (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (memory_rd_en),
      .rd_addr (memory_rd_addr),
      .rd_data (memory_data[buffer]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ('1)
    );
  end

  // Read data routing
  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_select <= drain_select;
    end
    if (cost_rd_en) begin
      cost_read_select <= cost_select;
    end
  end

  assign rd_data = memory_data[read_select];
  assign cost_rd_data = memory_data[cost_read_select];
  // Every token word is written before the cost side completes, so only raw words can still be on their way
  assign block_ready = busy[drain_select] && !queued_any[drain_select];
  assign block_tokens = token_count[drain_select];

endmodule
