// Behavioural model of the library's tie cell, from its Liberty function.
module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
