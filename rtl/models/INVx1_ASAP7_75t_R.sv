// Simulation model of the kit's inverter, written from its Liberty function (Y = !A), for the
// instances that the RTL names; synthesis and layout use the kit's cell.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule
