// Response check, reorder buffer and in-order retire of the core.
module dmu_rob
  import dmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic                          drain,

  // RECEIVED RESPONSES
  input  logic [1:0]                    rsp_valid,
  input  logic [1:0][95:0]              rsp_payload,
  input  logic [1:0]                    rsp_crc_ok,
  output logic [1:0]                    rsp_ready,

  // TAG STATE CHANGES
  input  logic                          issue_sent_valid,
  input  logic [TAG_BITS-1:0]           issue_sent_tag,
  input  logic                          slot_sent_valid,
  input  logic [TAG_BITS-1:0]           slot_sent_tag,
  input  logic                          fail_valid,
  input  logic [TAG_BITS-1:0]           fail_tag,
  input  logic [1:0]                    fail_status,

  // ANSWERED TAG AND TAG STATE
  output logic                          answer_valid,
  output logic [TAG_BITS-1:0]           answer_tag,
  output logic [TAGS-1:0]               done,
  output logic [TAGS-1:0]               outstanding,
  output logic [TAG_BITS+GEN_BITS-1:0]  retire_sequence,

  // OST READ FOR RETIRE
  output logic                          retire_request,
  output logic [TAG_BITS-1:0]           retire_tag,
  input  logic                          retire_grant,
  input  logic [63:0]                   retire_word_a,

  // RETURN TO THE RESPONSE PORT
  output logic                          ret_valid,
  input  logic                          ret_ready,
  output logic [63:0]                   ret_data,
  output logic [5:0]                    ret_requester,
  output logic [1:0]                    ret_status,

  // STATUS COUNTER PULSES
  output logic                          stat_crc_err,
  output logic                          stat_drop
);

  // LINK CHOICE FOR THE WRITE PORT
  logic take_link;
  logic prefer_link;

  assign take_link = (rsp_valid[0] && rsp_valid[1]) ? prefer_link : rsp_valid[1];
  assign rsp_ready[0] = rsp_valid[0] && !take_link;
  assign rsp_ready[1] = rsp_valid[1] && take_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_link <= 1'b0;
    end else if (|rsp_valid) begin
      prefer_link <= !take_link;
    end
  end

  // CHECK STAGE
  logic                check_valid;
  logic [95:0]         check_payload;
  logic                check_crc_ok;
  logic [TAG_BITS-1:0] check_tag;
  logic [GEN_BITS-1:0] check_gen;
  logic [GEN_BITS-1:0] expected_gen;
  logic                check_outstanding;
  logic                accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= |rsp_valid;
    end
  end

  // The payload is read only in the cycle after a response is taken, so its
  // gate is open only then.
  logic check_enable;
  logic check_clk;

  assign check_enable = |rsp_valid;

  dmu_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (test_enable),
    .gclk        (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_payload <= rsp_payload[take_link];
    check_crc_ok <= rsp_crc_ok[take_link];
  end

  // The answer stage clears the outstanding bit at its end, so a duplicate
  // one cycle behind is caught by comparing with that stage.
  assign check_tag = check_payload[P_TAG_HI:P_TAG_LO];
  assign check_gen = check_payload[P_GEN_HI:P_GEN_LO];
  assign expected_gen = check_tag >= retire_sequence[TAG_BITS-1:0]
                      ? retire_sequence[TAG_BITS+GEN_BITS-1:TAG_BITS]
                      : retire_sequence[TAG_BITS+GEN_BITS-1:TAG_BITS] + 1'b1;
  assign check_outstanding = outstanding[check_tag] && !(answer_valid && answer_tag == check_tag);
  assign accept = check_valid
               && check_crc_ok
               && check_payload[P_TYPE_HI:P_TYPE_LO] == FT_RESPONSE
               && !drain
               && check_outstanding
               && check_gen == expected_gen;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_crc_err <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      stat_crc_err <= check_valid && !check_crc_ok;
      stat_drop <= check_valid && check_crc_ok && !accept;
    end
  end

  // ANSWER STAGE
  logic [1:0]  answer_status;
  logic [63:0] answer_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= accept;
    end
  end

  // The gate opens for every checked response, not only for an accepted one,
  // because accept comes through the outstanding-bit lookup and is too late
  // for the gate's earlier clock. The stage is read only with answer_valid.
  logic answer_enable;
  logic answer_clk;

  assign answer_enable = check_valid;

  dmu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_enable),
    .test_enable (test_enable),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_tag <= check_tag;
    answer_status <= check_payload[P_STATUS] ? ST_REMOTE_ERROR : ST_OK;
    answer_data <= check_payload[63:0];
  end

  // TAG STATE
  localparam int GROUP_TAGS = 64;
  localparam int GROUPS = TAGS / GROUP_TAGS;
  localparam int GROUP_BITS = TAG_BITS - $clog2(GROUP_TAGS);

  logic [1:0]        status [TAGS];
  logic [GROUPS-1:0] status_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
      outstanding <= '0;
    end else begin
      if (issue_sent_valid) begin
        outstanding[issue_sent_tag] <= 1'b1;
      end
      if (slot_sent_valid) begin
        outstanding[slot_sent_tag] <= 1'b1;
      end
      if (answer_valid) begin
        outstanding[answer_tag] <= 1'b0;
        done[answer_tag] <= 1'b1;
      end
      if (fail_valid) begin
        done[fail_tag] <= 1'b1;
      end
      if (retire_grant) begin
        done[retire_tag] <= 1'b0;
      end
    end
  end

  // A status entry is two bits wide, so sixty-four tags share a gate and keep
  // their own write selects behind it, which also keeps the gated clock nets
  // few enough to route.
  for (genvar group = 0; group < GROUPS; group++) begin : g_status
    logic group_clk;

    assign status_enable[group] = (answer_valid && answer_tag[TAG_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group))
                               || (fail_valid && fail_tag[TAG_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group));

    dmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (status_enable[group]),
      .test_enable (test_enable),
      .gclk        (group_clk)
    );

    for (genvar slot = 0; slot < GROUP_TAGS; slot++) begin : g_slot
      localparam int TAG = GROUP_TAGS * group + slot;

      logic [1:0] status_q;

      always_ff @(posedge group_clk) begin
        if (answer_valid && answer_tag == TAG_BITS'(TAG)) begin
          status_q <= answer_status;
        end
        if (fail_valid && fail_tag == TAG_BITS'(TAG)) begin
          status_q <= fail_status;
        end
      end

      assign status[TAG] = status_q;
    end
  end

  // REORDER BUFFER MACROS
  logic [63:0] rob_read [4];
  logic [1:0]  rob_select;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    dmu_sram_2p_128x64 u_data (
      .wclk  (clk),
      .test_enable (test_enable),
      .we    (answer_valid && answer_tag[8:7] == macro),
      .waddr (answer_tag[6:0]),
      .wdata (answer_data),
      .rclk  (clk),
      .re    (retire_grant && retire_tag[8:7] == macro),
      .raddr (retire_tag[6:0]),
      .rdata (rob_read[macro])
    );
  end

  // RETIRE
  // The head's done bit is looked up one cycle ahead for both the current and
  // the next retire pointer, with this cycle's done writes bypassed, so a
  // retire can be granted in every cycle.
  logic                head_done;
  logic                stage_valid;
  logic [1:0]          stage_status;
  logic [TAG_BITS-1:0] next_tag;
  logic                done_here;
  logic                done_next;
  logic [1:0]          ret_count;

  assign retire_tag = retire_sequence[TAG_BITS-1:0];
  assign next_tag = retire_tag + 1'b1;
  assign retire_request = head_done && ({1'b0, ret_count} + {2'b00, stage_valid} <= 3'd1);
  assign done_here = done[retire_tag]
                  || (answer_valid && answer_tag == retire_tag)
                  || (fail_valid && fail_tag == retire_tag);
  assign done_next = done[next_tag]
                  || (answer_valid && answer_tag == next_tag)
                  || (fail_valid && fail_tag == next_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_sequence <= '0;
      head_done <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= retire_grant;
      if (retire_grant) begin
        retire_sequence <= retire_sequence + 1'b1;
        head_done <= done_next;
      end else begin
        head_done <= done_here;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_grant) begin
      stage_status <= status[retire_tag];
      rob_select <= retire_tag[8:7];
    end
  end

  // RETURN QUEUE
  ost_word_a_t word_a;
  logic        respond;
  logic        read_data_returned;
  logic [71:0] ret_entry;
  logic [71:0] ret_head;

  assign word_a = retire_word_a;
  assign respond = word_a.op == OP_READ || stage_status != ST_OK;
  assign read_data_returned = word_a.op == OP_READ && (stage_status == ST_OK || stage_status == ST_REMOTE_ERROR);
  assign ret_entry = {read_data_returned ? rob_read[rob_select] : 64'd0, word_a.requester, stage_status};

  dmu_fifo #(
    .WIDTH (72),
    .DEPTH (2)
  ) u_return (
    .clk       (clk),
    .rst       (rst),
    .test_enable (test_enable),
    .push      (stage_valid && respond),
    .push_data (ret_entry),
    .pop       (ret_valid && ret_ready),
    .valid     (ret_valid),
    .data      (ret_head),
    .count     (ret_count)
  );

  assign ret_data = ret_head[71:8];
  assign ret_requester = ret_head[7:2];
  assign ret_status = ret_head[1:0];

  // CHECKS
  // The checks wait for a reset, because the state before the first one may
  // be random and scan shift leaves any state. A bit starts at 0 in
  // simulation, and synthesis removes the flag because only the checks read
  // it.
  bit                reset_seen;
  logic [GROUPS-1:0] status_written;

  function automatic int lowest_group(input logic [GROUPS-1:0] bits);
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (bits[group]) begin
        lowest_group = group;
      end
    end
  endfunction

  assign status_written = (answer_valid ? GROUPS'(1) << answer_tag[TAG_BITS-1 -: GROUP_BITS] : '0)
                        | (fail_valid ? GROUPS'(1) << fail_tag[TAG_BITS-1 -: GROUP_BITS] : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
    if (reset_seen && !rst && !test_enable) begin
      assert (!(answer_valid && fail_valid && answer_tag == fail_tag))
        else $error("dmu_rob: answer for a failed tag");
      assert (!(retire_grant && !done[retire_tag]))
        else $error("dmu_rob: retire of tag %0d before it is done", retire_tag);

      // Clock gates against the write conditions
      assert (!(|rsp_ready) || check_enable)
        else $error("dmu_rob: check stage written behind a closed gate");
      assert (!check_enable || |rsp_ready)
        else $error("dmu_rob: gate of the check stage open without a write");
      assert (!accept || answer_enable)
        else $error("dmu_rob: answer stage written behind a closed gate");
      assert (!answer_enable || check_valid)
        else $error("dmu_rob: gate of the answer stage open without a response");
      assert ((status_written & ~status_enable) == '0)
        else $error("dmu_rob: status group %0d written behind a closed gate",
                    lowest_group(status_written & ~status_enable));
      assert ((status_enable & ~status_written) == '0)
        else $error("dmu_rob: gate of status group %0d open without a write",
                    lowest_group(status_enable & ~status_written));
    end
  end

endmodule
