// Operand select, bypass and output register

module grf_operand #(
  parameter int WB_STAGES = 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              advance,
  input  logic                              rst_n,

  input  logic                              r3_valid,
  input  logic [6:0]                        r3_num,
  input  logic [3:0][63:0]                  bank_data,
  input  logic [3:0]                        bank_nat,

  // write-back stages, index 0 is WB1
  input  logic [WB_STAGES-1:0][7:0]         wbq_valid,
  input  logic [WB_STAGES-1:0][7:0][6:0]    wbq_num,
  input  logic [WB_STAGES-1:0][7:0][7:0]    wbq_be,
  input  logic [WB_STAGES-1:0][7:0][63:0]   wbq_data,
  input  logic [WB_STAGES-1:0][7:0]         wbq_nat,

  // results accepted in this cycle
  input  logic [7:0]                        in_take,
  input  logic [7:0][6:0]                   in_num,
  input  logic [7:0][7:0]                   in_be,
  input  logic [7:0][63:0]                  in_data,
  input  logic [7:0]                        in_nat,

  output logic                              op_valid,
  output logic [63:0]                       op_data,
  output logic                              op_nat
);

  localparam int LAST = WB_STAGES - 1;
  localparam int OLDER = 8 * WB_STAGES;

  // base value from the register's bank
  logic [63:0]                base_data;
  logic                       base_nat;

  assign base_data = bank_data[r3_num[1:0]];
  assign base_nat = bank_nat[r3_num[1:0]];

  // line up the write-back entries, oldest first
  logic [OLDER-1:0]           old_match;
  logic [OLDER-1:0][7:0]      old_be;
  logic [OLDER-1:0][63:0]     old_data;
  logic [OLDER-1:0]           old_nat;

  always_comb begin
    for (int s = 0; s < WB_STAGES; s++) begin
      for (int j = 0; j < 8; j++) begin
        old_match[8 * (LAST - s) + j] = wbq_valid[s][j] && wbq_num[s][j] == r3_num;
        old_be[8 * (LAST - s) + j] = wbq_be[s][j];
        old_data[8 * (LAST - s) + j] = wbq_data[s][j];
        old_nat[8 * (LAST - s) + j] = wbq_nat[s][j];
      end
    end
  end

  // resolve the registered sources, youngest match per byte
  logic [7:0][OLDER-1:0]      old_hit;
  logic [7:0][OLDER-1:0]      old_pick;
  logic [7:0][7:0]            old_byte;
  logic [OLDER-1:0]           old_nat_pick;
  logic                       old_nat_any;
  logic                       old_nat_bit;
  logic [63:0]                older_data;
  logic                       older_nat;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < OLDER; n++) begin
        old_hit[k][n] = old_match[n] && old_be[n][k];
      end
      old_byte[k] = '0;
      for (int n = 0; n < OLDER; n++) begin
        old_pick[k][n] = old_hit[k][n] && (old_hit[k] >> (n + 1)) == '0;
        old_byte[k] = old_byte[k] | ({8{old_pick[k][n]}} & old_data[n][8 * k +: 8]);
      end
      older_data[8 * k +: 8] = old_hit[k] != '0 ? old_byte[k] : base_data[8 * k +: 8];
    end

    old_nat_bit = 1'b0;
    for (int n = 0; n < OLDER; n++) begin
      old_nat_pick[n] = old_match[n] && (old_match >> (n + 1)) == '0;
      old_nat_bit = old_nat_bit | (old_nat_pick[n] & old_nat[n]);
    end
    old_nat_any = old_match != '0;
    older_nat = old_nat_any ? old_nat_bit : base_nat;
  end

  // compare the incoming register numbers
  logic [7:0]                 in_match;
  logic [7:0][7:0]            in_hit;
  logic [7:0][7:0]            in_pick;
  logic [7:0][7:0]            in_byte;
  logic [7:0]                 in_nat_hit;
  logic [7:0]                 in_nat_pick;
  logic                       in_nat_bit;

  // The select of the incoming results is the last mux of every byte.
  // in_take carries the late predicate, so it is applied after the number
  // compare and the byte enable.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      in_match[j] = in_num[j] == r3_num;
    end

    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        in_hit[k][j] = (in_match[j] && in_be[j][k]) && in_take[j];
      end
      in_byte[k] = '0;
      for (int j = 0; j < 8; j++) begin
        in_pick[k][j] = in_hit[k][j] && (in_hit[k] >> (j + 1)) == 8'd0;
        in_byte[k] = in_byte[k] | ({8{in_pick[k][j]}} & in_data[j][8 * k +: 8]);
      end
    end

    in_nat_bit = 1'b0;
    for (int j = 0; j < 8; j++) begin
      in_nat_hit[j] = in_match[j] && in_take[j];
    end
    for (int j = 0; j < 8; j++) begin
      in_nat_pick[j] = in_nat_hit[j] && (in_nat_hit >> (j + 1)) == 8'd0;
      in_nat_bit = in_nat_bit | (in_nat_pick[j] & in_nat[j]);
    end
  end

  // merge the incoming results over the older value
  logic [63:0]                next_data;
  logic                       next_nat;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      next_data[8 * k +: 8] = in_hit[k] != 8'd0 ? in_byte[k] : older_data[8 * k +: 8];
    end
    next_nat = in_nat_hit != 8'd0 ? in_nat_bit : older_nat;
  end

  // operand register
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= advance && r3_valid && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      op_data <= next_data;
      op_nat <= next_nat;
    end
  end

endmodule
