// Simulation model of the kit's buffer for the project's own runs
module BUFx4_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule
