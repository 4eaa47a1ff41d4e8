// Release 4.1's register file and the current one side by side, with every read of 0xFF left out.
module revision_env (
  input logic        clk_core,
  input logic        core_rst,
  input logic        stage_req,
  input logic        stage_write,
  input logic [7:0]  stage_addr,
  input logic [31:0] stage_data,
  input logic        ring_active,
  input logic        stat_crc_err,
  input logic        stat_drop,
  input logic        stat_resend,
  input logic        stat_close_drop,
  input logic [1:0]  overflow,
  input logic [7:0]  cycle_now,
  input logic [9:0]  tags_in_flight
);

  // Writes to 0xFF stay in, since both releases must ignore them.
  always_comb begin
    assume (stage_write || stage_addr != 8'hFF);
  end

  miter u_miter (
    .in_clk_core       (clk_core),
    .in_core_rst       (core_rst),
    .in_stage_req      (stage_req),
    .in_stage_write    (stage_write),
    .in_stage_addr     (stage_addr),
    .in_stage_data     (stage_data),
    .in_ring_active    (ring_active),
    .in_stat_crc_err   (stat_crc_err),
    .in_stat_drop      (stat_drop),
    .in_stat_resend    (stat_resend),
    .in_stat_close_drop(stat_close_drop),
    .in_overflow       (overflow),
    .in_cycle_now      (cycle_now),
    .in_tags_in_flight (tags_in_flight)
  );

endmodule
