// Clock gate model for simulation

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_q;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_q = ENA | SE;

  assign GCLK = CLK & enable_q;

endmodule
