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

  // write-back stages, index 0 is WB1
  output logic [WB_STAGES-1:0][7:0]         wbq_valid,
  output logic [WB_STAGES-1:0][7:0][6:0]    wbq_num,
  output logic [WB_STAGES-1:0][7:0][7:0]    wbq_be,
  output logic [WB_STAGES-1:0][7:0][63:0]   wbq_data,
  output logic [WB_STAGES-1:0][7:0]         wbq_nat,
  output logic [WB_STAGES-1:0][7:0][8:0]    wbq_live,

  // groups of the older result of each pair of slots that the younger one
  // leaves live, for the bypass
  output logic [3:0][8:0]                   in_older_live,

  // bank write ports
  output logic [3:0][1:0]                   bank_wr_en,
  output logic [3:0][1:0][4:0]              bank_wr_idx,
  output logic [3:0][1:0][7:0]              bank_wr_be,
  output logic [3:0][1:0][63:0]             bank_wr_data,
  output logic [3:0][1:0]                   bank_wr_nat,

  // status; the hold flag of the next cycle is held_set, or held_open
  // with crowded, the late count
  output logic                              held_set,
  output logic                              held_open,
  output logic                              crowded,
  output logic                              pending,
  output logic                              pending_next,
  output logic                              clear_after
);

  localparam int LAST = WB_STAGES - 1;

  // check whether three or more bits are set, in a tree of pairs and quads
  function automatic logic three_or_more(input logic [7:0] bits);
    logic [3:0] pair_any;
    logic [3:0] pair_both;
    logic [1:0] quad_one;
    logic [1:0] quad_two;
    logic [1:0] quad_three;
    for (int p = 0; p < 4; p++) begin
      pair_any[p] = bits[2 * p] || bits[2 * p + 1];
      pair_both[p] = bits[2 * p] && bits[2 * p + 1];
    end
    for (int q = 0; q < 2; q++) begin
      quad_one[q] = pair_any[2 * q] || pair_any[2 * q + 1];
      quad_two[q] = pair_both[2 * q] || pair_both[2 * q + 1] || (pair_any[2 * q] && pair_any[2 * q + 1]);
      quad_three[q] = (pair_both[2 * q] && pair_any[2 * q + 1]) || (pair_any[2 * q] && pair_both[2 * q + 1]);
    end
    three_or_more = quad_three[0] || quad_three[1] || (quad_two[0] && quad_one[1]) || (quad_one[0] && quad_two[1]);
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
  logic [7:0] in_present;
  logic [7:0] in_take;

  assign in_present = wb_valid & wb_pred;
  assign in_take = in_present & {8{accept}};

  // The write order is fixed when a result is accepted. Each entry carries
  // its rank among the accepted results of its bank, so held and staged
  // writes are found by rank instead of a priority chain. The rank leaves
  // accept out, because a result that is not accepted is never valid.
  logic [7:0][2:0]                  in_rank;
  logic [WB_STAGES-1:0][7:0][2:0]   wbq_rank;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      in_rank[j] = '0;
      for (int i = 0; i < j; i++) begin
        in_rank[j] = in_rank[j] + 3'(in_present[i] && wb_num[i][1:0] == wb_num[j][1:0]);
      end
    end
  end

  // An entry is live in a byte group when it writes that byte (or NaT) and
  // no younger result of the same cycle writes it to the same register. At
  // most one live entry of a stage matches a read, so the bypass can OR the
  // entries instead of chaining them. Entries of one register share a bank
  // and leave it in slot order, so a live entry never outlasts the one that
  // replaced it.
  logic [7:0][8:0] in_live;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 9; k++) begin
        in_live[j][k] = k == 8 || wb_be[j][k % 8];
        for (int i = j + 1; i < 8; i++) begin
          if (in_present[i] && wb_num[i] == wb_num[j] && (k == 8 || wb_be[i][k % 8])) begin
            in_live[j][k] = 1'b0;
          end
        end
      end
    end
  end

  // The bypass takes the same rule within each pair of slots only, so that
  // it waits for one compare of result numbers and not for seven.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 9; k++) begin
        in_older_live[m][k] = !(in_present[2 * m + 1] && wb_num[2 * m + 1] == wb_num[2 * m]
                                && (k == 8 || wb_be[2 * m + 1][k % 8]));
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
  // kept here so that the stage enables come straight from a flop. Each
  // byte group of the data, the other fields and the status outputs have
  // their own copy, which the keep attribute saves from merging.
  logic                last_held;
  logic [9:0]          held_copy;
  logic                drain;
  logic                stay_held;
  logic                held_next;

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
  logic [8:0][3:0][1:0][7:0] feed_pick;
  logic                 feed_open;

  // Stall on what the last stage takes when it empties. The picks leave
  // accept out and the write enables apply it, so that the late reset input
  // stays off the wide data selects.
  if (WB_STAGES == 1) begin : g_feed_input
    logic [7:0]      count_valid;
    logic [7:0]      count_pred;
    logic [7:0][1:0] count_bank;
    logic [3:0][7:0] count_take;
    logic [3:0]      bank_crowded;

    assign feed_num = wb_num;
    assign feed_be = wb_be;
    assign feed_data = wb_data;
    assign feed_nat = wb_nat;

    // The count takes copies of the result inputs of its own, so that it
    // shares its bank decode with no other logic.
    for (genvar j = 0; j < 8; j++) begin : g_count_input
      grf_buffer u_valid (
        .a (wb_valid[j]),
        .y (count_valid[j])
      );

      grf_buffer u_pred (
        .a (wb_pred[j]),
        .y (count_pred[j])
      );

      for (genvar k = 0; k < 2; k++) begin : g_bank
        grf_buffer u_bank (
          .a (wb_num[j][k]),
          .y (count_bank[j][k])
        );
      end
    end

    // count the results of each bank
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < 8; j++) begin
          count_take[b][j] = count_valid[j] && count_pred[j] && count_bank[j] == 2'(b);
        end
        bank_crowded[b] = three_or_more(count_take[b]);
      end
    end

    // Each byte group of the write data, and group 8 for the index, byte
    // enables, NaT and write enable, decodes the picks from copies of the
    // result inputs of its own, so that each copy is placed with the selects
    // it drives and no pick crosses the die. The results arrive late, so the
    // first and second result of each bank are found from the lower slots
    // of that bank, not from in_rank. The keep attribute holds the copies,
    // the decode and the two counts of lower slots apart, so that mapping
    // keeps the picks shallow.
    for (genvar g = 0; g < 9; g++) begin : g_pick_group
      logic [7:0]      pick_valid;
      logic [7:0]      pick_pred;
      logic [7:0][1:0] pick_bank;

      for (genvar j = 0; j < 8; j++) begin : g_pick_input
        grf_buffer u_valid (
          .a (wb_valid[j]),
          .y (pick_valid[j])
        );

        grf_buffer u_pred (
          .a (wb_pred[j]),
          .y (pick_pred[j])
        );

        for (genvar k = 0; k < 2; k++) begin : g_bank
          grf_buffer u_bank (
            .a (wb_num[j][k]),
            .y (pick_bank[j][k])
          );
        end
      end

      (* keep *) logic [3:0][7:0] pick_take;
      (* keep *) logic [3:0][7:0] below_one;
      (* keep *) logic [3:0][7:0] below_two;
      logic [3:0][1:0][7:0]       group_pick;

      always_comb begin
        for (int b = 0; b < 4; b++) begin
          for (int j = 0; j < 8; j++) begin
            logic [7:0] below;
            pick_take[b][j] = pick_valid[j] && pick_pred[j] && pick_bank[j] == 2'(b);
            below = pick_take[b] & 8'((1 << j) - 1);
            below_one[b][j] = below != 8'd0;
            below_two[b][j] = two_or_more(below);
          end
        end
      end

      always_comb begin
        for (int b = 0; b < 4; b++) begin
          for (int j = 0; j < 8; j++) begin
            group_pick[b][0][j] = pick_take[b][j] && !below_one[b][j];
            group_pick[b][1][j] = pick_take[b][j] && below_one[b][j] && !below_two[b][j];
          end
        end
      end

      assign feed_pick[g] = group_pick;
    end

    assign feed_open = accept;
    assign held_set = last_held && stay_held;
    assign held_open = !last_held && accept;
    assign crowded = bank_crowded != 4'd0;
  end else begin : g_feed_stage
    logic feed_held;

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

    // The stage's picks leave flops early in the cycle, so one decode
    // serves every byte group.
    logic [3:0][1:0][7:0] stage_pick;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 2; p++) begin
          for (int j = 0; j < 8; j++) begin
            stage_pick[b][p][j] = wbq_valid[LAST - 1][j] && feed_num[j][1:0] == 2'(b)
                               && wbq_rank[LAST - 1][j] == 3'(p);
          end
        end
      end
    end

    assign feed_pick = {9{stage_pick}};

    assign feed_open = 1'b1;
    assign held_set = drain ? feed_held : stay_held;
    assign held_open = 1'b0;
    assign crowded = 1'b0;
  end

  // End the hold flag in a gate of its own with the count on the late
  // input, so that mapping keeps the flops' terms ahead of the count.
  grf_and_or u_held (
    .a1 (held_open),
    .a2 (crowded),
    .b  (held_set),
    .y  (held_next)
  );

  // stage valid bits after this cycle
  logic [WB_STAGES-1:0][7:0] valid_next;

  always_comb begin
    valid_next = wbq_valid;
    if (reset) begin
      valid_next = '0;
    end else if (drain) begin
      valid_next[0] = in_take;
      for (int s = 1; s < WB_STAGES; s++) begin
        valid_next[s] = wbq_valid[s - 1];
      end
    end else begin
      valid_next[LAST] = last_left;
    end
  end

  // Status flags come from their own flops, because the stage valid bits and
  // the hold flag fan out over the whole width. Note that clear_after leaves
  // out the results accepted in this cycle, because its users sample it
  // only in stall cycles.
  logic pending_q;
  logic clear_q;

  assign pending_next = valid_next != '0;

  always_ff @(posedge clk) begin
    pending_q <= pending_next;
  end

  if (WB_STAGES == 1) begin : g_clear_input
    assign clear_q = !held_copy[9];
  end else begin : g_clear_stage
    always_ff @(posedge clk) begin
      clear_q <= reset || (!held_next && valid_next[LAST - 1:0] == '0);
    end
  end

  assign pending = pending_q;
  assign clear_after = clear_q;

  // stage valid bits and the hold flag
  always_ff @(posedge clk) begin
    wbq_valid <= valid_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      last_held <= 1'b0;
    end else begin
      last_held <= held_next;
    end
  end

  for (genvar c = 0; c < 10; c++) begin : g_held
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        held_copy[c] <= 1'b0;
      end else begin
        held_copy[c] <= held_next;
      end
    end
  end

  // Load the stages whenever the last one empties. An issue cycle always
  // empties it, and an entry loaded outside one has its valid bit low.
  always_ff @(posedge clk) begin
    if (!held_copy[8]) begin
      wbq_num[0] <= wb_num;
      wbq_be[0] <= wb_be;
      wbq_nat[0] <= wb_nat;
      wbq_rank[0] <= in_rank;
      wbq_live[0] <= in_live;
      for (int s = 1; s < WB_STAGES; s++) begin
        wbq_num[s] <= wbq_num[s - 1];
        wbq_be[s] <= wbq_be[s - 1];
        wbq_live[s] <= wbq_live[s - 1];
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

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!held_copy[k]) begin
        for (int j = 0; j < 8; j++) begin
          wbq_data[0][j][8 * k +: 8] <= wb_data[j][8 * k +: 8];
          for (int s = 1; s < WB_STAGES; s++) begin
            wbq_data[s][j][8 * k +: 8] <= wbq_data[s - 1][j][8 * k +: 8];
          end
        end
      end
    end
  end

  // The bank write ports come straight from flops that hold the writes of
  // the next cycle. Inside the bank each write index is compared with every
  // read index and the hits spread over the full bank width, so a select
  // from the last stage in the same cycle would arrive too late.
  logic [3:0][1:0][7:0]      left_pick;
  logic [3:0][1:0]           wr_en_next;

  // entries of the last stage that will be rank 0 and 1
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 8; j++) begin
          left_pick[b][p][j] = last_valid[j] && last_num[j][1:0] == 2'(b) && last_rank[j] == 3'(p + 2);
        end
      end
    end
  end

  // Only the enables see reset and accept. The other fields may load
  // anything while their enable is low.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        wr_en_next[b][p] = !reset && (drain ? feed_open && feed_pick[8][b][p] != 8'd0 : left_pick[b][p] != 8'd0);
      end
    end
  end

  // merge the picked entries of both sources, then choose by the hold flag
  logic [3:0][1:0][4:0]      feed_idx;
  logic [3:0][1:0][7:0]      feed_be_pick;
  logic [3:0][1:0][63:0]     feed_data_pick;
  logic [3:0][1:0]           feed_nat_pick;
  logic [3:0][1:0][4:0]      left_idx;
  logic [3:0][1:0][7:0]      left_be;
  logic [3:0][1:0][63:0]     left_data;
  logic [3:0][1:0]           left_nat;

  // The picks of the results are late, so their data is merged in pairs
  // and then in one OR, not in a chain. The keep attribute holds the pairs
  // apart for the mapper.
  (* keep *) logic [3:0][1:0][3:0][63:0] feed_data_pair;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        feed_data_pick[b][p] = '0;
        for (int m = 0; m < 4; m++) begin
          for (int k = 0; k < 8; k++) begin
            feed_data_pair[b][p][m][8 * k +: 8] = ({8{feed_pick[k][b][p][2 * m + 1]}} & feed_data[2 * m + 1][8 * k +: 8])
                                               | ({8{feed_pick[k][b][p][2 * m]}} & feed_data[2 * m][8 * k +: 8]);
          end
          feed_data_pick[b][p] = feed_data_pick[b][p] | feed_data_pair[b][p][m];
        end
      end
    end
  end

  always_comb begin
    feed_idx = '0;
    feed_be_pick = '0;
    feed_nat_pick = '0;
    left_idx = '0;
    left_be = '0;
    left_data = '0;
    left_nat = '0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 8; j++) begin
          feed_idx[b][p] = feed_idx[b][p] | ({5{feed_pick[8][b][p][j]}} & feed_num[j][6:2]);
          feed_be_pick[b][p] = feed_be_pick[b][p] | ({8{feed_pick[8][b][p][j]}} & feed_be[j]);
          feed_nat_pick[b][p] = feed_nat_pick[b][p] | (feed_pick[8][b][p][j] & feed_nat[j]);
          left_idx[b][p] = left_idx[b][p] | ({5{left_pick[b][p][j]}} & last_num[j][6:2]);
          left_be[b][p] = left_be[b][p] | ({8{left_pick[b][p][j]}} & last_be[j]);
          left_data[b][p] = left_data[b][p] | ({64{left_pick[b][p][j]}} & last_data[j]);
          left_nat[b][p] = left_nat[b][p] | (left_pick[b][p][j] & last_nat[j]);
        end
      end
    end
  end

  // bank write registers
  always_ff @(posedge clk) begin
    bank_wr_en <= wr_en_next;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        bank_wr_idx[b][p] <= held_copy[8] ? left_idx[b][p] : feed_idx[b][p];
        bank_wr_be[b][p] <= held_copy[8] ? left_be[b][p] : feed_be_pick[b][p];
        bank_wr_nat[b][p] <= held_copy[8] ? left_nat[b][p] : feed_nat_pick[b][p];
        for (int k = 0; k < 8; k++) begin
          bank_wr_data[b][p][8 * k +: 8] <= held_copy[k] ? left_data[b][p][8 * k +: 8] : feed_data_pick[b][p][8 * k +: 8];
        end
      end
    end
  end

endmodule
