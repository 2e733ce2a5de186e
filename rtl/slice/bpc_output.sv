// Output buffer and frame sender

module bpc_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              info_push,
  input  logic [28:0]       info_data,
  output logic              info_pop,

  input  logic [3:0]        write_request,
  input  logic [3:0][5:0]   write_pointer,
  input  logic [3:0][255:0] write_data,
  output logic [3:0]        write_grant,
  output logic [3:0]        word_release,

  input  logic [3:0]        payload_valid,
  input  logic [3:0][20:0]  payload_head,
  output logic [3:0]        payload_pop,

  input  logic              block_dispatched,
  input  logic              dispatch_stopped,
  output logic              drained,

  output logic [127:0]      m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tlast,
  input  logic              m_axis_tready
);

  localparam int QUEUE_DEPTH = 6;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_PAYLOAD,
    SEND_CLOSE,
    SEND_SETTLE
  } send_state_t;

  // Queue block information
  logic        frame_done;
  logic [28:0] info_head;
  logic [4:0]  info_count;

  bpc_reg_fifo #(
    .WIDTH (29),
    .DEPTH (16)
  ) u_info_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (info_push),
    .push_data (info_data),
    .pop       (frame_done),
    .head      (info_head),
    .count     (info_count)
  );

  // The payload FIFOs sit under the engines, so their flags and word counts are registered here before use. The
  // sender waits two cycles after a frame until the copies show the popped heads.
  logic [3:0]      payload_waiting;
  logic [3:0][5:0] frame_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_waiting <= 4'd0;
    end else begin
      payload_waiting <= payload_valid;
    end
  end

  // Send frames in block order
  send_state_t     send_state;
  logic [1:0]      send_plane;
  logic [2:0]      send_word;
  logic [3:0][5:0] read_pointer;
  logic [2:0]      queue_reserved;
  logic            queue_pop;

  wire [5:0] payload_words = frame_words[send_plane];
  wire [5:0] words_rounded = payload_words + 6'd3;
  wire [3:0] sram_words    = words_rounded[5:2];
  wire       last_word     = {1'b0, send_word} == sram_words - 4'd1;

  // The last word carries one beat when the payload has 1 or 2 words past a multiple of four.
  wire       read_double   = !last_word || !(payload_words[1] ^ payload_words[0]);
  wire       read_pad      = last_word && payload_words[0];
  wire       read_last     = last_word && send_plane == 2'd3;
  wire [2:0] read_beats    = read_double ? 3'd2 : 3'd1;

  wire frame_ready  = info_count != 5'd0 && &payload_waiting;
  wire issue_header = send_state == SEND_IDLE && frame_ready && queue_reserved < 3'(QUEUE_DEPTH);
  wire issue_read   = send_state == SEND_PAYLOAD && {1'b0, queue_reserved} + {1'b0, read_beats} <= 4'(QUEUE_DEPTH);

  assign frame_done = issue_read && read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state   <= SEND_IDLE;
      send_plane   <= 2'd0;
      send_word    <= 3'd0;
      read_pointer <= '0;
      payload_pop  <= 4'd0;
      word_release <= 4'd0;
      info_pop     <= 1'b0;
    end else begin
      payload_pop  <= 4'd0;
      word_release <= 4'd0;
      info_pop     <= frame_done;
      case (send_state)
        SEND_IDLE: begin
          if (issue_header) begin
            send_state <= SEND_PAYLOAD;
            send_plane <= 2'd0;
            send_word  <= 3'd0;
          end
        end
        SEND_PAYLOAD: begin
          if (issue_read) begin
            read_pointer[send_plane] <= read_pointer[send_plane] + 6'd1;
            word_release[send_plane] <= 1'b1;
            send_word                <= send_word + 3'd1;
            if (last_word) begin
              payload_pop[send_plane] <= 1'b1;
              send_word               <= 3'd0;
              send_plane              <= send_plane + 2'd1;
              if (send_plane == 2'd3) begin
                send_state <= SEND_CLOSE;
              end
            end
          end
        end
        SEND_CLOSE: begin
          send_state <= SEND_SETTLE;
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // Build the frame header
  logic [127:0] header_data;
  logic         header_clock;

  bpc_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (issue_header),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock) begin
    for (int plane = 0; plane < 4; plane++) begin
      frame_words[plane] <= payload_head[plane][20:15];
    end
    header_data <= {1'b0, payload_head[3][14:0],
                    1'b0, payload_head[2][14:0],
                    1'b0, payload_head[1][14:0],
                    1'b0, payload_head[0][14:0],
                    32'd0,
                    info_head[28:13],
                    3'd0,
                    info_head[12:0]};
  end

  // Grant writes when no read is issued
  logic [1:0] last_writer;
  wire  [3:0] write_waiting = write_request & ~write_grant;
  logic       write_pick_valid;
  logic [1:0] write_pick;

  always_comb begin
    write_pick_valid = 1'b0;
    write_pick       = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] candidate;
      candidate = last_writer + 2'(step);
      if (!write_pick_valid && write_waiting[candidate]) begin
        write_pick_valid = 1'b1;
        write_pick       = candidate;
      end
    end
  end

  wire grant_write = write_pick_valid && !issue_read;

  // Register the SRAM port
  logic       port_read;
  logic       port_write;
  logic [1:0] port_source;
  logic [7:0] port_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read    <= 1'b0;
      port_write   <= 1'b0;
      port_source  <= 2'd0;
      port_address <= 8'd0;
      last_writer  <= 2'd3;
    end else begin
      port_read  <= issue_read;
      port_write <= grant_write;
      if (issue_read) begin
        port_address <= {send_plane, read_pointer[send_plane]};
      end else if (grant_write) begin
        port_address <= {write_pick, write_pointer[write_pick]};
      end
      if (grant_write) begin
        port_source <= write_pick;
        last_writer <= write_pick;
      end
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_grant
    assign write_grant[engine] = port_write && port_source == 2'(engine);
  end

  logic [255:0] sram_data;

  bpc_sram_256x256 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_read || port_write),
    .we      (port_write),
    .addr    (port_address),
    .wdata   (write_data[port_source]),
    .rdata   (sram_data)
  );

  // Pipe beats with the SRAM read
  logic port_beat;
  logic port_header;
  logic port_double;
  logic port_pad;
  logic port_last;
  logic stage_beat;
  logic stage_header;
  logic stage_double;
  logic stage_pad;
  logic stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beat  <= 1'b0;
      stage_beat <= 1'b0;
    end else begin
      port_beat  <= issue_header || issue_read;
      stage_beat <= port_beat;
    end
  end

  always_ff @(posedge clk) begin
    port_header  <= issue_header;
    port_double  <= read_double;
    port_pad     <= read_pad;
    port_last    <= read_last;
    stage_header <= port_header;
    stage_double <= port_double;
    stage_pad    <= port_pad;
    stage_last   <= port_last;
  end

  // Split words into beats, zero the pad word
  wire [1:0]   push_count = !stage_beat ? 2'd0 : (stage_header || !stage_double) ? 2'd1 : 2'd2;
  wire [127:0] low_beat   = (stage_pad && !stage_double) ? {64'd0, sram_data[63:0]} : sram_data[127:0];
  wire [128:0] first_beat = stage_header ? {1'b0, header_data} : {stage_last && !stage_double, low_beat};
  wire [128:0] second_beat = {stage_last, stage_pad ? {64'd0, sram_data[191:128]} : sram_data[255:128]};

  // Queue beats for the stream
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [2:0]   queue_count;
  logic [128:0] queue_entry [QUEUE_DEPTH];

  function automatic logic [2:0] queue_step(input logic [2:0] position);
    return position == 3'(QUEUE_DEPTH - 1) ? 3'd0 : position + 3'd1;
  endfunction

  wire [2:0] queue_write_second = queue_step(queue_write);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic         entry_clock;
    logic [128:0] stored;
    wire          take_first  = push_count != 2'd0 && queue_write == 3'(entry);
    wire          take_second = push_count == 2'd2 && queue_write_second == 3'(entry);

    bpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (take_first || take_second),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= take_first ? first_beat : second_beat;
    end

    assign queue_entry[entry] = stored;
  end

  wire [128:0] queue_head  = queue_entry[queue_read];
  wire         output_free = !m_axis_tvalid || m_axis_tready;

  assign queue_pop = output_free && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write    <= 3'd0;
      queue_read     <= 3'd0;
      queue_count    <= 3'd0;
      queue_reserved <= 3'd0;
    end else begin
      if (push_count == 2'd1) begin
        queue_write <= queue_write_second;
      end else if (push_count == 2'd2) begin
        queue_write <= queue_step(queue_write_second);
      end
      if (queue_pop) begin
        queue_read <= queue_step(queue_read);
      end
      queue_count    <= queue_count + {1'b0, push_count} - {2'd0, queue_pop};
      queue_reserved <= queue_reserved
                        + (issue_header ? 3'd1 : 3'd0)
                        + (issue_read ? read_beats : 3'd0)
                        - {2'd0, queue_pop};
    end
  end

  // Load the stream registers
  logic data_clock;

  bpc_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (queue_pop),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    m_axis_tdata <= queue_head[127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= queue_count != 3'd0;
      m_axis_tlast  <= queue_count != 3'd0 && queue_head[128];
    end
  end

  // Report drained under hold
  logic       frame_sent;
  logic [4:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sent  <= 1'b0;
      outstanding <= 5'd0;
      drained     <= 1'b0;
    end else begin
      frame_sent <= m_axis_tvalid && m_axis_tlast && m_axis_tready;
      case ({block_dispatched, frame_sent})
        2'b10:   outstanding <= outstanding + 5'd1;
        2'b01:   outstanding <= outstanding - 5'd1;
        default: outstanding <= outstanding;
      endcase
      drained <= dispatch_stopped && outstanding == 5'd0;
    end
  end

endmodule
