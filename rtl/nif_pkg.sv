// Kasama-NIF common definitions

package nif_pkg;

  // address widths
  localparam int COL_W = 11;
  localparam int PCOL_W = 12;
  localparam int PAGE_W = 16;
  localparam int TAG_W = 3;
  localparam int COUNT_W = 11;
  localparam int PAGE_COLS = 2048;
  localparam int PHYS_COLS = 2176;
  localparam int WORD_W = 64;

  // command opcodes, on CA and on the plane command link
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_READ_PAGE = 4'd1;
  localparam logic [3:0] OP_PROGRAM = 4'd2;
  localparam logic [3:0] OP_ERASE = 4'd3;
  localparam logic [3:0] OP_DATA_IN = 4'd4;
  localparam logic [3:0] OP_DATA_OUT = 4'd5;
  localparam logic [3:0] OP_VERIFY = 4'd6;

  // page-buffer request kinds
  localparam logic [1:0] PB_WRITE = 2'd0;
  localparam logic [1:0] PB_READ = 2'd1;
  localparam logic [1:0] PB_VERIFY = 2'd2;

  // page-buffer answer kinds
  localparam logic RX_DATA = 1'b0;
  localparam logic RX_VERIFY = 1'b1;

  // array controller operations
  localparam logic [1:0] AC_READ = 2'd1;
  localparam logic [1:0] AC_PROGRAM = 2'd2;
  localparam logic [1:0] AC_ERASE = 2'd3;

endpackage
