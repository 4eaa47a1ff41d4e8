// Clock gate with its enable latch, for proofs that run on several clocks.
module dmu_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  reg  latched_q;
  wire latched;

  // The latch is transparent while the clock is low and holds from the
  // rising edge, with no delay against the registers that it clocks.
  assign latched = clk ? latched_q : (enable | test_enable);
  assign gclk = clk & latched;

  always @($global_clock) begin
    latched_q <= latched;
  end

endmodule
