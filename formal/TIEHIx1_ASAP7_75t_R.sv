// Tie-high cell of the library, as a constant for the proofs.
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
