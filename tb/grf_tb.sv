// Register file testbench

module grf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import grf_ref_pkg::*;

  // Design ports

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;
  logic [11:0]  rd_valid;
  logic [83:0]  rd_num;
  wire          stall;
  logic         rse_cmd_valid;
  logic [1:0]   rse_cmd_op;
  logic [6:0]   rse_cmd_count;
  logic [63:0]  rse_cmd_addr;
  wire          rse_cmd_ready;
  logic [7:0]   wb_valid;
  logic [55:0]  wb_num;
  logic [63:0]  wb_be;
  logic [511:0] wb_data;
  logic [7:0]   wb_nat;
  logic [7:0]   wb_pred;
  wire  [11:0]  op_valid;
  wire  [767:0] op_data;
  wire  [11:0]  op_nat;
  wire          dc_req_valid;
  logic         dc_req_ready;
  wire          dc_req_write;
  wire  [63:0]  dc_req_addr;
  wire  [63:0]  dc_req_wdata;
  logic         dc_rsp_valid;
  wire          dc_rsp_ready;
  logic [63:0]  dc_rsp_rdata;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic [31:0]  hwdata;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

  grf dut (.*);

  // A second slave on the bus holds hready low while it waits
  logic other_data_phase;
  logic other_ready;
  assign hready = other_data_phase ? other_ready : hreadyout;

  // Run options

  string      test_name;
  int         seed;
  longint     trace_from;
  longint     trace_to;
  real        period_ns;
  longint     max_cycles;

  grf_random      rng;
  grf_core_model  model;
  grf_debug_model slave;

  // Staged inputs for the next issue cycle

  logic [11:0]  staged_rd_valid;
  logic [83:0]  staged_rd_num;
  logic [7:0]   staged_wb_valid;
  logic [55:0]  staged_wb_num;
  logic [63:0]  staged_wb_be;
  logic [511:0] staged_wb_data;
  logic [7:0]   staged_wb_nat;
  logic [7:0]   staged_wb_pred;
  bit           staged_cmd;
  logic [1:0]   staged_cmd_op;
  logic [6:0]   staged_cmd_count;
  logic [63:0]  staged_cmd_addr;

  initial begin
    clk = 0;
    rst_n = 0;
    hclk = 0;
    hresetn = 0;
    scan_en = 0;
    scan_in = '0;
    rd_valid = '0;
    rd_num = '0;
    rse_cmd_valid = 0;
    rse_cmd_op = '0;
    rse_cmd_count = '0;
    rse_cmd_addr = '0;
    wb_valid = '0;
    wb_num = '0;
    wb_be = '0;
    wb_data = '0;
    wb_nat = '0;
    wb_pred = '0;
    dc_req_ready = 0;
    dc_rsp_valid = 0;
    dc_rsp_rdata = '0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = '0;
    hburst = '0;
    hprot = '0;
    hmastlock = 0;
    hwdata = '0;
    other_data_phase = 0;
    other_ready = 1;
    staged_cmd = 0;
    staged_rd_valid = '0;
    staged_wb_valid = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = (trace_from < 0) ? -1 : trace_from + 100;
    rng = new(64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'd17);
    model = new(64'(seed));
    slave = new(model);
    void'($value$plusargs("report_limit=%d", model.report_limit));
    model.trace_link = $test$plusargs("trace_link");
    $display("grf_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
  end

  // Clocks

  initial begin : core_clock
    int high_ps;
    int low_ps;
    #1ps;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1;
      #(high_ps * 1ps) clk = 0;
    end
  end

  // Start hclk out of phase with clk, as the two clocks are unrelated
  initial begin : fabric_clock
    #0.37ns;
    forever begin
      #1.25ns hclk = 1;
      #1.25ns hclk = 0;
    end
  end

  // Run end

  bit finished = 0;

  task automatic finish_run(string why);
    if (finished) return;
    finished = 1;
    if (why != "") model.fail(why);
    $display("grf_tb: %0d cycles, %0d operands, %0d RSE commands, %0d debug accesses on the core side (%0d behind router stalls)",
             model.cycle, model.ops_checked, model.commands, model.debug_taken, model.debug_behind_router);
    $display("grf_tb: link %0d evictions, %0d refills, %0d collections written, %0d read, %0d commands waited",
             model.evictions, model.refills, model.collections_written, model.collections_read, model.link_waits);
    $display("FIGURE cycles %0d", model.cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("grf_tb: %0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Core side, once per clk cycle

  event      core_tick;
  bit        need_inputs = 1;
  longint    commands_accepted = 0;
  bit        debug_wanted = 0;
  bit        debug_granted = 0;
  bit        command_with_debug = 0;
  bit        conflicts_with_debug = 0;
  core_out_t out_last;
  bit        have_last = 0;
  realtime   rst_changed_at = 0;
  realtime   core_access_at = 0;

  // Time every edge of rst_n, since a pulse of one clk cycle can fall
  // between two hclk samples
  always @(posedge rst_n or negedge rst_n) rst_changed_at = $realtime;

  function automatic core_in_t sample_in();
    core_in_t v;
    v.rst_n = rst_n;
    v.rd_valid = rd_valid;
    v.rd_num = rd_num;
    v.wb_valid = wb_valid;
    v.wb_num = wb_num;
    v.wb_be = wb_be;
    v.wb_data = wb_data;
    v.wb_nat = wb_nat;
    v.wb_pred = wb_pred;
    v.cmd_valid = rse_cmd_valid;
    v.cmd_op = rse_cmd_op;
    v.cmd_count = rse_cmd_count;
    v.cmd_addr = rse_cmd_addr;
    v.dc_req_ready = dc_req_ready;
    v.dc_rsp_valid = dc_rsp_valid;
    v.dc_rsp_rdata = dc_rsp_rdata;
    return v;
  endfunction

  function automatic core_out_t sample_out();
    core_out_t v;
    v.stall = stall;
    v.rse_cmd_ready = rse_cmd_ready;
    v.op_valid = op_valid;
    v.op_data = op_data;
    v.op_nat = op_nat;
    v.dc_req_valid = dc_req_valid;
    v.dc_req_write = dc_req_write;
    v.dc_req_addr = dc_req_addr;
    v.dc_req_wdata = dc_req_wdata;
    v.dc_rsp_ready = dc_rsp_ready;
    return v;
  endfunction

  // Present nothing, with random numbers and data on the unused fields
  function automatic void idle_inputs();
    rd_valid = '0;
    wb_valid = '0;
    for (int i = 0; i < 12; i++) rd_num[7*i +: 7] = 7'(rng.next());
    for (int j = 0; j < 8; j++) begin
      wb_num[7*j +: 7] = 7'(rng.next());
      wb_be[8*j +: 8] = 8'(rng.next());
      wb_data[64*j +: 64] = rng.next();
    end
    wb_nat = 8'(rng.next());
    wb_pred = 8'(rng.next());
  endfunction

  function automatic bit results_conform();
    int per_bank [4];
    foreach (per_bank[b]) per_bank[b] = 0;
    for (int j = 0; j < 8; j++)
      if (wb_valid[j] && wb_pred[j]) per_bank[wb_num[7*j +: 2]]++;
    foreach (per_bank[b]) if (per_bank[b] > 2) return 0;
    return 1;
  endfunction

  // Readiness around the commands of the directed RSE test. The
  // specification bounds the rise of rse_cmd_ready after a spill or fill by
  // the fall of stall, and not to an exact cycle, so only that bound is
  // checked here.

  typedef enum {WATCH_IDLE, WATCH_STALL, WATCH_RISE, WATCH_READY} watch_e;

  bit     watch_on = 0;
  bit     watch_moves = 0;
  watch_e watch = WATCH_IDLE;
  longint watch_accept;
  longint watch_fall;
  int     watch_commands = 0;
  int     watch_rise [4] = '{0, 0, 0, 0};

  function automatic void watch_ready(bit accepted, core_out_t out);
    longint t;
    if (!watch_on) return;
    t = model.cycle;
    if (out.dc_req_valid || out.dc_rsp_ready || model.debug_busy())
      model.fail($sformatf("directed RSE test: link or debug access active in cycle %0d", t));

    // arm on a command that moves registers
    if (accepted) begin
      watch_accept = t - 1;
      watch = watch_moves ? WATCH_STALL : WATCH_IDLE;
      if (watch_moves && out.rse_cmd_ready)
        model.fail($sformatf("rse_cmd_ready high in cycle %0d, right after the command of cycle %0d", t, t - 1));
    end

    if (watch == WATCH_STALL && !out.stall) begin
      watch_fall = t;
      watch = WATCH_RISE;
    end

    case (watch)
      WATCH_STALL:
        if (out.rse_cmd_ready)
          model.fail($sformatf("rse_cmd_ready high in cycle %0d with stall high after the command of cycle %0d",
                               t, watch_accept));
      WATCH_RISE:
        if (out.rse_cmd_ready) begin
          watch_rise[t - watch_fall]++;
          watch_commands++;
          $display("grf_tb: command of cycle %0d, stall low from cycle %0d, rse_cmd_ready high from cycle %0d",
                   watch_accept, watch_fall, t);
          watch = WATCH_READY;
        end else if (t >= watch_fall + 3) begin
          model.fail($sformatf("rse_cmd_ready low in cycle %0d, three cycles after stall fell, command of cycle %0d",
                               t, watch_accept));
          watch = WATCH_IDLE;
        end
      WATCH_READY:
        if (!out.rse_cmd_ready && !accepted)
          model.fail($sformatf("rse_cmd_ready fell in cycle %0d with no command, link or debug access", t));
      default: ;
    endcase
  endfunction

  initial begin : core_side
    core_in_t  in_now;
    core_out_t out_now;
    bit        accepted_last;
    bit        ready;
    bit        rsp_valid;
    bit [63:0] rsp_data;
    wait (model != null);
    forever begin
      @(negedge clk);
      if (finished) break;
      out_now = sample_out();
      in_now = sample_in();
      accepted_last = 0;
      if (have_last) begin
        model.commit(in_now, out_last);
        if (in_now.rst_n && in_now.cmd_valid && out_last.rse_cmd_ready) begin
          rse_cmd_valid = 0;
          commands_accepted++;
          accepted_last = 1;
        end
        if (in_now.rst_n && !out_last.stall) begin
          need_inputs = 1;
          idle_inputs();
        end
      end
      model.check(out_now);
      watch_ready(accepted_last, out_now);
      if (model.cycle >= trace_from && model.cycle <= trace_to)
        $display("trace %0d: rst_n %0b stall %0b ready %0b op_valid %h rd_valid %h wb_valid %h pred %h",
                 model.cycle, rst_n, stall, rse_cmd_ready, op_valid, rd_valid, wb_valid, wb_pred,
                 " cmd %0b/%0d/%0d dc req %0b%0b %h rdy %0b rsp %0b%0b", rse_cmd_valid, rse_cmd_op, rse_cmd_count,
                 dc_req_valid, dc_req_write, dc_req_addr, dc_req_ready, dc_rsp_valid, dc_rsp_ready);
      out_last = out_now;
      have_last = 1;

      // drive the cache side of the link
      model.drive_link(ready, rsp_valid, rsp_data);
      dc_req_ready = ready;
      dc_rsp_valid = rsp_valid;
      dc_rsp_rdata = rsp_data;
      if (!rse_cmd_valid) begin
        rse_cmd_op = 2'(rng.next());
        rse_cmd_count = 7'(rng.next());
        rse_cmd_addr = rng.next();
      end

      debug_granted = debug_wanted && (!rse_cmd_valid || command_with_debug) &&
                      (results_conform() || conflicts_with_debug);

      if (model.stall_run > 1000) finish_run("stall high for 1000 cycles");
      if (model.cycle > max_cycles) finish_run($sformatf("watchdog: test not finished after %0d cycles", max_cycles));
      if (model.errors > 200 && model.errors > model.report_limit) finish_run("too many errors");
      -> core_tick;
    end
  end


  function automatic void stage_clear();
    staged_rd_valid = '0;
    staged_wb_valid = '0;
    for (int i = 0; i < 12; i++) staged_rd_num[7*i +: 7] = 7'(rng.next());
    for (int j = 0; j < 8; j++) begin
      staged_wb_num[7*j +: 7] = 7'(rng.next());
      staged_wb_be[8*j +: 8] = 8'(rng.next());
      staged_wb_data[64*j +: 64] = rng.next();
    end
    staged_wb_nat = 8'(rng.next());
    staged_wb_pred = 8'(rng.next());
  endfunction

  function automatic void stage_read(int port, int num);
    staged_rd_valid[port] = 1'b1;
    staged_rd_num[7*port +: 7] = 7'(num);
  endfunction

  function automatic void stage_result(int slot, int num, logic [63:0] data, logic [7:0] be,
                                       logic nat, logic pred);
    staged_wb_valid[slot] = 1'b1;
    staged_wb_num[7*slot +: 7] = 7'(num);
    staged_wb_data[64*slot +: 64] = data;
    staged_wb_be[8*slot +: 8] = be;
    staged_wb_nat[slot] = nat;
    staged_wb_pred[slot] = pred;
  endfunction

  function automatic void stage_cmd(int op, int count, logic [63:0] addr);
    staged_cmd = 1;
    staged_cmd_op = 2'(op);
    staged_cmd_count = 7'(count);
    staged_cmd_addr = addr;
  endfunction

  function automatic bit debug_constrained();
    return debug_wanted || model.debug_busy();
  endfunction

  // Present the staged inputs once the previous ones are taken
  task automatic issue();
    int per_bank [4];
    int b;
    @(core_tick);
    while (!need_inputs) @(core_tick);

    // hold back router conflicts and commands while a debug access may reach the core side
    if (debug_constrained() && !conflicts_with_debug) begin
      foreach (per_bank[i]) per_bank[i] = 0;
      for (int j = 0; j < 8; j++)
        if (staged_wb_valid[j] && staged_wb_pred[j]) begin
          b = int'(staged_wb_num[7*j +: 2]);
          if (per_bank[b] == 2) staged_wb_valid[j] = 1'b0;
          else per_bank[b]++;
        end
    end
    rd_valid = staged_rd_valid;
    rd_num = staged_rd_num;
    wb_valid = staged_wb_valid;
    wb_num = staged_wb_num;
    wb_be = staged_wb_be;
    wb_data = staged_wb_data;
    wb_nat = staged_wb_nat;
    wb_pred = staged_wb_pred;
    if (staged_cmd && !rse_cmd_valid && (!debug_constrained() || command_with_debug)) begin
      rse_cmd_valid = 1;
      rse_cmd_op = staged_cmd_op;
      rse_cmd_count = staged_cmd_count;
      rse_cmd_addr = staged_cmd_addr;
      staged_cmd = 0;
    end
    need_inputs = 0;
    stage_clear();
  endtask

  // Random traffic

  typedef struct {
    int read_pct;
    int all_ports_pct;
    int result_pct;
    int pred_pct;
    int nat_pct;
    int full_be_pct;
    int zero_be_pct;
    int same_pct;
    int max_per_bank;
    int lo;
    int hi;
    int bank;
  } knobs_t;

  function automatic knobs_t knobs_default();
    knobs_t knobs;
    knobs.read_pct = 40;
    knobs.all_ports_pct = 5;
    knobs.result_pct = 40;
    knobs.pred_pct = 90;
    knobs.nat_pct = 20;
    knobs.full_be_pct = 50;
    knobs.zero_be_pct = 5;
    knobs.same_pct = 10;
    knobs.max_per_bank = 2;
    knobs.lo = 0;
    knobs.hi = 127;
    knobs.bank = -1;
    return knobs;
  endfunction

  function automatic int pick(knobs_t knobs);
    int r;
    r = rng.range(knobs.lo, knobs.hi);
    if (knobs.bank >= 0) r = (r & ~3) | knobs.bank;
    return r & 127;
  endfunction

  function automatic logic [7:0] pick_be(knobs_t knobs);
    if (rng.chance(knobs.zero_be_pct)) return 8'h00;
    if (rng.chance(knobs.full_be_pct)) return 8'hff;
    return 8'(rng.next());
  endfunction

  function automatic void stage_random(knobs_t knobs);
    int per_bank [4];
    int r;
    int last;
    bit pred;
    foreach (per_bank[b]) per_bank[b] = 0;
    if (rng.chance(knobs.all_ports_pct)) begin
      r = pick(knobs);
      for (int i = 0; i < 12; i++) stage_read(i, r);
    end else begin
      for (int i = 0; i < 12; i++) if (rng.chance(knobs.read_pct)) stage_read(i, pick(knobs));
    end
    last = -1;
    for (int j = 0; j < 8; j++)
      if (rng.chance(knobs.result_pct)) begin
        r = (last >= 0 && rng.chance(knobs.same_pct)) ? last : pick(knobs);
        pred = rng.chance(knobs.pred_pct);
        if (pred && per_bank[r % 4] >= knobs.max_per_bank) continue;
        stage_result(j, r, rng.next(), pick_be(knobs), rng.chance(knobs.nat_pct), pred);
        if (pred) per_bank[r % 4]++;
        last = r;
      end
  endfunction

  task automatic traffic(knobs_t knobs, int cycles);
    repeat (cycles) begin
      stage_random(knobs);
      issue();
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      stage_clear();
      issue();
    end
  endtask

  // Issue a command with traffic around it until it is accepted
  task automatic run_cmd(int op, int count, logic [63:0] addr, knobs_t knobs);
    longint accepted_before;
    accepted_before = commands_accepted;
    stage_random(knobs);
    stage_cmd(op, count, addr);
    issue();
    while (commands_accepted == accepted_before || rse_cmd_valid || staged_cmd) begin
      stage_random(knobs);
      issue();
    end
  endtask

  // Write every register with full byte enables, two per bank and cycle
  task automatic init_registers();
    $display("grf_tb: writing all registers");
    for (int c = 0; c < 16; c++) begin
      stage_clear();
      for (int j = 0; j < 8; j++) stage_result(j, 8 * c + j, rng.next(), 8'hff, rng.chance(25), 1'b1);
      issue();
    end
    idle(4);
  endtask

  // Background traffic while another thread drives the bus

  bit     background_on = 0;
  bit     background_running = 0;
  knobs_t background_knobs;

  task automatic background_start(knobs_t knobs);
    background_knobs = knobs;
    background_on = 1;
    background_running = 1;
    fork
      begin
        while (background_on) begin
          stage_random(background_knobs);
          issue();
        end
        background_running = 0;
      end
    join_none
  endtask

  task automatic background_stop();
    background_on = 0;
    while (background_running) @(core_tick);
  endtask

  task automatic wait_settled();
    int n;
    n = 0;
    while (!(model.link_quiet() && model.rse_settled() && !model.cmd_busy && !rse_cmd_valid)) begin
      stage_clear();
      issue();
      if (++n > 20000) begin
        finish_run("RSE never settled");
        return;
      end
    end
  endtask

  // Core reset of a few cycles, from another thread
  task automatic core_reset(int cycles);
    $display("grf_tb: rst_n low for %0d cycles at cycle %0d", cycles, model.cycle);
    @(core_tick);
    rst_n = 0;
    repeat (cycles) @(core_tick);
    rst_n = 1;
  endtask

  // AHB-Lite master

  event      hclk_tick;
  ahb_transfer_t ahb_queue [$];
  ahb_transfer_t phase;
  bit        phase_queued = 0;
  logic      last_hready = 1;
  logic      last_hreadyout = 1;
  logic      last_hresp = 0;
  logic [31:0] last_hrdata = '0;
  ahb_transfer_t last_phase;
  logic      last_hresetn = 0;
  bit        have_last_phase = 0;
  int        other_wait = 0;

  // A directed test may hold the queue back, and keep the core thread quiet
  // for a core-side access that follows a local one
  bit        ahb_hold = 0;
  bit        debug_quiet = 0;

  function automatic bit needs_core(ahb_transfer_t transfer);
    if (!transfer.sel || !transfer.trans[1] || transfer.size > 3'd2 || transfer.addr[31:11] != '0) return 0;
    if (!transfer.addr[10]) return transfer.write == transfer.addr[2];
    case (transfer.addr[9:2])
      8'h02, 8'h04, 8'h05: return 1;
      8'h03: return !transfer.write;
      default: return 0;
    endcase
  endfunction

  function automatic ahb_transfer_t idle_transfer();
    ahb_transfer_t transfer;
    transfer.sel = rng.chance(50);
    transfer.trans = rng.chance(20) ? 2'b01 : 2'b00;
    transfer.write = rng.chance(50);
    transfer.size = 3'(rng.below(3));
    transfer.addr = 32'(rng.next());
    transfer.wdata = 32'(rng.next());
    return transfer;
  endfunction

  function automatic void drive_phase(ahb_transfer_t transfer);
    hsel = transfer.sel;
    htrans = transfer.trans;
    hwrite = transfer.write;
    hsize = transfer.size;
    haddr = transfer.addr;
    hburst = 3'(rng.next());
    hprot = 4'(rng.next());
    hmastlock = rng.chance(10);
  endfunction

  initial begin : fabric_side
    logic ready_now;
    logic resp_now;
    logic [31:0] rdata_now;
    bit   started_data_phase;
    bit   wanted;
    wait (slave != null);
    phase = idle_transfer();
    phase.sel = 0;
    phase.trans = 2'b00;
    drive_phase(phase);
    forever begin
      @(negedge hclk);
      if (finished) break;
      ready_now = hreadyout;
      resp_now = hresp;
      rdata_now = hrdata;
      last_hresetn = hresetn;
      // STATUS bit 0 settles through synchronisers after a reset edge or a core-side access
      if (slave.data_phase && slave.current_response == RESP_CORE) core_access_at = $realtime;
      slave.core_reset_known = ($realtime - rst_changed_at) > 20.0 && ($realtime - core_access_at) > 20.0;
      slave.core_reset_level = !rst_n;
      started_data_phase = 0;
      if (have_last_phase) begin
        slave.commit(last_hresetn, last_hready, last_phase, last_hreadyout, last_hresp, last_hrdata);
        if (!last_hresetn) begin
          other_data_phase = 0;
          other_ready = 1;
        end else if (last_hready) begin
          // end the other slave's data phase and take the address phase
          other_data_phase = 0;
          other_ready = 1;
          if (phase_queued) begin
            void'(ahb_queue.pop_front());
            phase_queued = 0;
          end
          if (last_phase.trans[1] && !last_phase.sel) begin
            other_data_phase = 1;
            other_wait = rng.below(3);
            other_ready = other_wait == 0;
          end
          if (last_phase.trans[1] && last_phase.sel) started_data_phase = 1;
        end else if (other_data_phase) begin
          if (other_wait > 0) other_wait--;
          other_ready = other_wait == 0;
        end
      end
      slave.check(ready_now, resp_now);

      // drive write data for a data phase that starts now, noise otherwise
      if (started_data_phase) hwdata = last_phase.write ? last_phase.wdata : 32'(rng.next());
      else if (!(slave.data_phase && slave.current.write)) hwdata = 32'(rng.next());

      // ask the core thread for a quiet stretch before a core-side access
      wanted = (ahb_queue.size() > 0 && needs_core(ahb_queue[0])) || (phase_queued && needs_core(phase)) ||
             (slave.data_phase && slave.current_response == RESP_CORE) || debug_quiet;
      if (wanted && !debug_wanted) debug_granted = 0;
      debug_wanted = wanted;

      // present the next address phase unless one waits for hready
      if (!phase_queued) begin
        if (ahb_queue.size() > 0 && !ahb_hold &&
            (!needs_core(ahb_queue[0]) || (debug_granted && !model.debug_orphan_write()))) begin
          phase = ahb_queue[0];
          phase_queued = 1;
        end else begin
          phase = idle_transfer();
        end
        drive_phase(phase);
      end

      if (model.cycle >= trace_from && model.cycle <= trace_to)
        $display("htrace %0d: hresetn %0b phase %0b/%0d/%0b/%0d/%h hready %0b hreadyout %0b hresp %0b",
                 model.cycle, hresetn, hsel, htrans, hwrite, hsize, haddr, other_data_phase ? other_ready : ready_now,
                 ready_now, resp_now, " data phase %0b other %0b", slave.data_phase, other_data_phase);
      // Compute hready here, since its assignment follows other_data_phase
      // only after this process yields.
      last_hready = other_data_phase ? other_ready : ready_now;
      last_hreadyout = ready_now;
      last_hresp = resp_now;
      last_hrdata = rdata_now;
      last_phase = phase;
      have_last_phase = 1;
      -> hclk_tick;
    end
  end

  task automatic ahb_push(bit write, int size, logic [31:0] addr, logic [31:0] wdata);
    ahb_transfer_t transfer;
    transfer.sel = 1;
    transfer.trans = 2'b10;
    transfer.write = write;
    transfer.size = 3'(size);
    transfer.addr = addr;
    transfer.wdata = wdata;
    ahb_queue.push_back(transfer);
  endtask

  // A transfer to the other slave
  task automatic ahb_push_other();
    ahb_transfer_t transfer;
    transfer = idle_transfer();
    transfer.sel = 0;
    transfer.trans = 2'b10;
    ahb_queue.push_back(transfer);
  endtask

  task automatic ahb_drain();
    @(hclk_tick);
    while (ahb_queue.size() > 0 || phase_queued || slave.data_phase || other_data_phase) @(hclk_tick);
  endtask

  task automatic fabric_reset(int cycles);
    $display("grf_tb: hresetn low for %0d hclk cycles at cycle %0d", cycles, model.cycle);
    @(hclk_tick);
    hresetn = 0;
    repeat (cycles) @(hclk_tick);
    hresetn = 1;
  endtask

  localparam logic [31:0] NAT_ADDR     = 32'h400;
  localparam logic [31:0] STATUS_ADDR  = 32'h404;
  localparam logic [31:0] BSP_ADDR     = 32'h408;
  localparam logic [31:0] ONDIE_ADDR   = 32'h40c;
  localparam logic [31:0] BASE_LO_ADDR = 32'h410;
  localparam logic [31:0] BASE_HI_ADDR = 32'h414;

  // One 64-bit debug write of register n with its NaT
  task automatic ahb_write_reg(int n, logic [63:0] data, bit nat);
    ahb_push(1, 2, NAT_ADDR, {31'(rng.next()), nat});
    ahb_push(1, 2, 32'(8 * n), data[31:0]);
    ahb_push(1, 2, 32'(8 * n + 4), data[63:32]);
  endtask

  task automatic ahb_read_reg(int n);
    ahb_push(0, 2, 32'(8 * n), '0);
    ahb_push(0, 2, 32'(8 * n + 4), '0);
    ahb_push(0, 2, NAT_ADDR, '0);
  endtask

  // A random debug sequence that leaves the RSE state alone
  task automatic ahb_random(int count);
    int n;
    int kind;
    int size;
    int lane;
    repeat (count) begin
      n = rng.below(128);
      kind = rng.below(14);
      size = rng.below(3);
      lane = (size == 0) ? rng.below(4) : (size == 1) ? 2 * rng.below(2) : 0;
      case (kind)
        0, 1:  ahb_read_reg(n);
        2, 3:  ahb_write_reg(n, rng.next(), rng.chance(30));
        4: begin
          ahb_push(1, size, 32'(8 * n + lane), 32'(rng.next()));
          if (rng.chance(50)) n = rng.below(128);
          ahb_push(1, 1 + rng.below(2), 32'(8 * n + 4), 32'(rng.next()));
        end
        5:     ahb_push(1, size, 32'(8 * n + 4 + lane), 32'(rng.next()));
        6:     ahb_push(0, size, 32'(8 * n + lane), '0);
        7:     ahb_push(0, 2, STATUS_ADDR, '0);
        8:     ahb_push(0, 2, 32'(BSP_ADDR + 4 * rng.below(4)), '0);
        9:     ahb_push(rng.chance(50), 2, 32'(32'h418 + 4 * rng.below(250)), 32'(rng.next()));
        10:    ahb_push(rng.chance(50), 3 + rng.below(5), 32'(8 * n), 32'(rng.next()));
        11:    ahb_push_other();
        12:    ahb_push(rng.chance(50), 2, {21'(rng.next()) | 21'h1, 11'(rng.next()) & 11'h7fc}, 32'(rng.next()));
        default: begin
          ahb_push(1, 2, NAT_ADDR, 32'(rng.next()));
          ahb_push(0, 2, NAT_ADDR, '0);
        end
      endcase
    end
  endtask

  // Tests

  task automatic test_bypass();
    knobs_t knobs;
    knobs_t dense;
    int r;
    int d;
    init_registers();

    // place a result at each offset from t-1 to t+4 around a read in t
    $display("grf_tb: result offsets around a read");
    knobs = knobs_default();
    knobs.lo = 0;
    knobs.hi = 63;
    knobs.max_per_bank = 1;
    for (int rep = 0; rep < 6; rep++)
      for (d = -1; d <= 4; d++) begin
        r = rng.range(64, 127);
        for (int t = 0; t < 7; t++) begin
          stage_random(knobs);
          if (t == 1) stage_read(rng.below(12), r);
          if (t == 1 + d) stage_result(rng.below(8), r, rng.next(), pick_be(knobs), rng.chance(50), 1'b1);
          issue();
        end
      end

    // load a few registers from every port and slot
    $display("grf_tb: dense traffic on four registers");
    dense = knobs_default();
    dense.lo = 100;
    dense.hi = 103;
    dense.read_pct = 60;
    dense.result_pct = 60;
    dense.same_pct = 50;
    dense.all_ports_pct = 15;
    dense.zero_be_pct = 15;
    dense.pred_pct = 100;
    traffic(dense, 300);

    $display("grf_tb: all slots on one register");
    dense.lo = 40;
    dense.hi = 40;
    dense.max_per_bank = 8;
    dense.result_pct = 70;
    traffic(dense, 60);
    dense.lo = 0;
    dense.hi = 127;
    dense.same_pct = 80;
    traffic(dense, 100);
    idle(6);
  endtask

  task automatic test_nullify();
    knobs_t knobs;
    init_registers();
    $display("grf_tb: results with low predicates");
    knobs = knobs_default();
    knobs.lo = 8;
    knobs.hi = 15;
    knobs.read_pct = 60;
    knobs.result_pct = 70;
    knobs.pred_pct = 50;
    knobs.same_pct = 60;
    knobs.zero_be_pct = 10;
    traffic(knobs, 400);
    knobs.max_per_bank = 8;
    traffic(knobs, 150);
    idle(6);
  endtask

  task automatic test_router();
    knobs_t knobs;
    knobs_t conflict;
    int m;
    int b;
    int slots [3];
    init_registers();
    $display("grf_tb: three to eight results for one bank");
    knobs = knobs_default();
    knobs.lo = 64;
    knobs.hi = 95;
    knobs.read_pct = 60;
    knobs.result_pct = 30;
    for (int i = 0; i < 300; i++) begin
      if (rng.chance(40)) begin
        conflict = knobs;
        b = rng.below(4);
        m = rng.range(3, 8);
        conflict.bank = b;
        conflict.max_per_bank = 8;
        conflict.pred_pct = 100;
        conflict.result_pct = 0;
        stage_random(conflict);
        for (int j = 0; j < m; j++)
          stage_result(j, pick(conflict), rng.next(), pick_be(conflict), rng.chance(20), rng.chance(92));
        for (int j = m; j < 8; j++)
          if (rng.chance(30)) stage_result(j, ((pick(knobs) & ~3) | ((b + 1 + j % 3) % 4)), rng.next(), 8'hff, 1'b0, 1'b1);
      end else begin
        stage_random(knobs);
      end
      issue();
    end

    // Place three results for one bank in every combination of slots, and
    // read them back in the same cycle.
    $display("grf_tb: every set of three slots for each bank");
    for (b = 0; b < 4; b++)
      for (int first = 0; first < 8; first++)
        for (int second = first + 1; second < 8; second++)
          for (int third = second + 1; third < 8; third++) begin
            stage_clear();
            slots = '{first, second, third};
            foreach (slots[k]) begin
              m = 4 * rng.below(32) + b;
              stage_result(slots[k], m, rng.next(), pick_be(knobs), rng.chance(20), 1'b1);
              stage_read(k, m);
            end
            issue();
          end
    idle(6);
  endtask

  function automatic int pick_count();
    int c;
    c = rng.below(100);
    if (c < 10) return FRAME;
    if (c < 15) return 0;
    if (c < 20) return rng.range(97, 127);
    if (c < 35) return rng.range(1, 4);
    return rng.range(1, 96);
  endfunction

  task automatic test_rse();
    knobs_t knobs;
    int op;
    init_registers();
    knobs = knobs_default();
    knobs.lo = 32;
    knobs.hi = 127;
    knobs.read_pct = 50;
    knobs.result_pct = 40;
    wait_settled();
    run_cmd(2, 0, {32'h0000_0004, 32'(rng.next())}, knobs);
    $display("grf_tb: spill and fill with traffic around the commands");
    for (int i = 0; i < 70; i++) begin
      knobs.max_per_bank = rng.chance(25) ? 8 : 2;
      traffic(knobs, rng.below(6));
      op = rng.chance(55) ? 0 : 1;
      if (model.bsp > 700) op = 1;
      if (model.bsp < 40 && rng.chance(60)) op = 0;
      if (rng.chance(4)) begin
        wait_settled();
        run_cmd(2 + rng.below(2), rng.below(128), {32'(rng.next() & 32'hff), 32'(rng.next())}, knobs);
      end else begin
        run_cmd(op, pick_count(), rng.next(), knobs);
      end
    end
    // fill beyond bsp
    run_cmd(1, FRAME, '0, knobs);
    run_cmd(1, FRAME, '0, knobs);
    run_cmd(0, 50, '0, knobs);
    run_cmd(1, FRAME, '0, knobs);
    traffic(knobs, 10);
    idle(8);
    directed_ready();
  endtask

  // Present one command with no traffic and wait until it is accepted
  task automatic directed_cmd(int op, int count, int gap, bit conflict = 0);
    longint accepted_before;
    repeat (gap) begin
      stage_clear();
      issue();
    end
    accepted_before = commands_accepted;
    watch_moves = op < 2 && clip_count(7'(count)) > 0 && !(op == 1 && model.bsp == 0);
    stage_clear();
    if (conflict)
      for (int j = 0; j < 4; j++) stage_result(j, 32 + 4 * rng.below(24), rng.next(), 8'hff, rng.chance(50), 1'b1);
    stage_cmd(op, count, 64'h0000_0000_0004_0000);
    issue();
    while (commands_accepted == accepted_before || rse_cmd_valid || staged_cmd) begin
      stage_clear();
      issue();
    end
  endtask

  // Commands back to back, each held until the first cycle that
  // rse_cmd_ready allows, with a check of rse_cmd_ready in every cycle
  // around them, then a read of every stacked register
  task automatic directed_ready();
    int plan [$][3];
    $display("grf_tb: directed commands back to back");
    wait_settled();
    directed_cmd(2, 0, 0);
    for (int c = 4; c < 16; c++) begin
      stage_clear();
      for (int j = 0; j < 8; j++) stage_result(j, 8 * c + j, rng.next(), 8'hff, rng.chance(50), 1'b1);
      issue();
    end
    idle(4);
    watch_on = 1;

    // op, count and idle cycles before the command; spills end inside and
    // on the edge of a NaT word
    plan = '{'{0, 10, 0}, '{0, 5, 0}, '{1, 5, 0}, '{1, 10, 0}, '{0, 21, 0}, '{0, 1, 0}, '{0, 3, 1},
             '{1, 4, 2}, '{1, 21, 0}, '{0, FRAME, 0}, '{1, FRAME, 0}, '{0, 7, 3}, '{1, 50, 0},
             '{0, 9, 0}, '{2, 0, 0}, '{0, 6, 0}, '{1, 6, 0}};
    foreach (plan[i]) directed_cmd(plan[i][0], plan[i][1], plan[i][2]);

    // add a stall cycle for held results
    directed_cmd(0, 4, 0, 1);
    directed_cmd(1, 4, 0);
    idle(6);
    watch_on = 0;
    $display("grf_tb: rse_cmd_ready rose 0, 1, 2 and 3 cycles after stall fell for %0d, %0d, %0d and %0d of %0d commands",
             watch_rise[0], watch_rise[1], watch_rise[2], watch_rise[3], watch_commands);

    // read back every stacked register
    for (int r = 32; r < 128; r += 12) begin
      stage_clear();
      for (int i = 0; i < 12; i++) stage_read(i, r + i);
      issue();
    end
    idle(8);
  endtask

  task automatic test_rse_link();
    knobs_t knobs;
    longint evicted;
    longint written;
    bit     reset_done;
    init_registers();
    knobs = knobs_default();
    knobs.lo = 32;
    knobs.hi = 127;
    knobs.read_pct = 40;
    knobs.result_pct = 40;
    model.request_ready_pct = 60;
    model.response_delay_max = 5;
    wait_settled();
    run_cmd(2, 0, {32'h0000_0001, 32'h2345_6000 | 32'(rng.below(8))}, knobs);

    // spill back to back, so that the later frames wait for the link
    $display("grf_tb: spilling past the on-die store");
    for (int i = 0; i < 24; i++) begin
      traffic(knobs, rng.below(4));
      run_cmd(0, FRAME, '0, knobs);
    end
    $display("grf_tb: spills accepted up to bsp %0d, %0d slots in memory", model.bsp, model.mem_top);

    // let the store drain to 96 free slots with no command running
    traffic(knobs, 400);
    $display("grf_tb: %0d slots on die after the spills", model.ondie());
    run_cmd(0, FRAME, '0, knobs);
    traffic(knobs, 150);

    model.request_ready_pct = 85;
    model.response_delay_max = 3;
    for (int i = 0; i < 28; i++) begin
      traffic(knobs, (i % 7 == 6) ? 150 : rng.below(4));
      run_cmd(1, (i % 3 == 2) ? rng.range(1, 96) : FRAME, '0, knobs);
    end
    $display("grf_tb: fills done at bsp %0d", model.bsp);
    run_cmd(0, 70, '0, knobs);
    run_cmd(1, 30, '0, knobs);
    wait_settled();
    background_start(knobs);
    ahb_push(0, 2, BSP_ADDR, '0);
    ahb_push(0, 2, ONDIE_ADDR, '0);
    ahb_push(0, 2, BASE_LO_ADDR, '0);
    ahb_push(0, 2, BASE_HI_ADDR, '0);
    ahb_drain();
    background_stop();

    // reset in the middle of an eviction, then start over
    $display("grf_tb: rst_n during an eviction");
    for (int i = 0; i < 22; i++) begin
      traffic(knobs, rng.below(3));
      run_cmd(0, FRAME, '0, knobs);
    end
    reset_done = 0;
    fork
      begin
        evicted = model.evictions;
        for (int n = 0; n < 2000 && model.evictions < evicted + 20; n++) @(core_tick);
        core_reset(2);
        reset_done = 1;
      end
      while (!reset_done) begin
        stage_random(knobs);
        issue();
      end
    join
    traffic(knobs, 4);
    wait_settled();
    run_cmd(2, 0, 64'h0000_0003_0000_0000, knobs);
    for (int i = 0; i < 6; i++) run_cmd(i / 3, rng.range(1, 96), '0, knobs);

    // Write bsp in the middle of a collection and spill until the evictions
    // pass its last slot. The slots below bsp are in memory, so the NaT
    // collection then written must keep their bits.
    $display("grf_tb: evicting through the collection of a written bsp");
    wait_settled();
    background_start(knobs);
    ahb_push(1, 2, BSP_ADDR, 32'(63 * 40 + 40));
    ahb_drain();
    background_stop();
    for (int i = 0; i < 21; i++) run_cmd(0, FRAME, '0, knobs);
    written = model.collections_written;
    for (int n = 0; n < 1000 && model.collections_written == written; n++) begin
      stage_random(knobs);
      issue();
    end
    if (model.collections_written == written) model.fail("no NaT collection written after the write of bsp");

    // fill back below the written bsp
    for (int i = 0; i < 21; i++) run_cmd(1, FRAME, '0, knobs);
    run_cmd(1, 60, '0, knobs);
    $display("grf_tb: fills done at bsp %0d", model.bsp);
    traffic(knobs, 10);
    idle(8);
  endtask

  // Debug read of register n, with results for n held by the router in
  // every issue cycle until the read ends
  task automatic debug_read_held(int n);
    int first;
    int second;
    bit done;
    first = (n + 4 * rng.range(1, 15)) % 128;
    second = (n + 4 * rng.range(16, 31)) % 128;
    done = 0;
    ahb_read_reg(n);
    fork
      begin
        ahb_drain();
        done = 1;
      end
      while (!done) begin
        stage_clear();
        stage_read(rng.below(12), n);
        stage_result(0, first, rng.next(), 8'hff, rng.chance(30), 1'b1);
        stage_result(1, second, rng.next(), 8'(rng.next()), rng.chance(30), 1'b1);
        stage_result(2, n, rng.next(), 8'hff, rng.chance(50), 1'b1);
        stage_result(3, n, rng.next(), 8'(rng.next()), rng.chance(50), 1'b1);
        issue();
      end
    join
  endtask

  task automatic test_debug();
    knobs_t knobs;
    ahb_transfer_t transfer;
    int n;
    int m;
    longint behind;
    longint collections;
    init_registers();
    knobs = knobs_default();
    knobs.lo = 0;
    knobs.hi = 15;
    knobs.read_pct = 50;
    knobs.result_pct = 50;
    knobs.max_per_bank = 8;

    $display("grf_tb: debug reads around core writes");
    background_start(knobs);
    for (int i = 0; i < 10; i++) begin
      ahb_read_reg(rng.below(16));
      if (rng.chance(40)) ahb_push_other();
    end
    ahb_drain();

    $display("grf_tb: debug writes");
    for (int i = 0; i < 8; i++) begin
      n = rng.below(16);
      ahb_write_reg(n, rng.next(), rng.chance(50));
      ahb_read_reg(n);
    end
    ahb_drain();

    // A debug access taken behind a router stall is expected to extend the
    // stall, because it must wait for the held results of its cycle.
    $display("grf_tb: debug accesses behind router stalls");
    conflicts_with_debug = 1;
    background_knobs.result_pct = 90;
    for (int i = 0; i < 12; i++) begin
      n = rng.below(16);
      if (i % 2 == 0) ahb_read_reg(n);
      else ahb_write_reg(n, rng.next(), rng.chance(50));
    end
    ahb_drain();
    background_stop();

    // The held results are written after the cycle that takes the read, so
    // the read must wait for them.
    $display("grf_tb: debug reads of a register with results held by the router");
    behind = model.debug_behind_router;
    for (int i = 0; i < 6; i++) debug_read_held(rng.below(128));
    $display("grf_tb: %0d debug reads taken behind router stalls", model.debug_behind_router - behind);
    if (model.debug_behind_router - behind < 6)
      model.fail($sformatf("only %0d of 6 debug reads were taken behind router stalls",
                           model.debug_behind_router - behind));
    conflicts_with_debug = 0;
    background_knobs.result_pct = 50;
    background_start(knobs);

    $display("grf_tb: byte and halfword writes");
    for (int i = 0; i < 8; i++) begin
      n = rng.below(16);
      ahb_push(1, 2, NAT_ADDR, 32'(rng.next()));
      ahb_push(1, 0, 32'(8 * n + rng.below(4)), 32'(rng.next()));
      ahb_push(0, 2, STATUS_ADDR, '0);
      ahb_push(1, 1, 32'(8 * n + 4 + 2 * rng.below(2)), 32'(rng.next()));
      ahb_push(0, 2, STATUS_ADDR, '0);
      ahb_read_reg(n);
      ahb_push(0, rng.below(3), 32'(8 * n + 4 + rng.below(4)), '0);
    end
    ahb_drain();

    $display("grf_tb: held low half for another register");
    for (int i = 0; i < 4; i++) begin
      n = rng.below(16);
      m = (n + 1 + rng.below(15)) % 16;
      ahb_push(1, 2, NAT_ADDR, 32'(rng.next()));
      ahb_push(1, 2, 32'(8 * n), 32'(rng.next()));
      ahb_push(1, 2, 32'(8 * m + 4), 32'(rng.next()));
      ahb_read_reg(m);
      ahb_read_reg(n);
    end
    ahb_drain();

    $display("grf_tb: errors, idle and busy transfers");
    ahb_push(0, 2, 32'h418, '0);
    ahb_push(1, 2, 32'h7fc, 32'h1);
    ahb_push(0, 2, 32'h800, '0);
    ahb_push(1, 2, 32'h1000_0400, 32'h1);
    ahb_push(0, 3, 32'h10, '0);
    ahb_push(1, 3, 32'h14, 32'h5);
    ahb_push(0, 4, NAT_ADDR, '0);
    ahb_push(1, 7, 32'h408, 32'h5);
    for (int i = 0; i < 6; i++) begin
      transfer = idle_transfer();
      transfer.sel = 1;
      ahb_queue.push_back(transfer);
      ahb_push_other();
    end
    ahb_random(30);
    ahb_drain();
    background_stop();

    $display("grf_tb: RSE state through the slave");
    knobs.lo = 32;
    knobs.hi = 127;
    knobs.max_per_bank = 2;
    wait_settled();
    background_start(knobs);
    ahb_push(1, 2, BASE_LO_ADDR, 32'h0001_2340);
    ahb_push(1, 2, BASE_HI_ADDR, 32'h0000_0002);
    ahb_push(1, 2, BSP_ADDR, 32'd130);
    ahb_push(0, 2, BSP_ADDR, '0);
    ahb_push(0, 2, BASE_LO_ADDR, '0);
    ahb_push(0, 2, BASE_HI_ADDR, '0);
    ahb_drain();
    background_stop();
    wait_settled();
    background_start(knobs);
    ahb_push(0, 2, ONDIE_ADDR, '0);
    ahb_drain();
    background_stop();
    run_cmd(1, FRAME, '0, knobs);
    run_cmd(1, FRAME, '0, knobs);
    run_cmd(0, 20, '0, knobs);
    traffic(knobs, 10);

    // Write bsp as the last slot of a collection, so that the 62 slots below
    // it are in memory. The first refill must read that collection first.
    $display("grf_tb: bsp written at the last slot of a collection");
    wait_settled();
    collections = model.collections_read;
    background_start(knobs);
    ahb_push(1, 2, BSP_ADDR, 32'(63 * 3 + 62));
    ahb_drain();
    background_stop();
    run_cmd(1, 8, '0, knobs);
    wait_settled();
    traffic(knobs, 10);
    if (model.collections_read == collections) model.fail("no NaT collection read after the write of bsp");

    $display("grf_tb: debug accesses while the RSE is busy");
    for (int i = 0; i < 4; i++) begin
      run_cmd(i % 2, FRAME, '0, knobs);
      case (i)
        0: ahb_read_reg(rng.range(32, 127));
        1: ahb_write_reg(rng.range(32, 127), rng.next(), 1'b1);
        2: ahb_push(0, 2, BSP_ADDR, '0);
        default: ahb_push(0, 2, ONDIE_ADDR, '0);
      endcase
      background_start(knobs);
      ahb_drain();
      background_stop();
    end
    idle(8);
  endtask

  task automatic test_core_reset();
    knobs_t knobs;
    init_registers();
    knobs = knobs_default();
    knobs.lo = 32;
    knobs.hi = 127;
    knobs.read_pct = 50;
    knobs.result_pct = 50;

    for (int i = 0; i < 6; i++) begin
      // start refills on the link from a whole NaT collection
      $display("grf_tb: traffic in flight at rst_n, round %0d", i);
      background_start(knobs);
      ahb_push(1, 2, BSP_ADDR, 32'(63 * (6 + 2 * i)));
      ahb_drain();
      background_stop();
      traffic(knobs, 3 + rng.below(20));

      case (i % 3)
        // Start a spill and present a second command, which waits through the
        // reset for the first issue cycle. The debug read cannot be taken first.
        0: begin
          run_cmd(0, FRAME, '0, knobs);
          command_with_debug = 1;
          stage_random(knobs);
          stage_cmd(0, rng.range(1, 8), '0);
          issue();
          ahb_read_reg(rng.range(32, 127));
        end
        // wait for a refill on the link and post a debug read
        1: begin
          for (int n = 0; n < 300 && !model.read_outstanding; n++) begin
            stage_random(knobs);
            issue();
          end
          ahb_read_reg(rng.range(32, 127));
        end
        // start a fill that waits for refills
        default: begin
          for (int n = 0; n < 300 && !model.read_outstanding; n++) begin
            stage_random(knobs);
            issue();
          end
          run_cmd(1, FRAME, '0, knobs);
        end
      endcase
      fork
        begin
          repeat (2 + rng.below(12)) @(core_tick);
          core_reset(1 + rng.below(3));
        end
        traffic(knobs, 40);
      join
      command_with_debug = 0;
      ahb_drain();
      traffic(knobs, 10);
    end

    // post debug accesses during a long reset
    $display("grf_tb: debug accesses in reset");
    fork
      core_reset(60);
      begin
        repeat (10) @(hclk_tick);
        ahb_read_reg(rng.below(128));
        ahb_push(0, 2, STATUS_ADDR, '0);
        ahb_write_reg(rng.below(128), rng.next(), 1'b1);
        ahb_push(0, 2, STATUS_ADDR, '0);
        ahb_drain();
      end
      traffic(knobs, 20);
    join
    ahb_push(0, 2, STATUS_ADDR, '0);
    background_start(knobs);
    ahb_read_reg(rng.below(128));
    ahb_drain();
    background_stop();
    traffic(knobs, 20);
    idle(8);
  endtask

  task automatic test_fabric_reset();
    knobs_t knobs;
    int n;
    init_registers();
    knobs = knobs_default();
    knobs.read_pct = 50;
    knobs.result_pct = 50;
    background_start(knobs);
    for (int i = 0; i < 8; i++) begin
      n = rng.below(128);
      $display("grf_tb: hresetn during access %0d", i);
      case (i % 4)
        0: ahb_push(0, 2, 32'(8 * n), '0);
        1: ahb_write_reg(n, rng.next(), rng.chance(50));
        2: begin
          ahb_push(1, 2, 32'(8 * n), 32'(rng.next()));
          ahb_push(0, 2, STATUS_ADDR, '0);
        end
        default: begin
          ahb_push(0, 2, 32'(8 * n), '0);
          ahb_push(0, 2, 32'(8 * n + 4), '0);
        end
      endcase

      // wait for a data phase on the core side, or for the queue to empty
      while (ahb_queue.size() > 0 && !(slave.data_phase && slave.current_response == RESP_CORE)) @(hclk_tick);
      repeat (rng.below(3)) @(hclk_tick);

      // present the next access in the first cycle after the reset
      case (i % 4)
        0: ahb_push(0, 2, 32'(8 * rng.below(128)), '0);
        1: ahb_push(1, 2, NAT_ADDR, 32'(rng.next()));
        2: begin
          ahb_push(1, 2, 32'(8 * n + 4), 32'(rng.next()));
          ahb_push(0, 2, STATUS_ADDR, '0);
        end
        default: ahb_push(0, 2, STATUS_ADDR, '0);
      endcase
      fabric_reset(1 + rng.below(3));
      ahb_drain();
      repeat (20) @(hclk_tick);
      ahb_read_reg(n);
      ahb_random(4);
      ahb_drain();
    end
    background_stop();
    idle(8);
  endtask

  task automatic test_workload();
    int r;
    init_registers();
    $display("grf_tb: sustained reads and results");
    for (int c = 0; c < 260; c++) begin
      stage_clear();
      for (int i = 0; i < 12; i++) stage_read(i, rng.below(128));
      for (int j = 0; j < 8; j++) begin
        r = 4 * rng.below(32) + j % 4;
        stage_result(j, r, rng.next(), rng.chance(70) ? 8'hff : 8'(rng.next()), rng.chance(10), 1'b1);
      end
      if (c == 20) model.measure_start();
      if (c == 220) model.measure_stop();
      issue();
    end
    idle(6);
    $display("FIGURE read_ops_per_cycle %0.2f", real'(model.window_reads) / real'(model.window_to - model.window_from));
    $display("FIGURE write_ops_per_cycle %0.2f", real'(model.window_results) / real'(model.window_to - model.window_from));
    $display("FIGURE read_latency_cycles %0d", model.window_latency);

    // time a full spill with nothing pending and room on die
    model.spill_probe = 1;
    stage_clear();
    stage_cmd(0, FRAME, '0);
    issue();
    idle(30);
    if (model.spill_probe) model.fail("the 96-register spill was not accepted");
    $display("FIGURE spill_cycles_96 %0d", model.spill_cycles);
    idle(4);
    run_cmd(1, FRAME, '0, knobs_default());
    for (int c = 0; c < 100; c++) begin
      stage_clear();
      for (int i = 0; i < 12; i++) stage_read(i, rng.below(128));
      for (int j = 0; j < 8; j++)
        stage_result(j, 4 * rng.below(32) + j % 4, rng.next(), 8'hff, rng.chance(10), rng.chance(95));
      issue();
    end
    idle(6);
  endtask

  task automatic test_random();
    knobs_t knobs;
    int phase;
    init_registers();
    for (int i = 0; i < 80; i++) begin
      knobs = knobs_default();
      knobs.read_pct = rng.range(10, 90);
      knobs.result_pct = rng.range(10, 90);
      knobs.pred_pct = rng.range(50, 100);
      knobs.same_pct = rng.range(0, 60);
      knobs.max_per_bank = rng.chance(30) ? 8 : 2;
      knobs.lo = rng.chance(30) ? rng.range(0, 120) : 0;
      knobs.hi = rng.chance(30) ? knobs.lo + rng.range(0, 7) : 127;
      model.request_ready_pct = rng.range(30, 100);
      model.response_delay_max = rng.range(0, 6);
      phase = rng.below(100);
      if (phase < 35) begin
        fork
          traffic(knobs, rng.range(20, 60));
          begin
            ahb_random(rng.range(0, 5));
            ahb_drain();
          end
        join
      end else if (phase < 75) begin
        repeat (rng.range(1, 4)) begin
          run_cmd(model.bsp > 1500 || rng.chance(40) ? 1 : 0, pick_count(), '0, knobs);
          traffic(knobs, rng.below(4));
        end
      end else if (phase < 83) begin
        wait_settled();
        run_cmd(2, 0, {32'(rng.below(16)), 32'(rng.next())}, knobs);
      end else if (phase < 90) begin
        fork
          begin
            repeat (rng.range(1, 20)) @(core_tick);
            core_reset(rng.range(1, 4));
          end
          traffic(knobs, 40);
          begin
            ahb_random(2);
            ahb_drain();
          end
        join
      end else begin
        fork
          begin
            ahb_random(3);
            repeat (rng.range(1, 8)) @(hclk_tick);
            fabric_reset(rng.range(1, 3));
            repeat (20) @(hclk_tick);
            ahb_random(2);
            ahb_drain();
          end
          traffic(knobs, 60);
        join
        fork
          traffic(knobs, 30);
          begin
            repeat (40) @(hclk_tick);
            ahb_drain();
          end
        join
      end
    end
    idle(8);
  endtask

  // Spills and fills of four registers presented back to back, each from the
  // cycle after the previous one is taken

  localparam int STREAM_COMMANDS = 600;

  // A waiting debug access holds off new commands, so it waits at most for
  // one command of four registers and its bookkeeping, six clk cycles. With
  // the read and the synchronisers each way that comes to about ten hclk
  // cycles, and the limit allows more than twice as many.
  localparam int STREAM_WAIT_LIMIT = 24;

  bit stream_running = 0;

  task automatic command_stream(int count);
    stream_running = 1;
    for (int i = 0; i < count; i++) begin
      @(core_tick);
      while (rse_cmd_valid) @(core_tick);
      rse_cmd_valid = 1;
      rse_cmd_op = 2'(i % 2);
      rse_cmd_count = 7'd4;
      rse_cmd_addr = rng.next();
    end
    while (rse_cmd_valid) @(core_tick);
    stream_running = 0;
  endtask

  task automatic test_debug_rse_stream();
    int     n;
    longint sent;
    longint taken;
    init_registers();
    wait_settled();
    run_cmd(2, 0, rng.next(), knobs_default());
    $display("grf_tb: debug reads while spills and fills of four run back to back");
    command_with_debug = 1;
    fork
      command_stream(STREAM_COMMANDS);
      begin
        for (int i = 0; i < 6; i++) begin
          repeat (rng.range(20, 80)) @(hclk_tick);
          if (!stream_running) begin
            model.fail($sformatf("the command stream ended before debug read %0d of 6", i + 1));
            break;
          end
          n = rng.below(128);
          sent = model.cycle;
          taken = commands_accepted;
          ahb_push(0, 2, 32'(8 * n), '0);
          ahb_drain();
          $display("grf_tb: REG_LO read of r%0d sent in cycle %0d waited %0d hclk cycles, %0d commands taken meanwhile",
                   n, sent, slave.last_core_wait, commands_accepted - taken);
          if (slave.last_core_wait > STREAM_WAIT_LIMIT)
            model.fail($sformatf("REG_LO read of r%0d waited %0d hclk cycles behind back-to-back RSE commands, limit %0d",
                                 n, slave.last_core_wait, STREAM_WAIT_LIMIT));
          ahb_push(0, 2, 32'(8 * n + 4), '0);
          ahb_push(0, 2, NAT_ADDR, '0);
          ahb_drain();
        end
      end
    join
    $display("grf_tb: %0d commands taken", commands_accepted);
    command_with_debug = 0;
    idle(8);
  endtask

  // Backing store past slot 2^32

  // Write the stacked registers with new data and NaT
  task automatic stack_scramble();
    for (int c = 0; c < 12; c++) begin
      stage_clear();
      for (int j = 0; j < 8; j++) stage_result(j, 32 + 8 * c + j, rng.next(), 8'hff, rng.chance(50), 1'b1);
      issue();
    end
  endtask

  task automatic stack_read();
    for (int r = 32; r < 128; r += 12) begin
      stage_clear();
      for (int i = 0; i < 12; i++) stage_read(i, r + i);
      issue();
    end
  endtask

  task automatic test_rse_bsp_high();
    knobs_t    knobs;
    longint    start;
    int        low;
    bit [63:0] base;
    init_registers();
    knobs = knobs_default();
    knobs.lo = 32;
    knobs.hi = 127;
    knobs.read_pct = 40;
    knobs.result_pct = 0;
    wait_settled();
    base = rng.next();
    run_cmd(2, 0, base, knobs);

    // write bsp with a wrong second byte, then mend that byte alone
    start = 64'h1_0000_0000 - 40 - rng.below(60);
    $display("grf_tb: base 0x%h, RSE_BSP written with %0d, %0d below 2^32", model.base, start, 64'h1_0000_0000 - start);
    ahb_push(1, 2, BSP_ADDR, 32'(start) ^ 32'h0000_a500);
    ahb_push(1, 0, BSP_ADDR + 1, {16'(rng.next()), 8'(start >> 8), 8'(rng.next())});
    ahb_push(0, 2, BSP_ADDR, '0);
    ahb_drain();
    wait_settled();

    $display("grf_tb: spilling past slot 2^32");
    for (int i = 0; i < 24; i++) begin
      stack_scramble();
      run_cmd(0, FRAME, '0, knobs);
      if (i % 8 == 7) $display("grf_tb: %0d spills, bsp 0x%h, %0d slots on die", i + 1, model.bsp, model.ondie());
    end
    wait_settled();
    $display("grf_tb: bsp 0x%h, slots below 0x%h in memory", model.bsp, model.mem_top);
    if (model.mem_top <= 64'h1_0000_0000) model.fail("no slot above 2^32 was moved to memory");
    ahb_push(0, 2, BSP_ADDR, '0);
    ahb_push(0, 2, ONDIE_ADDR, '0);
    ahb_drain();

    // scramble every stacked register before a fill and read it after
    $display("grf_tb: filling back to below the written bsp");
    for (int i = 0; i < 25; i++) begin
      stack_scramble();
      run_cmd(1, FRAME, '0, knobs);
      stack_read();
      if (i % 8 == 7) $display("grf_tb: %0d fills, bsp 0x%h, %0d slots on die", i + 1, model.bsp, model.ondie());
    end
    if (model.bsp != start - FRAME) model.fail($sformatf("bsp is %0d after the fills, expected %0d", model.bsp, start - FRAME));
    ahb_push(0, 2, BSP_ADDR, '0);
    ahb_drain();

    // Write bsp below 128 while it is above 2^32. The write clears bits 63
    // to 32, so the refills stop at slot 0 and a fill moves only the
    // written number of slots.
    for (int i = 0; i < 3; i++) begin
      stack_scramble();
      run_cmd(0, FRAME, '0, knobs);
    end
    wait_settled();
    low = rng.range(20, 90);
    $display("grf_tb: RSE_BSP written with %0d at bsp 0x%h", low, model.bsp);
    if (model.bsp < 64'h1_0000_0000) model.fail($sformatf("bsp 0x%h is below 2^32 before the write", model.bsp));
    ahb_push(1, 2, BSP_ADDR, low);
    ahb_push(0, 2, BSP_ADDR, '0);
    ahb_drain();
    wait_settled();
    ahb_push(0, 2, ONDIE_ADDR, '0);
    ahb_drain();
    stack_scramble();
    run_cmd(1, FRAME, '0, knobs);
    stack_read();
    if (model.bsp != 0) model.fail($sformatf("bsp is %0d after a fill of %0d from the written %0d", model.bsp, FRAME, low));
    run_cmd(1, FRAME, '0, knobs);
    stack_scramble();
    run_cmd(0, 40, '0, knobs);
    run_cmd(1, 40, '0, knobs);
    stack_read();
    ahb_push(0, 2, BSP_ADDR, '0);
    ahb_push(0, 2, ONDIE_ADDR, '0);
    ahb_drain();
    idle(8);
  endtask

  // Debug accesses around a short core reset

  typedef enum {TRIAL_WRITE, TRIAL_BSP, TRIAL_READ} trial_e;

  int answers_okay [3];
  int answers_error [3];

  task automatic set_register(int n);
    stage_clear();
    stage_result(0, n, rng.next(), 8'hff, rng.chance(50), 1'b1);
    issue();
    idle(5);
  endtask

  task automatic wait_open();
    for (int i = 0; i < 40; i++) begin
      slave.answers.delete();
      ahb_push(0, 2, STATUS_ADDR, '0);
      ahb_drain();
      if (slave.answers.size() == 1 && !slave.answers[0].rdata[0]) return;
      repeat (4) @(hclk_tick);
    end
    model.fail("the core side is still closed 40 STATUS reads after a core reset");
  endtask

  // Read register n, its high half and NaT through the slave
  task automatic debug_register(int n, output word_t value);
    slave.answers.delete();
    ahb_read_reg(n);
    ahb_drain();
    value = '0;
    if (slave.answers.size() != 3 || slave.answers[0].error) begin
      model.fail($sformatf("read back of r%0d after a core reset did not end OKAY", n));
      return;
    end
    value.data = {slave.answers[1].rdata, slave.answers[0].rdata};
    value.nat = slave.answers[2].rdata[0];
  endtask

  // Release the held queue lead cycles after rst_n falls, or before it when
  // lead is negative, with rst_n low for length cycles
  task automatic release_around_reset(int lead, int length);
    int fall;
    fall = (lead < 0) ? -lead : 0;
    repeat (2 + rng.below(4)) @(hclk_tick);
    for (int t = 0; t <= fall + length || ahb_hold; t++) begin
      @(core_tick);
      if (t == fall + lead) ahb_hold = 0;
      if (t == fall) rst_n = 0;
      if (t == fall + length) rst_n = 1;
    end
  endtask

  // Pulse rst_n so that it is sampled low at the edge delay cycles after the
  // first stall cycle of the next debug access
  task automatic reset_after_take(int delay, string name);
    longint taken;
    int     t;
    taken = model.debug_taken;
    for (t = 0; t < 300 && model.debug_taken == taken; t++) @(core_tick);
    if (t == 300) model.fail($sformatf("%s not taken within 300 cycles", name));
    repeat (delay) @(core_tick);
    rst_n = 0;
    @(core_tick);
    rst_n = 1;
  endtask

  // Pulse rst_n low for length cycles, gap cycles from now
  task automatic reset_after(int gap, int length);
    repeat (gap) @(core_tick);
    rst_n = 0;
    repeat (length) @(core_tick);
    rst_n = 1;
  endtask

  function automatic string value_text(word_t value);
    return $sformatf("0x%h NaT %0b", value.data, value.nat);
  endfunction

  // Present count results for one bank in every issue cycle, none of them
  // for register n, so that the router holds some behind a debug write
  bit held_on = 0;

  task automatic present_held(int n, int bank, int count);
    int first;
    int r;
    while (held_on) begin
      stage_clear();
      first = rng.below(9 - count);
      for (int j = first; j < first + count; j++) begin
        r = 4 * rng.below(32) + bank;
        if (r == n) r = (r + 4) % 128;
        stage_result(j, r, rng.next(), pick_be(knobs_default()), rng.chance(30), 1'b1);
      end
      issue();
    end
  endtask

  task automatic expect_held(bit held, string what);
    slave.answers.delete();
    ahb_push(0, 2, STATUS_ADDR, '0);
    ahb_drain();
    if (slave.answers.size() != 1)
      model.fail($sformatf("%s: STATUS read gave %0d answers", what, slave.answers.size()));
    else if (slave.answers[0].rdata[1] != held)
      model.fail($sformatf("%s: STATUS bit 1 reads %0b, expected %0b", what, slave.answers[0].rdata[1], held));
  endtask

  // Outcomes of register writes behind results. Those that end OKAY are
  // counted by the edge at which rst_n is first sampled low, from the edge
  // before the register write to 3 edges after it.
  longint reset_fall_cycle = 0;
  int     held_okay [5] = '{0, 0, 0, 0, 0};
  int     held_okay_early = 0;
  int     held_error = 0;

  always @(negedge rst_n) if (model != null) reset_fall_cycle = model.cycle;

  // One access of the given kind with a core reset around it. With
  // take_delay at 0 or more, rst_n is pulsed that many cycles after the
  // access is taken instead, and with gap at 0 or more, that many cycles
  // after the access is released. With held above 0, every issue cycle
  // brings that many results for one bank until the access ends.
  task automatic reset_trial(trial_e kind, int lead, int length, bit status_first, int take_delay = -1,
                             int held = 0, int gap = -1);
    int          n;
    int          m;
    int          bank;
    int          edge_offset;
    word_t       prior;
    word_t       found;
    word_t       written;
    word_t       captured;
    logic [63:0] data;
    logic [31:0] high;
    bit          nat;
    logic [31:0] bsp_value;
    string       name;
    ahb_answer_t status;
    ahb_answer_t answer;

    // set the register and what the access needs
    n = rng.below(128);
    set_register(n);
    prior = model.regs[n];
    data = rng.next();
    nat = rng.chance(50);
    bsp_value = 32'(rng.range(100, 4000));
    case (kind)
      TRIAL_WRITE: begin
        name = $sformatf("REG_HI write of r%0d", n);
        ahb_push(1, 2, NAT_ADDR, {31'(rng.next()), nat});
        ahb_push(1, 2, 32'(8 * n), data[31:0]);
      end
      TRIAL_BSP: name = $sformatf("RSE_BSP write of %0d", bsp_value);
      default: begin
        name = $sformatf("REG_LO read of r%0d", n);
        m = (n + 1 + rng.below(127)) % 128;
        set_register(m);
        captured = model.regs[m];
        ahb_push(0, 2, 32'(8 * m), '0);
      end
    endcase
    ahb_drain();

    // queue the access, at times behind a STATUS read whose data phase is its address phase
    slave.answers.delete();
    debug_quiet = 1;
    ahb_hold = 1;
    if (status_first) ahb_push(0, 2, STATUS_ADDR, '0);
    case (kind)
      TRIAL_WRITE: ahb_push(1, 2, 32'(8 * n + 4), data[63:32]);
      TRIAL_BSP:   ahb_push(1, 2, BSP_ADDR, bsp_value);
      default:     ahb_push(0, 2, 32'(8 * n), '0);
    endcase
    bank = rng.chance(70) ? n % 4 : rng.below(4);
    held_on = held > 0;
    fork
      begin
        if (take_delay >= 0 || gap >= 0) begin
          ahb_hold = 0;
          fork
            if (take_delay >= 0) reset_after_take(take_delay, name);
            else reset_after(gap, length);
            ahb_drain();
          join
        end else begin
          release_around_reset(lead, length);
          ahb_drain();
        end
        held_on = 0;
      end
      if (held > 0) present_held(n, bank, held);
    join
    debug_quiet = 0;
    if (slave.answers.size() != (status_first ? 2 : 1)) begin
      model.fail($sformatf("%s: %0d answers", name, slave.answers.size()));
      return;
    end
    answer = slave.answers[slave.answers.size() - 1];
    if (answer.error) answers_error[kind]++;
    else answers_okay[kind]++;

    // The router writes held results for one bank in ceil(held / 2) cycles
    // after the take, and the register write follows them.
    if (held > 0) begin
      edge_offset = int'(reset_fall_cycle - answer.taken_cycle) - (held + 1) / 2 - 1;
      if (answer.error) held_error++;
      else if (reset_fall_cycle < answer.taken_cycle) held_okay_early++;
      else held_okay[(edge_offset > 3) ? 4 : edge_offset + 1]++;
    end
    if (status_first) begin
      status = slave.answers[0];
      if (status.rdata[0] && (!answer.error || answer.taken))
        model.fail($sformatf("%s started with STATUS bit 0 at 1 and %s", name,
                             answer.error ? "reached the core side" : "ended OKAY"));
    end

    // An access that ends with ERROR has had no effect, and one that ends
    // with OKAY has.
    wait_open();
    case (kind)
      TRIAL_WRITE: begin
        written.data = data;
        written.nat = nat;
        debug_register(n, found);
        if (answer.error && (found.data != prior.data || found.nat != prior.nat))
          model.fail($sformatf("%s ended with ERROR, r%0d reads %s, before it %s, written %s", name, n,
                               value_text(found), value_text(prior), value_text(written)));
        if (!answer.error && (found.data != written.data || found.nat != written.nat))
          model.fail($sformatf("%s ended OKAY, r%0d reads %s, written %s", name, n, value_text(found),
                               value_text(written)));

        // Only a write that is carried out uses up the held low half, so a
        // second REG_HI write leaves the written low half either way.
        expect_held(answer.error, $sformatf("%s ended %s", name, answer.error ? "with ERROR" : "OKAY"));
        high = 32'(rng.next());
        slave.answers.delete();
        ahb_push(1, 2, 32'(8 * n + 4), high);
        ahb_drain();
        if (slave.answers.size() != 1 || slave.answers[0].error)
          model.fail($sformatf("second REG_HI write of r%0d after the core reset did not end OKAY", n));
        written.data = {high, data[31:0]};
        debug_register(n, found);
        if (found.data != written.data || found.nat != written.nat)
          model.fail($sformatf("%s ended %s, then a second REG_HI write left r%0d at %s, expected %s", name,
                               answer.error ? "with ERROR" : "OKAY", n, value_text(found), value_text(written)));
        expect_held(0, $sformatf("second REG_HI write of r%0d", n));
      end
      TRIAL_BSP: begin
        // the reset clears bsp, so a write done before it leaves zero too
        slave.answers.delete();
        ahb_push(0, 2, BSP_ADDR, '0);
        ahb_drain();
        if (slave.answers.size() != 1 || slave.answers[0].error)
          model.fail("RSE_BSP read after a core reset did not end OKAY");
        else if (answer.error && slave.answers[0].rdata != 0)
          model.fail($sformatf("%s ended with ERROR, RSE_BSP reads %0d after the reset", name, slave.answers[0].rdata));
        else if (!answer.error && slave.answers[0].rdata != 0 && slave.answers[0].rdata != bsp_value)
          model.fail($sformatf("%s ended OKAY, RSE_BSP reads %0d", name, slave.answers[0].rdata));
      end
      default: begin
        if (!answer.error && answer.rdata != prior.data[31:0])
          model.fail($sformatf("%s ended OKAY with 0x%h, r%0d holds %s", name, answer.rdata, n, value_text(prior)));
        if (answer.error) prior = captured;
        slave.answers.delete();
        ahb_push(0, 2, 32'(8 * n + 4), '0);
        ahb_push(0, 2, NAT_ADDR, '0);
        ahb_drain();
        if (slave.answers.size() != 2 || slave.answers[0].rdata != prior.data[63:32] ||
            slave.answers[1].rdata[0] != prior.nat)
          model.fail($sformatf("%s ended %s, then REG_HI and NAT read 0x%h and %0b, expected %s", name,
                               answer.error ? "with ERROR" : "OKAY", slave.answers[0].rdata,
                               slave.answers[1].rdata[0], value_text(prior)));
      end
    endcase
  endtask

  task automatic report_answers(string phase);
    $display("grf_tb: %s: register writes %0d OKAY %0d ERROR, RSE_BSP writes %0d OKAY %0d ERROR, reads %0d OKAY %0d ERROR",
             phase, answers_okay[TRIAL_WRITE], answers_error[TRIAL_WRITE], answers_okay[TRIAL_BSP],
             answers_error[TRIAL_BSP], answers_okay[TRIAL_READ], answers_error[TRIAL_READ]);
    foreach (answers_okay[i]) begin
      answers_okay[i] = 0;
      answers_error[i] = 0;
    end
  endtask

  task automatic test_debug_reset_answer();
    trial_e kind;
    init_registers();
    slave.keep_answers = 1;

    // rst_n low for 1 to 8 cycles, falling from 3 cycles before to 2 after the queue is released
    $display("grf_tb: accesses that start around a short core reset");
    for (int i = 0; i < 64; i++) begin
      kind = (i % 16 < 10) ? TRIAL_WRITE : (i % 16 < 13) ? TRIAL_BSP : TRIAL_READ;
      reset_trial(kind, rng.range(-2, 3), rng.range(1, 8), rng.chance(30));
    end
    report_answers("short resets");

    $display("grf_tb: accesses that start while the core side is closed");
    for (int i = 0; i < 6; i++) reset_trial(trial_e'(i % 3), 16, 30, 1'b1);
    foreach (answers_okay[i])
      if (answers_okay[i] != 0) model.fail("an access that started with the core side closed ended OKAY");
    report_answers("closed");

    // rst_n sampled low once, at the edge of the register write or just after
    $display("grf_tb: register writes with rst_n low at the edge of the write");
    for (int i = 0; i < 60; i++) reset_trial(TRIAL_WRITE, 0, 1, 1'b0, rng.chance(70) ? 0 : rng.range(1, 2));
    report_answers("reset at the write");

    // Results accepted with the write keep it in its write phase until the
    // router has written them. rst_n is first sampled low from the edge
    // before the register write to two edges after it, then after a delay
    // that walks it from before the take to past the write.
    $display("grf_tb: register writes behind results, rst_n low around the write");
    conflicts_with_debug = 1;
    for (int i = 0; i < 32; i++) reset_trial(TRIAL_WRITE, 0, 1, 1'b0, i % 4, 1 + (i / 4) % 8);
    for (int i = 0; i < 40; i++) reset_trial(TRIAL_WRITE, 0, 1 + i % 2, 1'b0, -1, rng.range(1, 8), 4 + i % 20);
    conflicts_with_debug = 0;
    report_answers("writes behind results");
    $display("grf_tb: writes behind results, OKAY with rst_n first low before the take: %0d", held_okay_early);
    for (int offset = -1; offset < 3; offset++)
      $display("grf_tb: writes behind results, OKAY with rst_n first low at edge %0d from the register write: %0d",
               offset, held_okay[offset + 1]);
    $display("grf_tb: writes behind results, OKAY with rst_n first low 3 or more edges after the register write: %0d",
             held_okay[4]);
    $display("grf_tb: writes behind results, ERROR: %0d", held_error);
    if (held_okay[0] == 0) model.fail("no write ended OKAY with rst_n low at the edge before the register write");
    slave.keep_answers = 0;
    idle(8);
  endtask

  // Sequence of the run

  function automatic longint cycle_budget(string name);
    case (name)
      "workload":           return 3000;
      "rse_link":           return 12000;
      "rse_bsp_high":       return 16000;
      "debug_reset_answer": return 40000;
      default:              return 8000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "bypass":             test_bypass();
      "nullify":            test_nullify();
      "router":             test_router();
      "rse":                test_rse();
      "rse_link":           test_rse_link();
      "debug":              test_debug();
      "core_reset":         test_core_reset();
      "fabric_reset":       test_fabric_reset();
      "workload":           test_workload();
      "random":             test_random();
      "debug_rse_stream":   test_debug_rse_stream();
      "rse_bsp_high":       test_rse_bsp_high();
      "debug_reset_answer": test_debug_reset_answer();
      default:              model.fail({"unknown test ", name});
    endcase
  endtask

  // A run may name several tests, separated by commas, which run in turn
  initial begin : run
    string names [$];
    int    from;
    wait (model != null);
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    max_cycles = 0;
    foreach (names[i]) max_cycles += cycle_budget(names[i]);

    // release both resets on their own clocks
    repeat (4) @(core_tick);
    fork
      begin
        repeat (2) @(hclk_tick);
        hresetn = 1;
      end
      begin
        repeat (2) @(core_tick);
        rst_n = 1;
      end
    join

    foreach (names[i]) begin
      if (names.size() > 1) $display("grf_tb: test %s", names[i]);
      run_test(names[i]);
      ahb_drain();
    end
    finish_run("");
  end

endmodule
