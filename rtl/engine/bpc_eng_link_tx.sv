// Engine link transmitter

module bpc_eng_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        room,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  localparam int DEPTH = 8;

  logic [64:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        load_output;

  // Leave room for the five words that can be in flight behind a grant
  assign room = count < 4'd3;

  assign load_output = (count != 4'd0) && (!out_valid || out_ready);

  // FIFO entries
  // Each entry is a register of its own block, so that every reader of the
  // design sees one driver for each array element.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_word;

    bpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (word_valid && write_pointer == index),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {word_last, word_data};
    end

    assign entry[index] = entry_word;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, word_valid} - {3'd0, load_output};
    end
  end

  // Output register
  logic output_clk;

  bpc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (load_output),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_last, out_data} <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
