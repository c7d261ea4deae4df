// Register file bank

module grf_bank (
  input  logic                clk,

  // scan
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  // read ports: index in R2, data from R3
  input  logic                hold,
  input  logic [11:0]         rd_en,
  input  logic [11:0][4:0]    rd_idx,
  output logic [11:0][63:0]   rd_data,
  output logic [11:0]         rd_nat,

  // write ports, applied at the end of the cycle
  input  logic [1:0]          wr_en,
  input  logic [1:0][4:0]     wr_idx,
  input  logic [1:0][7:0]     wr_be,
  input  logic [1:0][63:0]    wr_data,
  input  logic [1:0]          wr_nat,
  input  logic                wr1_fill,

  // owner read for spill and debug
  input  logic                own_rd,
  input  logic [4:0]          own_idx,
  input  logic                own_out,
  output logic                own_nat,

  // access the spill store
  input  logic                sram_ce,
  input  logic                sram_we,
  input  logic [8:0]          sram_row,
  input  logic                sram_refill,
  input  logic [63:0]         refill_data,
  output logic [63:0]         sram_rdata
);

  localparam int ENTRIES = 32;
  localparam int PORTS = 12;

  // which of one cycle's writes hit an index
  function automatic logic [1:0] write_hits(
    input logic [4:0]       idx,
    input logic [1:0]       en,
    input logic [1:0][4:0]  write_idx
  );
    for (int p = 0; p < 2; p++)
      write_hits[p] = en[p] && write_idx[p] == idx;
  endfunction

  // merge the writes that hit into a word, port 1 over port 0
  function automatic logic [64:0] merge(
    input logic [64:0]      base,
    input logic [1:0]       hit,
    input logic [1:0][7:0]  be,
    input logic [1:0][64:0] word
  );
    merge = base;

    for (int b = 0; b < 8; b++) begin
      if (hit[1] && be[1][b])
        merge[8*b +: 8] = word[1][8*b +: 8];
      else if (hit[0] && be[0][b])
        merge[8*b +: 8] = word[0][8*b +: 8];
    end

    // NaT is written even with no byte enable
    if (hit[1])
      merge[64] = word[1][64];
    else if (hit[0])
      merge[64] = word[0][64];
  endfunction

  // A decoded AND-OR mux is used for the 32:1 reads, because a tree of
  // 2:1 muxes maps to far more cells in this library.
  function automatic logic [64:0] read_row(
    input logic [ENTRIES-1:0][64:0] words,
    input logic [4:0]               idx
  );
    read_row = '0;
    for (int e = 0; e < ENTRIES; e++)
      read_row |= words[e] & {65{idx == 5'(e)}};
  endfunction

  // select write data, NaT on top
  logic [1:0][64:0] wr_word;

  assign wr_word[0] = {wr_nat[0], wr_data[0]};
  assign wr_word[1] = {wr_nat[1], wr1_fill ? sram_rdata : wr_data[1]};

  // decode write rows
  logic [1:0][ENTRIES-1:0] row_hit;

  always_comb begin
    for (int p = 0; p < 2; p++)
      for (int e = 0; e < ENTRIES; e++)
        row_hit[p][e] = wr_en[p] && wr_idx[p] == 5'(e);
  end

  // store entries, one clock gate per entry and byte
  logic [ENTRIES-1:0][64:0] entry_word;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic nat_clk;
    logic nat_q;

    for (genvar b = 0; b < 8; b++) begin : g_byte
      logic take0;
      logic take1;
      logic byte_clk;
      logic [7:0] byte_q;

      assign take0 = row_hit[0][entry] && wr_be[0][b];
      assign take1 = row_hit[1][entry] && wr_be[1][b];

      grf_clock_gate u_gate (
        .clk     (clk),
        .enable  (take0 || take1),
        .scan_en (scan_en),
        .gclk    (byte_clk)
      );

      always_ff @(posedge byte_clk)
        byte_q <= take1 ? wr_word[1][8*b +: 8] : wr_word[0][8*b +: 8];

      assign entry_word[entry][8*b +: 8] = byte_q;
    end

    // gate NaT on any write to the entry
    grf_clock_gate u_nat_gate (
      .clk     (clk),
      .enable  (row_hit[0][entry] || row_hit[1][entry]),
      .scan_en (scan_en),
      .gclk    (nat_clk)
    );

    always_ff @(posedge nat_clk)
      nat_q <= row_hit[1][entry] ? wr_word[1][64] : wr_word[0][64];

    assign entry_word[entry][64] = nat_q;
  end

  // advance R2 and the R3 index unless held
  logic [PORTS-1:0]      r2_en;
  logic [PORTS-1:0]      r3_en;

  always_ff @(posedge clk) begin
    if (!hold) begin
      r2_en <= rd_en;
      r3_en <= r2_en;
    end
  end

  // Each half of the bank keeps its own copy of the R2 and R3 indices, so
  // that the read decoders and the write-through compares sit in the half
  // they serve and only the indices cross the middle. The keep attribute
  // stops synthesis from merging the copies. Half 0 holds bits 31 to 0 and
  // NaT, half 1 bits 63 to 32, as the pins lie.
  localparam int HALVES = 2;

  logic [HALVES-1:0][PORTS-1:0][4:0] r2_idx;
  logic [HALVES-1:0][PORTS-1:0][4:0] r3_idx;

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    (* keep *)
    always_ff @(posedge clk) begin
      if (!hold) begin
        r2_idx[half] <= rd_idx;
        r3_idx[half] <= r2_idx[half];
      end
    end
  end

  // capture R3 with write-through
  logic [PORTS-1:0][64:0] r3_word;

  for (genvar port = 0; port < PORTS; port++) begin : g_read
    logic [HALVES-1:0][1:0] hit;
    logic [HALVES-1:0][64:0] base;
    logic [HALVES-1:0][64:0] fresh;
    logic [HALVES-1:0][64:0] merged;
    logic absorb;
    logic load;
    logic r3_clk;
    logic [64:0] r3_q;

    // The writes are merged behind the 32:1 mux, so the late fill data
    // from the SRAM passes only the final select. Hold comes late from the
    // top, so it picks the base word and the write hits of the held or the
    // fresh index in cells of the kit (grf_select) after the compares, where
    // synthesis cannot pull it back to the head of the path into R3.
    for (genvar half = 0; half < HALVES; half++) begin : g_half
      assign fresh[half] = read_row(entry_word, r2_idx[half][port]);

      grf_select #(.WIDTH(2)) u_hit (
        .sel        (hold),
        .when_set   (write_hits(r3_idx[half][port], wr_en, wr_idx)),
        .when_clear (write_hits(r2_idx[half][port], wr_en, wr_idx)),
        .out        (hit[half])
      );

      grf_select #(.WIDTH(65)) u_base (
        .sel        (hold),
        .when_set   (r3_q),
        .when_clear (fresh[half]),
        .out        (base[half])
      );

      assign merged[half] = merge(base[half], hit[half], wr_be, wr_word);
    end

    // While hold is high the held read takes the writes to its own index,
    // so it is current when the pipeline moves on.
    assign absorb = |write_hits(r3_idx[0][port], wr_en, wr_idx);
    assign load = hold ? r3_en[port] && absorb : r2_en[port];

    grf_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (r3_clk)
    );

    always_ff @(posedge r3_clk)
      r3_q <= {merged[0][64], merged[1][63:32], merged[0][31:0]};

    assign r3_word[port] = r3_q;
  end

  // capture the owner read in SD
  logic sd_clk;
  logic [64:0] sd_word;

  grf_clock_gate u_sd_gate (
    .clk     (clk),
    .enable  (own_rd),
    .scan_en (scan_en),
    .gclk    (sd_clk)
  );

  always_ff @(posedge sd_clk)
    sd_word <= merge(read_row(entry_word, own_idx), write_hits(own_idx, wr_en, wr_idx), wr_be, wr_word);

  assign own_nat = sd_word[64];

  // The port 0 select is taken from a flop, because own_out would otherwise
  // steer all 65 bits of port 0 across the bank late in its cycle. SD
  // therefore reaches port 0 one cycle after own_out is asserted.
  logic out_sd_q;

  always_ff @(posedge clk)
    out_sd_q <= own_out;

  // drive read ports, SD on port 0 for the owner
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      rd_data[i] = r3_word[i][63:0];
      rd_nat[i] = r3_word[i][64];
    end
    if (out_sd_q) begin
      rd_data[0] = sd_word[63:0];
      rd_nat[0] = sd_word[64];
    end
  end

  // access the spill store
  logic sram_sel;
  logic [63:0] sram_wdata;
  logic [1:0][63:0] macro_rdata;

  // The macro select is kept from the last access, because the read data
  // comes out one cycle later when sram_row may already have moved on.
  always_ff @(posedge clk) begin
    if (sram_ce)
      sram_sel <= sram_row[8];
  end

  assign sram_wdata = sram_refill ? refill_data : sd_word[63:0];

  grf_sram_256x64 u_sram0 (
    .clk   (clk),
    .ce    (sram_ce && !sram_row[8]),
    .we    (sram_we),
    .addr  (sram_row[7:0]),
    .wdata (sram_wdata),
    .rdata (macro_rdata[0])
  );

  grf_sram_256x64 u_sram1 (
    .clk   (clk),
    .ce    (sram_ce && sram_row[8]),
    .we    (sram_we),
    .addr  (sram_row[7:0]),
    .wdata (sram_wdata),
    .rdata (macro_rdata[1])
  );

  assign sram_rdata = macro_rdata[sram_sel];

  // tie off scan, the flow stitches the chains
  assign scan_out = '0;

endmodule
