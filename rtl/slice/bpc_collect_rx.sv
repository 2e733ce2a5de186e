// Engine link receiver

module bpc_collect_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         out_valid,
  input  logic [63:0]  out_data,
  input  logic         out_last,
  output logic         out_ready,

  output logic         write_request,
  output logic [5:0]   write_pointer,
  output logic [255:0] write_data,
  input  logic         write_grant,
  input  logic         word_release,

  output logic         payload_valid,
  output logic [20:0]  payload_head,
  input  logic         payload_pop
);

  localparam int REGION_WORDS = 64;
  localparam int PAYLOAD_DEPTH = 8;

  logic        in_payload;
  logic [14:0] descriptor;
  logic [5:0]  word_count;
  logic [1:0]  gather_position;
  logic        pending;
  logic        pending_last;
  logic [6:0]  region_used;
  logic [3:0]  payload_count;

  wire accept      = out_valid && out_ready;
  wire data_beat   = accept && in_payload;
  wire word_start  = data_beat && gather_position == 2'd0;
  wire word_end    = data_beat && (gather_position == 2'd3 || out_last);
  wire write_done  = pending && write_grant;
  wire push        = write_done && pending_last;

  // Track the payload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_payload      <= 1'b0;
      descriptor      <= 15'd0;
      word_count      <= 6'd0;
      gather_position <= 2'd0;
      pending         <= 1'b0;
      pending_last    <= 1'b0;
      write_pointer   <= 6'd0;
    end else begin
      if (accept && !in_payload) begin
        in_payload <= 1'b1;
        descriptor <= out_data[14:0];
        word_count <= 6'd0;
      end
      if (data_beat) begin
        word_count      <= word_count + 6'd1;
        gather_position <= gather_position + 2'd1;
      end
      if (word_end) begin
        pending      <= 1'b1;
        pending_last <= out_last;
        in_payload   <= !out_last;
      end
      if (write_done) begin
        pending         <= 1'b0;
        gather_position <= 2'd0;
        write_pointer   <= write_pointer + 6'd1;
      end
    end
  end

  // Reserve region words at a word start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_used <= 7'd0;
    end else begin
      case ({word_start, word_release})
        2'b10:   region_used <= region_used + 7'd1;
        2'b01:   region_used <= region_used - 7'd1;
        default: region_used <= region_used;
      endcase
    end
  end

  // Compute ready for the next beat
  wire       pending_next    = (pending && !write_done) || word_end;
  wire       in_payload_next = word_end ? !out_last : (in_payload || accept);
  wire [1:0] position_next   = write_done ? 2'd0 : (data_beat ? gather_position + 2'd1 : gather_position);
  wire [6:0] region_next     = region_used + {6'd0, word_start} - {6'd0, word_release};
  wire [3:0] payload_next    = payload_count + {3'd0, push} - {3'd0, payload_pop};
  wire       room_next       = in_payload_next ? (position_next != 2'd0 || region_next < 7'(REGION_WORDS))
                                               : payload_next < 4'(PAYLOAD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= !pending_next && room_next;
    end
  end

  // Gather beats, one gate per beat
  for (genvar beat = 0; beat < 4; beat++) begin : g_gather
    logic        beat_clock;
    logic [63:0] stored;

    bpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (data_beat && gather_position == 2'(beat)),
      .scan_en (scan_en),
      .gclk    (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      stored <= out_data;
    end

    assign write_data[64*beat +: 64] = stored;
  end

  assign write_request = pending;

  // Queue finished payloads
  bpc_reg_fifo #(
    .WIDTH (21),
    .DEPTH (PAYLOAD_DEPTH)
  ) u_payload_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({word_count, descriptor}),
    .pop       (payload_pop),
    .head      (payload_head),
    .count     (payload_count)
  );

  assign payload_valid = payload_count != 4'd0;

endmodule
