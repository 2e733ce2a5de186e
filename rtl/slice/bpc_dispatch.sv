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
  logic [1:0]      last_engine;
  logic            hold_seen;
  logic            hold_latched;
  logic [3:0]      boundary;

  // Find engines that may read
  logic [3:0] eligible;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      logic available;
      logic may_start;
      available        = slot_pointer[engine] != complete_pointer;
      may_start        = !hold_seen || (hold_latched && slot_pointer[engine] != boundary);
      eligible[engine] = credits[engine] >= 3'd4 && available && (word_index[engine] != 3'd0 || may_start);
    end
  end

  // Pick round-robin
  wire request_free = !read_valid || read_taken;

  logic       issue;
  logic [1:0] grant;

  always_comb begin
    issue = 1'b0;
    grant = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] candidate;
      candidate = last_engine + 2'(step);
      if (!issue && eligible[candidate]) begin
        issue = 1'b1;
        grant = candidate;
      end
    end
    issue = issue && request_free;
  end

  wire [2:0] grant_slot  = slot_pointer[grant][2:0];
  wire [2:0] grant_word  = word_index[grant];
  wire       grant_first = grant_word == 3'd0 && slot_first[grant_slot];

  // Register the read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_address <= 8'd0;
      read_tag     <= 6'd0;
      last_engine  <= 2'd3;
    end else if (request_free) begin
      read_valid <= issue;
      if (issue) begin
        read_address <= {grant_slot, grant, grant_word};
        read_tag     <= {grant_first, grant_word, grant};
        last_engine  <= grant;
      end
    end
  end

  // Count progress and credits
  for (genvar engine = 0; engine < 4; engine++) begin : g_progress
    wire issued   = issue && grant == 2'(engine);
    wire returned = in_valid[engine] && in_ready[engine];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_pointer[engine] <= 4'd0;
        word_index[engine]   <= 3'd0;
        credits[engine]      <= LINK_BEATS;
      end else begin
        if (issued) begin
          word_index[engine] <= word_index[engine] + 3'd1;
          if (word_index[engine] == 3'd7) begin
            slot_pointer[engine] <= slot_pointer[engine] + 4'd1;
          end
        end
        credits[engine] <= credits[engine] - (issued ? 3'd4 : 3'd0) + (returned ? 3'd1 : 3'd0);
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

  // Stop every engine after the last block that any engine has started
  logic [3:0] lead_offset;

  always_comb begin
    lead_offset = 4'd0;
    for (int engine = 0; engine < 4; engine++) begin
      logic [3:0] offset;
      offset = slot_pointer[engine] + {3'd0, word_index[engine] != 3'd0} - free_pointer;
      if (offset > lead_offset) begin
        lead_offset = offset;
      end
    end
  end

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
        boundary     <= free_pointer + lead_offset;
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

endmodule
