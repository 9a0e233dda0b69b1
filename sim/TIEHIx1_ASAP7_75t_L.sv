// Simulation model of the kit cell TIEHIx1_ASAP7_75t_L
module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
