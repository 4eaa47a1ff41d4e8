// Tie-low cell of the library, as a constant for the proofs.
module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
