// Request queue, tag pool, link choice and issue register of the core.
module dmu_issue
  import dmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,

  // ACCESS INPUT
  input  logic                      in_valid,
  input  logic [1:0]                in_op,
  input  logic [5:0]                in_requester,
  input  logic [7:0]                in_cycle,
  input  logic [7:0]                in_be,
  input  logic [39:0]               in_addr,
  input  logic [63:0]               in_data,
  input  logic                      in_route_hit,
  input  logic [5:0]                in_route_chip,
  input  logic [1:0]                in_route_links,
  output logic                      in_credit,

  // DESIGN CYCLE
  input  logic [7:0]                cycle_now,
  input  logic                      close_busy,
  output logic                      close_valid,
  output logic                      close_match,

  // SCOREBOARD
  output logic                      sb_valid,
  output logic [2:0]                sb_bank,
  output logic [WADDR_BITS-1:0]     sb_waddr,
  output logic [TAG_BITS-1:0]       sb_tag,
  input  logic                      sb_ok,
  input  logic                      sb_hit,

  // LINK STATE
  input  logic [1:0]                link_room,
  input  logic [1:0][4:0]           link_level,

  // TAG POOL
  input  logic                      retire,
  output logic [TAG_BITS:0]         alloc_pointer,
  output logic [9:0]                tags_in_flight,

  // ISSUE REGISTER
  output logic                      issue_valid,
  output logic                      issue_send,
  output logic                      issue_failed,
  output logic [1:0]                issue_status,
  output logic [TAG_BITS-1:0]       issue_tag,
  output logic [GEN_BITS-1:0]       issue_gen,
  output logic [1:0]                issue_op,
  output logic [5:0]                issue_requester,
  output logic [7:0]                issue_be,
  output logic [WADDR_BITS-1:0]     issue_waddr,
  output logic [63:0]               issue_data,
  output logic [5:0]                issue_chip,
  output logic                      issue_link
);

  typedef struct packed {
    logic                  close;
    logic                  close_match;
    logic                  failed;
    logic [1:0]            status;
    logic [1:0]            op;
    logic [5:0]            requester;
    logic [7:0]            be;
    logic [WADDR_BITS-1:0] waddr;
    logic [63:0]           data;
    logic [5:0]            chip;
    logic [1:0]            links;
    logic [2:0]            bank;
  } request_t;

  function automatic logic [2:0] bank_of(input logic [39:0] addr);
    logic [2:0] fold;
    fold = {2'b00, addr[39]};
    for (int group = 0; group < 12; group++) begin
      fold = fold ^ addr[3 + 3*group +: 3];
    end
    return fold;
  endfunction

  // CLASSIFY INCOMING ACCESS
  // The cycle check is made on entry. The design cycle only advances after a
  // CLOSE, and the local port accepts nothing behind a CLOSE until then, so no
  // queued access can see the number change.
  request_t incoming;

  always_comb begin
    incoming.close = in_op == OP_CLOSE;
    incoming.close_match = in_cycle == cycle_now;
    incoming.op = in_op;
    incoming.requester = in_requester;
    incoming.be = in_be;
    incoming.waddr = in_addr[39:3];
    incoming.data = in_op == OP_WRITE ? in_data : 64'd0;
    incoming.chip = in_route_chip;
    incoming.links = in_route_links;
    incoming.bank = bank_of(in_addr);
    if (in_op == OP_RESERVED) begin
      incoming.failed = 1'b1;
      incoming.status = ST_NO_ROUTE;
    end else if (in_cycle != cycle_now) begin
      incoming.failed = 1'b1;
      incoming.status = ST_STALE_CYCLE;
    end else if (!in_route_hit || in_route_links == 2'b00) begin
      incoming.failed = 1'b1;
      incoming.status = ST_NO_ROUTE;
    end else begin
      incoming.failed = 1'b0;
      incoming.status = ST_OK;
    end
  end

  // REQUEST QUEUE
  request_t queue_data;
  logic     queue_valid;
  logic     queue_push;
  logic     queue_pop;
  logic [$clog2(REQ_CREDITS+1)-1:0] queue_count;

  request_t head;
  logic     head_valid;
  logic     head_load;
  logic     pop;

  assign head_load = !head_valid || pop;
  assign queue_pop = head_load && queue_valid;
  assign queue_push = in_valid && !(head_load && !queue_valid);

  dmu_fifo #(
    .WIDTH ($bits(request_t)),
    .DEPTH (REQ_CREDITS)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .test_enable (test_enable),
    .push      (queue_push),
    .push_data (incoming),
    .pop       (queue_pop),
    .valid     (queue_valid),
    .data      (queue_data),
    .count     (queue_count)
  );

  // HEAD REGISTER
  // The head is the address broadcast to the scoreboard banks. It counts as
  // one more slot than the credits cover, and a credit returns when an access
  // enters it.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_load && (queue_valid || in_valid);
      if (head_load) begin
        head_valid <= queue_valid || in_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= queue_valid ? queue_data : incoming;
    end
  end

  // ACCEPTANCE
  logic tag_room;
  logic tagged_pop;

  assign tag_room = !tags_in_flight[9];
  assign sb_valid = head_valid && !head.close && !head.failed && tag_room && (&link_room);
  assign sb_bank = head.bank;
  assign sb_waddr = head.waddr;
  assign sb_tag = alloc_pointer[TAG_BITS-1:0];

  always_comb begin
    if (!head_valid) begin
      pop = 1'b0;
    end else if (head.close) begin
      pop = !close_busy;
    end else if (head.failed) begin
      pop = tag_room;
    end else begin
      pop = sb_valid && sb_ok;
    end
  end

  assign tagged_pop = pop && !head.close;
  assign close_valid = pop && head.close;
  assign close_match = head.close_match;

  // LINK CHOICE
  logic link_choice;

  always_comb begin
    unique case (head.links)
      2'b10: link_choice = 1'b1;
      2'b11: link_choice = link_level[1] < link_level[0];
      default: link_choice = 1'b0;
    endcase
  end

  // TAG POOL
  logic [TAG_BITS+GEN_BITS-1:0] alloc_sequence;
  logic [9:0]                   flight_kept;
  logic [9:0]                   flight_grown;

  assign alloc_pointer = alloc_sequence[TAG_BITS:0];

  // Both counts are formed ahead and chosen by the pop, to keep the adder out
  // of the scoreboard loop.
  assign flight_kept = tags_in_flight - {9'd0, retire};
  assign flight_grown = tags_in_flight + {9'd0, !retire};

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_sequence <= '0;
      tags_in_flight <= '0;
    end else begin
      if (tagged_pop) begin
        alloc_sequence <= alloc_sequence + 1'b1;
      end
      tags_in_flight <= tagged_pop ? flight_grown : flight_kept;
    end
  end

  // ISSUE REGISTER
  // The head keeps its load mux, because it loads in every cycle in which no
  // access waits in it and a clock gate would rarely close.
  logic issue_enable;
  logic issue_clk;

  assign issue_enable = tagged_pop;

  dmu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (test_enable),
    .gclk        (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= tagged_pop;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_send <= !head.failed && !sb_hit;
    issue_failed <= head.failed;
    issue_status <= head.status;
    issue_tag <= alloc_sequence[TAG_BITS-1:0];
    issue_gen <= alloc_sequence[TAG_BITS+GEN_BITS-1:TAG_BITS];
    issue_op <= head.op;
    issue_requester <= head.requester;
    issue_be <= head.be;
    issue_waddr <= head.waddr;
    issue_data <= head.data;
    issue_chip <= head.chip;
    issue_link <= link_choice;
  end

  // CHECKS
  // The gate checks wait for the first reset, because the state before it may
  // be random. Scan shift leaves any state, so every check waits for the reset
  // after it.
  bit reset_seen;
  bit shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      shifted <= 1'b0;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
      shifted <= 1'b1;
    end
    if (!rst && !shifted && !test_enable) begin
      assert (!(in_valid && queue_push && queue_count == REQ_CREDITS[$clog2(REQ_CREDITS+1)-1:0]))
        else $error("dmu_issue: access arrived without a credit");
      assert (!(retire && tags_in_flight == 0))
        else $error("dmu_issue: retire with no tag in flight");
    end
    if (reset_seen && !rst && !test_enable) begin
      assert (!(pop && !head.close) || issue_enable)
        else $error("dmu_issue: issue register written behind a closed gate");
      assert (!issue_enable || (pop && !head.close))
        else $error("dmu_issue: gate of issue register open without a write");
    end
  end

endmodule
