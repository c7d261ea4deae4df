// Operand select, bypass and output register

module grf_operand #(
  parameter int WB_STAGES = 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              rst_n,

  // issue enables by byte group, group 8 for NaT and the valid bit
  input  logic [8:0]                        advance,

  input  logic                              r3_valid,
  input  logic [6:0]                        r2_num,
  input  logic [3:0][63:0]                  bank_data,
  input  logic [3:0]                        bank_nat,

  // write-back stages, index 0 is WB1
  input  logic [WB_STAGES-1:0][7:0]         wbq_valid,
  input  logic [WB_STAGES-1:0][7:0][6:0]    wbq_num,
  input  logic [WB_STAGES-1:0][7:0][63:0]   wbq_data,
  input  logic [WB_STAGES-1:0][7:0]         wbq_nat,
  input  logic [WB_STAGES-1:0][7:0][8:0]    wbq_live,

  // result inputs of this cycle
  input  logic [7:0]                        in_valid,
  input  logic [7:0]                        in_pred,
  input  logic [7:0][6:0]                   in_num,
  input  logic [7:0][7:0]                   in_be,
  input  logic [3:0][8:0]                   in_older_live,
  input  logic [7:0][63:0]                  in_data,
  input  logic [7:0]                        in_nat,

  output logic                              op_valid,
  output logic [63:0]                       op_data,
  output logic                              op_nat
);

  // one group for each byte and one for NaT
  logic [8:0][7:0] next_group;

  for (genvar k = 0; k < 9; k++) begin : g_group
    localparam int WIDTH = k < 8 ? 8 : 1;

    // Each byte group, and NaT, keeps its own copy of the R3 number and its
    // compares, so that every match is made beside the bits it selects and
    // no copy crosses the die. The keep attribute stops synthesis from
    // merging the copies.
    logic [6:0]                r3_num;
    logic [7:0]                in_match;
    logic [WB_STAGES-1:0][7:0] old_match;

    (* keep *)
    always_ff @(posedge clk) begin
      if (advance[k]) begin
        r3_num <= r2_num;
      end
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        in_match[j] = in_num[j] == r3_num;
      end
      for (int s = 0; s < WB_STAGES; s++) begin
        for (int j = 0; j < 8; j++) begin
          old_match[s][j] = wbq_valid[s][j] && wbq_num[s][j] == r3_num;
        end
      end
    end

    logic [WIDTH-1:0]       base_lane [4];
    logic [WIDTH-1:0]       old_lane [WB_STAGES][8];
    logic [WIDTH-1:0]       current;
    logic [7:0]             in_enable;
    logic [7:0][WIDTH-1:0]  in_lane;

    // lanes of the banks, the write-back entries and the results, and the
    // value held in R4
    if (k < 8) begin : g_byte
      for (genvar b = 0; b < 4; b++) begin : g_bank
        assign base_lane[b] = bank_data[b][8 * k +: 8];
      end
      for (genvar s = 0; s < WB_STAGES; s++) begin : g_stage
        for (genvar j = 0; j < 8; j++) begin : g_entry
          assign old_lane[s][j] = wbq_data[s][j][8 * k +: 8];
        end
      end
      for (genvar j = 0; j < 8; j++) begin : g_lane
        assign in_lane[j] = in_data[j][8 * k +: 8];
      end
      assign current = op_data[8 * k +: 8];
    end else begin : g_nat
      for (genvar b = 0; b < 4; b++) begin : g_bank
        assign base_lane[b] = bank_nat[b];
      end
      for (genvar s = 0; s < WB_STAGES; s++) begin : g_stage
        for (genvar j = 0; j < 8; j++) begin : g_entry
          assign old_lane[s][j] = wbq_nat[s][j];
        end
      end
      assign in_lane = in_nat;
      assign current = op_nat;
    end

    // The early value is the held value of a stalled group, else the live
    // write-back entry of the youngest stage that has one, else the bank.
    // The picks are exclusive, so they are ORed.
    logic [WB_STAGES-1:0][7:0] old_pick;
    logic [3:0]                base_pick;
    (* keep *) logic [WIDTH-1:0] early;

    always_comb begin
      logic taken;
      logic stage_any;
      taken = 1'b0;
      for (int s = 0; s < WB_STAGES; s++) begin
        stage_any = 1'b0;
        for (int j = 0; j < 8; j++) begin
          old_pick[s][j] = advance[k] && !taken && old_match[s][j] && wbq_live[s][j][k];
          stage_any = stage_any || old_pick[s][j];
        end
        taken = taken || stage_any;
      end
      for (int b = 0; b < 4; b++) begin
        base_pick[b] = advance[k] && !taken && r3_num[1:0] == 2'(b);
      end

      early = {WIDTH{!advance[k]}} & current;
      for (int s = 0; s < WB_STAGES; s++) begin
        for (int j = 0; j < 8; j++) begin
          early = early | ({WIDTH{old_pick[s][j]}} & old_lane[s][j]);
        end
      end
      for (int b = 0; b < 4; b++) begin
        early = early | ({WIDTH{base_pick[b]}} & base_lane[b]);
      end
    end

    // R4 loads only while stall is low, and op_valid is low after a cycle
    // with rst_n low, so the results of this cycle leave accept out and
    // keep the reset input off the path.
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        in_enable[j] = advance[k] && (k == 8 || in_be[j][k % 8]) && in_valid[j] && in_pred[j];
      end
    end

    // The results of this cycle are merged in pairs, each stage masked to
    // zero without a hit, so that every late match passes the same four
    // AND-OR levels. The two results of a pair never both hit, because the
    // router clears the older one's live bit when the younger overwrites it.
    // pair_none leaves that bit out, because the younger result then hits
    // as well. The keep attribute on each stage stops the mapper from
    // folding the tree into a chain, which it builds without arrival times.
    (* keep *) logic [3:0][WIDTH-1:0]   pair_value;
    (* keep *) logic [3:0]              pair_none;
    (* keep *) logic [1:0][WIDTH-1:0]   quad_value;
    (* keep *) logic [1:0]              quad_none;
    (* keep *) logic [WIDTH-1:0]        newest_value;
    (* keep *) logic                    newest_none;

    for (genvar m = 0; m < 4; m++) begin : g_pair
      logic [1:0] present;
      logic [1:0] hit;

      assign present = in_match[2 * m +: 2] & in_enable[2 * m +: 2];
      assign hit = present & {1'b1, in_older_live[m][k]};
      assign pair_value[m] = ({WIDTH{hit[1]}} & in_lane[2 * m + 1]) | ({WIDTH{hit[0]}} & in_lane[2 * m]);
      assign pair_none[m] = present == 2'b00;
    end

    for (genvar m = 0; m < 2; m++) begin : g_quad
      assign quad_value[m] = pair_value[2 * m + 1] | (pair_value[2 * m] & {WIDTH{pair_none[2 * m + 1]}});
      assign quad_none[m] = pair_none[2 * m + 1] && pair_none[2 * m];
    end

    assign newest_value = quad_value[1] | (quad_value[0] & {WIDTH{quad_none[1]}});
    assign newest_none = quad_none[1] && quad_none[0];
    assign next_group[k] = 8'(newest_value | (early & {WIDTH{newest_none}}));
  end

  // operand register
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= advance[8] && r3_valid && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      op_data[8 * k +: 8] <= next_group[k];
    end
    op_nat <= next_group[8][0];
  end

endmodule
