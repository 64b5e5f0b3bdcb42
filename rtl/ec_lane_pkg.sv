// Command word, operand bus and operation codes shared by the lanes and their port column.
package ec_lane_pkg;

  // SIZES
  localparam int OPERAND_BITS = 18;
  localparam int SLOT_BITS    = 2 * OPERAND_BITS;
  localparam int SLOT_COUNT   = 4;
  localparam int BUS_BITS     = SLOT_COUNT * SLOT_BITS;
  localparam int COMMAND_BITS = 23;
  localparam int RESULT_BITS  = 64;

  // OPERATIONS
  localparam logic [2:0] OP_NONE  = 3'd0;
  localparam logic [2:0] OP_LOAD  = 3'd1;
  localparam logic [2:0] OP_MAC   = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_READ  = 3'd4;
  localparam logic [2:0] OP_STORE = 3'd5;

  // SCALE CODES
  localparam logic [1:0] SCALE_2 = 2'd0;
  localparam logic [1:0] SCALE_6 = 2'd1;
  localparam logic [1:0] SCALE_8 = 2'd2;

  typedef struct packed {
    logic [7:0] address;
    logic [1:0] scale;
    logic       emit;
    logic       pre;
    logic       subtract;
    logic       clear;
    logic       conj;
    logic       delay_b;
    logic [1:0] sel_b;
    logic [1:0] sel_a;
    logic [2:0] op;
  } lane_command_t;

endpackage
