// One constant bit from a tie cell of the library. The cell stays through
// synthesis and layout, so that a metal change can move its net to another
// tie cell and change the bit.
module dmu_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_cell (
      .H (value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_cell (
      .L (value)
    );
  end

endmodule
