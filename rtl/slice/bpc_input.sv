// Input stream receiver and transposer

module bpc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,
  output logic         s_axis_tready,

  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,

  output logic [3:0]   complete_pointer,
  input  logic [3:0]   free_pointer,
  output logic [7:0]   slot_first,

  output logic         info_push,
  output logic [28:0]  info_data,
  input  logic         info_pop
);

  localparam int BEAT_FIFO_DEPTH = 4;
  localparam int BLOCKS_IN_FLIGHT = 16;

  // Register the port
  logic         ready;
  logic         port_valid;
  logic         port_taken;
  logic [129:0] port_beat;
  logic         port_clock;

  bpc_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (ready),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_beat <= {s_axis_tuser[0], s_axis_tlast, s_axis_tdata};
  end

  // The valid port goes straight into a flop, so acceptance is decided one cycle later.
  always_ff @(posedge clk) begin
    port_valid <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= ready;
    end
  end

  wire accept = port_valid && port_taken;

  // Queue accepted beats
  logic         beat_pop;
  logic [129:0] beat_head;
  logic [2:0]   beat_count;

  bpc_reg_fifo #(
    .WIDTH (130),
    .DEPTH (BEAT_FIFO_DEPTH)
  ) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (accept),
    .push_data (port_beat),
    .pop       (beat_pop),
    .head      (beat_head),
    .count     (beat_count)
  );

  wire [127:0] head_data = beat_head[127:0];
  wire         head_last = beat_head[128];
  wire         head_user = beat_head[129];

  // Keep room for the beat in the port registers and one more
  wire [2:0] beat_level = beat_count + {2'b0, accept} + {2'b0, ready} - {2'b0, beat_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= beat_level <= 3'(BEAT_FIFO_DEPTH - 1);
    end
  end

  assign s_axis_tready = ready;

  // Track the open block
  logic        stream_start;
  logic        stream_format;
  logic        block_open;
  logic [2:0]  block_slot;
  logic        block_first;
  logic [6:0]  block_beats;
  logic [15:0] block_index;
  logic [2:0]  group;
  logic        fill_buffer;
  logic [2:0]  fill_beat;
  logic [3:0]  alloc_pointer;
  logic [4:0]  blocks_in_flight;

  // Track the group buffers
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_end;
  logic [3:0]  buffer_beats [2];
  logic [2:0]  buffer_group [2];
  logic [2:0]  buffer_slot [2];
  logic        release_buffer;
  logic        write_buffer;

  // Limit slots and blocks in flight
  wire [3:0] slots_used = alloc_pointer - free_pointer;
  wire       can_open   = !slots_used[3] && blocks_in_flight != 5'(BLOCKS_IN_FLIGHT);

  assign beat_pop = beat_count != 3'd0 && !buffer_busy[fill_buffer] && (block_open || can_open);

  // Decode the head beat
  wire [2:0] current_slot   = block_open ? block_slot : alloc_pointer[2:0];
  wire       current_first  = block_open ? block_first : stream_start;
  wire       current_format = stream_start ? head_user : stream_format;
  wire [6:0] current_beats  = block_beats + 7'd1;
  wire       group_end      = fill_beat == 3'd7 || head_last;
  wire       block_end      = group_end && (group == 3'd7 || head_last);
  wire [9:0] value_count    = current_format ? {current_beats, 3'b000} : {1'b0, current_beats, 2'b00};

  // Fill and close blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_start  <= 1'b1;
      stream_format <= 1'b0;
      block_open    <= 1'b0;
      block_slot    <= 3'd0;
      block_first   <= 1'b0;
      block_beats   <= 7'd0;
      block_index   <= 16'd0;
      group         <= 3'd0;
      fill_buffer   <= 1'b0;
      fill_beat     <= 3'd0;
      alloc_pointer <= 4'd0;
      slot_first    <= 8'd0;
    end else if (beat_pop) begin
      if (!block_open) begin
        block_open                     <= 1'b1;
        block_slot                     <= alloc_pointer[2:0];
        block_first                    <= stream_start;
        alloc_pointer                  <= alloc_pointer + 4'd1;
        slot_first[alloc_pointer[2:0]] <= stream_start;
      end
      if (stream_start) begin
        stream_format <= head_user;
        stream_start  <= 1'b0;
      end
      block_beats <= current_beats;
      fill_beat   <= fill_beat + 3'd1;

      if (group_end) begin
        fill_buffer <= !fill_buffer;
        fill_beat   <= 3'd0;
        group       <= group + 3'd1;
      end

      if (block_end) begin
        block_open   <= 1'b0;
        block_beats  <= 7'd0;
        group        <= 3'd0;
        stream_start <= head_last;
        block_index  <= head_last ? 16'd0 : block_index + 16'd1;
      end
    end
  end

  // Count blocks until their frame is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_in_flight <= 5'd0;
    end else begin
      case ({beat_pop && !block_open, info_pop})
        2'b10:   blocks_in_flight <= blocks_in_flight + 5'd1;
        2'b01:   blocks_in_flight <= blocks_in_flight - 5'd1;
        default: blocks_in_flight <= blocks_in_flight;
      endcase
    end
  end

  // Record block information
  logic info_clock;

  bpc_clock_gate u_info_gate (
    .clk     (clk),
    .enable  (beat_pop && block_end),
    .scan_en (scan_en),
    .gclk    (info_clock)
  );

  always_ff @(posedge info_clock) begin
    info_data <= {block_index, head_last, current_first, current_format, value_count};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_push <= 1'b0;
    end else begin
      info_push <= beat_pop && block_end;
    end
  end

  // Hand closed groups to the writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
      buffer_end  <= 2'b00;
      for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_beats[buffer] <= 4'd0;
        buffer_group[buffer] <= 3'd0;
        buffer_slot[buffer]  <= 3'd0;
      end
    end else begin
      if (release_buffer) begin
        buffer_busy[write_buffer] <= 1'b0;
      end
      if (beat_pop && group_end) begin
        buffer_busy[fill_buffer]  <= 1'b1;
        buffer_end[fill_buffer]   <= block_end;
        buffer_beats[fill_buffer] <= {1'b0, fill_beat} + 4'd1;
        buffer_group[fill_buffer] <= group;
        buffer_slot[fill_buffer]  <= current_slot;
      end
    end
  end

  // Store beats, one gate per beat
  logic [127:0] buffer_beat [2][8];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      logic         beat_clock;
      logic [127:0] stored;

      bpc_clock_gate u_gate (
        .clk     (clk),
        .enable  (beat_pop && fill_buffer == 1'(buffer) && fill_beat == 3'(beat)),
        .scan_en (scan_en),
        .gclk    (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        stored <= head_data;
      end

      assign buffer_beat[buffer][beat] = stored;
    end
  end

  // Write groups and fill to staging
  logic       write_active;
  logic       write_zero;
  logic [1:0] write_plane;
  logic [2:0] write_group;
  logic [2:0] write_slot;
  logic       queued_buffer;

  wire plane_last  = write_plane == 2'd3;
  wire buffer_done = write_active && !write_zero && plane_last;
  wire pad_needed  = buffer_end[write_buffer] && write_group != 3'd7;
  wire zero_done   = write_active && write_zero && plane_last && write_group == 3'd7;
  wire block_done  = (buffer_done && buffer_end[write_buffer] && !pad_needed) || zero_done;
  wire take_next   = !write_active || (buffer_done && !pad_needed) || zero_done;

  assign release_buffer = buffer_done;

  // Step the writer
  logic       write_active_next;
  logic       write_zero_next;
  logic       write_buffer_next;
  logic [1:0] write_plane_next;
  logic [2:0] write_group_next;
  logic [2:0] write_slot_next;
  logic       take_buffer;

  always_comb begin
    write_active_next = write_active;
    write_zero_next   = write_zero;
    write_buffer_next = write_buffer;
    write_plane_next  = write_plane;
    write_group_next  = write_group;
    write_slot_next   = write_slot;
    take_buffer       = 1'b0;
    if (write_active && !plane_last) begin
      write_plane_next = write_plane + 2'd1;
    end else if (buffer_done && pad_needed) begin
      write_zero_next  = 1'b1;
      write_plane_next = 2'd0;
      write_group_next = write_group + 3'd1;
    end else if (write_active && write_zero && write_group != 3'd7) begin
      write_plane_next = 2'd0;
      write_group_next = write_group + 3'd1;
    end else if (take_next) begin
      write_active_next = buffer_busy[queued_buffer];
      write_zero_next   = 1'b0;
      write_plane_next  = 2'd0;
      if (buffer_busy[queued_buffer]) begin
        write_buffer_next = queued_buffer;
        write_group_next  = buffer_group[queued_buffer];
        write_slot_next   = buffer_slot[queued_buffer];
        take_buffer       = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active     <= 1'b0;
      write_zero       <= 1'b0;
      write_buffer     <= 1'b0;
      write_plane      <= 2'd0;
      write_group      <= 3'd0;
      write_slot       <= 3'd0;
      queued_buffer    <= 1'b0;
      complete_pointer <= 4'd0;
    end else begin
      write_active  <= write_active_next;
      write_zero    <= write_zero_next;
      write_buffer  <= write_buffer_next;
      write_plane   <= write_plane_next;
      write_group   <= write_group_next;
      write_slot    <= write_slot_next;
      queued_buffer <= queued_buffer ^ take_buffer;
      if (block_done) begin
        complete_pointer <= complete_pointer + 4'd1;
      end
    end
  end

  // Decode one select per 32-bit chunk a cycle ahead, which keeps the SRAM data path to an AND-OR. Chunks past the
  // last beat of a group and fill words get no select, so they are written as zeros.
  logic [1:0][3:0][7:0] chunk_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_select <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int plane = 0; plane < 4; plane++) begin
          for (int beat = 0; beat < 8; beat++) begin
            chunk_select[buffer][plane][beat] <= write_active_next && !write_zero_next
                                                 && write_buffer_next == 1'(buffer)
                                                 && write_plane_next == 2'(plane)
                                                 && 4'(beat) < buffer_beats[write_buffer_next];
          end
        end
      end
    end
  end

  // Transpose the selected plane
  always_comb begin
    write_data = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int plane = 0; plane < 4; plane++) begin
        for (int beat = 0; beat < 8; beat++) begin
          for (int lane = 0; lane < 4; lane++) begin
            write_data[32*beat + 8*lane +: 8] = write_data[32*beat + 8*lane +: 8]
                                                | ({8{chunk_select[buffer][plane][beat]}}
                                                   & buffer_beat[buffer][beat][32*lane + 8*plane +: 8]);
          end
        end
      end
    end
  end

  assign write_valid   = write_active;
  assign write_address = {write_slot, write_plane, write_group};

endmodule
