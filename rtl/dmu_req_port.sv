// Local request port, captured on clk_half and passed to clk_core against credits.
module dmu_req_port
  import dmu_pkg::*;
(
  input  logic         clk_half,
  input  logic         half_rst,
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         test_enable,
  input  logic         half_phase,

  input  logic         lp_req_valid,
  output logic         lp_req_ready,
  input  logic [127:0] lp_req_data,

  output logic         lookup_valid,
  output logic [39:0]  lookup_addr,

  output logic         in_valid,
  output logic [1:0]   in_op,
  output logic [5:0]   in_requester,
  output logic [7:0]   in_cycle,
  output logic [7:0]   in_be,
  output logic [39:0]  in_addr,
  output logic [63:0]  in_data,
  input  logic         in_credit,
  input  logic         drain,
  input  logic         close_toggle
);

  localparam int COUNT_BITS = $clog2(REQ_CREDITS) + 1;

  // CLK_CORE VIEWS READ BY CLK_HALF
  logic [COUNT_BITS-1:0] returned_q;
  logic [COUNT_BITS-1:0] returned_next;
  logic [COUNT_BITS-1:0] returned_view_q;
  logic                  close_view_q;
  logic                  drain_view_q;

  assign returned_next = returned_q + COUNT_BITS'(in_credit);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      returned_q <= '0;
    end else begin
      returned_q <= returned_next;
    end
  end

  // Every clk_core signal that clk_half samples is refreshed only on the clk_core edge between
  // clk_half edges. It is then settled at the clk_half edge in simulation as in silicon.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      returned_view_q <= '0;
      close_view_q <= 1'b0;
      drain_view_q <= 1'b1;
    end else if (half_phase) begin
      returned_view_q <= returned_next;
      close_view_q <= close_toggle;
      drain_view_q <= drain;
    end
  end

  // CAPTURE AND READY ON CLK_HALF
  logic                  ready_q;
  logic                  capture_valid_q;
  logic [127:0]          capture_data_q;
  logic [COUNT_BITS-1:0] issued_q;
  logic                  close_expect_q;
  logic                  accept;
  logic                  close_accept;
  logic [COUNT_BITS-1:0] credits_used;
  logic                  room_if_idle;
  logic                  room_if_accept;
  logic                  closing_next;
  logic                  ready_next;

  assign accept = lp_req_valid & ready_q;
  assign close_accept = accept & (lp_req_data[127:126] == OP_CLOSE);

  // Both outcomes are formed from registers so that only a final select waits for lp_req_valid.
  assign credits_used = issued_q - returned_view_q;
  assign room_if_idle = credits_used < COUNT_BITS'(REQ_CREDITS);
  assign room_if_accept = credits_used < COUNT_BITS'(REQ_CREDITS - 1);
  assign closing_next = close_expect_q ^ close_accept ^ close_view_q;
  assign ready_next = (accept ? room_if_accept : room_if_idle) & ~closing_next & ~drain_view_q;

  always_ff @(posedge clk_half) begin
    if (half_rst) begin
      ready_q <= 1'b0;
      capture_valid_q <= 1'b0;
      issued_q <= '0;
      close_expect_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      capture_valid_q <= accept;
      issued_q <= issued_q + COUNT_BITS'(accept);
      close_expect_q <= close_expect_q ^ close_accept;
    end
  end

  always_ff @(posedge clk_half) begin
    if (accept) begin
      capture_data_q <= lp_req_data;
    end
  end

  assign lp_req_ready = ready_q & ~half_rst;

  // TRANSFER TO CLK_CORE
  // The clk_core register loads on the edge between clk_half edges, one clk_core period after
  // the capture, so the path is timed at one clk_core period with no exception.
  logic         stage_valid_q;
  logic [127:0] stage_data_q;
  logic         pipe_valid_q;
  logic         in_valid_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      stage_valid_q <= 1'b0;
      pipe_valid_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= half_phase & capture_valid_q;
      pipe_valid_q <= stage_valid_q;
      in_valid_q <= pipe_valid_q;
    end
  end

  logic stage_enable;
  logic stage_clk;

  assign stage_enable = half_phase & capture_valid_q;

  dmu_clock_gate u_stage_gate (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data_q <= capture_data_q;
  end

  assign lookup_valid = stage_valid_q;
  assign lookup_addr = stage_data_q[103:64];

  // ACCESS TO THE CORE
  // The stage register is loaded again only two cycles after it fed the lookup, so the
  // fields are taken from it in step with the route result.
  logic access_enable;
  logic access_clk;

  assign access_enable = pipe_valid_q;

  dmu_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (access_enable),
    .test_enable (test_enable),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    in_op <= stage_data_q[127:126];
    in_requester <= stage_data_q[125:120];
    in_cycle <= stage_data_q[119:112];
    in_be <= stage_data_q[111:104];
    in_addr <= stage_data_q[103:64];
    in_data <= stage_data_q[63:0];
  end

  assign in_valid = in_valid_q;

  // CHECKS
  // The checks wait for a reset, because the state before the first one may
  // be random and scan shift leaves any state.
  bit core_reset_seen;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_reset_seen <= 1'b1;
    end else if (test_enable) begin
      core_reset_seen <= 1'b0;
    end
    if (core_reset_seen && !core_rst && !test_enable) begin
      assert (!(half_phase && capture_valid_q) || stage_enable)
        else $error("dmu_req_port: stage data written behind a closed gate");
      assert (!stage_enable || (half_phase && capture_valid_q))
        else $error("dmu_req_port: gate of stage data open without a write");
      assert (!pipe_valid_q || access_enable)
        else $error("dmu_req_port: access fields written behind a closed gate");
      assert (!access_enable || pipe_valid_q)
        else $error("dmu_req_port: gate of access fields open without a write");
    end
  end

endmodule
