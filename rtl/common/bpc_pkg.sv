// Turbot-BPC shared constants
package bpc_pkg;

  // match compare width, bytes per cycle
  localparam int COMPARE_BYTES = 16;

  // block and plane sizes
  localparam int PLANES = 4;
  localparam int BLOCK_BYTES = 256;
  localparam int BLOCK_WORDS = 32;

  // ring packet commands
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_TABLE = 2'd2;
  localparam logic [1:0] RING_RESERVED = 2'd3;

  // ring packet byte 0 fields
  localparam int RING_HOP_LSB = 0;
  localparam int RING_BROADCAST_BIT = 4;
  localparam int RING_REFUSED_BIT = 5;
  localparam int RING_COMMAND_LSB = 6;

  // u_ring registers
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;

  // engine registers
  localparam logic [7:0] REG_TABLE_ENABLE = 8'h00;

  // ring cycles that hold stays in force after an engine write
  localparam int HOLD_GUARD_CYCLES = 32;

endpackage
