// Register file reference model

package grf_ref_pkg;

  localparam int REGS        = 128;
  localparam int READ_PORTS  = 12;
  localparam int WRITE_SLOTS = 8;
  localparam int FRAME       = 96;
  localparam int ONDIE_SLOTS = 2048;
  localparam longint NEVER   = 64'sh3fff_ffff_ffff_ffff;

  // The on-die count is derived from link transfers and can differ from the
  // block's own count by the transfers in flight, so the eviction and refill
  // thresholds are checked with a margin of two slots.
  localparam int SLOT_MARGIN = 2;

  // Register value and its known bytes
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  known;
    logic        nat;
    logic        nat_known;
  } word_t;

  // Backing-store slot
  typedef struct packed {
    word_t  value;
    logic   evicted;
  } slot_t;

  // Core-domain inputs of one cycle
  typedef struct packed {
    logic         rst_n;
    logic [11:0]  rd_valid;
    logic [83:0]  rd_num;
    logic [7:0]   wb_valid;
    logic [55:0]  wb_num;
    logic [63:0]  wb_be;
    logic [511:0] wb_data;
    logic [7:0]   wb_nat;
    logic [7:0]   wb_pred;
    logic         cmd_valid;
    logic [1:0]   cmd_op;
    logic [6:0]   cmd_count;
    logic [63:0]  cmd_addr;
    logic         dc_req_ready;
    logic         dc_rsp_valid;
    logic [63:0]  dc_rsp_rdata;
  } core_in_t;

  // Core-domain outputs of one cycle
  typedef struct packed {
    logic         stall;
    logic         rse_cmd_ready;
    logic [11:0]  op_valid;
    logic [767:0] op_data;
    logic [11:0]  op_nat;
    logic         dc_req_valid;
    logic         dc_req_write;
    logic [63:0]  dc_req_addr;
    logic [63:0]  dc_req_wdata;
    logic         dc_rsp_ready;
  } core_out_t;

  // Reads of one issue cycle
  typedef struct packed {
    logic [11:0] valid;
    logic [83:0] num;
    longint      accept_cycle;
    longint      issue;
  } read_group_t;

  // Register write of one issue cycle
  typedef struct packed {
    longint     issue;
    logic [6:0] num;
    logic [7:0] be;
  } write_rec_t;

  // Debug accesses that reach the core side
  typedef enum logic [3:0] {
    DEBUG_REG_READ,
    DEBUG_REG_WRITE,
    DEBUG_BSP_READ,
    DEBUG_BSP_WRITE,
    DEBUG_ONDIE_READ,
    DEBUG_BASE_LO_READ,
    DEBUG_BASE_LO_WRITE,
    DEBUG_BASE_HI_READ,
    DEBUG_BASE_HI_WRITE
  } debug_kind_e;

  // Debug access on its way to the core side
  typedef struct packed {
    int         id;
    debug_kind_e kind;
    logic [6:0] num;
    logic [63:0] data;
    logic [7:0] be;
    logic       nat;
    logic       nat_known;
    logic       attributed;
    longint     cycle;
    word_t      result;
    logic       reset_seen;
    logic       reset_after_take;
    logic       posted_in_reset;
    logic       orphan;
    longint     orphan_until;
    longint     link_count;
  } debug_request_t;

  function automatic int popcount12(logic [11:0] v);
    int n = 0;
    for (int i = 0; i < 12; i++) n += int'(v[i]);
    return n;
  endfunction

  function automatic int clip_count(logic [6:0] count);
    return (int'(count) > FRAME) ? FRAME : int'(count);
  endfunction

  function automatic int ceil4(int n);
    return (n + 3) / 4;
  endfunction

  // Splitmix64 numbers. The bench keeps its own generator because gate-level
  // runs reseed $urandom.
  class grf_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h5851_f42d_4c95_7f2d;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Core side, register stack engine and backing store
  class grf_core_model;
    grf_random rng;
    int        errors;
    int        report_limit;
    longint    cycle;
    bit        started;

    word_t     regs [REGS];

    // read pipeline
    read_group_t reads_q [$];
    longint      issue_count;
    longint      last_issue_cycle;
    logic [11:0] next_valid;
    word_t       next_op [READ_PORTS];
    longint      next_accept [READ_PORTS];
    int          next_num [READ_PORTS];
    write_rec_t  history [$];
    int          last_router_stall;

    // stall windows
    bit          in_reset;
    longint      reset_end;
    longint      must_until;
    longint      may_until;
    bit          may_open;
    longint      link_quiet_until;
    longint      stall_run;

    // register stack engine
    longint      bsp;
    longint      base;
    longint      mem_top;
    bit          cmd_busy;
    longint      cmd_cycle;
    longint      bookkeeping_until;
    slot_t       slots [longint];
    bit          partial [longint];
    longint      last_collection_read;
    longint      kept_group;
    int          kept_slots;
    bit          collection_due;
    longint      collection_due_group;
    bit [63:0]   mem [longint];

    // cache link
    bit          read_outstanding;
    bit [63:0]   read_data;
    int          response_wait;
    bit          request_held;
    bit          last_request_write;
    bit [63:0]   last_request_addr;
    bit [63:0]   last_request_wdata;
    longint      link_transfers;
    longint      link_idle;
    int          request_ready_pct;
    int          response_delay_max;
    int          stray_response_pct;
    longint      evictions;
    longint      refills;
    longint      collections_written;
    longint      collections_read;
    longint      link_waits;
    bit          trace_link;

    // debug accesses on the core side
    debug_request_t debug_queue [$];
    int          debug_next_id;
    longint      debug_free_cycle;
    longint      debug_taken;
    longint      debug_behind_router;
    longint      rse_write_until;
    longint      derive_until;
    longint      last_link_active;
    longint      ready_suspects [$];

    // figures
    bit          measure;
    longint      window_from;
    longint      window_to;
    longint      window_reads;
    longint      window_results;
    longint      window_latency;
    bit          spill_probe;
    bit          spill_counting;
    longint      spill_cycles;
    longint      commands;
    longint      ops_checked;

    function new(bit [63:0] seed);
      rng = new(seed ^ 64'h00c0_ffee);
      errors = 0;
      report_limit = 40;
      cycle = 0;
      started = 0;
      foreach (regs[i]) regs[i] = '0;
      issue_count = 0;
      last_issue_cycle = -1;
      next_valid = '0;
      foreach (next_op[i]) begin
        next_op[i] = '0;
        next_accept[i] = 0;
        next_num[i] = 0;
      end
      last_router_stall = 0;
      in_reset = 1;
      reset_end = -100;
      must_until = -1;
      may_until = -1;
      may_open = 0;
      link_quiet_until = -1;
      stall_run = 0;
      bsp = 0;
      base = 0;
      mem_top = 0;
      cmd_busy = 0;
      cmd_cycle = -1;
      bookkeeping_until = -1;
      last_collection_read = -1;
      kept_group = -1;
      kept_slots = 0;
      collection_due = 0;
      collection_due_group = -1;
      read_outstanding = 0;
      read_data = '0;
      response_wait = 0;
      request_held = 0;
      last_request_write = 0;
      last_request_addr = '0;
      last_request_wdata = '0;
      link_transfers = 0;
      link_idle = 0;
      request_ready_pct = 70;
      response_delay_max = 4;
      stray_response_pct = 20;
      evictions = 0;
      refills = 0;
      collections_written = 0;
      collections_read = 0;
      link_waits = 0;
      trace_link = 0;
      debug_next_id = 1;
      debug_free_cycle = -1;
      debug_taken = 0;
      debug_behind_router = 0;
      rse_write_until = -1;
      derive_until = -1;
      last_link_active = -100;
      measure = 0;
      window_from = NEVER;
      window_to = NEVER;
      window_reads = 0;
      window_results = 0;
      window_latency = 0;
      spill_probe = 0;
      spill_counting = 0;
      spill_cycles = 0;
      commands = 0;
      ops_checked = 0;
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= report_limit)
        $display("ERROR cycle %0d: %s", cycle, msg);
    endfunction

    // Backing-store layout

    function longint slot_addr(longint s);
      return base + 8 * (s + s / 63);
    endfunction

    function longint collection_addr(longint group);
      return base + 8 * (64 * group + 63);
    endfunction

    function bit [63:0] mem_read(longint addr);
      if (!mem.exists(addr)) mem[addr] = rng.next();
      return mem[addr];
    endfunction

    function word_t slot_value(longint s);
      word_t w;
      bit [63:0] collection;
      if (slots.exists(s)) return slots[s].value;
      w.data = mem_read(slot_addr(s));
      w.known = '1;
      collection = mem_read(collection_addr(s / 63));
      w.nat = collection[s % 63];
      w.nat_known = 1;
      return w;
    endfunction

    function longint ondie();
      return bsp - mem_top;
    endfunction

    function bit link_quiet();
      return !read_outstanding && !request_held && link_idle > 2;
    endfunction

    // see whether the background transfers have nothing left to do
    function bit rse_settled();
      return ondie() <= ONDIE_SLOTS - FRAME && (ondie() >= FRAME || mem_top == 0);
    endfunction

    function bit debug_busy();
      return debug_queue.size() > 0;
    endfunction

    function bit debug_orphan_write();
      foreach (debug_queue[i])
        if (debug_queue[i].orphan && debug_queue[i].kind == DEBUG_REG_WRITE) return 1;
      return 0;
    endfunction

    function void apply_write(logic [6:0] num, logic [63:0] data, logic [7:0] be,
                              logic nat, logic nat_known);
      for (int b = 0; b < 8; b++)
        if (be[b]) begin
          regs[num].data[8*b +: 8] = data[8*b +: 8];
          regs[num].known[b] = 1'b1;
        end
      regs[num].nat = nat;
      regs[num].nat_known = nat_known;
    endfunction

    function void forget(logic [6:0] num, logic [7:0] be);
      regs[num].known &= ~be;
      regs[num].nat_known = 1'b0;
    endfunction

    // Edge at the end of the cycle whose inputs and outputs are given

    function void commit(core_in_t in, core_out_t out);
      bit accepted;
      if (!started && in.rst_n) return;
      started = 1;

      // take the link transfers of this edge
      if (in.rst_n) begin
        if (in.dc_rsp_valid && out.dc_rsp_ready) link_response();
        if (out.dc_req_valid && in.dc_req_ready)
          link_request(out.dc_req_write, out.dc_req_addr, out.dc_req_wdata);
      end
      request_held = in.rst_n && out.dc_req_valid && !in.dc_req_ready;
      last_request_write = out.dc_req_write;
      last_request_addr = out.dc_req_addr;
      last_request_wdata = out.dc_req_wdata;

      if (!in.rst_n) begin
        reset_edge();
        return;
      end

      // keep stall high for one cycle after the first cycle with rst_n high
      if (in_reset) begin
        in_reset = 0;
        reset_end = cycle;
        must_until = cycle + 1;
        may_open = 0;
        link_quiet_until = cycle + 1;
        next_valid = '0;
        return;
      end

      accepted = in.cmd_valid && out.rse_cmd_ready;
      if (!out.stall) begin
        do_issue(in);
        if (accepted) rse_command(in);
      end else begin
        next_valid = '0;
        if (accepted) begin
          fail("RSE command accepted in a stall cycle");
          rse_command(in);
        end
      end
    endfunction

    function void do_issue(core_in_t in);
      int per_bank [4];
      int stall_cycles;
      read_group_t group;
      logic [6:0] num;

      issue_count++;
      last_issue_cycle = cycle;

      // apply results, oldest slot first
      foreach (per_bank[b]) per_bank[b] = 0;
      for (int j = 0; j < WRITE_SLOTS; j++)
        if (in.wb_valid[j] && in.wb_pred[j]) begin
          num = in.wb_num[7*j +: 7];
          apply_write(num, in.wb_data[64*j +: 64], in.wb_be[8*j +: 8], in.wb_nat[j], 1'b1);
          per_bank[num % 4]++;
          history.push_back('{issue: issue_count, num: num, be: in.wb_be[8*j +: 8]});
          if (measure) window_results++;
        end

      // count router stall cycles
      stall_cycles = 0;
      foreach (per_bank[b])
        if ((per_bank[b] + 1) / 2 - 1 > stall_cycles) stall_cycles = (per_bank[b] + 1) / 2 - 1;
      last_router_stall = stall_cycles;
      if (stall_cycles > 0 && cycle + stall_cycles > must_until) must_until = cycle + stall_cycles;

      // resolve operands due in the next cycle
      next_valid = '0;
      while (reads_q.size() > 0 && reads_q[0].issue <= issue_count - 3) begin
        group = reads_q.pop_front();
        for (int i = 0; i < READ_PORTS; i++)
          if (group.valid[i]) begin
            next_valid[i] = 1'b1;
            next_op[i] = regs[group.num[7*i +: 7]];
            next_accept[i] = group.accept_cycle;
            next_num[i] = int'(group.num[7*i +: 7]);
          end
      end

      // queue the reads accepted now
      if (in.rd_valid != '0) begin
        group.valid = in.rd_valid;
        group.num = in.rd_num;
        group.accept_cycle = cycle;
        group.issue = issue_count;
        reads_q.push_back(group);
        if (measure) window_reads += popcount12(in.rd_valid);
      end

      // keep four issue cycles of writes
      while (history.size() > 0 && history[0].issue < issue_count - 4) void'(history.pop_front());
    endfunction

    // Register stack engine command, after the results of its cycle

    function void rse_command(core_in_t in);
      int count;
      int moved;
      int min_len;
      int max_len;
      longint s;
      logic [6:0] num;
      bit waits;

      count = clip_count(in.cmd_count);
      waits = 0;
      commands++;
      case (in.cmd_op)
        // spill
        2'd0: begin
          waits = ONDIE_SLOTS - ondie() - SLOT_MARGIN < count;
          for (int i = 0; i < count; i++) begin
            s = bsp + i;
            slots[s] = '{value: regs[32 + s % 96], evicted: 1'b0};
          end
          bsp += count;
          min_len = ceil4(count);
          max_len = (count == 0) ? 1 : min_len;
          if (spill_probe && count == FRAME) begin
            spill_counting = 1;
            spill_cycles = 0;
            spill_probe = 0;
          end
        end
        // fill
        2'd1: begin
          moved = (longint'(count) > bsp) ? int'(bsp) : count;
          waits = mem_top > 0 && ondie() - SLOT_MARGIN < moved;
          for (int i = 0; i < moved; i++) begin
            s = bsp - 1 - i;
            num = 7'(32 + s % 96);
            regs[num] = slot_value(s);
            history.push_back('{issue: issue_count, num: num, be: 8'hff});
          end
          bsp -= moved;
          // A fill clipped by bsp may be timed by the clipped or the given
          // count, so both are accepted.
          min_len = ceil4(moved) + 1;
          max_len = ceil4(count) + 1;
          if (moved == 0) min_len = 0;
        end
        // load base, and the reserved code
        default: begin
          waits = !link_quiet();
          base = {in.cmd_addr[63:3], 3'b000};
          bsp = 0;
          mem_top = 0;
          slots.delete();
          partial.delete();
          last_collection_read = -1;
          kept_group = -1;
          collection_due = 0;
          min_len = 0;
          max_len = 2;
        end
      endcase
      if (waits) link_waits++;

      // results still being written add to the command's own stall
      min_len += last_router_stall;
      max_len += last_router_stall;
      cmd_busy = 1;
      cmd_cycle = cycle;
      if (cycle + min_len > must_until) must_until = cycle + min_len;
      may_until = waits ? NEVER : cycle + max_len;
      may_open = 1;
    endfunction

    function void reset_edge();
      if (!in_reset) begin
        // forget writes that may not have reached the banks
        foreach (history[i]) forget(history[i].num, history[i].be);
        history.delete();
        reads_q.delete();
        cmd_busy = 0;
        bookkeeping_until = -1;
        spill_counting = 0;
      end
      foreach (debug_queue[i]) begin
        debug_queue[i].reset_seen = 1'b1;
        if (debug_queue[i].attributed) debug_queue[i].reset_after_take = 1'b1;
      end
      in_reset = 1;
      next_valid = '0;
      may_open = 0;
      bsp = 0;
      base = 0;
      mem_top = 0;
      slots.delete();
      partial.delete();
      last_collection_read = -1;
      kept_group = -1;
      collection_due = 0;
      read_outstanding = 0;
      response_wait = 0;
    endfunction

    // Cache link, checked against the backing-store layout

    function void link_request(bit write, bit [63:0] addr, bit [63:0] wdata);
      bit [63:0] distance;
      longint offset;
      longint group;
      longint index;
      longint s;
      longint count;
      bit [63:0] collection;

      link_transfers++;

      // addresses wrap at 2^64
      distance = addr - 64'(base);
      if (addr[2:0] != 3'b000 || distance[63:62] != 2'b00) begin
        fail($sformatf("link request to 0x%h, outside the backing store at 0x%h", addr, base));
        return;
      end
      offset = longint'(distance >> 3);
      group = offset / 64;
      index = offset % 64;
      count = ondie();
      if (trace_link)
        $display("link %0d: %s %s %0d, bsp %0d, %0d in memory", cycle, write ? "write" : "read",
                 index == 63 ? "collection" : "slot", index == 63 ? group : 63 * group + index, bsp, mem_top);

      // NaT collection written after its last slot
      if (write) begin
        if (index == 63) begin
          if (!collection_due || collection_due_group != group)
            fail($sformatf("NaT collection %0d written, not right after slot %0d", group, 63 * group + 62));
          // Test exists() on its own, since Verilator may evaluate both sides
          // of && and a read of a missing key adds it.
          for (int i = 0; i < 63; i++) begin
            s = 63 * group + i;
            if (slots.exists(s)) begin
              if (slots[s].value.nat_known && wdata[i] != slots[s].value.nat)
                fail($sformatf("NaT collection %0d bit %0d is %0b, slot %0d has NaT %0b",
                               group, i, wdata[i], s, slots[s].value.nat));
            end
          end
          // Slots left in memory by a write of bsp keep their NaT bits from memory.
          if (group == kept_group) begin
            collection = mem_read(longint'(addr));
            for (int i = 0; i < kept_slots; i++) begin
              s = 63 * group + i;
              if (!slots.exists(s) && wdata[i] != collection[i])
                fail($sformatf("NaT collection %0d bit %0d is %0b, slot %0d in memory has NaT %0b",
                               group, i, wdata[i], s, collection[i]));
            end
          end
          if (wdata[63]) fail($sformatf("NaT collection %0d has bit 63 set", group));
          collection_due = 0;
          partial.delete(group);
          collections_written++;
        // eviction of the oldest slot on die
        end else begin
          s = 63 * group + index;
          if (collection_due)
            fail($sformatf("slot %0d written before NaT collection %0d", s, collection_due_group));
          collection_due = 0;
          if (s != mem_top)
            fail($sformatf("eviction wrote slot %0d, the oldest on die is slot %0d", s, mem_top));
          if (count < ONDIE_SLOTS - FRAME + 1 - SLOT_MARGIN)
            fail($sformatf("eviction with only %0d slots on die", count));
          if (slots.exists(s)) begin
            for (int b = 0; b < 8; b++)
              if (slots[s].value.known[b] && wdata[8*b +: 8] != slots[s].value.data[8*b +: 8]) begin
                fail($sformatf("slot %0d written as 0x%h, expected 0x%h (known bytes %b)",
                               s, wdata, slots[s].value.data, slots[s].value.known));
                break;
              end
            slots[s].evicted = 1'b1;
          end
          mem_top = s + 1;
          evictions++;
          if (index == 62) begin
            collection_due = 1;
            collection_due_group = group;
          end else begin
            partial[group] = 1'b1;
          end
        end
        mem[longint'(addr)] = wdata;
      // refill of the newest slot in memory, after its collection
      end else begin
        if (read_outstanding) fail("second read request while a read is outstanding");
        read_outstanding = 1;
        read_data = mem_read(longint'(addr));
        response_wait = rng.below(response_delay_max + 1);
        if (index == 63) begin
          last_collection_read = group;
          collections_read++;
        end else begin
          s = 63 * group + index;
          if (s + 1 != mem_top)
            fail($sformatf("refill read slot %0d, the newest in memory is slot %0d", s, mem_top - 1));
          if (count > FRAME - 1 + SLOT_MARGIN)
            fail($sformatf("refill with %0d slots on die", count));
          if (!partial.exists(group) && last_collection_read != group)
            fail($sformatf("slot %0d read before NaT collection %0d", s, group));
          mem_top = s;
          if (slots.exists(s)) slots[s].evicted = 1'b0;
          refills++;
        end
      end
    endfunction

    function void link_response();
      read_outstanding = 0;
    endfunction

    // Cache side of the link for the coming cycle
    function void drive_link(output bit req_ready, output bit rsp_valid, output bit [63:0] rsp_data);
      req_ready = rng.chance(request_ready_pct);
      rsp_valid = 0;
      rsp_data = rng.next();
      if (in_reset) begin
        req_ready = rng.chance(50);
        return;
      end
      if (read_outstanding) begin
        if (response_wait == 0) begin
          rsp_valid = 1;
          rsp_data = read_data;
        end else begin
          response_wait--;
        end
      end else begin
        rsp_valid = rng.chance(stray_response_pct);
      end
    endfunction

    // Debug accesses

    function int debug_post(debug_kind_e kind, logic [6:0] num, logic [63:0] data, logic [7:0] be,
                            logic nat, logic nat_known);
      debug_request_t access;
      access = '0;
      access.id = debug_next_id++;
      access.kind = kind;
      access.num = num;
      access.data = data;
      access.be = be;
      access.nat = nat;
      access.nat_known = nat_known;
      // The core side stays closed until it has seen the request low after a
      // reset, and the slave sees it open only through synchronisers, so an
      // access posted up to 18 cycles after the reset may still end with ERROR.
      access.reset_seen = in_reset || cycle <= reset_end + 18;
      access.posted_in_reset = in_reset;
      access.link_count = link_transfers;
      debug_queue.push_back(access);
      return access.id;
    endfunction

    // mark accesses cut off by a slave reset, which the core side may still finish
    function void debug_orphan_all();
      foreach (debug_queue[i]) begin
        debug_queue[i].orphan = 1'b1;
        debug_queue[i].orphan_until = cycle + 40;
      end
    endfunction

    function bit debug_complete(int id, output debug_request_t access);
      for (int i = 0; i < debug_queue.size(); i++)
        if (debug_queue[i].id == id) begin
          access = debug_queue[i];
          debug_queue.delete(i);
          debug_free_cycle = cycle + 8;
          return 1;
        end
      access = '0;
      return 0;
    endfunction

    // attribute an unexplained stall to the newest debug access
    function bit attribute_debug();
      debug_request_t access;
      int index_in_queue;
      if (debug_queue.size() == 0) return 0;
      index_in_queue = debug_queue.size() - 1;
      access = debug_queue[index_in_queue];
      if (access.attributed && access.kind != DEBUG_REG_READ) return 0;
      if (cmd_busy && cmd_cycle == last_issue_cycle)
        fail("debug access taken in the cycle of an RSE command");
      access.attributed = 1'b1;
      access.cycle = last_issue_cycle;
      access.result = '0;
      case (access.kind)
        DEBUG_REG_READ:  access.result = regs[access.num];
        DEBUG_REG_WRITE: begin
          if (access.orphan) begin
            forget(access.num, access.be);
          end else begin
            apply_write(access.num, access.data, access.be, access.nat, access.nat_known);
            if (!access.nat_known) regs[access.num].nat_known = 1'b0;
          end
          history.push_back('{issue: issue_count, num: access.num, be: access.be});
        end
        DEBUG_BSP_WRITE: begin
          rse_write_until = cycle + 64;
          derive_until = cycle + 33;
          // bits 63 to 32 of bsp are cleared
          for (int b = 0; b < 4; b++) if (access.be[b]) bsp[8*b +: 8] = access.data[8*b +: 8];
          bsp[63:32] = '0;
          mem_top = bsp;
          slots.delete();
          partial.delete();
          last_collection_read = -1;
          collection_due = 0;
          // the slots of bsp's collection below bsp stay in memory
          kept_group = (bsp % 63 != 0) ? bsp / 63 : -1;
          kept_slots = int'(bsp % 63);
        end
        DEBUG_BASE_LO_WRITE: begin
          rse_write_until = cycle + 64;
          for (int b = 0; b < 4; b++) if (access.be[b]) base[8*b +: 8] = access.data[8*b +: 8];
          base[2:0] = 3'b000;
          foreach (slots[s]) if (slots[s].evicted) slots.delete(s);
        end
        DEBUG_BASE_HI_WRITE: begin
          rse_write_until = cycle + 64;
          for (int b = 0; b < 4; b++) if (access.be[b]) base[32 + 8*b +: 8] = access.data[8*b +: 8];
          foreach (slots[s]) if (slots[s].evicted) slots.delete(s);
        end
        default: ;
      endcase
      access.result.data = (access.kind == DEBUG_REG_READ) ? access.result.data : rse_read(access.kind);
      access.result.known = (access.kind == DEBUG_REG_READ) ? access.result.known : 8'h0f;
      if (access.kind == DEBUG_ONDIE_READ && (link_transfers != access.link_count || !link_quiet()))
        access.result.known = '0;
      debug_queue[index_in_queue] = access;
      debug_taken++;
      if (last_router_stall > 0 && last_issue_cycle == cycle - 1 - last_router_stall) debug_behind_router++;
      return 1;
    endfunction

    function logic [63:0] rse_read(debug_kind_e kind);
      case (kind)
        DEBUG_BSP_READ:     return 64'(bsp[31:0]);
        DEBUG_ONDIE_READ:   return 64'(ondie());
        DEBUG_BASE_LO_READ: return 64'(base[31:0]);
        DEBUG_BASE_HI_READ: return 64'(base[63:32]);
        default:          return '0;
      endcase
    endfunction

    // Outputs of the cycle after the last commit

    function void check(core_out_t out);
      cycle++;
      if (!started) return;
      check_stall(out.stall);
      check_operands(out);
      check_ready(out);
      check_link(out);
      for (int i = debug_queue.size() - 1; i >= 0; i--)
        if (debug_queue[i].orphan && cycle > debug_queue[i].orphan_until) begin
          debug_queue.delete(i);
          debug_free_cycle = cycle + 8;
        end
    endfunction

    function void check_stall(logic stall);
      if (stall) stall_run++;
      else stall_run = 0;
      if (in_reset) begin
        if (!stall) fail("stall low while rst_n was sampled low");
      end else if (cycle <= must_until) begin
        if (!stall) fail($sformatf("stall low, expected high until cycle %0d", must_until));
      end else if (may_open && cycle <= may_until) begin
        if (!stall) may_open = 0;
      end else begin
        may_open = 0;
        if (stall) begin
          if (attribute_debug()) begin
            may_open = 1;
            may_until = NEVER;
          end else begin
            fail("stall high with no cause");
          end
        end
      end

      if (spill_counting) begin
        if (stall) spill_cycles++;
        else spill_counting = 0;
      end
      if (!stall && cmd_busy && cycle > cmd_cycle) begin
        cmd_busy = 0;
        bookkeeping_until = cycle + 3;
        if (ondie() > ONDIE_SLOTS + SLOT_MARGIN)
          fail($sformatf("%0d slots on die after a command", ondie()));
      end
    endfunction

    function void check_operands(core_out_t out);
      word_t want;
      logic [63:0] seen;
      for (int i = 0; i < READ_PORTS; i++) begin
        if (out.op_valid[i] != next_valid[i]) begin
          fail($sformatf("op_valid[%0d] is %0b, expected %0b", i, out.op_valid[i], next_valid[i]));
          continue;
        end
        if (!next_valid[i]) continue;
        ops_checked++;
        want = next_op[i];
        seen = out.op_data[64*i +: 64];
        for (int b = 0; b < 8; b++)
          if (want.known[b] && seen[8*b +: 8] != want.data[8*b +: 8]) begin
            fail($sformatf("op_data[%0d] is 0x%h, expected 0x%h (known bytes %b), read of r%0d accepted in cycle %0d",
                           i, seen, want.data, want.known, next_num[i], next_accept[i]));
            break;
          end
        if (want.nat_known && out.op_nat[i] != want.nat)
          fail($sformatf("op_nat[%0d] is %0b, expected %0b, read of r%0d accepted in cycle %0d",
                         i, out.op_nat[i], want.nat, next_num[i], next_accept[i]));
        if (next_accept[i] >= window_from && next_accept[i] <= window_to && cycle - next_accept[i] > window_latency)
          window_latency = cycle - next_accept[i];
      end
    endfunction

    // Link transfers and debug writes of the RSE state may keep the RSE busy,
    // so rse_cmd_ready may be low within four cycles of link activity and for
    // 64 cycles after such a write.
    function void check_ready(core_out_t out);
      if (out.rse_cmd_ready && out.stall) fail("rse_cmd_ready high while stall is high");
      if (out.dc_req_valid || read_outstanding) begin
        last_link_active = cycle;
        ready_suspects.delete();
      end
      if (!out.stall && !in_reset && !cmd_busy && cycle > bookkeeping_until && !debug_busy() &&
          cycle > debug_free_cycle && cycle > rse_write_until && !out.rse_cmd_ready &&
          cycle - last_link_active > 4)
        ready_suspects.push_back(cycle);
      while (ready_suspects.size() > 0 && ready_suspects[0] < cycle - 4)
        fail($sformatf("rse_cmd_ready low in cycle %0d with the RSE idle and the link quiet",
                       ready_suspects.pop_front()));
    endfunction

    function void check_link(core_out_t out);
      if (in_reset || cycle <= link_quiet_until) begin
        if (out.dc_req_valid) fail("dc_req_valid high in reset");
        if (out.dc_rsp_ready) fail("dc_rsp_ready high in reset");
      end else begin
        if (out.dc_rsp_ready != read_outstanding)
          fail($sformatf("dc_rsp_ready is %0b with %0d reads outstanding", out.dc_rsp_ready, read_outstanding));
        if (request_held && (!out.dc_req_valid || out.dc_req_write != last_request_write ||
                         out.dc_req_addr != last_request_addr ||
                         (last_request_write && out.dc_req_wdata != last_request_wdata)))
          fail("link request changed while waiting for dc_req_ready");
        if (out.dc_req_valid && out.dc_req_addr[2:0] != 3'b000)
          fail($sformatf("link address 0x%h is not doubleword aligned", out.dc_req_addr));
      end
      // the link has nothing to move while the address of a written bsp is derived
      if (out.dc_req_valid || read_outstanding || cmd_busy || cycle <= derive_until) begin
        link_idle = 0;
      end else begin
        link_idle++;
        if (link_idle == 32 && !in_reset && !rse_settled())
          fail($sformatf("link idle with %0d slots on die and %0d in memory", ondie(), mem_top));
      end
    endfunction

    // Figures of a measured stretch

    function void measure_start();
      measure = 1;
      window_from = cycle;
      window_to = NEVER;
      window_reads = 0;
      window_results = 0;
      window_latency = 0;
    endfunction

    function void measure_stop();
      measure = 0;
      window_to = cycle;
    endfunction
  endclass

  typedef enum logic [1:0] {
    RESP_LOCAL,
    RESP_ERROR,
    RESP_CORE,
    RESP_ANY
  } response_e;

  // AHB-Lite transfer as the master presents it
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] addr;
    logic [31:0] wdata;
  } ahb_transfer_t;

  // Answer to a transfer of the debug slave
  typedef struct packed {
    ahb_transfer_t transfer;
    logic          error;
    logic [31:0]   rdata;
    logic          core_side;
    logic          taken;
    longint        taken_cycle;
  } ahb_answer_t;

  // Debug slave, seen at its AHB-Lite ports
  class grf_debug_model;
    grf_core_model core;

    bit        started;
    bit        in_reset;
    bit        held_valid;
    logic [6:0]  held_num;
    logic [31:0] held_data;
    logic [3:0]  held_be;
    bit        nat_write;
    bit        nat_write_known;
    bit        captured_valid;
    word_t     captured;
    bit        core_reset_known;
    bit        core_reset_level;

    bit        data_phase;
    ahb_transfer_t current;
    response_e     current_response;
    int        current_id;
    int        wait_cycles;
    bit        error_first_seen;
    longint    completed;
    longint    errors_seen;
    longint    core_accesses;
    int        last_core_wait;
    bit        keep_answers;
    ahb_answer_t answers [$];

    function new(grf_core_model core_model);
      core = core_model;
      started = 0;
      in_reset = 1;
      held_valid = 0;
      held_num = '0;
      held_data = '0;
      held_be = '0;
      nat_write = 0;
      nat_write_known = 0;
      captured_valid = 0;
      captured = '0;
      core_reset_known = 0;
      core_reset_level = 0;
      data_phase = 0;
      current = '0;
      current_response = RESP_LOCAL;
      current_id = 0;
      wait_cycles = 0;
      error_first_seen = 0;
      completed = 0;
      errors_seen = 0;
      core_accesses = 0;
      last_core_wait = 0;
      keep_answers = 0;
    endfunction

    function void fail(string msg);
      core.fail({"debug: ", msg});
    endfunction

    function void hreset_edge();
      if (data_phase && current_response == RESP_CORE) core.debug_orphan_all();
      started = 1;
      in_reset = 1;
      data_phase = 0;
      held_valid = 0;
      captured_valid = 0;
      nat_write_known = 0;
    endfunction

    function logic [3:0] byte_enables(logic [2:0] size, logic [1:0] low);
      case (size)
        3'd0:    return 4'b0001 << low;
        3'd1:    return low[1] ? 4'b1100 : 4'b0011;
        default: return 4'b1111;
      endcase
    endfunction

    // Edge at the end of an hclk cycle
    function void commit(logic hresetn, logic hready, ahb_transfer_t ap, logic hreadyout,
                         logic hresp, logic [31:0] hrdata);
      if (!hresetn) begin
        hreset_edge();
        return;
      end
      if (!started) return;
      in_reset = 0;
      if (data_phase && hreadyout) complete(hresp, hrdata);
      if (hready && ap.sel && ap.trans[1]) accept(ap);
    endfunction

    function void accept(ahb_transfer_t transfer);
      logic [6:0] num;
      logic [3:0] be;
      logic [8:0] word_index;
      debug_kind_e kind;
      bit core_side;

      data_phase = 1;
      current = transfer;
      wait_cycles = 0;
      error_first_seen = 0;
      current_id = 0;
      core_side = 0;
      kind = DEBUG_REG_READ;
      num = transfer.addr[9:3];
      be = byte_enables(transfer.size, transfer.addr[1:0]);
      word_index = transfer.addr[10:2];

      if (transfer.size > 3'd2 || transfer.addr[31:11] != '0) begin
        current_response = RESP_ERROR;
      end else if (!transfer.addr[10]) begin
        if (transfer.write && !transfer.addr[2]) begin
          current_response = RESP_LOCAL;
        end else if (transfer.write) begin
          core_side = 1;
          kind = DEBUG_REG_WRITE;
        end else if (!transfer.addr[2]) begin
          core_side = 1;
          kind = DEBUG_REG_READ;
        end else begin
          current_response = RESP_LOCAL;
        end
      end else begin
        case (word_index[7:0])
          8'h00, 8'h01: current_response = (transfer.write && word_index[0]) ? RESP_ANY : RESP_LOCAL;
          8'h02: begin core_side = 1; kind = transfer.write ? DEBUG_BSP_WRITE : DEBUG_BSP_READ; end
          8'h03: if (transfer.write) current_response = RESP_ANY; else begin core_side = 1; kind = DEBUG_ONDIE_READ; end
          8'h04: begin core_side = 1; kind = transfer.write ? DEBUG_BASE_LO_WRITE : DEBUG_BASE_LO_READ; end
          8'h05: begin core_side = 1; kind = transfer.write ? DEBUG_BASE_HI_WRITE : DEBUG_BASE_HI_READ; end
          default: current_response = RESP_ERROR;
        endcase
      end

      if (core_side) begin
        current_response = RESP_CORE;
        core_accesses++;
        if (kind == DEBUG_REG_WRITE) begin
          logic [7:0] be_low;
          be_low = (held_valid && held_num == num) ? {4'b0, held_be} : 8'h00;
          current_id = core.debug_post(kind, num, {transfer.wdata, held_data}, {be, 4'b0} | be_low,
                                       nat_write, nat_write_known);
          nat_write_known = 0;
        end else begin
          current_id = core.debug_post(kind, num, {32'b0, transfer.wdata}, transfer.write ? {4'b0, be} : 8'h0f,
                                       1'b0, 1'b0);
        end
      end
    endfunction

    function void complete(logic hresp, logic [31:0] hrdata);
      debug_request_t access;
      logic [8:0] word_index;
      data_phase = 0;
      completed++;
      access = '0;
      word_index = current.addr[10:2];
      if (hresp) errors_seen++;
      case (current_response)
        RESP_LOCAL: begin
          if (current.write) begin
            if (!current.addr[10]) begin
              held_valid = 1;
              held_num = current.addr[9:3];
              held_data = current.wdata;
              held_be = byte_enables(current.size, current.addr[1:0]);
            end else if (word_index[7:0] == 8'h00) begin
              nat_write = current.wdata[0];
              nat_write_known = 1;
            end
          end else if (!current.addr[10]) begin
            if (captured_valid) check_half(hrdata, captured.data[63:32], captured.known[7:4], "REG_HI");
          end else if (word_index[7:0] == 8'h00) begin
            if (captured_valid && captured.nat_known && hrdata[0] != captured.nat)
              fail($sformatf("NAT read %0b, the captured NaT is %0b", hrdata[0], captured.nat));
          end else begin
            if (hrdata[1] != held_valid)
              fail($sformatf("STATUS bit 1 is %0b, expected %0b", hrdata[1], held_valid));
            if (core_reset_known && hrdata[0] != core_reset_level)
              fail($sformatf("STATUS bit 0 is %0b, expected %0b", hrdata[0], core_reset_level));
          end
        end
        RESP_CORE: begin
          void'(core.debug_complete(current_id, access));
          last_core_wait = wait_cycles;
          if (hresp) begin
            if (!access.reset_seen) fail($sformatf("ERROR for a core-side access at 0x%h without a core reset", current.addr));
            // only a core reset after the take can stop an access that the core side has taken
            if (access.attributed && !access.reset_after_take)
              fail($sformatf("core-side access at 0x%h taken in cycle %0d ended with ERROR", current.addr, access.cycle));
            if (access.kind == DEBUG_REG_READ) captured_valid = 0;
          end else begin
            if (wait_cycles < 4)
              fail($sformatf("core-side access at 0x%h ended after %0d wait cycles", current.addr, wait_cycles));
            if (!access.attributed) begin
              // a core reset closes the core side, so an access not yet taken must end with ERROR
              fail($sformatf("core-side access at 0x%h ended OKAY without a stall cycle%s", current.addr,
                             access.reset_seen ? " and across a core reset" : ""));
              if (access.kind == DEBUG_REG_READ) captured_valid = 0;
            end else if (access.kind == DEBUG_REG_READ) begin
              captured = access.result;
              captured_valid = 1;
              check_half(hrdata, captured.data[31:0], captured.known[3:0], "REG_LO");
            end else if (access.kind inside {DEBUG_BSP_READ, DEBUG_ONDIE_READ, DEBUG_BASE_LO_READ, DEBUG_BASE_HI_READ}) begin
              if (access.result.known[0] && hrdata != access.result.data[31:0])
                fail($sformatf("read of 0x%h returned 0x%h, expected 0x%h", current.addr, hrdata, access.result.data[31:0]));
            end
            if (access.posted_in_reset && core.in_reset)
              fail($sformatf("core-side access at 0x%h ended OKAY with the core in reset", current.addr));
          end
          // only a register write that is carried out uses up the held low half
          if (!hresp && current.write && !current.addr[10]) held_valid = 0;
        end
        default: ;
      endcase
      if (keep_answers)
        answers.push_back('{transfer: current, error: hresp, rdata: hrdata, core_side: current_response == RESP_CORE,
                            taken: access.attributed, taken_cycle: access.cycle});
    endfunction

    function void check_half(logic [31:0] seen, logic [31:0] want, logic [3:0] known, string name);
      for (int b = 0; b < 4; b++)
        if (known[b] && seen[8*b +: 8] != want[8*b +: 8]) begin
          fail($sformatf("%s read 0x%h at 0x%h, expected 0x%h (known bytes %b)", name, seen, current.addr, want, known));
          return;
        end
    endfunction

    // Response of the slave in the cycle after the last commit
    function void check(logic hreadyout, logic hresp);
      if (!started) return;
      if (in_reset || !data_phase) begin
        if (!hreadyout || hresp)
          fail($sformatf("hreadyout %0b hresp %0b with no transfer in its data phase", hreadyout, hresp));
        return;
      end
      case (current_response)
        RESP_LOCAL:
          if (!hreadyout || hresp)
            fail($sformatf("access at 0x%h answered with hreadyout %0b hresp %0b, expected a zero-wait OKAY",
                           current.addr, hreadyout, hresp));
        RESP_ERROR:
          if (!error_first_seen) begin
            if (hreadyout || !hresp)
              fail($sformatf("access at 0x%h: hreadyout %0b hresp %0b, expected the first ERROR cycle",
                             current.addr, hreadyout, hresp));
            error_first_seen = 1;
          end else if (!hreadyout || !hresp) begin
            fail($sformatf("access at 0x%h: hreadyout %0b hresp %0b, expected the second ERROR cycle",
                           current.addr, hreadyout, hresp));
          end
        RESP_CORE:
          if (error_first_seen) begin
            if (!hreadyout || !hresp) fail("ERROR response not completed in its second cycle");
          end else if (!hreadyout && !hresp) begin
            wait_cycles++;
          end else if (!hreadyout && hresp) begin
            error_first_seen = 1;
          end else if (hresp) begin
            fail("one-cycle ERROR response");
          end
        default:
          if (error_first_seen) begin
            if (!hreadyout || !hresp) fail("ERROR response not completed in its second cycle");
          end else if (!hreadyout && hresp) begin
            error_first_seen = 1;
          end else if (hreadyout && hresp) begin
            fail("one-cycle ERROR response");
          end
      endcase
    endfunction
  endclass

endpackage
