// Shared constants of the packet engine cluster.
package pec_pkg;

  // SIZES
  localparam int THREADS = 8;
  localparam int SLOTS = 32;

  // ENGINE I/O WINDOW (byte offsets in the engine address space)
  localparam logic [12:0] IO_HDR_NEXT = 13'h1000;
  localparam logic [12:0] IO_EGR_SEND = 13'h1004;
  localparam logic [12:0] IO_HDR_FREE = 13'h1008;
  localparam logic [12:0] IO_LK_KEY_LO = 13'h100C;
  localparam logic [12:0] IO_LK_SEND = 13'h1010;
  localparam logic [12:0] IO_LK_RESULT = 13'h1014;
  localparam logic [12:0] IO_THREAD_ID = 13'h1018;

  // I/O OPERATIONS ON THE ENGINE BUS
  typedef enum logic [2:0] {
    OP_HDR_NEXT = 3'd0,
    OP_EGR_SEND = 3'd1,
    OP_HDR_FREE = 3'd2,
    OP_LK_KEY_LO = 3'd3,
    OP_LK_SEND = 3'd4,
    OP_LK_RESULT = 3'd5
  } io_op_t;

  // AHB REGISTER OFFSETS (word index from 0x1000)
  localparam logic [9:0] REG_CTRL = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_HALTED = 10'h002;
  localparam logic [9:0] REG_PARKED = 10'h003;
  localparam logic [9:0] REG_FREE_SLOTS = 10'h004;
  localparam logic [9:0] REG_HDR_IN = 10'h005;
  localparam logic [9:0] REG_HDR_OUT = 10'h006;
  localparam logic [9:0] REG_HDR_TRUNC = 10'h007;
  localparam logic [9:0] REG_LK_SENT = 10'h008;
  localparam logic [9:0] REG_LK_DROPPED = 10'h009;
  localparam logic [9:0] REG_ID = 10'h00A;
  localparam int REG_COUNT = 11;

  localparam logic [31:0] CLUSTER_ID = 32'h5045_0103;

endpackage
