// Write-back stages and write router

module grf_router #(
  parameter int WB_STAGES = 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              accept,

  input  logic [7:0]                        wb_valid,
  input  logic [7:0]                        wb_pred,
  input  logic [7:0][6:0]                   wb_num,
  input  logic [7:0][7:0]                   wb_be,
  input  logic [7:0][63:0]                  wb_data,
  input  logic [7:0]                        wb_nat,

  // results accepted in this cycle
  output logic [7:0]                        in_take,

  // write-back stages, index 0 is WB1
  output logic [WB_STAGES-1:0][7:0]         wbq_valid,
  output logic [WB_STAGES-1:0][7:0][6:0]    wbq_num,
  output logic [WB_STAGES-1:0][7:0][7:0]    wbq_be,
  output logic [WB_STAGES-1:0][7:0][63:0]   wbq_data,
  output logic [WB_STAGES-1:0][7:0]         wbq_nat,

  // bank write ports
  output logic [3:0][1:0]                   bank_wr_en,
  output logic [3:0][1:0][4:0]              bank_wr_idx,
  output logic [3:0][1:0][7:0]              bank_wr_be,
  output logic [3:0][1:0][63:0]             bank_wr_data,
  output logic [3:0][1:0]                   bank_wr_nat,

  // status
  output logic                              held_next,
  output logic                              pending,
  output logic                              clear_after
);

  localparam int LAST = WB_STAGES - 1;

  // check whether three or more bits are set
  function automatic logic three_or_more(input logic [7:0] bits);
    logic [1:0][3:0] half;
    logic [1:0]      one;
    logic [1:0]      two;
    logic [1:0]      three;
    half = bits;
    for (int h = 0; h < 2; h++) begin
      one[h] = half[h] != 4'd0;
      two[h] = (half[h][0] && half[h][1]) || (half[h][0] && half[h][2]) || (half[h][0] && half[h][3])
            || (half[h][1] && half[h][2]) || (half[h][1] && half[h][3]) || (half[h][2] && half[h][3]);
      three[h] = (half[h][0] && half[h][1] && half[h][2]) || (half[h][0] && half[h][1] && half[h][3])
              || (half[h][0] && half[h][2] && half[h][3]) || (half[h][1] && half[h][2] && half[h][3]);
    end
    three_or_more = three[0] || three[1] || (two[0] && one[1]) || (one[0] && two[1]);
  endfunction

  // check whether two or more bits are set
  function automatic logic two_or_more(input logic [7:0] bits);
    logic [1:0][3:0] half;
    logic [1:0]      one;
    logic [1:0]      two;
    half = bits;
    for (int h = 0; h < 2; h++) begin
      one[h] = half[h] != 4'd0;
      two[h] = (half[h][0] && half[h][1]) || (half[h][0] && half[h][2]) || (half[h][0] && half[h][3])
            || (half[h][1] && half[h][2]) || (half[h][1] && half[h][3]) || (half[h][2] && half[h][3]);
    end
    two_or_more = two[0] || two[1] || (one[0] && one[1]);
  endfunction

  // accepted results
  assign in_take = wb_valid & {8{accept}} & wb_pred;

  // The write order is fixed when a result is accepted. Each entry carries
  // its rank among the accepted results of its bank, so held and staged
  // writes are found by rank instead of a priority chain.
  logic [7:0][2:0]                  in_rank;
  logic [WB_STAGES-1:0][7:0][2:0]   wbq_rank;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      in_rank[j] = '0;
      for (int i = 0; i < j; i++) begin
        in_rank[j] = in_rank[j] + 3'(in_take[i] && wb_num[i][1:0] == wb_num[j][1:0]);
      end
    end
  end

  // last stage, which writes the banks
  logic [7:0]          last_valid;
  logic [7:0][6:0]     last_num;
  logic [7:0][7:0]     last_be;
  logic [7:0][63:0]    last_data;
  logic [7:0]          last_nat;
  logic [7:0][2:0]     last_rank;
  logic [7:0]          last_left;

  assign last_valid = wbq_valid[LAST];
  assign last_num = wbq_num[LAST];
  assign last_be = wbq_be[LAST];
  assign last_data = wbq_data[LAST];
  assign last_nat = wbq_nat[LAST];
  assign last_rank = wbq_rank[LAST];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      last_left[j] = last_valid[j] && last_rank[j][2:1] != 2'd0;
    end
  end

  // The last stage empties in this cycle unless it started with more than
  // two entries for a bank. The flag is a copy of the router's stall request,
  // kept here so that the stage enables come straight from a flop.
  logic                last_held;
  logic                drain;
  logic                feed_held;
  logic                stay_held;

  assign drain = !last_held;

  // An entry of rank 4 or more means more than two are left after this cycle.
  always_comb begin
    stay_held = 1'b0;
    for (int j = 0; j < 8; j++) begin
      stay_held = stay_held || (last_valid[j] && last_rank[j][2]);
    end
  end

  // entries that move into the last stage when it empties, and the first
  // two of each bank
  logic [7:0][6:0]      feed_num;
  logic [7:0][7:0]      feed_be;
  logic [7:0][63:0]     feed_data;
  logic [7:0]           feed_nat;
  logic [3:0][1:0][7:0] feed_pick;

  // Stall on what the last stage takes when it empties. Note that
  // clear_after leaves out the results accepted in this cycle, because its
  // users sample it only in stall cycles.
  if (WB_STAGES == 1) begin : g_feed_input
    logic [3:0][7:0] bank_take;
    logic [3:0]      bank_crowded;

    assign feed_num = wb_num;
    assign feed_be = wb_be;
    assign feed_data = wb_data;
    assign feed_nat = wb_nat;

    // count the results of each bank, with accept applied last
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < 8; j++) begin
          bank_take[b][j] = wb_valid[j] && wb_num[j][1:0] == 2'(b) && wb_pred[j];
        end
        bank_crowded[b] = three_or_more(bank_take[b]);
      end
    end

    // The results arrive late, so the first and second result of each bank
    // are found from the lower slots of that bank, not from in_rank.
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < 8; j++) begin
          logic [7:0] below;
          below = bank_take[b] & 8'((1 << j) - 1);
          feed_pick[b][0][j] = accept && bank_take[b][j] && below == 8'd0;
          feed_pick[b][1][j] = accept && bank_take[b][j] && below != 8'd0 && !two_or_more(below);
        end
      end
    end

    assign feed_held = accept && bank_crowded != 4'd0;
    assign clear_after = drain;
  end else begin : g_feed_stage
    assign feed_num = wbq_num[LAST - 1];
    assign feed_be = wbq_be[LAST - 1];
    assign feed_data = wbq_data[LAST - 1];
    assign feed_nat = wbq_nat[LAST - 1];

    always_comb begin
      feed_held = 1'b0;
      for (int j = 0; j < 8; j++) begin
        feed_held = feed_held || (wbq_valid[LAST - 1][j] && wbq_rank[LAST - 1][j][2:1] != 2'd0);
      end
    end

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 2; p++) begin
          for (int j = 0; j < 8; j++) begin
            feed_pick[b][p][j] = wbq_valid[LAST - 1][j] && feed_num[j][1:0] == 2'(b)
                              && wbq_rank[LAST - 1][j] == 3'(p);
          end
        end
      end
    end

    assign clear_after = drain && wbq_valid[LAST - 1:0] == '0;
  end

  assign held_next = drain ? feed_held : stay_held;

  assign pending = wbq_valid != '0;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      wbq_valid <= '0;
      last_held <= 1'b0;
    end else begin
      last_held <= held_next;
      if (drain) begin
        wbq_valid[0] <= in_take;
        for (int s = 1; s < WB_STAGES; s++) begin
          wbq_valid[s] <= wbq_valid[s - 1];
        end
      end else begin
        wbq_valid[LAST] <= last_left;
      end
    end
  end

  // Load the stages whenever the last one empties. An issue cycle always
  // empties it, and an entry loaded outside one has its valid bit low.
  always_ff @(posedge clk) begin
    if (drain) begin
      wbq_num[0] <= wb_num;
      wbq_be[0] <= wb_be;
      wbq_data[0] <= wb_data;
      wbq_nat[0] <= wb_nat;
      wbq_rank[0] <= in_rank;
      for (int s = 1; s < WB_STAGES; s++) begin
        wbq_num[s] <= wbq_num[s - 1];
        wbq_be[s] <= wbq_be[s - 1];
        wbq_data[s] <= wbq_data[s - 1];
        wbq_nat[s] <= wbq_nat[s - 1];
        wbq_rank[s] <= wbq_rank[s - 1];
      end
    end else begin
      // move the held entries up by the two written
      for (int j = 0; j < 8; j++) begin
        wbq_rank[LAST][j] <= last_rank[j] - 3'd2;
      end
    end
  end

  // The bank write ports come straight from flops that hold the writes of
  // the next cycle. Inside the bank each write index is compared with every
  // read index and the hits spread over the full bank width, so a select
  // from the last stage in the same cycle would arrive too late.
  logic                      load_feed;
  logic                      load_left;
  logic [7:0][6:0]           next_num;
  logic [7:0][7:0]           next_be;
  logic [7:0][63:0]          next_data;
  logic [7:0]                next_nat;
  logic [3:0][1:0][7:0]      pick;
  logic [3:0][1:0]           wr_en_next;
  logic [3:0][1:0][4:0]      wr_idx_next;
  logic [3:0][1:0][7:0]      wr_be_next;
  logic [3:0][1:0][63:0]     wr_data_next;
  logic [3:0][1:0]           wr_nat_next;

  // Gate both picks with reset, because a reset empties the stages.
  assign load_feed = drain && !reset;
  assign load_left = last_held && !reset;

  // last stage contents after this cycle
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      next_num[j] = drain ? feed_num[j] : last_num[j];
      next_be[j] = drain ? feed_be[j] : last_be[j];
      next_data[j] = drain ? feed_data[j] : last_data[j];
      next_nat[j] = drain ? feed_nat[j] : last_nat[j];
    end
  end

  // pick the entries that will be rank 0 and 1
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 8; j++) begin
          pick[b][p][j] = (load_feed && feed_pick[b][p][j])
                       || (load_left && last_valid[j] && last_num[j][1:0] == 2'(b) && last_rank[j] == 3'(p + 2));
        end
      end
    end
  end

  // merge the picked entries
  always_comb begin
    wr_idx_next = '0;
    wr_be_next = '0;
    wr_data_next = '0;
    wr_nat_next = '0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        wr_en_next[b][p] = pick[b][p] != 8'd0;
        for (int j = 0; j < 8; j++) begin
          wr_idx_next[b][p] = wr_idx_next[b][p] | ({5{pick[b][p][j]}} & next_num[j][6:2]);
          wr_be_next[b][p] = wr_be_next[b][p] | ({8{pick[b][p][j]}} & next_be[j]);
          wr_data_next[b][p] = wr_data_next[b][p] | ({64{pick[b][p][j]}} & next_data[j]);
          wr_nat_next[b][p] = wr_nat_next[b][p] | (pick[b][p][j] & next_nat[j]);
        end
      end
    end
  end

  // bank write registers
  always_ff @(posedge clk) begin
    bank_wr_en <= wr_en_next;
    bank_wr_idx <= wr_idx_next;
    bank_wr_be <= wr_be_next;
    bank_wr_data <= wr_data_next;
    bank_wr_nat <= wr_nat_next;
  end

endmodule
