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
  logic [1:0] busy;
  logic       drain_select;
  logic       read_select;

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

  // Raw word queue
  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic                   slot_buffer [QUEUE_DEPTH];
  logic [4:0]             slot_index [QUEUE_DEPTH];
  logic [63:0]            slot_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_insert;
  logic [QUEUE_DEPTH-1:0] slot_remove;

  logic [1:0] token_write;
  logic [1:0] queued_write;
  logic [1:0] direct_write;
  logic [1:0] queued_any;
  logic [1:0] queued_pick [2];

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      token_write[buffer] = tok_valid && target == 1'(buffer);
      queued_any[buffer] = 1'b0;
      queued_pick[buffer] = '0;
      for (int slot = QUEUE_DEPTH - 1; slot >= 0; slot--) begin
        if (slot_valid[slot] && slot_buffer[slot] == 1'(buffer)) begin
          queued_any[buffer] = 1'b1;
          queued_pick[buffer] = slot[1:0];
        end
      end
      queued_write[buffer] = !token_write[buffer] && queued_any[buffer];
      direct_write[buffer] = raw_valid && target == 1'(buffer) && !token_write[buffer] && !queued_any[buffer];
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
    logic slot_clk;

    bpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_insert[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_buffer[slot] <= target;
      slot_index[slot] <= raw_index;
      slot_data[slot] <= raw_data;
    end
  end

  // Buffer memories
  logic [63:0] memory_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic        wr_en;
    logic [6:0]  wr_addr;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;

    // Tokens first, then queued raw words, then a raw word passing straight through
    always_comb begin
      wr_en = token_write[buffer] || queued_write[buffer] || direct_write[buffer];
      if (token_write[buffer]) begin
        wr_addr = 7'd32 + {1'b0, token_index[7:2]};
        wr_data = {4{tok_data}};
        wr_mask = 64'hffff << {token_index[1:0], 4'd0};
      end else if (queued_write[buffer]) begin
        wr_addr = {2'd0, slot_index[queued_pick[buffer]]};
        wr_data = slot_data[queued_pick[buffer]];
        wr_mask = '1;
      end else begin
        wr_addr = {2'd0, raw_index};
        wr_data = raw_data;
        wr_mask = '1;
      end
    end

    bpc_rf_128x64 u_memory (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (rd_en && drain_select == 1'(buffer)),
      .rd_addr (rd_addr),
      .rd_data (memory_data[buffer]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );
  end

  // Drain side
  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_select <= drain_select;
    end
  end

  assign rd_data = memory_data[read_select];
  assign block_ready = busy[drain_select] && !queued_any[drain_select];
  assign block_tokens = token_count[drain_select];

endmodule
