// Staging read scheduler and engine links

module bpc_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,

  input  logic [3:0]       complete_pointer,
  output logic [3:0]       free_pointer,
  input  logic [7:0]       slot_first,

  output logic             read_valid,
  output logic [7:0]       read_address,
  output logic [5:0]       read_tag,
  input  logic             read_taken,

  input  logic             data_valid,
  input  logic [5:0]       data_tag,
  input  logic [255:0]     data,

  output logic [3:0]       in_valid,
  output logic [3:0][63:0] in_data,
  output logic [3:0]       in_first,
  output logic [3:0]       in_last,
  input  logic [3:0]       in_ready,

  output logic             block_dispatched,
  output logic             stopped
);

  // Each link holds one output beat and one word of four beats.
  localparam logic [2:0] LINK_BEATS = 3'd5;

  logic [3:0][3:0] slot_pointer;
  logic [3:0][2:0] word_index;
  logic [3:0][2:0] credits;
  logic            hold_seen;
  logic            hold_latched;
  logic [3:0]      boundary;

  // Register each engine's read conditions, so the pick starts from flops. The terms are a cycle old, which is safe
  // because an engine that has just been granted a read has no credit in the next cycle, and an old completed-block
  // pointer or hold only delays a start.
  logic [3:0]      credit_ready;
  logic [3:0]      block_ready;
  logic [3:0]      in_block;
  logic [3:0]      start_open;
  logic [3:0]      first_word;
  logic [3:0][3:0] slot_pointer_next;
  logic [3:0][2:0] word_index_next;
  logic [3:0][2:0] credits_next;
  logic            issue;
  logic [1:0]      grant;
  logic [3:0]      grant_bit;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      logic issued;
      logic returned;
      issued                    = issue && grant_bit[engine];
      returned                  = in_valid[engine] && in_ready[engine];
      word_index_next[engine]   = word_index[engine] + {2'd0, issued};
      slot_pointer_next[engine] = slot_pointer[engine] + {3'd0, issued && word_index[engine] == 3'd7};
      credits_next[engine]      = credits[engine] - (issued ? 3'd4 : 3'd0) + {2'd0, returned};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pointer <= '0;
      word_index   <= '0;
      credits      <= {4{LINK_BEATS}};
      credit_ready <= 4'b1111;
      block_ready  <= 4'b0000;
      in_block     <= 4'b0000;
      start_open   <= 4'b0000;
      first_word   <= 4'b0000;
    end else begin
      slot_pointer <= slot_pointer_next;
      word_index   <= word_index_next;
      credits      <= credits_next;
      for (int engine = 0; engine < 4; engine++) begin
        credit_ready[engine] <= credits_next[engine] >= 3'd4;
        block_ready[engine]  <= slot_pointer[engine] != complete_pointer;
        in_block[engine]     <= word_index[engine] != 3'd0;
        start_open[engine]   <= !hold_seen || (hold_latched && slot_pointer[engine] != boundary);
        first_word[engine]   <= slot_first[slot_pointer[engine][2:0]];
      end
    end
  end

  // Hold no starts while hold is being latched
  wire       latching = hold_seen && !hold_latched;
  wire [3:0] eligible = credit_ready & block_ready & (in_block | (start_open & {4{!latching}}));

  // Pick round-robin, engines after the last grant first
  logic [3:0] after_last;

  wire request_free    = !read_valid || read_taken;
  wire [3:0] preferred = eligible & after_last;
  wire [3:0] candidate = preferred != 4'd0 ? preferred : eligible;
  assign grant_bit     = candidate & ~(candidate - 4'd1);
  wire [4:0] grant_up  = {grant_bit, 1'b0} - 5'd1;

  assign issue = eligible != 4'd0 && request_free;

  always_comb begin
    grant = 2'd0;
    for (int engine = 0; engine < 4; engine++) begin
      if (grant_bit[engine]) begin
        grant = 2'(engine);
      end
    end
  end

  wire [2:0] grant_slot  = slot_pointer[grant][2:0];
  wire [2:0] grant_word  = word_index[grant];
  wire       grant_first = grant_word == 3'd0 && first_word[grant];

  // Register the read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_address <= 8'd0;
      read_tag     <= 6'd0;
      after_last   <= 4'b1111;
    end else if (request_free) begin
      read_valid <= issue;
      if (issue) begin
        read_address <= {grant_slot, grant, grant_word};
        read_tag     <= {grant_first, grant_word, grant};
        after_last   <= ~grant_up[3:0];
      end
    end
  end

  // Free a slot once every engine has read it and no read of it waits at the port
  logic engines_past;

  always_comb begin
    engines_past = 1'b1;
    for (int engine = 0; engine < 4; engine++) begin
      if (slot_pointer[engine] == free_pointer) begin
        engines_past = 1'b0;
      end
    end
  end

  wire slot_waiting = read_valid && read_address[7:5] == free_pointer[2:0];
  wire slot_free    = engines_past && !slot_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer     <= 4'd0;
      block_dispatched <= 1'b0;
    end else begin
      block_dispatched <= slot_free;
      if (slot_free) begin
        free_pointer <= free_pointer + 4'd1;
      end
    end
  end

  // Track the newest block that any engine has started
  logic [3:0] lead_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_pointer <= 4'd0;
    end else if (issue && word_index[grant] == 3'd0 && slot_pointer[grant] == lead_pointer) begin
      lead_pointer <= lead_pointer + 4'd1;
    end
  end

  // Stop every engine after that block
  logic at_boundary;

  always_comb begin
    at_boundary = free_pointer == boundary;
    for (int engine = 0; engine < 4; engine++) begin
      if (slot_pointer[engine] != boundary) begin
        at_boundary = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen    <= 1'b0;
      hold_latched <= 1'b0;
      boundary     <= 4'd0;
      stopped      <= 1'b0;
    end else begin
      hold_seen <= hold;
      if (!hold_seen) begin
        hold_latched <= 1'b0;
      end else if (!hold_latched) begin
        hold_latched <= 1'b1;
        boundary     <= lead_pointer;
      end
      stopped <= hold_latched && at_boundary;
    end
  end

  // Drive the engine links
  bpc_dispatch_tx u_tx0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .word_valid (data_valid && data_tag[1:0] == 2'd0),
    .word_data  (data),
    .word_index (data_tag[4:2]),
    .word_first (data_tag[5]),
    .in_valid   (in_valid[0]),
    .in_data    (in_data[0]),
    .in_first   (in_first[0]),
    .in_last    (in_last[0]),
    .in_ready   (in_ready[0])
  );

  bpc_dispatch_tx u_tx1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .word_valid (data_valid && data_tag[1:0] == 2'd1),
    .word_data  (data),
    .word_index (data_tag[4:2]),
    .word_first (data_tag[5]),
    .in_valid   (in_valid[1]),
    .in_data    (in_data[1]),
    .in_first   (in_first[1]),
    .in_last    (in_last[1]),
    .in_ready   (in_ready[1])
  );

  bpc_dispatch_tx u_tx2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .word_valid (data_valid && data_tag[1:0] == 2'd2),
    .word_data  (data),
    .word_index (data_tag[4:2]),
    .word_first (data_tag[5]),
    .in_valid   (in_valid[2]),
    .in_data    (in_data[2]),
    .in_first   (in_first[2]),
    .in_last    (in_last[2]),
    .in_ready   (in_ready[2])
  );

  bpc_dispatch_tx u_tx3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .word_valid (data_valid && data_tag[1:0] == 2'd3),
    .word_data  (data),
    .word_index (data_tag[4:2]),
    .word_first (data_tag[5]),
    .in_valid   (in_valid[3]),
    .in_data    (in_data[3]),
    .in_first   (in_first[3]),
    .in_last    (in_last[3]),
    .in_ready   (in_ready[3])
  );

  // Check the link stages of each engine. A read taken in cycle 0 returns its word in cycle 2, and a read into an
  // empty transmitter, with no other beat of that engine outstanding, offers its first beat in cycle 3.
  for (genvar engine = 0; engine < 4; engine++) begin : g_stage_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, 2) && $past(rst_n, 1)
        && $past(read_valid && read_taken && read_address[4:3] == 2'(engine), 2)
      |-> data_valid && data_tag == $past(read_tag, 2));

    assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)
        && $past(read_valid && read_taken && read_address[4:3] == 2'(engine) && credits[engine] == 3'd1, 3)
      |-> in_valid[engine] && in_data[engine] == $past(data[63:0], 1) && in_first[engine] == $past(data_tag[5], 1));
  end

endmodule
