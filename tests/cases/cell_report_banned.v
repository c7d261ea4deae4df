// Netlist with banned cells

module grf_bank_banned (a, b, c, d, e, f, g, h, i, y, z);
  input a, b, c, d, e, f, g, h, i;
  output y, z;
  wire n1, n2;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  INVxp33_ASAP7_75t_L u_weak (.A(n1), .Y(n2));
  AO333x1_ASAP7_75t_R u_wide (.A1(n2), .A2(b), .A3(c), .B1(d), .B2(e), .B3(f), .C1(g), .C2(h), .C3(i), .Y(y));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(z));
endmodule
