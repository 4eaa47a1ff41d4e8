// Shared sizes, field positions and codes of the design-memory access unit.
package dmu_pkg;

  // SIZES
  localparam int SB_BANKS = 8;
  localparam int SB_ENTRIES = 6;          // addresses tracked per scoreboard bank
  localparam int TAGS = 512;
  localparam int TAG_BITS = 9;
  localparam int GEN_BITS = 8;
  localparam int ROUTES = 16;
  localparam int REQ_CREDITS = 8;         // slots of the core's request queue
  localparam int TX_QUEUE_DEPTH = 8;      // flits per link
  localparam int WADDR_BITS = 37;         // addr[39:3]

  // TIMING CONSTANTS IN CLK_CORE CYCLES
  localparam int TIMEOUT_MIN = 2048;
  localparam int TIMEOUT_RESET = 2048;
  localparam int DRAIN_CYCLES = 2048;
  localparam int RESET_STRETCH = 7;       // clk_core cycles of core reset after the synchroniser releases

  // LOCAL PORT
  localparam int RSP_FIFO_DEPTH = 4;

  // REQUEST OPERATIONS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // RESPONSE STATUS
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_NO_ROUTE = 2'd1;
  localparam logic [1:0] ST_STALE_CYCLE = 2'd2;
  localparam logic [1:0] ST_REMOTE_ERROR = 2'd3;

  // FLIT TYPES
  localparam logic [3:0] FT_READ = 4'h1;
  localparam logic [3:0] FT_WRITE = 4'h2;
  localparam logic [3:0] FT_WDATA = 4'h3;
  localparam logic [3:0] FT_RESPONSE = 4'h8;

  // PAYLOAD FIELDS (96-BIT PAYLOAD)
  localparam int P_TYPE_HI = 95;
  localparam int P_TYPE_LO = 92;
  localparam int P_TAG_HI = 91;
  localparam int P_TAG_LO = 83;
  localparam int P_GEN_HI = 82;
  localparam int P_GEN_LO = 75;
  localparam int P_CHIP_HI = 74;
  localparam int P_CHIP_LO = 69;
  localparam int P_BE_HI = 68;
  localparam int P_BE_LO = 61;
  localparam int P_WADDR_HI = 60;
  localparam int P_WADDR_LO = 24;
  localparam int P_STATUS = 74;

  // RING
  localparam int RING_FRAME_BYTES = 7;
  localparam logic [1:0] RING_NOP = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;
  localparam logic [1:0] RING_FETCH = 2'd3;

  // REGISTER MAP
  localparam logic [2:0] ROUTE_BASE_LO = 3'd0;
  localparam logic [2:0] ROUTE_BASE_HI = 3'd1;
  localparam logic [2:0] ROUTE_LIMIT_LO = 3'd2;
  localparam logic [2:0] ROUTE_LIMIT_HI = 3'd3;
  localparam logic [2:0] ROUTE_CTRL = 3'd4;
  localparam logic [7:0] REG_TIMEOUT = 8'h80;
  localparam logic [7:0] REG_CYCLE = 8'h81;
  localparam logic [7:0] REG_STAT_CRC_ERR = 8'h82;
  localparam logic [7:0] REG_STAT_DROP = 8'h83;
  localparam logic [7:0] REG_STAT_RESEND = 8'h84;
  localparam logic [7:0] REG_STAT_OVERFLOW = 8'h85;
  localparam logic [7:0] REG_STAT_CLOSE_DROP = 8'h86;
  localparam logic [7:0] REG_REVISION = 8'hFF;

  // RELEASE
  localparam logic [3:0] REVISION_MAJOR = 4'd5;
  localparam logic [3:0] REVISION_MINOR = 4'd2;

  // FLIT DESCRIPTOR OF ONE ACCESS
  typedef struct packed {
    logic                  write;
    logic [TAG_BITS-1:0]   tag;
    logic [GEN_BITS-1:0]   gen;
    logic [5:0]            chip;
    logic [7:0]            be;
    logic [WADDR_BITS-1:0] waddr;
    logic [63:0]           data;
  } flit_desc_t;

  // OST WORD A
  typedef struct packed {
    logic [3:0]            zero;
    logic [WADDR_BITS-1:0] waddr;
    logic [7:0]            be;
    logic [1:0]            op;
    logic [5:0]            requester;
    logic [5:0]            chip;
    logic                  link;
  } ost_word_a_t;

endpackage
