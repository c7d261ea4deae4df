// Four-state check of grf after reset

`timescale 1ps / 1ps

module grf_xcheck_tb;

  // clocks, 900 MHz core and 400 MHz fabric
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end

  always #1250 hclk = ~hclk;

  // inputs, every one defined from time zero
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [11:0]  rd_valid = '0;
  logic [83:0]  rd_num = '0;
  logic         rse_cmd_valid = 1'b0;
  logic [1:0]   rse_cmd_op = '0;
  logic [6:0]   rse_cmd_count = '0;
  logic [63:0]  rse_cmd_addr = '0;
  logic [7:0]   wb_valid = '0;
  logic [55:0]  wb_num = '0;
  logic [63:0]  wb_be = '0;
  logic [511:0] wb_data = '0;
  logic [7:0]   wb_nat = '0;
  logic [7:0]   wb_pred = '0;
  logic         dc_req_ready = 1'b1;
  logic         dc_rsp_valid = 1'b0;
  logic [63:0]  dc_rsp_rdata = '0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready;

  // outputs
  logic [8:0]   scan_out;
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
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  // The slave is alone on the bus, so hready follows hreadyout. An unknown
  // hreadyout is passed on as high to keep the inputs defined, and the check
  // below catches it.
  assign hready = hreadyout !== 1'b0;

  grf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rd_valid      (rd_valid),
    .rd_num        (rd_num),
    .stall         (stall),
    .rse_cmd_valid (rse_cmd_valid),
    .rse_cmd_op    (rse_cmd_op),
    .rse_cmd_count (rse_cmd_count),
    .rse_cmd_addr  (rse_cmd_addr),
    .rse_cmd_ready (rse_cmd_ready),
    .wb_valid      (wb_valid),
    .wb_num        (wb_num),
    .wb_be         (wb_be),
    .wb_data       (wb_data),
    .wb_nat        (wb_nat),
    .wb_pred       (wb_pred),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_nat        (op_nat),
    .dc_req_valid  (dc_req_valid),
    .dc_req_ready  (dc_req_ready),
    .dc_req_write  (dc_req_write),
    .dc_req_addr   (dc_req_addr),
    .dc_req_wdata  (dc_req_wdata),
    .dc_rsp_valid  (dc_rsp_valid),
    .dc_rsp_ready  (dc_rsp_ready),
    .dc_rsp_rdata  (dc_rsp_rdata),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp)
  );

  // settings
  int cycles;
  int reset_cycles;
  int hreset_cycles;
  int seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 500;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("hreset_cycles=%d", hreset_cycles)) hreset_cycles = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("xcheck: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles, then %0d clk cycles checked, seed %0d",
             reset_cycles, hreset_cycles, cycles, seed);
    void'($urandom(seed));

    // Stop at twice the expected length, in case the clocks stop
    #(64'd2222 * (reset_cycles + cycles + 10));
    $display("XCHECK FAIL: time-out");
    $finish;
  end

  // resets, released shortly after an edge of their own clock
  logic core_open = 1'b0;
  logic fabric_open = 1'b0;

  initial begin
    #1;
    repeat (reset_cycles) @(posedge clk);
    #150 rst_n = 1'b1;
    core_open = 1'b1;
  end

  initial begin
    #1;
    repeat (hreset_cycles) @(posedge hclk);
    #300 hresetn = 1'b1;
    fabric_open = 1'b1;
  end

  // report the first cycle with an unknown control output
  int clk_cycle = 0;
  int hclk_cycle = 0;
  bit failed = 1'b0;

  // traffic counts
  int reads = 0;
  int results = 0;
  int commands = 0;
  int requests = 0;
  int transfers = 0;
  int errors = 0;

  task automatic flag(input string name, input string value, input string domain, input int cycle);
    $display("xcheck: %s is %s in %s cycle %0d after reset (%0t ps)", name, value, domain, cycle, $time);
    failed = 1'b1;
  endtask

  always @(negedge clk) begin
    if (core_open && !failed) begin
      clk_cycle++;
      if ($isunknown(stall)) flag("stall", $sformatf("%b", stall), "clk", clk_cycle);
      if ($isunknown(op_valid)) flag("op_valid", $sformatf("%b", op_valid), "clk", clk_cycle);
      if ($isunknown(rse_cmd_ready)) flag("rse_cmd_ready", $sformatf("%b", rse_cmd_ready), "clk", clk_cycle);
      if ($isunknown(dc_req_valid)) flag("dc_req_valid", $sformatf("%b", dc_req_valid), "clk", clk_cycle);
      if (dc_req_valid === 1'b1 && $isunknown(dc_req_write)) flag("dc_req_write", $sformatf("%b", dc_req_write), "clk", clk_cycle);
      if ($isunknown(dc_rsp_ready)) flag("dc_rsp_ready", $sformatf("%b", dc_rsp_ready), "clk", clk_cycle);
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out), "clk", clk_cycle);
      if (failed) begin
        $display("XCHECK FAIL at clk cycle %0d", clk_cycle);
        $finish;
      end
      if (clk_cycle == cycles) begin
        $display("xcheck: traffic %0d reads, %0d results, %0d RSE commands, %0d cache requests, %0d AHB transfers (%0d ERROR)",
                 reads, results, commands, requests, transfers, errors);
        $display("XCHECK PASS after %0d clk and %0d hclk cycles", clk_cycle, hclk_cycle);
        $finish;
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_open && !failed) begin
      hclk_cycle++;
      if ($isunknown(hreadyout)) flag("hreadyout", $sformatf("%b", hreadyout), "hclk", hclk_cycle);
      if ($isunknown(hresp)) flag("hresp", $sformatf("%b", hresp), "hclk", hclk_cycle);
      if (failed) begin
        $display("XCHECK FAIL at hclk cycle %0d", hclk_cycle);
        $finish;
      end
    end
  end

  // Core traffic. Inputs change only after an issue cycle, as the interface
  // requires, and reads and results are random but defined.
  bit issued;
  bit command_taken;
  int next_command = 0;

  always @(posedge clk) begin
    issued = rst_n && stall === 1'b0;
    command_taken = issued && rse_cmd_valid && rse_cmd_ready === 1'b1;
    if (issued) begin
      reads += $countones(rd_valid);
      results += $countones(wb_valid & wb_pred);
    end
    if (command_taken) begin
      commands++;
    end
    #150;
    if (issued) begin
      for (int i = 0; i < 12; i++) begin
        rd_valid[i] = ($urandom % 3) == 0;
        rd_num[7 * i +: 7] = $urandom;
      end
      for (int j = 0; j < 8; j++) begin
        wb_valid[j] = ($urandom % 4) == 0;
        wb_pred[j] = ($urandom % 4) != 0;
        wb_num[7 * j +: 7] = $urandom;
        wb_be[8 * j +: 8] = $urandom;
        wb_data[64 * j +: 64] = {$urandom, $urandom};
        wb_nat[j] = $urandom;
      end
      if (command_taken) begin
        rse_cmd_valid = 1'b0;
      end
      if (!rse_cmd_valid) begin
        start_command(clk_cycle);
      end
    end
  end

  // load base, spills and fills at fixed cycles
  task automatic start_command(input int cycle);
    int start;
    case (next_command)
      0: start = 20;
      1: start = 60;
      2: start = 120;
      3: start = 180;
      4: start = 240;
      default: start = -1;
    endcase
    if (start >= 0 && cycle >= start) begin
      rse_cmd_valid = 1'b1;
      rse_cmd_addr = 64'h0000_0000_0010_0000;
      case (next_command)
        0: begin rse_cmd_op = 2'd2; rse_cmd_count = 7'd0; end
        1: begin rse_cmd_op = 2'd0; rse_cmd_count = 7'd8; end
        2: begin rse_cmd_op = 2'd1; rse_cmd_count = 7'd8; end
        3: begin rse_cmd_op = 2'd0; rse_cmd_count = 7'd12; end
        default: begin rse_cmd_op = 2'd1; rse_cmd_count = 7'd4; end
      endcase
      next_command++;
    end
  endtask

  // Cache: takes every request and answers a read one cycle later
  bit read_open = 1'b0;

  always @(posedge clk) begin
    if (rst_n && dc_req_valid === 1'b1 && dc_req_ready) begin
      requests++;
      if (dc_req_write === 1'b0) read_open = 1'b1;
    end
    if (dc_rsp_valid && dc_rsp_ready === 1'b1) begin
      read_open = 1'b0;
    end
    if (!rst_n) begin
      read_open = 1'b0;
    end
    #150;
    dc_rsp_valid = read_open;
    dc_rsp_rdata = {$urandom, $urandom};
  end

  // Debug traffic: idle cycles, status and RSE reads, a register write and
  // read back, and an access to an unmapped address
  task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] data);
    do @(posedge hclk); while (hready !== 1'b1);
    #300;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    do @(posedge hclk); while (hready !== 1'b1);
    #300;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (hready !== 1'b1);
    transfers++;
    if (hresp === 1'b1) errors++;
  endtask

  initial begin
    wait (fabric_open && core_open);
    repeat (6) @(posedge hclk);
    #300;
    hsel = 1'b1;
    repeat (4) @(posedge hclk);
    #300;
    hsel = 1'b0;
    ahb(1'b0, 32'h0000_0404, 32'h0);
    ahb(1'b0, 32'h0000_0408, 32'h0);
    ahb(1'b1, 32'h0000_0028, 32'h1234_5678);
    ahb(1'b1, 32'h0000_002c, 32'h9abc_def0);
    ahb(1'b0, 32'h0000_0028, 32'h0);
    ahb(1'b0, 32'h0000_0800, 32'h0);
    ahb(1'b0, 32'h0000_040c, 32'h0);
  end

endmodule
