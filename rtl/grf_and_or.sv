// AND-OR gate cell

module grf_and_or (
  input  logic a1,
  input  logic a2,
  input  logic b,
  output logic y
);

  AO21x2_ASAP7_75t_L u_gate (
    .A1 (a1),
    .A2 (a2),
    .B  (b),
    .Y  (y)
  );

endmodule
