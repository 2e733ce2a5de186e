// Candidate queue

module bpc_eng_cand_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [24:0] write_entry,

  input  logic [3:0]  read_index,
  output logic [24:0] read_entry
);

  logic [24:0] entry [16];

  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        entry_clk;
    logic [24:0] stored;

    bpc_clock_gate u_gate (
      .clk     (clk),
      .enable  ((write && write_index == 4'(index)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entry[index] = stored;
  end

  assign read_entry = entry[read_index];

endmodule
