// Scan shift testbench
`timescale 1ns / 1ps

module bpc_scan_tb;

  // Chains of the level under test, with those on ring_clk marked
`ifdef SCAN_SLICE
  localparam int CHAINS = 20;
  localparam logic [CHAINS-1:0] RING_CHAINS = 20'h88888;
`else
  localparam int CHAINS = 4;
  localparam logic [CHAINS-1:0] RING_CHAINS = 4'h8;
`endif

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 8192;

  // A delay found with fewer matching bits than this is not trusted
  localparam int MIN_MATCHES = 64;

  // Clocks start high, so that every chain sees a falling edge, and its first bit, before it shifts
  logic clk = 1'b1;
  logic ring_clk = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Level under test, held in shift with every functional input low
`ifdef SCAN_SLICE
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;

  bpc_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .s_axis_tdata(128'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  logic in_ready;
  logic out_valid;
  logic [63:0] out_data;
  logic out_last;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  bpc_engine dut (
    .clk(clk),
    .rst_n(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_data(64'h0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );
`endif

  // Shift clocks, the ring clock a quarter period late
  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(SHIFT_PERIOD_NS / 4.0);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Expected length and polarity of each chain
  int cycles = 1024;
  int expected_length [CHAINS];
  bit expected_invert [CHAINS];

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES)
      cycles = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = 0;
      expected_invert[chain] = 1'b0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert[chain]));
    end
  end

  // Drive a pseudo-random pattern into every chain and record what leaves it
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int shifted [CHAINS];
  bit chain_done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic chain_clk;
    logic [31:0] state;

    assign chain_clk = RING_CHAINS[chain] ? ring_clk : clk;

    initial begin
      state = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101);
      shifted[chain] = 0;
      chain_done[chain] = 1'b0;
    end

    // Sample and drive on the falling edge, away from the shift edge
    always @(negedge chain_clk) begin
      if (!chain_done[chain]) begin
        if (shifted[chain] > 0)
          seen[chain][shifted[chain] - 1] = scan_out[chain];
        if (shifted[chain] == cycles) begin
          chain_done[chain] = 1'b1;
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          scan_in[chain] = state[0];
          sent[chain][shifted[chain]] = state[0];
          shifted[chain]++;
        end
      end
    end
  end

  // Find the delay after which scan_out repeats scan_in, or -1
  function automatic int find_delay(int chain, bit invert);
    for (int delay = 1; delay <= cycles - MIN_MATCHES; delay++) begin
      bit match;
      match = 1'b1;
      for (int index = delay; index <= cycles - 1 && match; index++) begin
        if (seen[chain][index - 1] !== (sent[chain][index - delay] ^ invert))
          match = 1'b0;
      end
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // Report each chain and the verdict
  initial begin
    int failures;
    int delay;
    int other_delay;
    bit all_done;

    failures = 0;
    $display("scan: shifting %0d chains for %0d cycles at %0.1f ns", CHAINS, cycles, SHIFT_PERIOD_NS);
    do begin
      #(SHIFT_PERIOD_NS * 10.0);
      all_done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++)
        all_done &= chain_done[chain];
    end while (!all_done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = find_delay(chain, expected_invert[chain]);
      if (expected_length[chain] > 0 && delay == expected_length[chain]) begin
        $display("scan: chain %0d on %s: %0d flops, PASS", chain, RING_CHAINS[chain] ? "ring_clk" : "clk", delay);
      end else begin
        failures++;
        other_delay = find_delay(chain, !expected_invert[chain]);
        if (delay > 0)
          $display("scan: chain %0d: pattern out after %0d cycles, expected %0d, FAIL", chain, delay, expected_length[chain]);
        else if (other_delay > 0)
          $display("scan: chain %0d: pattern out inverted after %0d cycles, expected %0d, FAIL", chain, other_delay,
                   expected_length[chain]);
        else
          $display("scan: chain %0d: pattern never reaches scan_out (last bit %b), expected %0d flops, FAIL", chain,
                   seen[chain][cycles - 1], expected_length[chain]);
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d chains failed", failures);
    end
    $finish;
  end

endmodule
