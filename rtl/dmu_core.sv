// Core pipeline of the access unit from request queue to retire.
module dmu_core
  import dmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // ACCESS FROM THE REQUEST PORT AND ROUTE TABLE
  input  logic                  in_valid,
  input  logic [1:0]            in_op,
  input  logic [5:0]            in_requester,
  input  logic [7:0]            in_cycle,
  input  logic [7:0]            in_be,
  input  logic [39:0]           in_addr,
  input  logic [63:0]           in_data,
  input  logic                  in_route_hit,
  input  logic [5:0]            in_route_chip,
  input  logic [1:0]            in_route_links,
  output logic                  in_credit,
  output logic                  drain,
  output logic                  close_toggle,

  // TRANSMIT LINKS
  output logic [1:0]            flit_valid,
  output logic [1:0][95:0]      flit_payload,
  input  logic [1:0]            flit_ready,
  input  logic [1:0][3:0]       queued,

  // RECEIVE LINKS
  input  logic [1:0]            rsp_valid,
  input  logic [1:0][95:0]      rsp_payload,
  input  logic [1:0]            rsp_crc_ok,
  output logic [1:0]            rsp_ready,

  // RESPONSE PORT
  output logic                  ret_valid,
  input  logic                  ret_ready,
  output logic [63:0]           ret_data,
  output logic [5:0]            ret_requester,
  output logic [1:0]            ret_status,
  output logic                  adv_valid,
  output logic [7:0]            adv_cycle,

  // CONFIGURATION AND STATUS
  input  logic [19:0]           timeout,
  output logic                  stat_crc_err,
  output logic                  stat_drop,
  output logic                  stat_resend,
  output logic                  stat_close_drop,
  output logic [7:0]            cycle_now,
  output logic [9:0]            tags_in_flight
);

  localparam int LINK_QUEUE_DEPTH = 4;

  // DRAIN WINDOW
  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain_count;
  logic                              drain_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= DRAIN_CYCLES[$clog2(DRAIN_CYCLES+1)-1:0];
      drain_window <= 1'b1;
    end else if (drain_count != 0) begin
      drain_count <= drain_count - 1'b1;
      drain_window <= drain_count > 1;
    end
  end

  assign drain = drain_window || rst;

  // ISSUE
  logic                     close_busy;
  logic                     close_valid;
  logic                     close_match;
  logic                     sb_valid;
  logic [2:0]               sb_bank;
  logic [WADDR_BITS-1:0]    sb_waddr;
  logic [TAG_BITS-1:0]      sb_tag;
  logic                     sb_ok;
  logic                     sb_hit;
  logic [1:0]               link_room;
  logic [1:0][4:0]          link_level;
  logic                     retire_grant;
  logic [TAG_BITS:0]        alloc_pointer;
  logic                     issue_valid;
  logic                     issue_send;
  logic                     issue_failed;
  logic [1:0]               issue_status;
  logic [TAG_BITS-1:0]      issue_tag;
  logic [GEN_BITS-1:0]      issue_gen;
  logic [1:0]               issue_op;
  logic [5:0]               issue_requester;
  logic [7:0]               issue_be;
  logic [WADDR_BITS-1:0]    issue_waddr;
  logic [63:0]              issue_data;
  logic [5:0]               issue_chip;
  logic                     issue_link;

  dmu_issue u_issue (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .in_valid        (in_valid),
    .in_op           (in_op),
    .in_requester    (in_requester),
    .in_cycle        (in_cycle),
    .in_be           (in_be),
    .in_addr         (in_addr),
    .in_data         (in_data),
    .in_route_hit    (in_route_hit),
    .in_route_chip   (in_route_chip),
    .in_route_links  (in_route_links),
    .in_credit       (in_credit),
    .cycle_now       (cycle_now),
    .close_busy      (close_busy),
    .close_valid     (close_valid),
    .close_match     (close_match),
    .sb_valid        (sb_valid),
    .sb_bank         (sb_bank),
    .sb_waddr        (sb_waddr),
    .sb_tag          (sb_tag),
    .sb_ok           (sb_ok),
    .sb_hit          (sb_hit),
    .link_room       (link_room),
    .link_level      (link_level),
    .retire          (retire_grant),
    .alloc_pointer   (alloc_pointer),
    .tags_in_flight  (tags_in_flight),
    .issue_valid     (issue_valid),
    .issue_send      (issue_send),
    .issue_failed    (issue_failed),
    .issue_status    (issue_status),
    .issue_tag       (issue_tag),
    .issue_gen       (issue_gen),
    .issue_op        (issue_op),
    .issue_requester (issue_requester),
    .issue_be        (issue_be),
    .issue_waddr     (issue_waddr),
    .issue_data      (issue_data),
    .issue_chip      (issue_chip),
    .issue_link      (issue_link)
  );

  // SCOREBOARD
  logic                 answer_valid;
  logic [TAG_BITS-1:0]  answer_tag;
  logic                 link_valid;
  logic [TAG_BITS-1:0]  link_pred;
  logic [TAG_BITS-1:0]  link_tag;
  logic                 release_valid;
  logic [TAG_BITS-1:0]  release_tag;
  logic [SB_BANKS-1:0]  release_freed;

  dmu_scoreboard u_scoreboard (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .access_valid  (sb_valid),
    .access_bank   (sb_bank),
    .access_waddr  (sb_waddr),
    .access_tag    (sb_tag),
    .access_ok     (sb_ok),
    .access_hit    (sb_hit),
    .answer_valid  (answer_valid),
    .answer_tag    (answer_tag),
    .link_valid    (link_valid),
    .link_pred     (link_pred),
    .link_tag      (link_tag),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .release_freed (release_freed)
  );

  // SUCCESSOR TABLE AND SENDS
  logic                          resend_valid;
  logic [TAG_BITS-1:0]           resend_tag;
  logic [TAGS-1:0]               done;
  logic [TAGS-1:0]               outstanding;
  logic [TAGS-1:0]               pending;
  logic [TAG_BITS+GEN_BITS-1:0]  retire_sequence;
  logic [3:0]                    bank_busy;
  logic                          send_valid;
  logic [TAG_BITS-1:0]           send_tag;
  logic [63:0]                   send_word_a;
  logic [63:0]                   send_word_b;
  logic                          slot_valid;
  logic                          slot_link;
  flit_desc_t                    slot_desc;
  logic [1:0]                    slot_take;
  logic                          slot_sent_valid;
  logic [TAG_BITS-1:0]           slot_sent_tag;

  dmu_successor u_successor (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .link_valid      (link_valid),
    .link_pred       (link_pred),
    .link_tag        (link_tag),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .release_freed   (release_freed),
    .resend_valid    (resend_valid),
    .resend_tag      (resend_tag),
    .answer_valid    (answer_valid),
    .answer_tag      (answer_tag),
    .done            (done),
    .retire_sequence (retire_sequence),
    .pending         (pending),
    .bank_busy       (bank_busy),
    .send_valid      (send_valid),
    .send_tag        (send_tag),
    .send_word_a     (send_word_a),
    .send_word_b     (send_word_b),
    .slot_valid      (slot_valid),
    .slot_link       (slot_link),
    .slot_desc       (slot_desc),
    .slot_taken      (|slot_take),
    .sent_valid      (slot_sent_valid),
    .sent_tag        (slot_sent_tag)
  );

  // OUTSTANDING-REQUEST TABLE
  ost_word_a_t         alloc_word_a;
  logic                retire_request;
  logic [TAG_BITS-1:0] retire_tag;
  logic [63:0]         retire_word_a;

  always_comb begin
    alloc_word_a.zero = '0;
    alloc_word_a.waddr = issue_waddr;
    alloc_word_a.be = issue_be;
    alloc_word_a.op = issue_op;
    alloc_word_a.requester = issue_requester;
    alloc_word_a.chip = issue_chip;
    alloc_word_a.link = issue_link;
  end

  dmu_ost u_ost (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .alloc_valid    (issue_valid),
    .alloc_tag      (issue_tag),
    .alloc_word_a   (alloc_word_a),
    .alloc_word_b   (issue_data),
    .retire_request (retire_request),
    .retire_tag     (retire_tag),
    .retire_grant   (retire_grant),
    .retire_word_a  (retire_word_a),
    .bank_busy      (bank_busy),
    .send_valid     (send_valid),
    .send_tag       (send_tag),
    .send_word_a    (send_word_a),
    .send_word_b    (send_word_b)
  );

  // LINK OUTPUTS
  flit_desc_t issue_desc;
  logic [$clog2(LINK_QUEUE_DEPTH+1)-1:0] link_count [2];

  always_comb begin
    issue_desc.write = issue_op == OP_WRITE;
    issue_desc.tag = issue_tag;
    issue_desc.gen = issue_gen;
    issue_desc.chip = issue_chip;
    issue_desc.be = issue_be;
    issue_desc.waddr = issue_waddr;
    issue_desc.data = issue_data;
  end

  for (genvar link = 0; link < 2; link++) begin : g_link
    dmu_link_out #(
      .DEPTH (LINK_QUEUE_DEPTH)
    ) u_link_out (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .issue_valid  (issue_valid && issue_send && issue_link == link),
      .issue_desc   (issue_desc),
      .slot_valid   (slot_valid && slot_link == link),
      .slot_desc    (slot_desc),
      .slot_take    (slot_take[link]),
      .room         (link_room[link]),
      .count        (link_count[link]),
      .flit_valid   (flit_valid[link]),
      .flit_payload (flit_payload[link]),
      .flit_ready   (flit_ready[link])
    );

    assign link_level[link] = {1'b0, queued[link]} + 5'(link_count[link]);
  end

  // REORDER BUFFER
  dmu_rob u_rob (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .drain            (drain),
    .rsp_valid        (rsp_valid),
    .rsp_payload      (rsp_payload),
    .rsp_crc_ok       (rsp_crc_ok),
    .rsp_ready        (rsp_ready),
    .issue_sent_valid (issue_valid && issue_send),
    .issue_sent_tag   (issue_tag),
    .slot_sent_valid  (slot_sent_valid),
    .slot_sent_tag    (slot_sent_tag),
    .fail_valid       (issue_valid && issue_failed),
    .fail_tag         (issue_tag),
    .fail_status      (issue_status),
    .answer_valid     (answer_valid),
    .answer_tag       (answer_tag),
    .done             (done),
    .outstanding      (outstanding),
    .retire_sequence  (retire_sequence),
    .retire_request   (retire_request),
    .retire_tag       (retire_tag),
    .retire_grant     (retire_grant),
    .retire_word_a    (retire_word_a),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_data         (ret_data),
    .ret_requester    (ret_requester),
    .ret_status       (ret_status),
    .stat_crc_err     (stat_crc_err),
    .stat_drop        (stat_drop)
  );

  // REPLAY
  dmu_replay u_replay (
    .clk              (clk),
    .rst              (rst),
    .timeout          (timeout),
    .alloc_pointer    (alloc_pointer),
    .done             (done),
    .outstanding      (outstanding),
    .pending          (pending),
    .answer_valid     (answer_valid),
    .answer_tag       (answer_tag),
    .issue_sent_valid (issue_valid && issue_send),
    .issue_sent_tag   (issue_tag),
    .slot_sent_valid  (slot_sent_valid),
    .slot_sent_tag    (slot_sent_tag),
    .resend_valid     (resend_valid),
    .resend_tag       (resend_tag),
    .stat_resend      (stat_resend)
  );

  // DESIGN CYCLE
  dmu_cycle u_cycle (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .close_valid     (close_valid),
    .close_match     (close_match),
    .close_busy      (close_busy),
    .issued          (issue_valid && !issue_failed),
    .answered        (answer_valid),
    .cycle_now       (cycle_now),
    .adv_valid       (adv_valid),
    .adv_cycle       (adv_cycle),
    .close_toggle    (close_toggle),
    .stat_close_drop (stat_close_drop)
  );

endmodule
