Top: placement target met, bank pins' slew, bank write registers
================================================================

Run 29's placement read -139.8 ps in ``make place-timing`` and -85.5 ps in
flat timing, in the top's own input paths. This record covers three
placements of the top on run 25's bank (runs 30 to 32), the studies between
them, and run 32 from its placement on. Runs 30 and 31 ran changes that
commit ``ae264f5`` holds together with run 32's; run 30 had the first
alone, run 31 the first two.

Bank clocks at placement (run 30)
---------------------------------

Run 29 ran the banks' clock pins early by 393.7 ps, on both edges of every
check, until the tree (runs record r18). Read against flat timing, that
overshot the paths into the banks by about 160 ps and moved the paths out
of the banks by as much, and the fast corner read false setup misses.

The flow now sets a ``-min`` latency of -234 ps on the banks' clock pins.
That moves only the capture edge of setup checks into the banks (and the
launch edge of hold checks out of them, which placement does not repair).
234 ps is the largest gap between the top's reading and flat timing
measured on run 29's placement (``bank_wr_idx[34]_reg`` into ``u_bank3``:
+342.9 ps in the top without latency, +109.2 ps flat). Tried on run 29's
placed database in one session:

.. list-table::
   :header-rows: 1

   * - Bank clock pins (min)
     - Worst into the banks
     - Worst out of the banks
   * - no latency
     - +253.9 ps
     - -0.4 ps
   * - -234 ps
     - +19.9 ps
     - -0.4 ps
   * - -300 ps
     - -46.1 ps
     - -0.4 ps
   * - -351 ps
     - -97.1 ps
     - -0.4 ps

Run 30 placed the top with this alone. Its flow report read -77.2 ps at
SS and -4.5 ps at FF (run 29: -109.8 and -118.5 ps); ``make place-timing``
read -78.8 ps (run 29: -139.8 ps). The hold figure of the placement
report (-275.8 ps at FF) is this latency on the launch of the paths out of
the banks, and no repair acts on it before the tree. Flat timing of run
30's placement read -77.2 ps in the top's own paths (``wb_num[0]`` to
``bank_wr_data[59]_reg``), +16.9 ps into the banks and +40.8 ps out of
them. The latency had not caused the input paths' miss.

Bank pins' slew (run 31)
------------------------

The worst path of run 30's ``place-timing`` went from ``refill_data[0]_reg``
through one inverter to all four banks' ``refill_data[0]``, a net of
77.6 fF over 290 um, and reached the bank pins at 1,191 ps of slew.
``write_timing_model`` gives the views' pins no transition limit, so
neither design repair nor the top's sign-off, which times the banks by
their views, sees such a pin. With a 320 ps limit on the whole design,
255 bank pins of run 30's placement were over it (202 ``refill_data``, 24
``scan_in``, 15 ``rd_en``, 9 ``rd_idx`` and 5 others).

The bank's views now carry the kit's limit, the smallest ``max_transition``
that the cell libraries give a pin (320 ps at SS, FF and TT; the SIMPLE
libraries' ``default_max_transition`` is 4,000 ps, their pins' 320 ps), as
``default_max_transition``. The abstract stage stops if it finds no limit
or the view is not written in ps; it was seen to stop on a view in ns.
Run 31 placed the top on these views: -74.5 ps at SS, +3.4 ps at FF, and
flat timing read -74.5 ps in the top's own paths, +25.5 ps into the banks
and +40.8 ps out of them.

The top's input paths
---------------------

On run 31's placement, the endpoints under 0 ps in the top's own reading
were mostly the result inputs': ``wb_num`` to ``op_data`` (715 endpoints,
worst -60.8 ps), to ``router_wr_data`` (232, -60.0 ps) and to
``bank_wr_data`` (227, -74.5 ps). On the worst, ``wb_num[0]`` arrives at
566 ps at the input buffer on the spine's edge, goes through the router's
bank decode and pick (to 815 ps), the pick's broadcast along the spine (to
907 ps) and the data select (to 1,025 ps), and then drives 29.7 fF to
``bank_wr_data[59]_reg``, which sat beside the bank pin about 120 um
away: 71 ps of wire, and 240 ps of slew at D, which costs 62 ps of setup.
The register's other side has slack: the bank's write inputs leave the
top 30% of the period (333 ps) from the clock edge to the pin, and flat
timing read +16.9 ps or more into the banks.

Three changes were tried on run 31's placed database, each with one
round of setup repair, in sessions of four threads outside make (not
kept):

.. list-table::
   :header-rows: 1

   * - Trial on run 31's placement (SS, flow SDC)
     - Worst setup
   * - as placed
     - -74.5 ps
   * - a third round of setup repair
     - -70.5 ps
   * - ``repair_design -max_wire_length 60``, then a round
     - -59.7 ps
   * - the router's bank write registers moved onto the cells that
       drive their D, legalized, design repair, then a round
     - -48.5 ps

Timing-driven global placement was also tried, in a worktree of its own
on run 30's floorplan. It kept the resizer's buffers on the scan input
into the first bank, which stopped the flow's stitching (``scan_in[0]
reaches 0 bank scan pins``). With ``-keep_resize_below_overflow 0`` it
left 256 endpoints unconstrained. Global placement took 811 and 1,722
seconds, against 35 without timing.

The flow now moves the router's 632 bank write registers (data, byte
enables, index, NaT and enable of two ports in four banks) onto the cells
that drive their D, right after global placement and before the scan
stitch, and stops if it moves another number.

Run 32: placement
-----------------

Run 32 is commit ``ae264f5``, on run 25's bank with the views' new limit,
eight threads.

.. list-table::
   :header-rows: 1

   * - Top placement
     - Run 29
     - Run 30
     - Run 31
     - Run 32
   * - Flow SDC, SS setup WNS
     - -109.8 ps
     - -77.2 ps
     - -74.5 ps
     - -39.0 ps
   * - Flow SDC, SS setup TNS
     - -51,948 ps
     - -56,231 ps
     - -56,577 ps
     - -2,891 ps
   * - Flow SDC, FF setup WNS
     - -118.5 ps
     - -4.5 ps
     - +3.4 ps
     - +12.7 ps
   * - ``make place-timing`` (func SDC, SS)
     - -139.8 ps
     - -78.8 ps
     - not run
     - -39.0 ps
   * - Flat timing, top's own paths
     - -85.5 ps
     - -77.2 ps
     - -74.5 ps
     - -39.0 ps
   * - Flat timing, into the banks
     - +109.2 ps
     - +16.9 ps
     - +25.5 ps
     - +57.1 ps
   * - Flat timing, out of the banks
     - +40.8 ps
     - +40.8 ps
     - +40.8 ps
     - +40.8 ps
   * - Placement overflow (congestion report)
     - 6,298
     - 6,259
     - not read
     - 4,461

``make place-timing`` read::

    place_timing: grf_bank func SS setup WNS 0.3 ps, TNS 0.0 ps, target -56 ps met
    place_timing: grf func SS setup WNS -39.0 ps, TNS -3430.2 ps, target -56 ps met

and flat timing of run 32's placement with the bank's placed database
(``make flat-timing FLAT_STAGE=place``)::

    class                   setup_ps   hold_ps  worst setup path
    inside u_bank0              98.6      60.0  u_bank0/r2_idx[84]_reg/QN -> u_bank0/rd_data[308]_reg/D
    bank to top                 40.8     197.1  u_bank2/sram_sel_reg/QN -> dc_req_wdata[29]_reg/D
    top to bank                 57.1     123.0  bank_wr_idx[14]_reg/QN -> u_bank1/sd_word[44]_reg/D
    top only                   -39.0      47.3  rse_cmd_valid -> sram_ce[0]_reg/D
    FLAT func slow setup_wns=-39.0 hold_wns=47.3 setup_tns=-2890.6 hold_tns=0.0 unit=ps stage=place parasitics=spef unannotated=0 clocks=ideal
    FLAT func fast setup_wns=172.4 hold_wns=9.2 setup_tns=0.0 hold_tns=0.0 unit=ps stage=place parasitics=spef unannotated=0 clocks=ideal

Both levels and the flat reading now meet the -56 ps placement target at
SS with scan flops, clock gates, OCV and uncertainty. The flat script
itself reports FAIL, since it holds every stage to 0 ps. The worst path
is now the RSE command's valid into the SRAM enable (``rse_cmd_valid`` to
``sram_ce[0]_reg``), with the result inputs close behind (``wb_num[0]``
-28.9 ps). The placement has 62,067 cells and 8,312.5 um2 of cells, 8.9%
SLVT.

.. figure:: grf_place_run32.png

   Run 32 after placement.

Scan shift through run 29's final netlists
------------------------------------------

``make scan-shift-grf SCAN_STAGE=6_final`` on a copy of run 29's build
folder (with run 25's bank) passed: nine chains, 4,226 shift cycles, every
output bit and flop snapshot matching, in 2,028 s.

Run 32: clock tree and global route
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Top, SS, flow SDC
     - Run 29
     - Run 32
   * - Placement WNS / TNS
     - -109.8 / -51,948 ps
     - -39.0 / -2,891 ps
   * - Clock tree WNS / TNS
     - -165.8 / -186,898 ps
     - -119.0 / -128,175 ps
   * - Global route WNS / TNS
     - -211.1 / -274,724 ps
     - -167.9 / -189,610 ps
   * - Global route hold at FF
     - +9.0 ps
     - +8.4 ps
   * - Global-route overflow
     - 8,117
     - 6,348
   * - Cells at global route, SLVT share
     - not kept
     - 66,977, 13.4%

The tree puts the top's ungated registers at 632.7 to 688.2 ps at SS
(ten delay buffers at the root, so that they meet the banks' registers
behind their clock pins at about 277 ps) and the banks' clock pins at
275.6 to 277.7 ps. The worst paths after the tree are the result inputs
into the router's picks again (``wb_num[0]`` to ``router_wr_data[204]_reg``,
-119.0 ps). The input budget counts from the registers' mean arrival, so
each input path now carries the 5% derate of a 656 ps tree late on its
launch and early on its capture, with no reconvergence credit for the
root they share (0.0 ps in the report): about 60 ps that ideal clocks did
not show. At global route the same inputs read -167.9 ps, where a
net of the picks' broadcast along the spine (``load_slew2034``, 34.8 fF)
takes 144 ps.

Run 32: detailed route and final stage
--------------------------------------

The detailed route ran sixteen rounds on ten threads in 70 minutes and
left 7 violations (run 29: 30)::

    run 32  51786 19929 18567 2970 1104 591 362 297 243 218 141 115 11 7 7 7
    run 29  51306 18745 17917 2393  742 379 205 136 124  95  88  84 84 30 30 30

Two are shorts, on M2 at (249.4, 92.8) um and on M3 at (184.6, 118.5) um
in the spine; five are M7 spacing over ``u_bank3`` (x = 266.1 um) and
``u_bank2`` (x = 125.7 um). The south mouth, where run 29 left seventeen,
has none.

.. list-table::
   :header-rows: 1

   * - Final stage, flow SDC
     - Run 29
     - Run 32
   * - SS setup WNS / TNS
     - -313.7 / -340,722 ps
     - -327.7 / -261,587 ps
   * - FF setup WNS
     - +1.8 ps
     - +49.8 ps
   * - FF hold WNS
     - -1.5 ps
     - +5.6 ps
   * - Slew and capacitance misses
     - 282
     - 259
   * - Router violations
     - 30
     - 7

The worst path is again the operand stage's select broadcast
(``half_num[8]_reg`` of operand 10 to ``op_data[676]_reg``): seven
long-wire buffers of 100 to 157 ps each, then an AO21x2 into 37.5 fF with
238 ps of slew, which costs the next gate 232 ps. At global route these
paths were not the worst; the flow repairs nothing after its second
global route, so the detailed route's wires go unrepaired.

.. figure:: grf_final_run32.png

   Run 32's final layout.

Run 32: GDS and sign-off
------------------------

The GDS (255 MB) holds every via of the database. ``signoff run
signoff/grf.toml -j 10 --record`` on run 32 (23 minutes) read::

    FAIL  drc          3 of 4 items passed
            fail rule/M7.S.1: 2 of 'Min. horizontal spacing between M7 : 32nm' at (266.11, 6.26) in grf, (266.08, 6.26) in grf; stock blocks have none
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 253 pins over; worst _51290_/A2 0.4972 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed
            fail setup/func/SS: -0.32772 ns (at least 0), g_operand[10].u_operand.half_num[8]_reg/QN to op_data[676]_reg/D; 2081 of 9548 endpoints miss
            fail setup/func/TT: -0.075839 ns (at least 0), g_operand[4].u_operand.half_num[8]_reg/QN to op_data[290]_reg/D; 302 of 9548 endpoints miss
    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to _36278_, g_operand[5].u_operand.g_group[5].pair_value[4] to net5969
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 66.234 ps (at most 60), u_debug_ahb.phase_be[1]_reg/CLK; 3 of 4102 pins over
    OPEN  routing      4 of 8 items passed
    SIGNOFF FAIL grf (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against run 29: hold passes at every corner with +5.6 ps (run 29:
+0.5 ps), LVS traces 2 shorts (3), the router's markers fall from 30 to
7, and 3 ``hclk`` clock pins are over the limit (6). Setup misses by
328 ps at SS (314 ps) and 76 ps at TT (80 ps) with 2,081 endpoints
missing at SS (2,188). None of the 253 slews over the limit at SS is a
bank pin, which the top's sign-off now judges through the views' limit.
The deck fails on one of the router's M7 markers, ``op_data[43]`` between
the straps over ``u_bank3``, which falls in one of its sampled windows;
the row ``grf:drc`` is added, and the other rows now cite run 32.

On run 29's database, the leaf buffer of ``u_debug_ahb.phase_be[1]_reg``
drove 21 clock pins spread over 93 um (x = 268 to 362 um), although the
tree was built with a 40 um cluster diameter; that is where the ``hclk``
slew comes from. Run 32's leaf was not read.

Flat timing of run 32's routed netlists
---------------------------------------

``make flat-timing FLAT_STAGE=route`` on the sign-off netlists and SPEFs
of runs 25 and 32::

    class                   setup_ps   hold_ps  worst setup path
    inside u_bank0              19.1      38.1  u_bank0/r2_idx[88]_reg/QN -> u_bank0/rd_data[366]_reg/D
    bank to top               -103.3      80.9  u_bank0/sram_sel_reg/QN -> dc_req_wdata[5]_reg/D
    top to bank               -124.6     121.1  router_wr_be[59]_reg/QN -> u_bank3/g_entry[4].g_byte[3].u_gate.u_icg/ENA
    top only                  -327.7      14.2  g_operand[10].u_operand.half_num[8]_reg/QN -> op_data[676]_reg/D
    FLAT func slow setup_wns=-327.7 hold_wns=14.2 setup_tns=-270784.7 hold_tns=0.0 unit=ps stage=route parasitics=spef unannotated=0 clocks=propagated
    FLAT func fast setup_wns=46.4 hold_wns=5.3 setup_tns=0.0 hold_tns=0.0 unit=ps stage=route parasitics=spef unannotated=0 clocks=propagated
    FLAT shift slow setup_wns=466.3 hold_wns=23.5 setup_tns=0.0 hold_tns=0.0 unit=ps stage=route parasitics=spef unannotated=0 clocks=propagated
    FLAT shift fast setup_wns=709.5 hold_wns=5.6 setup_tns=0.0 hold_tns=0.0 unit=ps stage=route parasitics=spef unannotated=0 clocks=propagated

Against run 29, FF setup now passes (+46.4 ps, was -10.6 ps), the paths
out of the banks improve (-103.3 ps, was -145.2 ps) and hold passes
everywhere (+5.3 ps at FF). The paths into the banks read worse
(-124.6 ps, was -72.5 ps): the moved byte-enable registers now drive
the banks' entry clock gates from the selects' side of the spine, a
trade that placement's estimates showed with slack (+57.1 ps) and the
routed wires do not.
