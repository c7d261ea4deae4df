// Buffer cell

module grf_buffer (
  input  logic a,
  output logic y
);

  BUFx2_ASAP7_75t_L u_buffer (
    .A (a),
    .Y (y)
  );

endmodule
