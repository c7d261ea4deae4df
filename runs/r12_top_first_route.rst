Top: placement and clock tree on the final bank, first global route
==================================================================

Run 15 places the top of commit ``937451f`` (RTL of ``d1abcd0``) in the
build folder, on six threads, with the views of run 14's final bank
(runs record r10), builds its clock tree and routes it globally with the
new route stage (``flow/grf/route.tcl``).

.. list-table::
   :header-rows: 1

   * - Top, run 15
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Overflow
     - Cells
   * - Placement
     - -130.6
     - -66,705
     - -41.8
     - 6,178
     - 60,958
   * - Clock tree (325 hold cells)
     - -213.2
     - -238,362
     - +7.1
     - not run
     - 61,810
   * - Global route, 12 rounds, no repair
     - -598.5
     - -438,034
     - -60.8
     - 4,410
     - 61,810

Placement and the tree repeat run 12 within a picosecond: the worst paths
are still the result inputs into the stall register copies (runs records
r08 and r11), and the tree still delays the top's registers by ten
buffers to meet the banks' registers (mean arrival 662.4 ps at SS, bank
clock pins at 284 ps).

The global route leaves 3,274 of its 4,410 overflow on M6, where each bank
keeps only its reserved bands for the top. The stage repairs nothing
after the global route, so its 2,251 slew and capacitance misses stand,
and they set the worst path::

    group_stall[4]_reg/QN    ->  4 wire buffers             1269.3 ps
    _39483_  INVx11_ASAP7_75t_L   127 loads, 145.8 fF    90.3   1359.6 ps
    _39533_  NOR2x1_ASAP7_75t_L    12 loads, 399.5 ps slew  602.3  1961.9 ps
    ...      op_data[678]_reg/D                              2364.4 ps   slack -598.5 ps

The next step for this stage is the bank's pattern: repair slew,
capacitance and timing on the global route's parasitics, with margins,
and route globally again before the detailed route.

Run 15 then went on through three rounds of detailed routing
(``PNR_ROUTE_ROUNDS=2``, 65 minutes on six threads), fill, extraction and
GDS, on the committed RTL and the final bank's views and GDS:

.. list-table::
   :header-rows: 1

   * - Top, run 15
     - Result
   * - Detailed route, rounds 0 to 2
     - 67,918, then 29,956, then 27,835 violations; 0 antenna violations
   * - Final, SPEF read for each corner
     - SS setup -803.4 ps (TNS -523,021 ps), FF setup -266.1 ps, hold -75.4 ps at SS and -62.7 ps at FF
   * - Slew and capacitance misses
     - 3,289
   * - GDS (259 MB)
     - every via layer V1 to V8 matches the database; the four bank cells hold the bank's GDS shape for shape; the NaT SRAM and the bank's SRAM cells stay empty

The worst final path is the global route's: ``group_stall[4]_reg`` through
the unrepaired bypass enable into ``op_data``. The detailed route stage
ended with a Tcl error after it had saved its database, because its
script was edited while the run read it; the final stage used that
database. The committed script differs from the one run only in the
wording of its round cap and in how it writes the wire-length report.

The top's scan shift (``make scan-shift-grf``) on run 15's placement
passes through all nine chains, with the four banks' own placed netlists
(run 14)::

    scan-shift: 9 chains of 222 to 2081 flops, 16860 scan flops, clocks clk hclk
    scan-shift: chain 7 clk scan_in[7] -> scan_out[7]: 2081 flops, inverting, 2145 output bits and 32 flop snapshots match
    scan-shift: chain 8 hclk scan_in[8] -> scan_out[8]: 222 flops, non-inverting, 4004 output bits and 32 flop snapshots match
    SCAN SHIFT grf: PASS, 9 chains, 2610 s

Flat timing after both trees
----------------------------

``make flat-timing FLAT_STAGE=cts`` on run 15's tree and run 14's bank
tree, each with its placement estimates and propagated clocks::

    FLAT func slow setup_wns=-291.7 hold_wns=-19.4 setup_tns=-775961.9 hold_tns=-167.3 unit=ps stage=cts
    FLAT func fast setup_wns=-0.1 hold_wns=-67.9 setup_tns=-0.1 hold_tns=-62601.7 unit=ps stage=cts
    FLAT shift slow setup_wns=502.4 hold_wns=-19.4 setup_tns=0.0 hold_tns=-167.3 unit=ps stage=cts
    FLAT shift fast setup_wns=710.0 hold_wns=-67.9 setup_tns=0.0 hold_tns=-62665.1 unit=ps stage=cts

By class at SS in ``func``: the top's own paths -291.7 ps (``wb_valid[0]``
to ``group_stall[1]_reg``), top to bank -248.0 ps (``dbg_wr_en[2]_reg`` to
a clock gate's enable in ``u_bank2``), bank to top -95.3 ps (a bank's
``sram_sel_reg`` to ``dc_req_wdata[31]_reg``). At FF the top's write data
misses hold into the banks by 67.9 ps (``bank_wr_data[60]_reg`` to
``u_bank0/entry_word[1230]_reg``), and each bank misses hold by 30.1 ps
inside on a scan path (``r3_idx[118]_reg`` to ``entry_word[1165]_reg/SI``),
where the bank's own tree read +9.5 ps. Both are on the clock trees'
estimates, before the bank's route and ECO.

A trial through detailed route, fill and GDS
--------------------------------------------

The route, final and GDS stages were first run end to end in a scratch
folder on four threads. That trial is not a run of the design: its
netlist came from a top RTL under edit at the time (49,211 cells), which
was never committed, its placement script was changed while it ran, and
it took the bank's views from run 14's clock tree. Its figures show what
the stages do, not where the design stands::

    global route, 12 rounds     overflow 4,085 (M6 2,847, M2 441, M4 415, M7 319), SS WNS -619.8 ps
    detailed route, 3 rounds    77,115, then 36,472, then 32,528 violations; 0 antenna violations; no wire on M8
    final, SPEF per corner      SS WNS -644.3 ps, FF hold -58.6 ps, 2,445 slew and capacitance misses
    GDS                         every via layer V1 to V8 matches the database; the bank cell holds the bank GDS

Each detailed-route round took about 30 minutes, and the markers lie
mostly in the spine on M2 to M4 (end-of-line keep-out, shorts and
spacing), 21,182 of 26,776 reported, so more rounds at this density will
not clear them. The GDS is merged in two steps: the DEF is streamed with
the bank cell empty, and the bank's own GDS then fills it, because
streaming both at once doubles the shapes of via cells that share a name.

Not run at the top: repair on the global route, a routed ECO, sign-off,
DRC and LVS on the GDS, and IR drop.

Sign-off of run 15
------------------

``signoff run signoff/grf.toml -j 6 --record`` on run 15's final layout
(picture ``grf_final.png``), with run 14's bank views and GDS::

    FAIL  structure    constant outputs dc_req_addr[0..2]; unread inputs htrans[0], rse_cmd_addr[0..2]
    FAIL  crossings    369 crossings with no [[crossing]] entry (dbg_ack_reg, dbg_ack_rdata[*]_reg, dbg_ack_nat_reg to hclk)
    FAIL  equiv        8 of 1368 macro inputs differ from the synthesised netlist: u_bank0/scan_in[0] ...
    FAIL  electrical   slew/func/SS: 3262 pins over; worst _80996_/A 2.802 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.80339 ns, group_stall[4]_reg/QN to op_data[672]_reg/D; 2431 of 9548 endpoints miss
                       hold/func/SS: -0.075103 ns, rd_num[82] to bank_rd_idx[58]_reg/D; hold/func/FF: -0.062735 ns
    FAIL  lvs          1163 shorts
    FAIL  rtl          2 of 4093 registers' next states differ from the RTL: dc_rsp_ready, rse_cmd_ready
    FAIL  ir           drop/VDD: 5.8509 % (at most 2), 41 mV at u_rse.g_nat[0].u_nat.u_macro (363.619, 125.856)
    FAIL  clocks       port_skew/func/SS/clk: 0.075777 ns (at most 0.05555), 163 of 3300 port registers over
    FAIL  routing      4 of 41 items passed
    FAIL  drc          3 of 18 items passed: 1358 M4.S.2, 580 M4.AUX.3, 482 M4.S.1, 324 M5.S.2 and fewer of others
    FAIL  levels       the bank's report says FAIL
    SIGNOFF FAIL grf (not signed off): 17 passed

Lock, design, bench, coverage, mutants, gatesim, size, placement,
macros, grid, power (129.6 mW), corners, parasitics, SDC, constrained,
exceptions and goals pass.

Slack, electrical, routing, DRC and LVS follow from a route that was neither
repaired nor finished. The others are new work for the top:

* Structure, crossings and equiv are configuration items: the constant
  and unread ports need written reasons, the debug handshake's crossings
  need their entries (the handshake is synchronised and its data held
  stable, as the plan states), and the banks' scan inputs need listing as
  inserted by scan stitching.
* The ``rtl`` check finds the next states of ``dc_rsp_ready`` and
  ``rse_cmd_ready`` different from the RTL. It is not yet diagnosed; the
  gate-level bench passes.
* IR drop peaks at the east NaT SRAM, at the die's edge, so the grid
  there needs more straps or feed points.
* Port skew: 163 port registers arrive more than 55.6 ps from the mean,
  up to 75.8 ps.
