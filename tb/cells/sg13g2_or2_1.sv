// Simulation model of the kit's two-input or gate for the project's own unit benches.
module sg13g2_or2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A | B;

endmodule
