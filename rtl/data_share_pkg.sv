// ===========================================================================
// data_share_pkg.sv
// Request formats, opcodes and sizes
// ===========================================================================

package data_share_pkg;

  // Sizes
  localparam int PORTS        = 8;
  localparam int GROUPS       = 4;
  localparam int COUNTERS     = 32;
  localparam int RING_SLOTS   = 128;

  localparam int REQ_WIDTH    = 160;
  localparam int RSP_WIDTH    = 72;
  localparam int GREQ_WIDTH   = 153;

  // Opcodes
  localparam logic [3:0] OP_LOAD   = 4'd0;
  localparam logic [3:0] OP_STORE  = 4'd1;
  localparam logic [3:0] OP_ADD    = 4'd2;
  localparam logic [3:0] OP_SMIN   = 4'd3;
  localparam logic [3:0] OP_UMIN   = 4'd4;
  localparam logic [3:0] OP_SMAX   = 4'd5;
  localparam logic [3:0] OP_UMAX   = 4'd6;
  localparam logic [3:0] OP_AND    = 4'd7;
  localparam logic [3:0] OP_OR     = 4'd8;
  localparam logic [3:0] OP_XOR    = 4'd9;
  localparam logic [3:0] OP_INC    = 4'd10;
  localparam logic [3:0] OP_XCHG   = 4'd11;
  localparam logic [3:0] OP_CAS    = 4'd12;
  localparam logic [3:0] OP_APPEND = 4'd13;

  // Port request fields
  localparam int REQ_OPCODE_LSB  = 0;
  localparam int REQ_SIZE_BIT    = 4;
  localparam int REQ_TAG_LSB     = 5;
  localparam int REQ_ADDRESS_LSB = 13;
  localparam int REQ_OPERAND_LSB = 29;
  localparam int REQ_COMPARE_LSB = 93;

  // Group request fields
  localparam int GREQ_OPCODE_LSB  = 0;
  localparam int GREQ_SIZE_BIT    = 4;
  localparam int GREQ_TAG_LSB     = 5;
  localparam int GREQ_HALF_BIT    = 13;
  localparam int GREQ_WORD_LSB    = 14;
  localparam int GREQ_OPERAND_LSB = 25;
  localparam int GREQ_COMPARE_LSB = 89;

  // Response fields
  localparam int RSP_TAG_LSB  = 0;
  localparam int RSP_DATA_LSB = 8;

  // Ordered-append error flags
  localparam int ERR_NO_HEAD   = 0;
  localparam int ERR_WINDOW    = 1;
  localparam int ERR_DUPLICATE = 2;
  localparam int ERR_SIZE      = 3;
  localparam int ERR_RECORD    = 4;
  localparam int ERR_FLAGS     = 5;

endpackage
