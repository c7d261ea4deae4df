// Integer register file

module grf #(
  parameter int WB_STAGES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [8:0]          scan_in,
  output logic [8:0]          scan_out,

  // read issue and stall
  input  logic [11:0]         rd_valid,
  input  logic [83:0]         rd_num,
  output logic                stall,

  // RSE commands
  input  logic                rse_cmd_valid,
  input  logic [1:0]          rse_cmd_op,
  input  logic [6:0]          rse_cmd_count,
  input  logic [63:0]         rse_cmd_addr,
  output logic                rse_cmd_ready,

  // results
  input  logic [7:0]          wb_valid,
  input  logic [55:0]         wb_num,
  input  logic [63:0]         wb_be,
  input  logic [511:0]        wb_data,
  input  logic [7:0]          wb_nat,
  input  logic [7:0]          wb_pred,

  // operands
  output logic [11:0]         op_valid,
  output logic [767:0]        op_data,
  output logic [11:0]         op_nat,

  // cache link
  output logic                dc_req_valid,
  input  logic                dc_req_ready,
  output logic                dc_req_write,
  output logic [63:0]         dc_req_addr,
  output logic [63:0]         dc_req_wdata,
  input  logic                dc_rsp_valid,
  output logic                dc_rsp_ready,
  input  logic [63:0]         dc_rsp_rdata,

  // AHB-Lite debug slave
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [31:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [2:0]          hburst,
  input  logic [3:0]          hprot,
  input  logic                hmastlock,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp
);

  // reset register and stall
  logic rst_q;
  logic reset;
  logic stall_next;
  logic advance;
  logic accept;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = !rst_q;

  logic router_held_set;
  logic router_held_open;
  logic router_crowded;
  logic rse_busy_next;
  logic dbg_busy_next;
  logic stall_set;

  // The router's count of the late results enters the stall in the last
  // gate, on its fast input.
  assign stall_set = !rst_n || reset || router_held_set || rse_busy_next || dbg_busy_next;

  grf_and_or u_stall_next (
    .a1 (router_held_open),
    .a2 (router_crowded),
    .b  (stall_set),
    .y  (stall_next)
  );

  // The stall register is copied for the port, each bank's hold pin, each
  // byte group of the operands, the issue stage and the other spine logic,
  // so that no copy has to cross the die. The keep attribute stops
  // synthesis from merging the copies.
  logic [3:0] bank_hold;
  logic [8:0] group_stall;
  logic       issue_stall;
  logic       spine_stall;

  (* keep *)
  always_ff @(posedge clk) begin
    stall <= stall_next;
  end

  for (genvar b = 0; b < 4; b++) begin : g_hold
    (* keep *)
    always_ff @(posedge clk) begin
      bank_hold[b] <= stall_next;
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_group_stall
    (* keep *)
    always_ff @(posedge clk) begin
      group_stall[k] <= stall_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    issue_stall <= stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    spine_stall <= stall_next;
  end

  assign advance = !issue_stall;
  assign accept = !spine_stall && rst_n;

  // read issue
  logic [3:0][11:0]   bank_rd_en;
  logic [11:0][4:0]   bank_rd_idx;
  logic [11:0]        r3_valid;
  logic [11:0][6:0]   r2_num;

  grf_issue u_issue (
    .clk         (clk),
    .reset       (reset),
    .advance     (advance),
    .accept      (accept),
    .rd_valid    (rd_valid),
    .rd_num      (rd_num),
    .bank_rd_en  (bank_rd_en),
    .bank_rd_idx (bank_rd_idx),
    .r3_valid    (r3_valid),
    .r2_num      (r2_num)
  );

  // write-back and router
  logic [WB_STAGES-1:0][7:0]         wbq_valid;
  logic [WB_STAGES-1:0][7:0][6:0]    wbq_num;
  logic [WB_STAGES-1:0][7:0][7:0]    wbq_be;
  logic [WB_STAGES-1:0][7:0][63:0]   wbq_data;
  logic [WB_STAGES-1:0][7:0]         wbq_nat;
  logic [WB_STAGES-1:0][7:0][8:0]    wbq_live;
  logic [3:0][8:0]                   in_older_live;
  logic [3:0][1:0]                   router_wr_en;
  logic [3:0][1:0][4:0]              router_wr_idx;
  logic [3:0][1:0][7:0]              router_wr_be;
  logic [3:0][1:0][63:0]             router_wr_data;
  logic [3:0][1:0]                   router_wr_nat;
  logic                              wb_pending;
  logic                              wb_pending_next;
  logic                              wb_clear_after;

  grf_router #(
    .WB_STAGES (WB_STAGES)
  ) u_router (
    .clk          (clk),
    .reset        (reset),
    .accept       (accept),
    .wb_valid     (wb_valid),
    .wb_pred      (wb_pred),
    .wb_num       (wb_num),
    .wb_be        (wb_be),
    .wb_data      (wb_data),
    .wb_nat       (wb_nat),
    .wbq_valid    (wbq_valid),
    .wbq_num      (wbq_num),
    .wbq_be       (wbq_be),
    .wbq_data     (wbq_data),
    .wbq_nat      (wbq_nat),
    .wbq_live     (wbq_live),
    .in_older_live (in_older_live),
    .bank_wr_en   (router_wr_en),
    .bank_wr_idx  (router_wr_idx),
    .bank_wr_be   (router_wr_be),
    .bank_wr_data (router_wr_data),
    .bank_wr_nat  (router_wr_nat),
    .held_set     (router_held_set),
    .held_open    (router_held_open),
    .crowded      (router_crowded),
    .pending      (wb_pending),
    .pending_next (wb_pending_next),
    .clear_after  (wb_clear_after)
  );

  // register stack engine
  logic                rse_accept;
  logic                rse_cmd_busy;
  logic                rse_idle;
  logic [3:0]          rse_own_rd;
  logic [3:0][4:0]     rse_own_idx;
  logic [3:0]          bank_own_nat;
  logic [3:0]          rse_fill_en;
  logic [3:0][4:0]     rse_fill_idx;
  logic [3:0]          rse_fill_nat;
  logic [3:0]          sram_ce;
  logic [3:0]          sram_we;
  logic [3:0][8:0]     sram_row;
  logic [3:0]          sram_refill;
  logic [63:0]         refill_data;
  logic [3:0][63:0]    sram_rdata;
  logic                dbg_busy;
  logic                dbg_wait;
  logic                state_we;
  logic [1:0]          state_sel;
  logic [31:0]         state_wdata;
  logic [31:0]         rse_bsp;
  logic [11:0]         rse_ondie;
  logic [63:0]         rse_base;

  grf_rse u_rse (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .rse_cmd_valid  (rse_cmd_valid),
    .rse_cmd_op     (rse_cmd_op),
    .rse_cmd_count  (rse_cmd_count),
    .rse_cmd_addr   (rse_cmd_addr),
    .rse_cmd_ready  (rse_cmd_ready),
    .stall_next     (stall_next),
    .dbg_busy       (dbg_busy),
    .dbg_wait       (dbg_wait),
    .accept         (rse_accept),
    .busy_next      (rse_busy_next),
    .cmd_busy       (rse_cmd_busy),
    .idle           (rse_idle),
    .wb_pending     (wb_pending),
    .wb_clear_after (wb_clear_after),
    .own_rd         (rse_own_rd),
    .own_idx        (rse_own_idx),
    .own_nat        (bank_own_nat),
    .fill_en        (rse_fill_en),
    .fill_idx       (rse_fill_idx),
    .fill_nat       (rse_fill_nat),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_row       (sram_row),
    .sram_refill    (sram_refill),
    .refill_data    (refill_data),
    .sram_rdata     (sram_rdata),
    .dc_req_valid   (dc_req_valid),
    .dc_req_ready   (dc_req_ready),
    .dc_req_write   (dc_req_write),
    .dc_req_addr    (dc_req_addr),
    .dc_req_wdata   (dc_req_wdata),
    .dc_rsp_valid   (dc_rsp_valid),
    .dc_rsp_ready   (dc_rsp_ready),
    .dc_rsp_rdata   (dc_rsp_rdata),
    .state_we       (state_we),
    .state_sel      (state_sel),
    .state_wdata    (state_wdata),
    .bsp            (rse_bsp),
    .ondie          (rse_ondie),
    .base           (rse_base)
  );

  // debug slave, AHB side
  logic         dbg_req;
  logic [1:0]   dbg_req_kind;
  logic [6:0]   dbg_req_num;
  logic [7:0]   dbg_req_be;
  logic [63:0]  dbg_req_wdata;
  logic         dbg_req_nat;
  logic [1:0]   dbg_req_sel;
  logic         dbg_ack;
  logic         dbg_ack_refused;
  logic [63:0]  dbg_ack_rdata;
  logic         dbg_ack_nat;
  logic         dbg_closed;

  grf_debug_ahb u_debug_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .req        (dbg_req),
    .req_kind   (dbg_req_kind),
    .req_num    (dbg_req_num),
    .req_be     (dbg_req_be),
    .req_wdata  (dbg_req_wdata),
    .req_nat    (dbg_req_nat),
    .req_sel    (dbg_req_sel),
    .ack        (dbg_ack),
    .ack_refused (dbg_ack_refused),
    .ack_rdata  (dbg_ack_rdata),
    .ack_nat    (dbg_ack_nat),
    .core_reset (dbg_closed)
  );

  // debug slave, core side
  logic [3:0]          dbg_own_rd;
  logic [4:0]          dbg_own_idx;
  logic [3:0]          dbg_own_out;
  logic [3:0][63:0]    port0_data;
  logic [3:0]          port0_nat;
  logic [3:0]          dbg_wr_en;
  logic [3:0]          dbg_wr_data_en;
  logic [4:0]          dbg_wr_idx;
  logic [7:0]          dbg_wr_be;
  logic [63:0]         dbg_wr_data;
  logic                dbg_wr_nat;

  grf_debug_core u_debug_core (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .req            (dbg_req),
    .req_kind       (dbg_req_kind),
    .req_num        (dbg_req_num),
    .req_be         (dbg_req_be),
    .req_wdata      (dbg_req_wdata),
    .req_nat        (dbg_req_nat),
    .req_sel        (dbg_req_sel),
    .ack            (dbg_ack),
    .ack_refused    (dbg_ack_refused),
    .ack_rdata      (dbg_ack_rdata),
    .ack_nat        (dbg_ack_nat),
    .closed         (dbg_closed),
    .stall          (spine_stall),
    .rse_accept     (rse_accept),
    .rse_cmd_busy   (rse_cmd_busy),
    .rse_idle       (rse_idle),
    .busy           (dbg_busy),
    .busy_next      (dbg_busy_next),
    .waiting        (dbg_wait),
    .wb_pending     (wb_pending),
    .wb_pending_next (wb_pending_next),
    .wb_clear_after (wb_clear_after),
    .own_rd         (dbg_own_rd),
    .own_idx        (dbg_own_idx),
    .own_out        (dbg_own_out),
    .port0_data     (port0_data),
    .port0_nat      (port0_nat),
    .wr_en          (dbg_wr_en),
    .wr_data_en     (dbg_wr_data_en),
    .wr_idx         (dbg_wr_idx),
    .wr_be          (dbg_wr_be),
    .wr_data        (dbg_wr_data),
    .wr_nat         (dbg_wr_nat),
    .state_we       (state_we),
    .state_sel      (state_sel),
    .state_wdata    (state_wdata),
    .rse_bsp        (rse_bsp),
    .rse_ondie      (rse_ondie),
    .rse_base       (rse_base)
  );

  // banks
  logic [3:0][11:0][63:0]  bank_rd_data;
  logic [3:0][11:0]        bank_rd_nat;
  logic [4:0][7:0]         chain;

  assign chain[0] = scan_in[7:0];
  assign scan_out[7:0] = chain[4];
  assign scan_out[8] = 1'b0;

  logic [3:0][1:0]        bank_wr_en;
  logic [3:0][1:0][4:0]   bank_wr_idx;
  logic [3:0][1:0][7:0]   bank_wr_be;
  logic [3:0][1:0][63:0]  bank_wr_data;
  logic [3:0][1:0]        bank_wr_nat;
  logic [3:0]             bank_own_rd;
  logic [3:0][4:0]        bank_own_idx;

  for (genvar b = 0; b < 4; b++) begin : g_bank_port
    // write port 0 from the router
    assign bank_wr_en[b][0] = router_wr_en[b][0];
    assign bank_wr_idx[b][0] = router_wr_idx[b][0];
    assign bank_wr_be[b][0] = router_wr_be[b][0];
    assign bank_wr_data[b][0] = router_wr_data[b][0];
    assign bank_wr_nat[b][0] = router_wr_nat[b][0];

    // write port 1 from the router, the RSE fill or a debug write
    assign bank_wr_en[b][1] = router_wr_en[b][1] || rse_fill_en[b] || dbg_wr_en[b];
    assign bank_wr_idx[b][1] = rse_fill_en[b] ? rse_fill_idx[b] : dbg_wr_en[b] ? dbg_wr_idx : router_wr_idx[b][1];
    assign bank_wr_be[b][1] = rse_fill_en[b] ? 8'hff : dbg_wr_en[b] ? dbg_wr_be : router_wr_be[b][1];
    assign bank_wr_data[b][1] = dbg_wr_data_en[b] ? dbg_wr_data : router_wr_data[b][1];
    assign bank_wr_nat[b][1] = rse_fill_en[b] ? rse_fill_nat[b] : dbg_wr_en[b] ? dbg_wr_nat : router_wr_nat[b][1];

    // owner read from the RSE or the debug slave
    assign bank_own_rd[b] = rse_own_rd[b] || dbg_own_rd[b];
    assign bank_own_idx[b] = rse_own_rd[b] ? rse_own_idx[b] : dbg_own_idx;

    assign port0_data[b] = bank_rd_data[b][0];
    assign port0_nat[b] = bank_rd_nat[b][0];
  end

  grf_bank u_bank0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (chain[0]),
    .scan_out    (chain[1]),
    .hold        (bank_hold[0]),
    .rd_en       (bank_rd_en[0]),
    .rd_idx      (bank_rd_idx),
    .rd_data     (bank_rd_data[0]),
    .rd_nat      (bank_rd_nat[0]),
    .wr_en       (bank_wr_en[0]),
    .wr_idx      (bank_wr_idx[0]),
    .wr_be       (bank_wr_be[0]),
    .wr_data     (bank_wr_data[0]),
    .wr_nat      (bank_wr_nat[0]),
    .wr1_fill    (rse_fill_en[0]),
    .own_rd      (bank_own_rd[0]),
    .own_idx     (bank_own_idx[0]),
    .own_out     (dbg_own_out[0]),
    .own_nat     (bank_own_nat[0]),
    .sram_ce     (sram_ce[0]),
    .sram_we     (sram_we[0]),
    .sram_row    (sram_row[0]),
    .sram_refill (sram_refill[0]),
    .refill_data (refill_data),
    .sram_rdata  (sram_rdata[0])
  );

  grf_bank u_bank1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (chain[1]),
    .scan_out    (chain[2]),
    .hold        (bank_hold[1]),
    .rd_en       (bank_rd_en[1]),
    .rd_idx      (bank_rd_idx),
    .rd_data     (bank_rd_data[1]),
    .rd_nat      (bank_rd_nat[1]),
    .wr_en       (bank_wr_en[1]),
    .wr_idx      (bank_wr_idx[1]),
    .wr_be       (bank_wr_be[1]),
    .wr_data     (bank_wr_data[1]),
    .wr_nat      (bank_wr_nat[1]),
    .wr1_fill    (rse_fill_en[1]),
    .own_rd      (bank_own_rd[1]),
    .own_idx     (bank_own_idx[1]),
    .own_out     (dbg_own_out[1]),
    .own_nat     (bank_own_nat[1]),
    .sram_ce     (sram_ce[1]),
    .sram_we     (sram_we[1]),
    .sram_row    (sram_row[1]),
    .sram_refill (sram_refill[1]),
    .refill_data (refill_data),
    .sram_rdata  (sram_rdata[1])
  );

  grf_bank u_bank2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (chain[2]),
    .scan_out    (chain[3]),
    .hold        (bank_hold[2]),
    .rd_en       (bank_rd_en[2]),
    .rd_idx      (bank_rd_idx),
    .rd_data     (bank_rd_data[2]),
    .rd_nat      (bank_rd_nat[2]),
    .wr_en       (bank_wr_en[2]),
    .wr_idx      (bank_wr_idx[2]),
    .wr_be       (bank_wr_be[2]),
    .wr_data     (bank_wr_data[2]),
    .wr_nat      (bank_wr_nat[2]),
    .wr1_fill    (rse_fill_en[2]),
    .own_rd      (bank_own_rd[2]),
    .own_idx     (bank_own_idx[2]),
    .own_out     (dbg_own_out[2]),
    .own_nat     (bank_own_nat[2]),
    .sram_ce     (sram_ce[2]),
    .sram_we     (sram_we[2]),
    .sram_row    (sram_row[2]),
    .sram_refill (sram_refill[2]),
    .refill_data (refill_data),
    .sram_rdata  (sram_rdata[2])
  );

  grf_bank u_bank3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (chain[3]),
    .scan_out    (chain[4]),
    .hold        (bank_hold[3]),
    .rd_en       (bank_rd_en[3]),
    .rd_idx      (bank_rd_idx),
    .rd_data     (bank_rd_data[3]),
    .rd_nat      (bank_rd_nat[3]),
    .wr_en       (bank_wr_en[3]),
    .wr_idx      (bank_wr_idx[3]),
    .wr_be       (bank_wr_be[3]),
    .wr_data     (bank_wr_data[3]),
    .wr_nat      (bank_wr_nat[3]),
    .wr1_fill    (rse_fill_en[3]),
    .own_rd      (bank_own_rd[3]),
    .own_idx     (bank_own_idx[3]),
    .own_out     (dbg_own_out[3]),
    .own_nat     (bank_own_nat[3]),
    .sram_ce     (sram_ce[3]),
    .sram_we     (sram_we[3]),
    .sram_row    (sram_row[3]),
    .sram_refill (sram_refill[3]),
    .refill_data (refill_data),
    .sram_rdata  (sram_rdata[3])
  );

  // operand enables by byte group
  logic [8:0] group_advance;

  assign group_advance = ~group_stall;

  // operands
  for (genvar i = 0; i < 12; i++) begin : g_operand
    logic [3:0][63:0] bank_data;
    logic [3:0]       bank_nat;

    for (genvar b = 0; b < 4; b++) begin : g_source
      assign bank_data[b] = bank_rd_data[b][i];
      assign bank_nat[b] = bank_rd_nat[b][i];
    end

    grf_operand #(
      .WB_STAGES (WB_STAGES)
    ) u_operand (
      .clk       (clk),
      .reset     (reset),
      .rst_n     (rst_n),
      .advance   (group_advance),
      .r3_valid  (r3_valid[i]),
      .r2_num    (r2_num[i]),
      .bank_data (bank_data),
      .bank_nat  (bank_nat),
      .wbq_valid (wbq_valid),
      .wbq_num   (wbq_num),
      .wbq_data  (wbq_data),
      .wbq_nat   (wbq_nat),
      .wbq_live  (wbq_live),
      .in_valid  (wb_valid),
      .in_pred   (wb_pred),
      .in_num    (wb_num),
      .in_be     (wb_be),
      .in_older_live (in_older_live),
      .in_data   (wb_data),
      .in_nat    (wb_nat),
      .op_valid  (op_valid[i]),
      .op_data   (op_data[64*i +: 64]),
      .op_nat    (op_nat[i])
    );
  end

endmodule
