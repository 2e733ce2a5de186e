// Slice register ring node
module bpc_ring
  import bpc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       to_engine_valid,
  output logic [7:0] to_engine_data,
  input  logic       from_engine_valid,
  input  logic [7:0] from_engine_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       hold,
  input  logic       drained
);

  logic       scan_unused;
  logic       armed;
  logic       ring_valid;
  logic [7:0] ring_data;
  logic       return_armed;
  logic       byte_valid;
  logic [1:0] byte_count;
  logic       header_byte;
  logic       packet_end;
  logic [3:0] in_hop;
  logic       in_broadcast;
  logic       in_refused;
  logic [1:0] in_command;
  logic       in_target;
  logic       in_engine_write;
  logic       refuse;
  logic       packet_target;
  logic       packet_refused;
  logic [1:0] packet_command;
  logic       packet_engine_write;
  logic [7:0] packet_address;
  logic       packet_taken;
  logic       write_byte;
  logic       read_byte;
  logic       engine_write_byte;
  logic [5:0] guard_count;
  logic       guard_active;
  logic       guard_sync;
  logic       crossing_busy;
  logic       core_up;
  logic       crossing_abandoned;
  logic       core_write;
  logic       start;
  logic       control_data;
  logic       control_hold;
  logic       hold_status;
  logic       idle_status;
  logic       control_sync;
  logic       hold_sync;
  logic       idle_sync;
  logic       hold_clear_write;
  logic       clear_pending;
  logic       engine_writes_allowed;
  logic       error;
  logic       error_set;
  logic       error_clear;
  logic [7:0] read_value;
  logic [7:0] out_byte;

  // no gated banks in this node
  assign scan_unused = scan_en;

  // register the ring input
  // The registered valid reads high through reset, so the node first sees the
  // port as it was in the first cycle after reset when it waits for a gap.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_valid <= 1'b1;
    end else begin
      ring_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_data <= ring_in_data;
  end

  // wait for a gap after ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
    end else if (!ring_valid) begin
      armed <= 1'b1;
    end
  end

  assign byte_valid = ring_valid & armed;

  // count bytes, saturating at 3
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_count <= 2'd0;
    end else if (!byte_valid) begin
      byte_count <= 2'd0;
    end else if (byte_count != 2'd3) begin
      byte_count <= byte_count + 2'd1;
    end
  end

  assign header_byte = byte_valid & (byte_count == 2'd0);
  assign packet_end = ~byte_valid & (byte_count != 2'd0);

  // decode the header byte
  assign in_hop = ring_data[RING_HOP_LSB +: 4];
  assign in_broadcast = ring_data[RING_BROADCAST_BIT];
  assign in_refused = ring_data[RING_REFUSED_BIT];
  assign in_command = ring_data[RING_COMMAND_LSB +: 2];
  assign in_target = ~in_broadcast & (in_hop == 4'd0);
  assign in_engine_write = (in_command == RING_WRITE || in_command == RING_TABLE) & ~in_target;

  // refuse engine writes unless idle
  assign refuse = in_engine_write & ~engine_writes_allowed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_target <= 1'b0;
      packet_refused <= 1'b0;
      packet_command <= RING_READ;
      packet_engine_write <= 1'b0;
    end else if (header_byte) begin
      packet_target <= in_target;
      packet_refused <= in_refused;
      packet_command <= in_command;
      packet_engine_write <= in_engine_write & ~refuse & ~in_refused;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_address <= 8'h00;
    end else if (byte_valid && byte_count == 2'd1) begin
      packet_address <= ring_data;
    end
  end

  // requests taken by this node
  assign packet_taken = packet_target & ~packet_refused;
  assign write_byte = byte_valid & (byte_count == 2'd2) & packet_taken & (packet_command == RING_WRITE);
  assign read_byte = byte_valid & (byte_count == 2'd2) & packet_taken & (packet_command == RING_READ);

  // hold guard after engine writes
  // The count starts one cycle early, at the edge that loads the last byte
  // into to_engine_data, so it runs out 32 cycles after engine 0 takes it.
  // Engine 3 takes the byte 8 cycles after engine 0, and its handshake ends
  // within 8 more, which leaves half the count as margin.
  assign engine_write_byte = header_byte ? (in_engine_write & ~refuse & ~in_refused) : (byte_valid & packet_engine_write);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      guard_count <= 6'd0;
      guard_active <= 1'b0;
    end else if (engine_write_byte) begin
      guard_count <= 6'(HOLD_GUARD_CYCLES + 1);
      guard_active <= 1'b1;
    end else if (guard_count != 6'd0) begin
      guard_count <= guard_count - 6'd1;
      guard_active <= (guard_count != 6'd1);
    end
  end

  // Reset the guard copy to 1 so that dispatch stays held until the ring
  // side's guard is known, in case an accepted engine write is still passing.
  bpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_guard_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (guard_active),
    .q     (guard_sync)
  );

  // hand CONTROL writes to the core domain
  assign start = write_byte & (packet_address == REG_CONTROL) & core_up & ~crossing_busy;

  bpc_ring_handshake u_handshake (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (crossing_busy),
    .core_up    (core_up),
    .abandoned  (crossing_abandoned),
    .write      (core_write)
  );

  always_ff @(posedge ring_clk) begin
    if (start) begin
      control_data <= ring_data[0];
    end
  end

  // core-domain control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_hold <= 1'b0;
    end else if (core_write) begin
      control_hold <= control_data;
    end
  end

  assign hold = control_hold | guard_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_status <= 1'b0;
      idle_status <= 1'b0;
    end else begin
      hold_status <= hold;
      idle_status <= hold & drained;
    end
  end

  // read copies of core registers
  bpc_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({control_hold, hold_status, idle_status}),
    .q     ({control_sync, hold_sync, idle_sync})
  );

  // ring view of hold
  // A write that clears CONTROL.hold stops engine writes at once, before it
  // reaches the core. The view opens again only on a later write that sets
  // hold, or once the core copy shows hold cleared.
  assign hold_clear_write = write_byte & (packet_address == REG_CONTROL) & ~ring_data[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_pending <= 1'b0;
    end else if (hold_clear_write) begin
      clear_pending <= 1'b1;
    end else if (start || !control_sync) begin
      clear_pending <= 1'b0;
    end
  end

  assign engine_writes_allowed = control_sync & ~clear_pending & idle_sync;

  // sticky error
  always_comb begin
    error_set = 1'b0;
    if (header_byte && in_target && (in_refused || in_command == RING_RESERVED || in_command == RING_TABLE)) begin
      error_set = 1'b1;
    end
    if (write_byte && packet_address != REG_CONTROL && packet_address != REG_ERROR) begin
      error_set = 1'b1;
    end
    if (write_byte && packet_address == REG_CONTROL && (!core_up || crossing_busy)) begin
      error_set = 1'b1;
    end
    if (packet_end && packet_taken && (packet_command == RING_WRITE || packet_command == RING_READ) && byte_count != 2'd3) begin
      error_set = 1'b1;
    end
    if (crossing_abandoned) begin
      error_set = 1'b1;
    end
  end

  assign error_clear = write_byte & (packet_address == REG_ERROR) & ring_data[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      error <= 1'b0;
    end else if (error_set) begin
      error <= 1'b1;
    end else if (error_clear) begin
      error <= 1'b0;
    end
  end

  // register read value
  always_comb begin
    case (packet_address)
      REG_CONTROL: read_value = {7'd0, control_sync};
      REG_STATUS:  read_value = {6'd0, hold_sync, idle_sync};
      REG_ERROR:   read_value = {7'd0, error};
      default:     read_value = 8'h00;
    endcase
  end

  // outgoing byte to engine 0
  always_comb begin
    out_byte = ring_data;
    if (header_byte && !in_broadcast) begin
      out_byte[RING_HOP_LSB +: 4] = in_hop - 4'd1;
    end
    if (header_byte && refuse) begin
      out_byte[RING_REFUSED_BIT] = 1'b1;
    end
    if (read_byte) begin
      out_byte = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      to_engine_valid <= 1'b0;
      to_engine_data <= 8'h00;
    end else begin
      to_engine_valid <= byte_valid;
      to_engine_data <= out_byte;
    end
  end

  // return path from engine 3
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_armed <= 1'b0;
    end else if (!from_engine_valid) begin
      return_armed <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= from_engine_valid & return_armed;
      ring_out_data <= from_engine_data;
    end
  end

endmodule
