// Constants, flit helpers and the access record shared by the testbench modules.
package dmu_tb_pkg;
  timeunit 1ns;
  timeprecision 1fs;

  // REQUEST OPERATIONS AND STATUS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_ROUTE = 2'd1;
  localparam logic [1:0] STATUS_STALE_CYCLE = 2'd2;
  localparam logic [1:0] STATUS_REMOTE_ERROR = 2'd3;

  // FLIT TYPES
  localparam logic [3:0] FLIT_READ = 4'h1;
  localparam logic [3:0] FLIT_WRITE = 4'h2;
  localparam logic [3:0] FLIT_WDATA = 4'h3;
  localparam logic [3:0] FLIT_RESPONSE = 4'h8;

  // TIMING RULES IN CLK_CORE CYCLES
  localparam int TIMEOUT_MIN = 2048;
  localparam int TIMEOUT_RESET = 2048;
  localparam int DRAIN_CYCLES = 2048;
  localparam int CORE_RESET_MIN = 16;
  localparam int RX_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 4;
  localparam int HEADER_LATENCY_MAX = 10;
  localparam int RECEIVE_LATENCY_MAX = 12;
  // Receive path without contention, in clk_core edges after the clk_rxN edge that captures
  // the last word: the buffer write on the next clk_rxN edge, the two synchronizer flops and six
  // single-cycle stages. The specification's table totals 10 because it counts the wait for the
  // first synchronizer edge as a cycle of its own.
  localparam int RECEIVE_LATENCY = 9;
  localparam int ADVANCE_LATENCY_MAX = 5;
  localparam int CLOSE_ADVANCE_MAX = 8;      // CLOSE of a cycle that is already done
  localparam real REMOTE_BOUND_NS = 1500.0;
  localparam real LINK_LOSS_NS = 20.0;       // flits completing this soon after a link reset ends may be lost

  // REGISTER MAP
  localparam logic [7:0] REG_TIMEOUT = 8'h80;
  localparam logic [7:0] REG_CYCLE = 8'h81;
  localparam logic [7:0] REG_STAT_CRC_ERR = 8'h82;
  localparam logic [7:0] REG_STAT_DROP = 8'h83;
  localparam logic [7:0] REG_STAT_RESEND = 8'h84;
  localparam logic [7:0] REG_STAT_OVERFLOW = 8'h85;
  localparam logic [7:0] REG_STAT_CLOSE_DROP = 8'h86;
  localparam logic [7:0] REG_REVISION = 8'hFF;

  // RELEASE READ FROM REVISION
  localparam logic [3:0] REVISION_MAJOR = 4'd5;
  localparam logic [3:0] REVISION_MINOR = 4'd2;

  // RING COMMANDS
  localparam logic [1:0] RING_NOP = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;
  localparam logic [1:0] RING_FETCH = 2'd3;

  // ACCESS RECORD
  typedef struct {
    int epoch;
    logic [1:0] op;
    logic [5:0] requester;
    logic [7:0] cycle;
    logic [7:0] be;
    logic [39:0] addr;
    logic [63:0] data;
    logic [1:0] status;
    bit failed;              // failed at allocation, never sent
    bit responds;            // retires with a response on lp_rsp
    logic [63:0] rsp_data;
    logic [8:0] tag;
    logic [7:0] gen;
    logic [5:0] chip;
    logic [1:0] links;
    logic [42:0] key;        // {chip, addr[39:3]}
    int prev;                // earlier access to the same key in this epoch
    realtime accept_time;
    bit quiet;               // accepted with nothing else on the way to the links
    int sends;
    int link;
    realtime last_send;
    realtime answered;       // capture of the first good response, or -1
    realtime maybe_answered; // capture of a response that a reset may have lost
    int faults;              // sends that the remote lost on purpose
    bit retired;
  } access_t;

  function automatic logic [31:0] crc32(input logic [95:0] payload);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 95; i >= 0; i--) begin
      feedback = crc[31] ^ payload[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [2:0] bank_of(input logic [39:0] addr);
    logic [2:0] bank;
    bank = {2'b00, addr[39]};
    for (int i = 3; i <= 36; i += 3)
      bank = bank ^ addr[i +: 3];
    return bank;
  endfunction

  // Sets addr[5:3] so that the address falls into the given scoreboard bank.
  function automatic logic [39:0] to_bank(input logic [39:0] addr, input logic [2:0] bank);
    logic [39:0] result;
    result = addr;
    result[5:3] = 3'd0;
    result[5:3] = bank ^ bank_of(result);
    return result;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Contents of a remote word that was never written.
  function automatic logic [63:0] memory_init(input logic [42:0] key);
    return mix64({21'd0, key});
  endfunction

  // Read data that a remote chip returns with its error flag.
  function automatic logic [63:0] error_data(input logic [42:0] key);
    return {16'hBAD0, 5'd0, key};
  endfunction

  function automatic logic [95:0] request_payload(input logic [3:0] kind, input logic [8:0] tag,
                                                  input logic [7:0] gen, input logic [5:0] chip,
                                                  input logic [7:0] be, input logic [36:0] waddr);
    return {kind, tag, gen, chip, be, waddr, 24'd0};
  endfunction

  function automatic logic [95:0] response_payload(input logic [8:0] tag, input logic [7:0] gen,
                                                   input logic error, input logic [63:0] data);
    return {FLIT_RESPONSE, tag, gen, error, 10'd0, data};
  endfunction

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_READ: return "READ";
      OP_WRITE: return "WRITE";
      OP_CLOSE: return "CLOSE";
      default: return "OP3";
    endcase
  endfunction

endpackage
