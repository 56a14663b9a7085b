// Testbench definitions

package nif_bench_pkg;

  localparam int PLANES = 4;
  localparam int PAGE_COLS = 2048;
  localparam int PHYS_COLS = 2176;
  localparam int MAX_REMAP = 128;

  // CA opcodes
  localparam int OP_NOP = 0;
  localparam int OP_READ_PAGE = 1;
  localparam int OP_PROGRAM = 2;
  localparam int OP_ERASE = 3;
  localparam int OP_DATA_IN = 4;
  localparam int OP_DATA_OUT = 5;
  localparam int OP_VERIFY = 6;

  // page-buffer request kinds
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_VERIFY = 2'd2;

  // AXI responses; the last one marks an access that the bench dropped
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_DROPPED = 16;

  // top registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PWR_CTRL = 16'h0004;
  localparam logic [15:0] REG_PWR_STATUS = 16'h0008;
  localparam logic [15:0] REG_PLANE_READY = 16'h000C;
  localparam logic [15:0] REG_QUEUE_STATUS = 16'h0010;
  localparam logic [15:0] REG_CA_ERROR = 16'h0014;
  localparam logic [15:0] REG_ISSUE_COUNT = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h4E49_4601;

  // plane registers, offsets in the window
  localparam logic [11:0] REG_REMAP = 12'h000;
  localparam logic [11:0] REG_REMAP_COUNT = 12'h400;
  localparam logic [11:0] REG_FAIL_COUNT = 12'h404;
  localparam logic [11:0] REG_FAIL_PAGE = 12'h408;
  localparam logic [11:0] REG_PLANE_STATUS = 12'h40C;
  localparam logic [11:0] REG_FAIL_LIMIT = 12'h410;

  // power states in PWR_STATUS[1:0]
  localparam int PWR_OFF = 0;
  localparam int PWR_UP = 1;
  localparam int PWR_ON = 2;
  localparam int PWR_DOWN = 3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] col;
    logic [63:0] data;
  } pb_req_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [15:0] page;
  } ac_req_t;

  function automatic logic [15:0] plane_addr(int plane, logic [11:0] offset);
    return {4'(plane + 1), offset};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // contents of a page buffer and of a page never written
  function automatic logic [63:0] buffer_start_word(int plane, int col);
    return mix64({32'hB0B0_0000, 4'(plane), 16'd0, 12'(col)});
  endfunction

  function automatic logic [63:0] cell_start_word(int plane, int page, int col);
    return mix64({16'hCE11, 4'(plane), 16'(page), 4'd0, 12'(col), 12'd0});
  endfunction

  // program data: a pattern mode, or a word made from the command serial
  localparam int FILL_MIXED = 0;
  localparam int FILL_ZERO = 1;
  localparam int FILL_ONES = 2;
  localparam int FILL_SPARSE = 3;

  function automatic logic [63:0] program_word(int serial, int index, int fill);
    logic [63:0] word;
    word = mix64({16'hDA7A, 24'(serial), 24'(index)});
    case (fill)
      FILL_ZERO: return 64'd0;
      FILL_ONES: return '1;
      FILL_SPARSE: return ~(word & mix64(word) & mix64(~word));
      default: return word;
    endcase
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
