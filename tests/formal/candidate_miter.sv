// Cost unit against its candidate capture mutant
module candidate_miter (
  (* gclk *) input logic formal_clock,
  input logic        rst_n,
  input logic [8:0]  available,
  input logic        complete,
  input logic [63:0] buf_rd_data,
  input logic [3:0]  table_enable,
  input logic        even_cycle,
  input logic [63:0] rd_data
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

  logic        buf_rd_en_original;
  logic        buf_rd_en_mutant;
  logic [6:0]  buf_rd_addr_original;
  logic [6:0]  buf_rd_addr_mutant;
  logic        block_costed_original;
  logic        block_costed_mutant;
  logic        rd_en_original;
  logic        rd_en_mutant;
  logic [7:0]  rd_addr_original;
  logic [7:0]  rd_addr_mutant;
  logic        choice_valid_original;
  logic        choice_valid_mutant;
  logic [2:0]  choice_mode_original;
  logic [2:0]  choice_mode_mutant;
  logic [11:0] choice_length_original;
  logic [11:0] choice_length_mutant;

  bpc_eng_cost u_original (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .available     (available),
    .complete      (complete),
    .buf_rd_en     (buf_rd_en_original),
    .buf_rd_addr   (buf_rd_addr_original),
    .buf_rd_data   (buf_rd_data),
    .block_costed  (block_costed_original),
    .table_enable  (table_enable),
    .even_cycle    (even_cycle),
    .rd_en         (rd_en_original),
    .rd_addr       (rd_addr_original),
    .rd_data       (rd_data),
    .choice_valid  (choice_valid_original),
    .choice_mode   (choice_mode_original),
    .choice_length (choice_length_original)
  );

  bpc_eng_cost_mutant u_mutant (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .available     (available),
    .complete      (complete),
    .buf_rd_en     (buf_rd_en_mutant),
    .buf_rd_addr   (buf_rd_addr_mutant),
    .buf_rd_data   (buf_rd_data),
    .block_costed  (block_costed_mutant),
    .table_enable  (table_enable),
    .even_cycle    (even_cycle),
    .rd_en         (rd_en_mutant),
    .rd_addr       (rd_addr_mutant),
    .rd_data       (rd_data),
    .choice_valid  (choice_valid_mutant),
    .choice_mode   (choice_mode_mutant),
    .choice_length (choice_length_mutant)
  );

  // Compare the outputs, the choice only while it is valid
  // The packer samples choice_mode and choice_length only with choice_valid.
  always_comb begin
    assert (buf_rd_en_original == buf_rd_en_mutant);
    assert (buf_rd_addr_original == buf_rd_addr_mutant);
    assert (block_costed_original == block_costed_mutant);
    assert (rd_en_original == rd_en_mutant);
    assert (rd_addr_original == rd_addr_mutant);
    assert (choice_valid_original == choice_valid_mutant);
    if (choice_valid_original) begin
      assert (choice_mode_original == choice_mode_mutant);
      assert (choice_length_original == choice_length_mutant);
    end
  end

endmodule
