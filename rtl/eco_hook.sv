// Metal hooks: one kit cell each, on a net that the metal revision changes. The base ties the second input to
// the value that passes the first unchanged, and synthesis keeps the cell whole, so every reader of the net
// takes it from the cell's output. The metal revision drives that input from spare cells instead.
module hook_and (
  input  logic a,
  input  logic b,      // 1 in the base
  output logic y
);

  sg13g2_and2_1 u_cell (
    .A (a),
    .B (b),
    .X (y)
  );

endmodule

module hook_or (
  input  logic a,
  input  logic b,      // 0 in the base
  output logic y
);

  sg13g2_or2_1 u_cell (
    .A (a),
    .B (b),
    .X (y)
  );

endmodule
