// Plane engine

module bpc_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  output logic        in_ready,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  // Register both resets at the boundary
  logic core_reset_n;
  logic ring_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Match side
  logic        tok_valid;
  logic [15:0] tok_data;
  logic        raw_valid;
  logic [4:0]  raw_index;
  logic [63:0] raw_data;
  logic        blk_end;
  logic        buf_ready;

  bpc_eng_match u_match (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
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

  // Ring node
  logic [3:0]  table_enable;
  logic        tbl_wr_valid;
  logic [7:0]  tbl_wr_addr;
  logic [63:0] tbl_wr_data;

  bpc_eng_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .table_enable   (table_enable),
    .tbl_wr_valid   (tbl_wr_valid),
    .tbl_wr_addr    (tbl_wr_addr),
    .tbl_wr_data    (tbl_wr_data)
  );

  // Token buffer
  logic [8:0]  cost_available;
  logic        cost_complete;
  logic        cost_buf_rd_en;
  logic [6:0]  cost_buf_rd_addr;
  logic [63:0] cost_buf_rd_data;
  logic        block_costed;
  logic        block_ready;
  logic [8:0]  block_tokens;
  logic        buf_rd_en;
  logic [6:0]  buf_rd_addr;
  logic [63:0] buf_rd_data;
  logic        block_release;

  bpc_eng_token_buffer u_token_buffer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .tok_valid      (tok_valid),
    .tok_data       (tok_data),
    .raw_valid      (raw_valid),
    .raw_index      (raw_index),
    .raw_data       (raw_data),
    .blk_end        (blk_end),
    .buf_ready      (buf_ready),
    .cost_available (cost_available),
    .cost_complete  (cost_complete),
    .cost_rd_en     (cost_buf_rd_en),
    .cost_rd_addr   (cost_buf_rd_addr),
    .cost_rd_data   (cost_buf_rd_data),
    .block_costed   (block_costed),
    .block_ready    (block_ready),
    .block_tokens   (block_tokens),
    .rd_en          (buf_rd_en),
    .rd_addr        (buf_rd_addr),
    .rd_data        (buf_rd_data),
    .block_release  (block_release)
  );

  // Code table
  logic        even_cycle;
  logic        cost_rd_en;
  logic [7:0]  cost_rd_addr;
  logic        pack_rd_en;
  logic [7:0]  pack_rd_addr;
  logic [63:0] table_data;

  bpc_eng_code_table u_code_table (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .even_cycle   (even_cycle),
    .cost_rd_en   (cost_rd_en),
    .cost_rd_addr (cost_rd_addr),
    .pack_rd_en   (pack_rd_en),
    .pack_rd_addr (pack_rd_addr),
    .rd_data      (table_data),
    .tbl_wr_valid (tbl_wr_valid),
    .tbl_wr_addr  (tbl_wr_addr),
    .tbl_wr_data  (tbl_wr_data)
  );

  // Cost
  logic        choice_valid;
  logic [2:0]  choice_mode;
  logic [11:0] choice_length;

  bpc_eng_cost u_cost (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .available     (cost_available),
    .complete      (cost_complete),
    .buf_rd_en     (cost_buf_rd_en),
    .buf_rd_addr   (cost_buf_rd_addr),
    .buf_rd_data   (cost_buf_rd_data),
    .block_costed  (block_costed),
    .table_enable  (table_enable),
    .even_cycle    (even_cycle),
    .rd_en         (cost_rd_en),
    .rd_addr       (cost_rd_addr),
    .rd_data       (table_data),
    .choice_valid  (choice_valid),
    .choice_mode   (choice_mode),
    .choice_length (choice_length)
  );

  // Packer
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        tx_room;

  bpc_eng_packer u_packer (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .choice_valid  (choice_valid),
    .choice_mode   (choice_mode),
    .choice_length (choice_length),
    .block_ready   (block_ready),
    .block_tokens  (block_tokens),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .block_release (block_release),
    .even_cycle    (even_cycle),
    .tbl_rd_en     (pack_rd_en),
    .tbl_rd_addr   (pack_rd_addr),
    .tbl_rd_data   (table_data),
    .tx_room       (tx_room),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last)
  );

  // Link transmitter
  bpc_eng_link_tx u_link_tx (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .room       (tx_room),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_ready  (out_ready)
  );

endmodule
