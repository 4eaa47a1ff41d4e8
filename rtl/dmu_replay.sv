// Timeout of the oldest sent and unanswered access, with re-send request.
module dmu_replay
  import dmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [19:0]         timeout,

  // TAG STATE
  input  logic [TAG_BITS:0]   alloc_pointer,
  input  logic [TAGS-1:0]     done,
  input  logic [TAGS-1:0]     outstanding,
  input  logic [TAGS-1:0]     pending,

  // ANSWER, IN THE CYCLE OF ITS ROB WRITE
  input  logic                answer_valid,
  input  logic [TAG_BITS-1:0] answer_tag,

  // SENDS
  input  logic                issue_sent_valid,
  input  logic [TAG_BITS-1:0] issue_sent_tag,
  input  logic                slot_sent_valid,
  input  logic [TAG_BITS-1:0] slot_sent_tag,

  // RE-SEND REQUEST
  output logic                resend_valid,
  output logic [TAG_BITS-1:0] resend_tag,
  output logic                stat_resend
);

  // OLDEST UNANSWERED TAG
  // The scan pointer walks over done tags one per cycle and never passes the
  // allocation pointer. The retire pointer stops at the same tags, so it
  // cannot overtake the scan.
  logic [TAG_BITS:0]   scan;
  logic [TAG_BITS-1:0] scan_tag;
  logic                scan_live;
  logic                scan_step;

  assign scan_tag = scan[TAG_BITS-1:0];
  assign scan_live = scan != alloc_pointer;
  assign scan_step = scan_live && done[scan_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      scan <= '0;
    end else if (scan_step) begin
      scan <= scan + 1'b1;
    end
  end

  // TIMER
  // The count restarts when the scan reaches a new tag and at every send of
  // the tag, so it measures from the later of the last send and the moment
  // the tag became the oldest. It never expires early.
  logic [19:0] limit;
  logic [19:0] count;
  logic        timed;
  logic        restart;
  logic        expire;
  logic        answered;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit <= 20'(TIMEOUT_MIN - 1);
    end else if (timeout < 20'(TIMEOUT_MIN)) begin
      limit <= 20'(TIMEOUT_MIN - 1);
    end else begin
      limit <= timeout - 1'b1;
    end
  end

  assign timed = scan_live && outstanding[scan_tag] && !pending[scan_tag] && !done[scan_tag];
  assign restart = scan_step
                || (issue_sent_valid && issue_sent_tag == scan_tag)
                || (slot_sent_valid && slot_sent_tag == scan_tag);
  assign expire = timed && !restart && !resend_valid && count >= limit;

  // The done bit follows the answer's ROB write by one cycle, so an answer in
  // the cycle of the expiry is seen here and cancels the re-send. The expiry
  // still counts in STAT_RESEND, as for any cancelled re-send.
  assign answered = answer_valid && answer_tag == scan_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      resend_valid <= 1'b0;
      stat_resend <= 1'b0;
    end else begin
      resend_valid <= expire && !answered;
      stat_resend <= expire;
      if (!timed || restart || expire) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expire) begin
      resend_tag <= scan_tag;
    end
  end

endmodule
