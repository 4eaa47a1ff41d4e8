// Behavioural model of the library's tie cell, from its Liberty function.
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
