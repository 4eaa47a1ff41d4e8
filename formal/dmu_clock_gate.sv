// Clock gate as a marker cell, turned into register enables by ungate.py.
(* blackbox *)
module dmu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
endmodule
