// Register stack engine

module grf_rse (
  input  logic                clk,
  input  logic                reset,
  input  logic                rst_n,

  // commands
  input  logic                rse_cmd_valid,
  input  logic [1:0]          rse_cmd_op,
  input  logic [6:0]          rse_cmd_count,
  input  logic [63:0]         rse_cmd_addr,
  output logic                rse_cmd_ready,

  // stall and ownership
  input  logic                stall_next,
  input  logic                dbg_busy,
  input  logic                dbg_wait,
  output logic                accept,
  output logic                busy_next,
  output logic                cmd_busy,
  output logic                idle,
  input  logic                wb_pending,
  input  logic                wb_clear_after,

  // bank owner ports
  output logic [3:0]          own_rd,
  output logic [3:0][4:0]     own_idx,
  input  logic [3:0]          own_nat,
  output logic [3:0]          fill_en,
  output logic [3:0][4:0]     fill_idx,
  output logic [3:0]          fill_nat,
  output logic [3:0]          sram_ce,
  output logic [3:0]          sram_we,
  output logic [3:0][8:0]     sram_row,
  output logic [3:0]          sram_refill,
  output logic [63:0]         refill_data,
  input  logic [3:0][63:0]    sram_rdata,

  // cache link
  output logic                dc_req_valid,
  input  logic                dc_req_ready,
  output logic                dc_req_write,
  output logic [63:0]         dc_req_addr,
  output logic [63:0]         dc_req_wdata,
  input  logic                dc_rsp_valid,
  output logic                dc_rsp_ready,
  input  logic [63:0]         dc_rsp_rdata,

  // state for the debug slave
  input  logic                state_we,
  input  logic [1:0]          state_sel,
  input  logic [31:0]         state_wdata,
  output logic [31:0]         bsp,
  output logic [11:0]         ondie,
  output logic [63:0]         base
);

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_WAIT,
    CMD_RUN,
    CMD_MERGE,
    CMD_LAST
  } cmd_state_t;

  typedef enum logic [2:0] {
    LINK_IDLE,
    LINK_PREP,
    LINK_REQ,
    LINK_RSP,
    LINK_WRITE
  } link_state_t;

  // slot position in the window and the NaT ring
  typedef struct packed {
    logic [10:0] lo;
    logic [6:0]  mod96;
    logic [4:0]  mod21;
    logic [6:0]  word;
  } slot_pos_t;

  // NaT words form a ring of 126, three to a collection
  function automatic logic [6:0] word_next(input logic [6:0] word);
    return (word == 7'd125) ? 7'd0 : word + 7'd1;
  endfunction

  function automatic logic [6:0] word_prev(input logic [6:0] word);
    return (word == 7'd0) ? 7'd125 : word - 7'd1;
  endfunction

  function automatic logic [6:0] collection_next(input logic [6:0] word);
    return (word == 7'd123) ? 7'd0 : word + 7'd3;
  endfunction

  function automatic logic [6:0] collection_prev(input logic [6:0] word);
    return (word == 7'd0) ? 7'd123 : word - 7'd3;
  endfunction

  // register quads 0 to 23 of the stacked window
  function automatic logic [4:0] quad_next(input logic [4:0] quad);
    return (quad == 5'd23) ? 5'd0 : quad + 5'd1;
  endfunction

  function automatic logic [4:0] quad_prev(input logic [4:0] quad);
    return (quad == 5'd0) ? 5'd23 : quad - 5'd1;
  endfunction

  // move a slot position by -8 to 7
  function automatic slot_pos_t slot_step(input slot_pos_t pos, input logic [3:0] delta);
    slot_pos_t moved;
    logic [8:0] mod96;
    logic [5:0] mod21;

    moved.lo = pos.lo + {{7{delta[3]}}, delta};

    mod96 = {2'b00, pos.mod96} + {{5{delta[3]}}, delta};
    if (mod96[8])
      mod96 = mod96 + 9'd96;
    else if (mod96 >= 9'd96)
      mod96 = mod96 - 9'd96;
    moved.mod96 = mod96[6:0];

    mod21 = {1'b0, pos.mod21} + {{2{delta[3]}}, delta};
    moved.word = pos.word;
    if (mod21[5]) begin
      mod21 = mod21 + 6'd21;
      moved.word = word_prev(pos.word);
    end else if (mod21 >= 6'd21) begin
      mod21 = mod21 - 6'd21;
      moved.word = word_next(pos.word);
    end
    moved.mod21 = mod21[4:0];

    return moved;
  endfunction

  // bank placement of a group
  typedef struct packed {
    logic [3:0][1:0] offset;
    logic [3:0][4:0] idx;
    logic [3:0][8:0] row;
  } group_place_t;

  // A spill group starts at pos and runs upwards, a fill group runs
  // downwards from pos. Banks whose slot lies in the next or previous
  // aligned quad take the neighbouring register and row.
  function automatic group_place_t place_group(input slot_pos_t pos, input logic down);
    group_place_t place;
    logic shift;

    for (int b = 0; b < 4; b++) begin
      if (down) begin
        place.offset[b] = pos.lo[1:0] - 2'(b);
        shift = 2'(b) > pos.lo[1:0];
        place.idx[b] = 5'd8 + (shift ? quad_prev(pos.mod96[6:2]) : pos.mod96[6:2]);
        place.row[b] = pos.lo[10:2] - 9'(shift);
      end else begin
        place.offset[b] = 2'(b) - pos.lo[1:0];
        shift = 2'(b) < pos.lo[1:0];
        place.idx[b] = 5'd8 + (shift ? quad_next(pos.mod96[6:2]) : pos.mod96[6:2]);
        place.row[b] = pos.lo[10:2] + 9'(shift);
      end
    end

    return place;
  endfunction

  logic kill;

  assign kill = !rst_n || reset;

  // hold the RSE state
  logic [63:0] bsp_q;
  logic [11:0] ondie_q;
  logic [63:0] base_q;
  logic [6:0]  top_mod96_q;
  logic [4:0]  top_mod21_q;
  logic [6:0]  top_word_q;
  logic [60:0] bottom_dword_q;
  logic [6:0]  bottom_collection_q;
  logic        convert_q;
  logic [4:0]  convert_bit_q;
  logic        stale_q;
  logic [5:0]  stale_pos_q;
  slot_pos_t   top_pos;
  logic [10:0] bottom_lo;

  // The oldest slot on die, bsp - ondie, is kept as its backing-store
  // doubleword index s + s div 63, which is 64 * (s div 63) + s mod 63, so
  // its low six bits are the position in the collection. The index and its
  // copies wrap at 2^61, which keeps the byte address right modulo 2^64.
  // Whether slots are left in memory is therefore told from bsp and ondie
  // rather than from the index.
  assign top_pos = '{lo: bsp_q[10:0], mod96: top_mod96_q, mod21: top_mod21_q, word: top_word_q};
  assign bottom_lo = bsp_q[10:0] - ondie_q[10:0];

  // decode the command
  cmd_state_t  state_q;
  cmd_state_t  state_d;
  logic        ready_q;
  logic        op_fill_q;
  logic [6:0]  left_q;
  logic [6:0]  left_d;
  logic        group_q;
  logic        group_d;
  logic        group_keep;
  logic        cmd_fill;
  logic        cmd_load;
  logic [6:0]  count_clip;
  logic [6:0]  count_req;
  logic        bsp_small;
  logic        bsp_empty;
  logic        all_on_die;
  logic [11:0] free_slots;
  logic        accept_move;
  logic        room_new;
  logic        room_wait;
  logic        link_empty;
  logic        start;
  logic        fill_now;
  logic [2:0]  group_count;
  logic        group_last;
  logic        fire;

  assign cmd_fill = rse_cmd_op == 2'd1;
  assign cmd_load = rse_cmd_op[1];
  assign count_clip = (rse_cmd_count > 7'd96) ? 7'd96 : rse_cmd_count;
  // The handshakes leave rst_n out inside, since kill clears every register
  // that they steer. The pin then meets only the last gate of each flop.
  logic cmd_take;

  assign cmd_take = rse_cmd_valid && ready_q;
  assign accept = cmd_take && rst_n;

  // The command inputs arrive late, so only short compares follow them.
  // Note that bsp is never below ondie.
  assign bsp_small = bsp_q[63:7] == 57'd0;
  assign bsp_empty = bsp_q == 64'd0;
  assign all_on_die = bsp_q == 64'(ondie_q);
  assign free_slots = 12'd2048 - ondie_q;
  assign count_req = (cmd_fill && bsp_small && bsp_q[6:0] < count_clip) ? bsp_q[6:0] : count_clip;
  assign accept_move = cmd_take && !cmd_load && rse_cmd_count != 7'd0 && !(cmd_fill && bsp_empty);
  // The clipped count is below 128, so only the low bits of the slot
  // counts meet the late count.
  assign room_new = cmd_fill ? (ondie_q[11:7] != 5'd0 || count_clip <= ondie_q[6:0] || all_on_die)
                             : (free_slots[11:7] != 5'd0 || count_clip <= free_slots[6:0]);
  assign room_wait = op_fill_q ? ondie_q >= 12'(left_q) : 13'(ondie_q) + 13'(left_q) <= 13'd2048;
  assign start = (accept_move && room_new) || (state_q == CMD_WAIT && link_empty && room_wait);
  assign fill_now = cmd_take ? cmd_fill : op_fill_q;
  assign group_count = (left_q > 7'd4) ? 3'd4 : left_q[2:0];
  assign group_last = left_q <= 7'd4;

  // A group fires once no write of earlier results is left after this
  // cycle. The bank merges this cycle's writes into its owner read.
  assign fire = group_q && (!wb_pending || wb_clear_after);

  // step the command
  always_comb begin
    state_d = state_q;
    case (state_q)
      CMD_IDLE: begin
        if (accept_move)
          state_d = start ? CMD_RUN : CMD_WAIT;
      end
      CMD_WAIT: begin
        if (start)
          state_d = CMD_RUN;
      end
      CMD_RUN: begin
        if (fire && group_last)
          state_d = op_fill_q ? CMD_LAST : CMD_MERGE;
      end
      CMD_MERGE: state_d = CMD_LAST;
      default: state_d = CMD_IDLE;
    endcase
  end

  // A group that starts without a new command is kept apart, so that the
  // owner read and the fill enables, which ignore it when a command is
  // accepted, skip the late command inputs.
  assign group_keep = (state_q == CMD_WAIT && link_empty && room_wait) || (group_q && !(fire && group_last));
  assign group_d = (accept_move && room_new) || group_keep;
  assign left_d = cmd_take ? count_req : fire ? left_q - 7'(group_count) : left_q;

  always_ff @(posedge clk) begin
    if (kill) begin
      state_q <= CMD_IDLE;
      group_q <= 1'b0;
    end else begin
      state_q <= state_d;
      group_q <= group_d;
    end
  end

  always_ff @(posedge clk) begin
    op_fill_q <= fill_now;
    left_q <= left_d;
  end

  // Place the group of the next cycle. A spill group starts at slot bsp,
  // a fill group at slot bsp - 1. Both placements are made from the state
  // alone, and the late command inputs only choose between them.
  slot_pos_t       spill_fire_pos;
  slot_pos_t       spill_wait_pos;
  slot_pos_t       fill_fire_pos;
  slot_pos_t       fill_wait_pos;
  slot_pos_t       fill_pos;
  group_place_t    spill_fire_place;
  group_place_t    spill_wait_place;
  group_place_t    fill_fire_place;
  group_place_t    fill_wait_place;
  group_place_t    spill_place;
  group_place_t    fill_place;
  group_place_t    place;
  logic [3:0][1:0] fire_offset;
  logic [3:0][1:0] wait_offset;
  logic [6:0]      fire_left;
  logic [2:0]      fire_count;
  logic [2:0]      wait_count;
  logic [3:0]      fire_active;
  logic [3:0]      wait_active;
  logic [3:0]      next_active;
  logic [3:0]      group_active;
  logic [3:0]      own_rd_d;
  logic [3:0][1:0] group_offset_q;
  logic [3:0][4:0] group_idx_q;
  logic [3:0][8:0] group_row_q;
  logic [3:0]      own_rd_q;

  // Both placements are made for a group that fires and for one that
  // waits, and fire only chooses between them, because it comes from the
  // write-back status and fans out widely.
  assign spill_fire_pos = slot_step(top_pos, 4'd4);
  assign spill_wait_pos = slot_step(top_pos, 4'd0);
  assign fill_fire_pos = slot_step(top_pos, -4'd5);
  assign fill_wait_pos = slot_step(top_pos, -4'd1);
  assign spill_fire_place = place_group(spill_fire_pos, 1'b0);
  assign spill_wait_place = place_group(spill_wait_pos, 1'b0);
  assign fill_fire_place = place_group(fill_fire_pos, 1'b1);
  assign fill_wait_place = place_group(fill_wait_pos, 1'b1);
  assign fill_pos = fire ? fill_fire_pos : fill_wait_pos;
  assign spill_place = fire ? spill_fire_place : spill_wait_place;
  assign fill_place = fire ? fill_fire_place : fill_wait_place;
  assign place = fill_now ? fill_place : spill_place;

  // find the active banks, again for both cases
  assign fire_offset = op_fill_q ? fill_fire_place.offset : spill_fire_place.offset;
  assign wait_offset = op_fill_q ? fill_wait_place.offset : spill_wait_place.offset;
  assign fire_left = left_q - 7'd4;
  assign fire_count = (fire_left > 7'd4) ? 3'd4 : fire_left[2:0];
  assign wait_count = (left_q > 7'd4) ? 3'd4 : left_q[2:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fire_active[b] = 3'(fire_offset[b]) < fire_count;
      wait_active[b] = 3'(wait_offset[b]) < wait_count;
      group_active[b] = group_q && 3'(group_offset_q[b]) < group_count;
    end
  end

  assign next_active = fire ? fire_active : wait_active;

  // The first owner read of a spill takes all four banks, because its
  // count arrives late. A read of a bank outside the group is not used.
  always_comb begin
    if (cmd_take)
      own_rd_d = (rse_cmd_op == 2'd0) ? 4'hf : 4'h0;
    else if (group_keep && !op_fill_q)
      own_rd_d = next_active;
    else
      own_rd_d = 4'h0;
  end

  always_ff @(posedge clk) begin
    if (kill)
      own_rd_q <= '0;
    else
      own_rd_q <= own_rd_d;
  end

  always_ff @(posedge clk) begin
    group_offset_q <= place.offset;
    group_idx_q <= place.idx;
    group_row_q <= place.row;
  end

  assign own_rd = own_rd_q;
  assign own_idx = group_idx_q;

  // NaT store
  logic [1:0]       nat_ce;
  logic [1:0]       nat_we;
  logic [1:0][5:0]  nat_addr;
  logic [1:0][20:0] nat_rdata;
  logic [1:0]       nat_wr_q;
  logic [1:0][5:0]  nat_wr_addr_q;
  logic [1:0][20:0] nat_wr_data_q;
  logic [1:0]       nat_wr_d;
  logic [1:0][5:0]  nat_wr_addr_d;
  logic [1:0][20:0] nat_wr_data_d;
  logic [20:0]      nat_hold_q;

  // merge spill NaT bits
  logic        prefetch;
  logic [6:0]  prefetch_word;
  logic [6:0]  prefetch_low;
  logic        word_load_q;
  logic        word_empty_q;
  logic [20:0] nat_word_q;
  logic [6:0]  nat_index_q;
  logic        merge_q;
  logic [4:0]  merge_offset_q;
  logic [2:0]  merge_count_q;
  logic [1:0]  merge_bank_q;
  logic        merge_last_q;
  logic [3:0]  merge_bits;
  logic [3:0]  merge_mask;
  logic [23:0] merge_set;
  logic [20:0] merge_keep;
  logic [20:0] merged;
  logic [20:0] carried;
  logic        complete;
  logic [6:0]  next_index;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      merge_bits[d] = own_nat[merge_bank_q + 2'(d)];
      merge_mask[d] = 3'(d) < merge_count_q;
    end
  end

  assign merge_set = 24'(merge_bits & merge_mask) << merge_offset_q;
  assign merge_keep = 21'(merge_mask) << merge_offset_q;
  assign merged = (nat_word_q & ~merge_keep) | merge_set[20:0];
  assign carried = 21'(merge_set[23:21]);
  assign complete = 6'(merge_offset_q) + 6'(merge_count_q) >= 6'd21;
  assign next_index = word_next(nat_index_q);

  // Read the words around bsp whenever a command may start, so that the
  // late command inputs stay off the NaT store. A fill takes both words for
  // its first group. A spill keeps the bits below bsp from the upper one,
  // unless bsp starts a word. Bits above the spilled slots are dead.
  assign prefetch = (ready_q && rse_cmd_valid) || (state_q == CMD_WAIT && link_empty && room_wait);
  assign prefetch_word = (top_mod21_q == 5'd0) ? word_prev(top_word_q) : top_word_q;
  assign prefetch_low = word_prev(prefetch_word);

  always_ff @(posedge clk) begin
    if (kill) begin
      word_load_q <= 1'b0;
      merge_q <= 1'b0;
    end else begin
      word_load_q <= prefetch;
      merge_q <= fire && !op_fill_q;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      nat_index_q <= top_word_q;
      word_empty_q <= top_mod21_q == 5'd0;
    end else if (merge_q && complete) begin
      nat_index_q <= next_index;
    end

    if (word_load_q)
      nat_word_q <= word_empty_q ? 21'd0 : nat_rdata[nat_index_q[0]];
    else if (merge_q)
      nat_word_q <= complete ? carried : merged;

    if (fire) begin
      merge_offset_q <= top_mod21_q;
      merge_count_q <= group_count;
      merge_bank_q <= bsp_q[1:0];
      merge_last_q <= group_last;
    end
  end

  // pick the fill NaT bits
  logic [4:0]  select_offset_q;
  logic [1:0]  select_bank_q;
  logic        select_macro_q;
  logic [24:0] select_vec;
  logic [3:0][1:0] select_distance;
  logic [3:0]  fill_bits;
  logic [6:0]  fill_low_word;

  always_ff @(posedge clk) begin
    select_offset_q <= fill_pos.mod21;
    select_bank_q <= fill_pos.lo[1:0];
    select_macro_q <= fill_pos.word[0];
  end

  assign select_vec = {nat_rdata[select_macro_q], nat_rdata[!select_macro_q][20:17]};
  assign fill_low_word = fire ? word_prev(fill_fire_pos.word) : word_prev(fill_wait_pos.word);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      select_distance[b] = select_bank_q - 2'(b);
      fill_bits[b] = select_vec[5'(select_offset_q) + 5'd4 - 5'(select_distance[b])];
    end
  end

  // queue requests to the cache
  logic        req_valid_q;
  logic        req_write_q;
  logic        req_collection_q;
  logic [63:0] req_addr_q;
  logic [63:0] req_data_q;
  logic        mid_valid_q;
  logic        mid_collection_q;
  logic [63:0] mid_data_q;
  logic [63:0] mid_addr_q;
  logic        tail_valid_q;
  logic        tail_collection_q;
  logic [63:0] tail_data_q;
  logic [63:0] tail_addr_q;
  logic        req_taken;
  logic        evict_take;
  logic        evict_take_slot;
  link_state_t link_q;
  link_state_t link_d;

  assign req_taken = req_valid_q && dc_req_ready;
  assign evict_take = req_taken && req_write_q;
  assign evict_take_slot = evict_take && !req_collection_q;

  // evict through SRAM read and data stages
  logic [1:0]  evict_count_q;
  logic [1:0]  evict_slots_q;
  logic        collection_pend_q;
  logic [6:0]  collection_word_q;
  logic [10:0] walk_lo_q;
  logic [6:0]  walk_collection_q;
  logic [60:0] walk_dword_q;
  logic [60:0] read_dword_q;
  logic [60:0] data_dword_q;
  logic        read_valid_q;
  logic        read_collection_q;
  logic        read_end_q;
  logic [6:0]  read_word_q;
  logic [1:0]  read_bank_q;
  logic        data_valid_q;
  logic        data_collection_q;
  logic        data_end_q;
  logic        data_macro_q;
  logic [1:0]  data_bank_q;
  logic        evict_empty;
  logic [10:0] walk_lo;
  logic [6:0]  walk_collection;
  logic [60:0] walk_dword;
  logic        walk_end;
  logic [11:0] ondie_after;
  logic        background;
  logic        evict_want;
  logic        evict_credit;
  logic        issue_collection;
  logic        issue_slot;
  logic [1:0]  evict_count_d;
  logic        collection_pend_d;
  logic        stale_end;
  logic        stale_fetch;
  logic [63:0] evict_data;

  assign evict_empty = evict_count_q == 2'd0 && !collection_pend_q;
  assign walk_lo = evict_empty ? bottom_lo : walk_lo_q;
  assign walk_collection = evict_empty ? bottom_collection_q : walk_collection_q;
  assign walk_dword = evict_empty ? bottom_dword_q : walk_dword_q;
  assign walk_end = walk_dword[5:0] == 6'd62;

  // Slots in flight are already counted as gone. The link works in the
  // background only while no command is presented, so that a command waits
  // for at most the transfers in flight.
  assign ondie_after = ondie_q - 12'(evict_slots_q);

  // The need is registered so that idle comes from flops and falls a cycle
  // before a transfer starts. A debug access taken while idle is high then
  // holds the link off with dbg_busy. A waiting debug access starts no new
  // move and clears the need, so that idle rises once the transfers in
  // flight are done.
  logic link_want_q;

  always_ff @(posedge clk) begin
    if (kill)
      link_want_q <= 1'b0;
    else
      link_want_q <= state_q == CMD_IDLE && !convert_q && !dbg_wait && (ondie_after > 12'd1952 || (ondie_q < 12'd96 && !all_on_die));
  end

  assign background = link_want_q && state_q == CMD_IDLE && !rse_cmd_valid && !dbg_busy && !dbg_wait && !convert_q;
  assign evict_want = (background && ondie_after > 12'd1952) || (state_q == CMD_WAIT && !op_fill_q && 13'(ondie_after) + 13'(left_q) > 13'd2048);

  // The last slot of a stale collection waits for the link to fetch the
  // collection and merge it into the NaT words, because its bits below the
  // written bsp are valid only in memory. No slot is issued while the link
  // is busy, so the merged words are written before the eviction reads them.
  assign stale_end = stale_q && walk_end;
  assign stale_fetch = evict_want && stale_end;

  // Three items may be in flight, because the queue must take the read
  // data of the two SRAM reads that follow a refused request.
  assign evict_credit = evict_count_q != 2'd3 || evict_take;
  assign issue_collection = collection_pend_q && evict_credit;
  assign issue_slot = !collection_pend_q && evict_want && evict_credit && !stale_end && link_q == LINK_IDLE;
  assign evict_count_d = evict_count_q + 2'(issue_collection || issue_slot) - 2'(evict_take);
  assign collection_pend_d = issue_slot ? walk_end : collection_pend_q && !issue_collection;

  always_ff @(posedge clk) begin
    if (kill) begin
      evict_count_q <= '0;
      evict_slots_q <= '0;
      collection_pend_q <= 1'b0;
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      evict_count_q <= evict_count_d;
      evict_slots_q <= evict_slots_q + 2'(issue_slot) - 2'(evict_take_slot);
      collection_pend_q <= collection_pend_d;
      read_valid_q <= issue_collection || issue_slot;
      data_valid_q <= read_valid_q;
    end
  end

  // walk up from the oldest slot on die
  always_ff @(posedge clk) begin
    if (issue_slot) begin
      walk_lo_q <= walk_lo + 11'd1;
      walk_collection_q <= walk_end ? collection_next(walk_collection) : walk_collection;
    end
    if (issue_slot && walk_end)
      collection_word_q <= walk_collection;

    // give every item the next doubleword
    if (issue_slot || issue_collection) begin
      walk_dword_q <= walk_dword + 61'd1;
      read_dword_q <= walk_dword;
    end
    data_dword_q <= read_dword_q;

    read_collection_q <= issue_collection;
    read_end_q <= issue_slot && walk_end;
    read_word_q <= issue_collection ? collection_word_q : walk_collection;
    read_bank_q <= walk_lo[1:0];
    data_collection_q <= read_collection_q;
    data_end_q <= read_end_q;
    data_macro_q <= read_word_q[0];
    data_bank_q <= read_bank_q;
  end

  // The last slot of a collection reads its first NaT word, which is held
  // here. The collection item then reads the other two.
  assign evict_data = data_collection_q ? {1'b0, nat_rdata[data_macro_q], nat_rdata[!data_macro_q], nat_hold_q} : sram_rdata[data_bank_q];

  // refill one slot at a time
  logic        link_collection_q;
  logic [60:0] link_dword_q;
  logic        rsp_ready_q;
  logic        third_q;
  logic        third_macro_q;
  logic [5:0]  third_addr_q;
  logic        refill_want;
  logic        refill_start;
  logic        rsp_take;
  logic        collect_take;
  logic        refill_done;
  logic [6:0]  refill_collection;
  logic [6:0]  refill_first;
  logic [6:0]  refill_second;
  logic [6:0]  refill_third;
  logic [10:0] refill_lo;
  logic        stale_hit;
  logic [1:0]  stale_part;
  logic [4:0]  stale_bit;
  logic [6:0]  stale_word;
  logic [20:0] stale_below;
  logic [20:0] stale_fetched;
  logic        stale_read;
  logic        stale_read_q;
  logic        stale_start;
  logic        stale_take;
  logic        fetch_q;

  assign refill_want = (background && ondie_q < 12'd96 && !all_on_die) || (state_q == CMD_WAIT && op_fill_q && ondie_q < 12'(left_q));
  assign refill_start = link_q == LINK_IDLE && evict_empty && (refill_want || stale_fetch);
  assign rsp_take = dc_rsp_valid && rsp_ready_q;
  assign collect_take = rsp_take && link_collection_q;
  assign refill_done = rsp_take && !link_collection_q;
  assign refill_collection = collection_prev(bottom_collection_q);
  assign refill_lo = bottom_lo - 11'd1;

  // The collection of slot bsp - 1 after a bsp write holds stale NaT words
  // on die. It is read from memory before its first slot comes back or its
  // last slot is evicted, and only the bits below the written bsp are taken
  // from memory, because slots spilled since the write keep their own bits.
  assign stale_hit = stale_q && bottom_dword_q[5:0] == stale_pos_q;
  assign stale_start = stale_hit || stale_fetch;
  assign stale_take = stale_hit || fetch_q;
  assign stale_part = (stale_pos_q >= 6'd42) ? 2'd2 : (stale_pos_q >= 6'd21) ? 2'd1 : 2'd0;
  assign stale_bit = (stale_pos_q >= 6'd42) ? 5'(stale_pos_q - 6'd42) : (stale_pos_q >= 6'd21) ? 5'(stale_pos_q - 6'd21) : stale_pos_q[4:0];
  assign stale_word = bottom_collection_q + 7'(stale_part);
  assign stale_below = (21'd1 << stale_bit) - 21'd1;
  assign stale_read = link_q == LINK_PREP && link_collection_q && stale_take;

  // pick the words to write from a read collection
  assign refill_first = stale_take ? bottom_collection_q : refill_collection;
  assign refill_second = refill_first + 7'd1;
  assign refill_third = stale_take ? stale_word : refill_first + 7'd2;
  assign link_empty = evict_empty && link_q == LINK_IDLE;

  // After a fetch for the eviction the link stays in LINK_WRITE until the
  // merged word is written, so that no command or eviction reads the NaT
  // words before.
  always_comb begin
    link_d = link_q;
    case (link_q)
      LINK_IDLE: begin
        if (refill_start)
          link_d = LINK_PREP;
      end
      LINK_PREP: link_d = LINK_REQ;
      LINK_REQ: begin
        if (req_taken)
          link_d = LINK_RSP;
      end
      LINK_RSP: begin
        if (collect_take)
          link_d = fetch_q ? LINK_WRITE : LINK_PREP;
        else if (refill_done)
          link_d = LINK_IDLE;
      end
      LINK_WRITE: begin
        if (!third_q)
          link_d = LINK_IDLE;
      end
      default: link_d = LINK_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (kill) begin
      link_q <= LINK_IDLE;
      rsp_ready_q <= 1'b0;
      third_q <= 1'b0;
      stale_read_q <= 1'b0;
      fetch_q <= 1'b0;
    end else begin
      link_q <= link_d;
      rsp_ready_q <= link_d == LINK_RSP;
      third_q <= collect_take;
      stale_read_q <= stale_read;
      if (refill_start)
        fetch_q <= stale_fetch;
    end
  end

  // The last slot of a collection comes back after its collection, which
  // is read from the doubleword just above it. A stale collection lies
  // above its slot instead, at the end of the same 64 doublewords. The
  // index is registered a cycle before the request is formed.
  logic [60:0] link_dword_next;

  always_comb begin
    if (link_q == LINK_IDLE && stale_start)
      link_dword_next = {bottom_dword_q[60:6], 6'd63};
    else if (link_q == LINK_RSP && !stale_hit)
      link_dword_next = link_dword_q - 61'd1;
    else
      link_dword_next = bottom_dword_q - 61'd1;
  end

  // pick the fetched word of the oldest slot
  always_comb begin
    case (stale_part)
      2'd0: stale_fetched = dc_rsp_rdata[20:0];
      2'd1: stale_fetched = dc_rsp_rdata[41:21];
      default: stale_fetched = dc_rsp_rdata[62:42];
    endcase
  end

  always_ff @(posedge clk) begin
    if (refill_start || collect_take) begin
      link_collection_q <= link_q == LINK_IDLE && (bottom_dword_q[5:0] == 6'd0 || stale_start);
      link_dword_q <= link_dword_next;
    end

    if (collect_take) begin
      third_macro_q <= refill_third[0];
      third_addr_q <= refill_third[6:1];
    end

    // The hold register takes the word on die of a stale collection while
    // its read is in flight, and the merged word when it returns.
    if (data_valid_q && data_end_q)
      nat_hold_q <= nat_rdata[data_macro_q];
    else if (stale_read_q)
      nat_hold_q <= nat_rdata[stale_word[0]];
    else if (collect_take && stale_take)
      nat_hold_q <= (stale_fetched & stale_below) | (nat_hold_q & ~stale_below);
    else if (collect_take)
      nat_hold_q <= dc_rsp_rdata[62:42];
  end

  // fill the queue
  logic        push;
  logic        push_write;
  logic        push_collection;
  logic [63:0] push_addr;
  logic        keep0_valid;
  logic        keep0_collection;
  logic [63:0] keep0_data;
  logic [63:0] keep0_addr;
  logic        keep1_valid;
  logic        keep1_collection;
  logic [63:0] keep1_data;
  logic [63:0] keep1_addr;
  logic        keep2_valid;

  assign push = data_valid_q || link_q == LINK_PREP;
  assign push_write = data_valid_q;
  assign push_collection = data_valid_q ? data_collection_q : link_collection_q;

  // Every entry carries its address, formed from flops when it enters, so
  // that the handshakes only steer finished values.
  assign push_addr = base_q + {data_valid_q ? data_dword_q : link_dword_q, 3'd0};

  assign keep0_valid = req_taken ? mid_valid_q : req_valid_q;
  assign keep0_collection = req_taken ? mid_collection_q : req_collection_q;
  assign keep0_data = req_taken ? mid_data_q : req_data_q;
  assign keep0_addr = req_taken ? mid_addr_q : req_addr_q;
  assign keep1_valid = req_taken ? tail_valid_q : mid_valid_q;
  assign keep1_collection = req_taken ? tail_collection_q : mid_collection_q;
  assign keep1_data = req_taken ? tail_data_q : mid_data_q;
  assign keep1_addr = req_taken ? tail_addr_q : mid_addr_q;
  assign keep2_valid = !req_taken && tail_valid_q;

  always_ff @(posedge clk) begin
    if (kill) begin
      req_valid_q <= 1'b0;
      mid_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      req_valid_q <= keep0_valid || push;
      mid_valid_q <= keep1_valid || (keep0_valid && push);
      tail_valid_q <= keep2_valid || (keep1_valid && push);
    end
  end

  always_ff @(posedge clk) begin
    if (keep0_valid) begin
      req_collection_q <= keep0_collection;
      req_data_q <= keep0_data;
      req_addr_q <= keep0_addr;
    end else begin
      req_write_q <= push_write;
      req_collection_q <= push_collection;
      req_data_q <= evict_data;
      req_addr_q <= push_addr;
    end

    if (keep1_valid) begin
      mid_collection_q <= keep1_collection;
      mid_data_q <= keep1_data;
      mid_addr_q <= keep1_addr;
    end else begin
      mid_collection_q <= push_collection;
      mid_data_q <= evict_data;
      mid_addr_q <= push_addr;
    end

    if (!keep2_valid) begin
      tail_collection_q <= push_collection;
      tail_data_q <= evict_data;
      tail_addr_q <= push_addr;
    end
  end

  assign dc_req_valid = req_valid_q;
  assign dc_req_write = req_write_q;
  assign dc_req_addr = req_addr_q;
  assign dc_req_wdata = req_data_q;
  assign dc_rsp_ready = rsp_ready_q;

  // write spill words and refilled collections
  always_comb begin
    nat_wr_d = '0;
    nat_wr_addr_d = nat_wr_addr_q;
    nat_wr_data_d = nat_wr_data_q;

    if (merge_q && (complete || merge_last_q)) begin
      nat_wr_d[nat_index_q[0]] = 1'b1;
      nat_wr_addr_d[nat_index_q[0]] = nat_index_q[6:1];
      nat_wr_data_d[nat_index_q[0]] = merged;
    end

    if (merge_q && complete && merge_last_q) begin
      nat_wr_d[next_index[0]] = 1'b1;
      nat_wr_addr_d[next_index[0]] = next_index[6:1];
      nat_wr_data_d[next_index[0]] = carried;
    end

    // A stale collection writes only the words below that of the written
    // bsp here, and the merged word with the third write.
    if (collect_take && (!stale_take || stale_part != 2'd0)) begin
      nat_wr_d[refill_first[0]] = 1'b1;
      nat_wr_addr_d[refill_first[0]] = refill_first[6:1];
      nat_wr_data_d[refill_first[0]] = dc_rsp_rdata[20:0];
    end

    if (collect_take && (!stale_take || stale_part == 2'd2)) begin
      nat_wr_d[refill_second[0]] = 1'b1;
      nat_wr_addr_d[refill_second[0]] = refill_second[6:1];
      nat_wr_data_d[refill_second[0]] = dc_rsp_rdata[41:21];
    end

    if (third_q) begin
      nat_wr_d[third_macro_q] = 1'b1;
      nat_wr_addr_d[third_macro_q] = third_addr_q;
      nat_wr_data_d[third_macro_q] = nat_hold_q;
    end
  end

  always_ff @(posedge clk) begin
    if (kill)
      nat_wr_q <= '0;
    else
      nat_wr_q <= nat_wr_d;
  end

  always_ff @(posedge clk) begin
    nat_wr_addr_q <= nat_wr_addr_d;
    nat_wr_data_q <= nat_wr_data_d;
  end

  // read collections, open words and fill pairs
  always_comb begin
    nat_ce = '0;
    nat_addr = nat_wr_addr_q;

    if (read_valid_q && read_collection_q) begin
      nat_ce = 2'b11;
      nat_addr[read_word_q[0]] = 6'((read_word_q + 7'd2) >> 1);
      nat_addr[!read_word_q[0]] = 6'((read_word_q + 7'd1) >> 1);
    end else if (read_valid_q && read_end_q) begin
      nat_ce[read_word_q[0]] = 1'b1;
      nat_addr[read_word_q[0]] = read_word_q[6:1];
    end else if (stale_read) begin
      nat_ce[stale_word[0]] = 1'b1;
      nat_addr[stale_word[0]] = stale_word[6:1];
    end else if (prefetch) begin
      nat_ce = 2'b11;
      nat_addr[prefetch_word[0]] = prefetch_word[6:1];
      nat_addr[prefetch_low[0]] = prefetch_low[6:1];
    end else if (group_q && op_fill_q && !(fire && group_last)) begin
      nat_ce = 2'b11;
      nat_addr[fill_pos.word[0]] = fill_pos.word[6:1];
      nat_addr[fill_low_word[0]] = fill_low_word[6:1];
    end

    for (int m = 0; m < 2; m++) begin
      if (nat_wr_q[m]) begin
        nat_ce[m] = 1'b1;
        nat_addr[m] = nat_wr_addr_q[m];
      end
    end
  end

  assign nat_we = nat_wr_q;

  // Word w is in macro w mod 2 at address w div 2, so two consecutive
  // words can always be read together.
  for (genvar m = 0; m < 2; m++) begin : g_nat
    grf_sram_64x21 u_nat (
      .clk   (clk),
      .ce    (nat_ce[m]),
      .we    (nat_we[m]),
      .addr  (nat_addr[m]),
      .wdata (nat_wr_data_q[m]),
      .rdata (nat_rdata[m])
    );
  end

  // drive the spill-store and fill ports
  logic [3:0]      sram_ce_d;
  logic [3:0]      sram_we_d;
  logic [3:0]      sram_refill_d;
  logic [3:0][8:0] sram_row_d;
  logic [3:0]      sram_ce_q;
  logic [3:0]      sram_we_q;
  logic [3:0]      sram_refill_q;
  logic [3:0][8:0] sram_row_q;
  logic [63:0]     refill_data_q;
  logic [3:0]      fill_en_q;
  logic [3:0][4:0] fill_idx_q;
  logic [3:0]      fill_nat_q;

  always_comb begin
    sram_ce_d = '0;
    sram_we_d = '0;
    sram_refill_d = '0;

    // The users never meet. Rows are chosen by state, so that only the
    // enables wait for the handshakes. The first read of a fill takes all
    // four banks, because its count arrives late.
    if (link_q == LINK_RSP)
      sram_row_d = {4{refill_lo[10:2]}};
    else if (state_q == CMD_RUN && !op_fill_q)
      sram_row_d = group_row_q;
    else if (state_q == CMD_RUN || (state_q == CMD_WAIT && op_fill_q) || (state_q == CMD_IDLE && rse_cmd_valid))
      sram_row_d = fill_place.row;
    else
      sram_row_d = {4{walk_lo[10:2]}};

    if (refill_done) begin
      sram_ce_d[refill_lo[1:0]] = 1'b1;
      sram_we_d[refill_lo[1:0]] = 1'b1;
      sram_refill_d[refill_lo[1:0]] = 1'b1;
    end else if (cmd_take && cmd_fill) begin
      sram_ce_d = 4'hf;
    end else if (group_keep && op_fill_q && !cmd_take) begin
      sram_ce_d = next_active;
    end else if (issue_slot) begin
      sram_ce_d[walk_lo[1:0]] = 1'b1;
    end else if (fire && !op_fill_q) begin
      sram_ce_d = group_active;
      sram_we_d = group_active;
    end
  end

  always_ff @(posedge clk) begin
    if (kill) begin
      sram_ce_q <= '0;
      sram_we_q <= '0;
      sram_refill_q <= '0;
      fill_en_q <= '0;
    end else begin
      sram_ce_q <= sram_ce_d;
      sram_we_q <= sram_we_d;
      sram_refill_q <= sram_refill_d;
      fill_en_q <= (fire && op_fill_q) ? group_active : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    sram_row_q <= sram_row_d;
    if (refill_done)
      refill_data_q <= dc_rsp_rdata;
    if (fire) begin
      fill_idx_q <= group_idx_q;
      fill_nat_q <= fill_bits;
    end
  end

  assign sram_ce = sram_ce_q;
  assign sram_we = sram_we_q;
  assign sram_row = sram_row_q;
  assign sram_refill = sram_refill_q;
  assign refill_data = refill_data_q;
  assign fill_en = fill_en_q;
  assign fill_idx = fill_idx_q;
  assign fill_nat = fill_nat_q;

  // update the RSE state
  logic [3:0]  delta_top;
  slot_pos_t   top_step;
  logic        convert_d;
  logic        convert_in;
  logic [7:0]  convert_mod96;
  logic [5:0]  convert_mod21;
  logic        convert_over21;
  logic [7:0]  convert_word;
  logic [6:0]  convert_mod63;
  logic        convert_over63;
  logic [5:0]  convert_pos;
  logic [7:0]  convert_collection;

  assign delta_top = op_fill_q ? -4'(group_count) : 4'(group_count);
  assign top_step = slot_step(top_pos, delta_top);

  // One slot leaves for memory or comes back. The direction is known from
  // the link state, so the handshake only enables the update.
  logic        slot_move;
  logic        slot_back;
  logic [11:0] ondie_moved;
  logic [60:0] bottom_moved;
  logic [6:0]  collection_moved;

  assign slot_move = evict_take_slot || refill_done;
  assign slot_back = link_q == LINK_RSP;
  assign ondie_moved = slot_back ? ondie_q + 12'd1 : ondie_q - 12'd1;

  always_comb begin
    if (slot_back) begin
      bottom_moved = bottom_dword_q - ((bottom_dword_q[5:0] == 6'd0) ? 61'd2 : 61'd1);
      collection_moved = (bottom_dword_q[5:0] == 6'd0) ? refill_collection : bottom_collection_q;
    end else begin
      bottom_moved = bottom_dword_q + ((bottom_dword_q[5:0] == 6'd62) ? 61'd2 : 61'd1);
      collection_moved = (bottom_dword_q[5:0] == 6'd62) ? collection_next(bottom_collection_q) : bottom_collection_q;
    end
  end

  // A written bsp is converted one bit per cycle, most significant first,
  // into its remainders and into the doubleword index of the oldest slot.
  // The write clears bits 63 to 32, so 32 steps cover it.
  assign convert_d = (convert_q && convert_bit_q != 5'd0) || (state_we && state_sel == 2'd0);
  assign convert_in = bsp_q[6'(convert_bit_q)];
  assign convert_mod96 = {top_mod96_q, convert_in};
  assign convert_mod21 = {top_mod21_q, convert_in};
  assign convert_over21 = convert_mod21 >= 6'd21;
  assign convert_word = {top_word_q, convert_over21};
  assign convert_mod63 = {bottom_dword_q[5:0], convert_in};
  assign convert_over63 = convert_mod63 >= 7'd63;
  assign convert_pos = convert_over63 ? 6'(convert_mod63 - 7'd63) : convert_mod63[5:0];
  assign convert_collection = {bottom_collection_q, 1'b0} + (convert_over63 ? 8'd3 : 8'd0);

  always_ff @(posedge clk) begin
    if (kill || (cmd_take && cmd_load)) begin
      bsp_q <= '0;
      ondie_q <= '0;
      top_mod96_q <= '0;
      top_mod21_q <= '0;
      top_word_q <= '0;
      bottom_dword_q <= '0;
      bottom_collection_q <= '0;
      convert_q <= 1'b0;
      stale_q <= 1'b0;
    end else if (state_we && state_sel == 2'd0) begin
      bsp_q <= 64'(state_wdata);
      ondie_q <= '0;
      top_mod96_q <= '0;
      top_mod21_q <= '0;
      top_word_q <= '0;
      bottom_dword_q <= '0;
      bottom_collection_q <= '0;
      convert_q <= 1'b1;
      convert_bit_q <= 5'd31;
      stale_q <= 1'b0;
    end else if (convert_q) begin
      top_mod96_q <= (convert_mod96 >= 8'd96) ? 7'(convert_mod96 - 8'd96) : convert_mod96[6:0];
      top_mod21_q <= convert_over21 ? 5'(convert_mod21 - 6'd21) : convert_mod21[4:0];
      top_word_q <= (convert_word >= 8'd126) ? 7'(convert_word - 8'd126) : convert_word[6:0];
      bottom_dword_q <= {bottom_dword_q[59:6], convert_over63, convert_pos};
      bottom_collection_q <= (convert_collection >= 8'd126) ? 7'(convert_collection - 8'd126) : convert_collection[6:0];
      convert_q <= convert_d;
      convert_bit_q <= convert_bit_q - 5'd1;
      stale_q <= convert_bit_q == 5'd0 && convert_pos != 6'd0;
      stale_pos_q <= convert_pos;
    end else begin
      if (fire) begin
        bsp_q <= bsp_q + {{60{delta_top[3]}}, delta_top};
        top_mod96_q <= top_step.mod96;
        top_mod21_q <= top_step.mod21;
        top_word_q <= top_step.word;
      end

      if (fire)
        ondie_q <= op_fill_q ? ondie_q - 12'(group_count) : ondie_q + 12'(group_count);
      else if (slot_move)
        ondie_q <= ondie_moved;

      if (slot_move) begin
        bottom_dword_q <= bottom_moved;
        bottom_collection_q <= collection_moved;
      end

      // clear a stale collection once read back
      if (collect_take && stale_take)
        stale_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (kill)
      base_q <= '0;
    else if (cmd_take && cmd_load)
      base_q <= {rse_cmd_addr[63:3], 3'd0};
    else if (state_we && state_sel == 2'd2)
      base_q[31:0] <= {state_wdata[31:3], 3'd0};
    else if (state_we && state_sel == 2'd3)
      base_q[63:32] <= state_wdata;
  end

  assign bsp = bsp_q[31:0];
  assign ondie = ondie_q;
  assign base = base_q;

  // report ownership and readiness
  logic link_empty_next;

  assign link_empty_next = evict_count_d == 2'd0 && !collection_pend_d && link_d == LINK_IDLE;

  // A spill owns the banks up to its last group, a fill up to the write of
  // its last group.
  assign busy_next = accept_move || state_q == CMD_WAIT || (group_q && (op_fill_q || !(fire && group_last)));
  assign cmd_busy = state_q != CMD_IDLE;
  assign idle = state_q == CMD_IDLE && link_empty && !link_want_q && !convert_q;

  // The stall of the next cycle comes last, after the router's count of
  // the late results. A debug access waiting on the core side holds new
  // commands off, because it is taken only in an issue cycle with no command.
  logic ready_next;

  assign ready_next = !kill && !dbg_busy && !dbg_wait && state_d == CMD_IDLE && link_empty_next && !convert_d;

  // End the ready in a gate of its own, since stall_next comes late.
  logic ready_block;
  logic ready_d;

  assign ready_block = !ready_next;

  grf_nor u_ready (
    .a (ready_block),
    .b (stall_next),
    .y (ready_d)
  );

  always_ff @(posedge clk) begin
    ready_q <= ready_d;
  end

  assign rse_cmd_ready = ready_q;

endmodule
