// Engine register ring node
module bpc_eng_ring_node
  import bpc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [3:0]  table_enable,
  output logic        tbl_wr_valid,
  output logic [7:0]  tbl_wr_addr,
  output logic [63:0] tbl_wr_data
);

  logic        armed;
  logic        ring_valid;
  logic [7:0]  ring_data;
  logic        byte_valid;
  logic [1:0]  byte_count;
  logic        header_byte;
  logic        packet_end;
  logic [3:0]  in_hop;
  logic        in_broadcast;
  logic        in_refused;
  logic [1:0]  in_command;
  logic        in_target;
  logic        packet_target;
  logic        packet_refused;
  logic [1:0]  packet_command;
  logic [7:0]  packet_address;
  logic        packet_taken;
  logic        write_byte;
  logic        read_byte;
  logic        table_byte;
  logic [2:0]  word_byte;
  logic        word_done;
  logic [55:0] word_low;
  logic        word_clk;
  logic        crossing_busy;
  logic        core_up;
  logic        crossing_abandoned;
  logic        core_write;
  logic        start_register;
  logic        start_table;
  logic        start;
  logic        hold_clk;
  logic        hold_table;
  logic [7:0]  hold_address;
  logic [63:0] hold_data;
  logic [3:0]  table_enable_sync;
  logic        error;
  logic        error_set;
  logic        error_clear;
  logic        refused_write_byte;
  logic [7:0]  read_value;
  logic [7:0]  out_byte;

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
  assign in_target = in_broadcast | (in_hop == 4'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_target <= 1'b0;
      packet_refused <= 1'b0;
      packet_command <= RING_READ;
    end else if (header_byte) begin
      packet_target <= in_target;
      packet_refused <= in_refused;
      packet_command <= in_command;
    end
  end

  // register address or table symbol
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_address <= 8'h00;
    end else if (byte_valid && byte_count == 2'd1) begin
      packet_address <= ring_data;
    end else if (word_done) begin
      packet_address <= packet_address + 8'h01;
    end
  end

  // requests taken by this node
  assign packet_taken = packet_target & ~packet_refused;
  assign write_byte = byte_valid & (byte_count == 2'd2) & packet_taken & (packet_command == RING_WRITE);
  assign read_byte = byte_valid & (byte_count == 2'd2) & packet_taken & (packet_command == RING_READ);
  assign table_byte = byte_valid & byte_count[1] & packet_taken & (packet_command == RING_TABLE);

  // assemble table words
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_byte <= 3'd0;
    end else if (!byte_valid) begin
      word_byte <= 3'd0;
    end else if (table_byte) begin
      word_byte <= word_byte + 3'd1;
    end
  end

  assign word_done = table_byte & (word_byte == 3'd7);

  bpc_clock_gate u_word_gate (
    .clk     (ring_clk),
    .enable  (table_byte),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_low <= {ring_data, word_low[55:8]};
  end

  // hand writes to the core domain
  assign start_register = write_byte & (packet_address == REG_TABLE_ENABLE) & core_up & ~crossing_busy;
  assign start_table = word_done & core_up & ~crossing_busy;
  assign start = start_register | start_table;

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

  // The held word feeds the core domain directly. It stays stable from the
  // request until the acknowledge returns, which covers every core-side use.
  bpc_clock_gate u_hold_gate (
    .clk     (ring_clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_table <= start_table;
    hold_address <= packet_address;
    hold_data <= start_table ? {ring_data, word_low} : {56'd0, ring_data};
  end

  // core-domain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= 4'h0;
    end else if (core_write && !hold_table) begin
      table_enable <= hold_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_wr_valid <= 1'b0;
    end else begin
      tbl_wr_valid <= core_write & hold_table;
    end
  end

  assign tbl_wr_addr = hold_address;
  assign tbl_wr_data = hold_data;

  // read copy of core registers
  bpc_sync #(
    .WIDTH (4)
  ) u_table_enable_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (table_enable),
    .q     (table_enable_sync)
  );

  // sticky error
  always_comb begin
    error_set = 1'b0;
    if (header_byte && in_target && ((in_refused && in_command != RING_WRITE) || in_command == RING_RESERVED)) begin
      error_set = 1'b1;
    end
    if (refused_write_byte && packet_address != REG_ERROR) begin
      error_set = 1'b1;
    end
    if (write_byte && packet_address != REG_TABLE_ENABLE && packet_address != REG_ERROR) begin
      error_set = 1'b1;
    end
    if (write_byte && packet_address == REG_TABLE_ENABLE && (!core_up || crossing_busy)) begin
      error_set = 1'b1;
    end
    if (word_done && (!core_up || crossing_busy)) begin
      error_set = 1'b1;
    end
    if (packet_end && packet_taken && packet_command != RING_RESERVED && byte_count != 2'd3) begin
      error_set = 1'b1;
    end
    if (packet_end && packet_taken && packet_command == RING_TABLE && word_byte != 3'd0) begin
      error_set = 1'b1;
    end
    if (crossing_abandoned) begin
      error_set = 1'b1;
    end
  end

  // Take an error clear even when u_ring refused the packet, because u_ring
  // refuses by the header alone and clearing the bit changes no coding.
  assign refused_write_byte = byte_valid & (byte_count == 2'd2) & packet_target & packet_refused
                              & (packet_command == RING_WRITE);
  assign error_clear = (write_byte | refused_write_byte) & (packet_address == REG_ERROR) & ring_data[0];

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
      REG_TABLE_ENABLE: read_value = {4'h0, table_enable_sync};
      REG_ERROR:        read_value = {7'd0, error};
      default:          read_value = 8'h00;
    endcase
  end

  // outgoing byte
  // Every node, the target included, decrements a unicast hop modulo 16. The
  // target turns hop 0 into 15, so no later node takes the packet again.
  always_comb begin
    out_byte = ring_data;
    if (header_byte && !in_broadcast) begin
      out_byte[RING_HOP_LSB +: 4] = in_hop - 4'd1;
    end
    if (read_byte) begin
      out_byte = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data <= out_byte;
    end
  end

endmodule
