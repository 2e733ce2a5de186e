// Reset check with unknown inputs
`timescale 1ns / 1ps

module bpc_reset_x_tb;

  // Check from the 8th cycle of each reset, well after the reset has reached every port register
  // Hold the core reset until the ring reset has been low for 6 ring_clk cycles, as power-up requires
  localparam int CORE_RESET_CYCLES = 56;
  localparam int RING_RESET_CYCLES = 10;
  localparam int CHECK_FROM_CYCLE = 8;
  localparam int CHECK_CYCLES = 400;

  // Slice ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'bx;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [127:0] s_axis_tdata = 'x;
  logic s_axis_tvalid = 1'bx;
  logic s_axis_tlast = 1'bx;
  logic [0:0] s_axis_tuser = 'x;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'bx;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 'x;
  logic [19:0] scan_out;

  bpc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #0.625;
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  int errors = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Check the core domain outputs in every cycle from then on
  always @(posedge clk) begin
    if (core_checking) begin
      core_cycles++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out})) begin
        errors++;
        if (errors <= 10)
          $display("ERROR core cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
                   core_cycles, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
    end
  end

  // Check the ring output likewise
  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        errors++;
        if (errors <= 10)
          $display("ERROR ring cycle %0d: ring_out_valid %b ring_out_data %h",
                   ring_cycles, ring_out_valid, ring_out_data);
      end
    end
  end

  // Drive a random m_axis_tready once the core reset has ended
  initial begin
    forever begin
      @(negedge clk);
      if (rst_n) begin
        random_state = next_random(random_state);
        m_axis_tready = random_state[7];
      end
    end
  end

  initial begin
    $display("reset with every input but the clocks unknown, scan_en low");
    fork
      begin
        repeat (CHECK_FROM_CYCLE) @(posedge clk);
        core_checking = 1'b1;
        $display("checking s_axis_tready, m_axis_tvalid, m_axis_tlast and scan_out");
        repeat (CORE_RESET_CYCLES - CHECK_FROM_CYCLE) @(negedge clk);
        s_axis_tvalid = 1'b0;
        rst_n = 1'b1;
        $display("core reset released");
      end
      begin
        repeat (CHECK_FROM_CYCLE) @(posedge ring_clk);
        ring_checking = 1'b1;
        $display("checking ring_out_valid");
        repeat (RING_RESET_CYCLES - CHECK_FROM_CYCLE) @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_rst_n = 1'b1;
        $display("ring reset released");
      end
    join

    // Read STATUS once, so that a packet passes every node
    repeat (8) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h40;
    @(negedge ring_clk);
    ring_in_data = 8'h01;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    repeat (CHECK_CYCLES) @(posedge clk);
    $display("checked %0d core cycles and %0d ring cycles", core_cycles, ring_cycles);
    if (errors == 0 && core_cycles > 0 && ring_cycles > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d unknown outputs after reset", errors);
    end
    $finish;
  end

endmodule
