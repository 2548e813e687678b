// Behavioural model of the ASAP7 inverter for RTL simulation.
module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
