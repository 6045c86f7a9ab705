// Shared sizes, opcodes and lane status codes of the image atomic unit.
package iau_pkg;

  // SIZING
  localparam int ALU_LANES_DEFAULT = 8;

  // BEAT AND LINE GEOMETRY
  localparam int LANES = 16;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int LINE_BITS = 1024;
  localparam int DWORDS = 32;
  localparam int LINE_ADDR_BITS = 26;
  localparam int TILE_BITS = 17;
  localparam int WORKING_LINES = 4;

  // OPCODES
  typedef enum logic [3:0] {
    OP_ADD     = 4'd0,
    OP_SMIN    = 4'd1,
    OP_SMAX    = 4'd2,
    OP_UMIN    = 4'd3,
    OP_UMAX    = 4'd4,
    OP_AND     = 4'd5,
    OP_OR      = 4'd6,
    OP_XOR     = 4'd7,
    OP_XCHG    = 4'd8,
    OP_CMPXCHG = 4'd9,
    OP_MAP     = 4'd10,
    OP_FLUSH   = 4'd11
  } opcode_t;

  // LANE STATUS
  typedef enum logic [1:0] {
    ST_OK          = 2'd0,
    ST_NONRESIDENT = 2'd1,
    ST_FAULT       = 2'd2,
    ST_INACTIVE    = 2'd3
  } status_t;

endpackage
