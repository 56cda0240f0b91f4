// Simulation model of the kit's two-input and gate for the project's own unit benches.
module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A & B;

endmodule
