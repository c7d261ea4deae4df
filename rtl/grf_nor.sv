// NOR gate cell

module grf_nor (
  input  logic a,
  input  logic b,
  output logic y
);

  NOR2x2_ASAP7_75t_L u_gate (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
