// Engine input FIFO

module bpc_eng_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_first,
  output logic        in_ready,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_first,
  input  logic        word_take
);

  localparam int DEPTH = 16;

  logic        push;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic [64:0] entry [DEPTH];

  assign push = in_valid && in_ready;
  assign count_next = count + {4'd0, push} - {4'd0, word_take};

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, word_take};
      count <= count_next;
      in_ready <= accept && count_next < 5'(DEPTH);
    end
  end

  // Storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    bpc_clock_gate u_gate (
      .clk     (clk),
      .enable  ((push && write_pointer == 4'(index)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_first, in_data};
    end

    assign entry[index] = stored;
  end

  assign word_valid = count != 5'd0;
  assign {word_first, word_data} = entry[read_pointer];

  // Check that a beat taken with in_ready high is stored at the next edge
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(in_valid && in_ready)
    |-> write_pointer == $past(write_pointer) + 4'd1 && entry[$past(write_pointer)] == $past({in_first, in_data}));

endmodule
