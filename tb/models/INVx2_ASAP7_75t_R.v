// Simulation model of the kit's inverter used in the clock select.
module INVx2_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
