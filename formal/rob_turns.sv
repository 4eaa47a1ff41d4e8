// Wait bound of the two links at the reorder buffer's write port.
module rob_turns_check (
  input logic       clk,
  input logic       rst,
  input logic       test_enable,
  input logic [1:0] rsp_valid,
  input logic [1:0] rsp_ready
);

  logic [1:0] waited;
  logic [1:0] taken;
  logic       reset_seen;

  initial reset_seen = 1'b0;

  // Functional mode
  always_comb begin
    assume (!test_enable);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    waited <= rst ? 2'b00 : rsp_valid & ~rsp_ready;
    taken <= rst ? 2'b00 : rsp_valid & rsp_ready;
  end

  // A link never presents flits in two cycles in a row.
  `ifdef SPACED
  always_comb begin
    assume ((taken & rsp_valid) == 2'b00);
  end
  `endif

  // A link that lost a tie is taken in the next cycle.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((waited & rsp_valid & ~rsp_ready) == 2'b00);
      assert (rsp_ready != 2'b11);
      assert ((rsp_ready & ~rsp_valid) == 2'b00);
    end
  end

endmodule

bind dmu_rob rob_turns_check u_turns_check (.*);
