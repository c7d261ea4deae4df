// Netlist over the SLVT limit

module grf_bank_slvt (a, b, y);
  input a, b;
  output y;
  wire n1, n2, n3, n4;

  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  INVx2_ASAP7_75t_L u_inv2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_out (.A(n4), .Y(y));
endmodule
