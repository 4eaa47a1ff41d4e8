// Scoreboard of same-address accesses over eight hashed banks.
module dmu_scoreboard
  import dmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // ACCESS FROM THE HEAD REGISTER
  input  logic                  access_valid,
  input  logic [2:0]            access_bank,
  input  logic [WADDR_BITS-1:0] access_waddr,
  input  logic [TAG_BITS-1:0]   access_tag,
  output logic                  access_ok,
  output logic                  access_hit,

  // ANSWERED TAG
  input  logic                  answer_valid,
  input  logic [TAG_BITS-1:0]   answer_tag,

  // SUCCESSOR WRITE, ONE CYCLE AFTER THE HIT
  output logic                  link_valid,
  output logic [TAG_BITS-1:0]   link_pred,
  output logic [TAG_BITS-1:0]   link_tag,

  // FREE OR RELEASE, ONE CYCLE AFTER THE ANSWER
  output logic                  release_valid,
  output logic [TAG_BITS-1:0]   release_tag,
  output logic [SB_BANKS-1:0]   release_freed
);

  logic [SB_BANKS-1:0] bank_ok;
  logic [SB_BANKS-1:0] bank_hit;
  logic [SB_BANKS-1:0] bank_freed;
  logic [TAG_BITS-1:0] bank_pred [SB_BANKS];

  for (genvar bank = 0; bank < SB_BANKS; bank++) begin : g_bank
    dmu_sb_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .access_valid (access_valid && access_bank == bank),
      .access_waddr (access_waddr),
      .access_tag   (access_tag),
      .access_ok    (bank_ok[bank]),
      .access_hit   (bank_hit[bank]),
      .access_pred  (bank_pred[bank]),
      .answer_valid (answer_valid),
      .answer_tag   (answer_tag),
      .answer_freed (bank_freed[bank])
    );
  end

  assign access_ok = bank_ok[access_bank];
  assign access_hit = bank_hit[access_bank];

  // SUCCESSOR WRITE
  // The hit's successor leaves here in the cycle after the tail update, and a
  // release for the same predecessor leaves no earlier than the cycle after
  // the next answer, so the table always holds the link before it is read.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      link_valid <= access_valid && access_hit;
      release_valid <= answer_valid;
    end
  end

  // The link and release words are read only with their valid bits, so
  // each is clocked only in the cycles that can set that bit.
  logic link_enable;
  logic link_clk;
  logic release_enable;
  logic release_clk;

  assign link_enable = access_valid;
  assign release_enable = answer_valid;

  dmu_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_enable),
    .test_enable (test_enable),
    .gclk        (link_clk)
  );

  dmu_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_enable),
    .test_enable (test_enable),
    .gclk        (release_clk)
  );

  always_ff @(posedge link_clk) begin
    link_pred <= bank_pred[access_bank];
    link_tag <= access_tag;
  end

  always_ff @(posedge release_clk) begin
    release_tag <= answer_tag;
    release_freed <= bank_freed;
  end

  // CHECKS
  // The checks wait for a reset, because the state before the first one may
  // be random and scan shift leaves any state. A bit starts at 0 in
  // simulation, and synthesis removes the flag because only the checks read
  // it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
    if (reset_seen && !rst && !test_enable) begin
      assert (!(access_valid && bank_hit[access_bank]) || link_enable)
        else $error("dmu_scoreboard: link word written behind a closed gate");
      assert (!link_enable || access_valid)
        else $error("dmu_scoreboard: gate of the link word open without a write");
      assert (!answer_valid || release_enable)
        else $error("dmu_scoreboard: release word written behind a closed gate");
      assert (!release_enable || answer_valid)
        else $error("dmu_scoreboard: gate of the release word open without a write");
    end
  end

endmodule
