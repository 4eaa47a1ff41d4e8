// Clock gate held open, for the reference side of a unit with no earlier release.
module dmu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
