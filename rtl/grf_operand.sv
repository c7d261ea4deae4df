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
  input  logic [WB_STAGES-1:0][7:0][7:0]    wbq_be,
  input  logic [WB_STAGES-1:0][7:0][63:0]   wbq_data,
  input  logic [WB_STAGES-1:0][7:0]         wbq_nat,

  // result inputs of this cycle
  input  logic [7:0]                        in_valid,
  input  logic [7:0]                        in_pred,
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

  // Pick the value of the highest hit in pairs, so that every hit passes
  // the same number of two-way selects.
  function automatic logic [8:0] youngest(input logic [15:0] hit, input logic [15:0][7:0] data);
    logic [15:0]      any;
    logic [15:0][7:0] value;
    any = hit;
    value = data;
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int m = 0; m < width; m++) begin
        value[m] = any[2 * m + 1] ? value[2 * m + 1] : value[2 * m];
        any[m] = any[2 * m + 1] || any[2 * m];
      end
    end
    return {any[0], value[0]};
  endfunction

  // line up the write-back entries, oldest first
  logic [OLDER-1:0]           old_valid;
  logic [OLDER-1:0][6:0]      old_num;
  logic [OLDER-1:0][7:0]      old_be;
  logic [OLDER-1:0][63:0]     old_data;
  logic [OLDER-1:0]           old_nat;

  always_comb begin
    for (int s = 0; s < WB_STAGES; s++) begin
      for (int j = 0; j < 8; j++) begin
        old_valid[8 * (LAST - s) + j] = wbq_valid[s][j];
        old_num[8 * (LAST - s) + j] = wbq_num[s][j];
        old_be[8 * (LAST - s) + j] = wbq_be[s][j];
        old_data[8 * (LAST - s) + j] = wbq_data[s][j];
        old_nat[8 * (LAST - s) + j] = wbq_nat[s][j];
      end
    end
  end

  // Each half of the word keeps its own copy of the R3 number, so that the
  // late result numbers are compared next to the bits they select and each
  // match spreads over half the die at most. The keep attribute stops
  // synthesis from merging the copies. NaT, in the middle of the die,
  // shares the copy of the upper half.
  localparam int NAT_HALF = 1;

  logic [1:0][6:0] half_num;
  logic [1:0][7:0] in_match;

  for (genvar h = 0; h < 2; h++) begin : g_half
    (* keep *)
    always_ff @(posedge clk) begin
      if (advance[4 * h]) begin
        half_num[h] <= r2_num;
      end
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        in_match[h][j] = in_num[j] == half_num[h];
      end
    end
  end

  // The registered entries are early, so one compare serves all bytes.
  logic [OLDER-1:0] old_match;

  always_comb begin
    for (int n = 0; n < OLDER; n++) begin
      old_match[n] = old_valid[n] && old_num[n] == half_num[NAT_HALF];
    end
  end

  // one group for each byte and one for NaT
  logic [8:0][7:0] next_group;

  for (genvar k = 0; k < 9; k++) begin : g_group
    localparam int HALF = k < 8 ? k / 4 : NAT_HALF;

    logic [15:0]            old_hit;
    logic [15:0][7:0]       old_lane;
    logic [15:0]            in_hit;
    logic [15:0][7:0]       in_lane;
    logic [7:0]             base;
    logic [8:0]             older;
    logic [8:0]             newest;

    // base value from the register's bank
    if (k < 8) begin : g_byte
      assign base = bank_data[half_num[HALF][1:0]][8 * k +: 8];
    end else begin : g_nat
      assign base = {7'd0, bank_nat[half_num[HALF][1:0]]};
    end

    // registered write-back entries
    always_comb begin
      old_hit = '0;
      old_lane = '0;
      for (int n = 0; n < OLDER; n++) begin
        old_hit[n] = old_match[n] && (k == 8 || old_be[n][k % 8]);
        old_lane[n] = k < 8 ? old_data[n][8 * (k % 8) +: 8] : {7'd0, old_nat[n]};
      end
    end

    // R4 loads only while stall is low, and op_valid is low after a cycle
    // with rst_n low, so the hits of this cycle leave accept out and keep
    // the reset input off the path. The predicate is applied last.
    always_comb begin
      in_hit = '0;
      in_lane = '0;
      for (int j = 0; j < 8; j++) begin
        in_hit[j] = (in_match[HALF][j] && (k == 8 || in_be[j][k % 8]) && in_valid[j]) && in_pred[j];
        in_lane[j] = k < 8 ? in_data[j][8 * (k % 8) +: 8] : {7'd0, in_nat[j]};
      end
    end

    assign older = youngest(old_hit, old_lane);
    assign newest = youngest(in_hit, in_lane);
    assign next_group[k] = newest[8] ? newest[7:0] : older[8] ? older[7:0] : base;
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
      if (advance[k]) begin
        op_data[8 * k +: 8] <= next_group[k];
      end
    end
    if (advance[8]) begin
      op_nat <= next_group[8][0];
    end
  end

endmodule
