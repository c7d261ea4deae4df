// Read issue stage

module grf_issue (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               accept,

  input  logic [11:0]        rd_valid,
  input  logic [11:0][6:0]   rd_num,

  // to the banks, from R1
  output logic [3:0][11:0]   bank_rd_en,
  output logic [11:0][4:0]   bank_rd_idx,

  // R3 valid bits, and the R2 numbers that the operands copy into R3
  output logic [11:0]        r3_valid,
  output logic [11:0][6:0]   r2_num
);

  logic [11:0]        r1_valid;
  logic [11:0][6:0]   r1_num;
  logic [11:0]        r2_valid;

  // valid bits of R1 to R3
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= '0;
      r2_valid <= '0;
      r3_valid <= '0;
    end else if (advance) begin
      r1_valid <= rd_valid & {12{accept}};
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  // register numbers of R1 and R2
  always_ff @(posedge clk) begin
    if (advance) begin
      r1_num <= rd_num;
      r2_num <= r1_num;
    end
  end

  // steer R1 to the banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 12; i++) begin
        bank_rd_en[b][i] = r1_valid[i] && r1_num[i][1:0] == 2'(b);
      end
    end
    for (int i = 0; i < 12; i++) begin
      bank_rd_idx[i] = r1_num[i][6:2];
    end
  end

endmodule
