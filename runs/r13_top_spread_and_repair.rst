Top: spread spine, NaT SRAM grid and repair before the global route
===================================================================

Run 16 takes the top of commit ``c633407`` (RTL of ``fae5185``, frozen)
through placement, clock tree and global route in the build folder on eight
threads, with the views of run 14's final bank. It changes three things
that run 15's reports asked for.

Cause and fix
-------------

Run 15's detailed router left 27,835 violations, and 26,300 of those
markers lay in the spine between y = 91 and 121 um, on M2 to M4, around
x = 140 to 200 um. The placement picture shows why: at a target density of
0.65 the placer packed the spine's 8,030 um2 of cells into the south half
of its 22,000 um2 of rows. At 0.42 the cells spread over about nine tenths
of the rows (picture ``grf_place.png``).

Run 15's sign-off read 41 mV of drop at the east NaT SRAM. Its current
file shows the path: from the last M9 strap at x = 352 um along M8 to an
M7 strap at 359.6 um, then over M6 into the single M5 strap that crosses
the 5.5 um wide SRAM, through one M5-M6 via that carried 3.7 mA. The SRAMs
now get their own grid of M5 stripes at 1.08 um and M6 stripes at 2.16 um,
joined to an M7 pair that the floorplan centres on their column, and M9
runs at 10.8 um so that the east end lies under a strap. The floorplan
then holds 51 M5-M6 and 11 M6-M7 vias east of x = 358 um, against 4 and 4.

Repair on the global route's own parasitics, as the bank does it, did not
finish: with 4,260 overflowed edges, the incremental router searched the
congestion after every buffer that ``repair_design`` made, and the first
pass had not ended after 37 minutes. The stage now repairs on placement
estimates with margins of 30% on slew and capacitance and 30 ps on setup
and hold, then routes globally once.

.. list-table::
   :header-rows: 1

   * - Top
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Overflow
     - Cells
   * - Run 15, placement (density 0.65)
     - -130.6
     - -66,705
     - -41.8
     - 6,178
     - 60,958
   * - Run 16, placement (density 0.42)
     - -142.7
     - -56,709
     - -42.4
     - 5,648
     - 61,401
   * - Run 16, clock tree (326 hold cells)
     - -224.5
     - -204,890
     - +7.9
     - not run
     - 62,208
   * - Run 16, repair on placement estimates
     - -206.3
     - -210,900
     - +29.5
     - not run
     - 65,855
   * - Run 16, global route, 12 rounds
     - -457.0
     - -341,641
     - -28.2
     - 5,969
     - 65,855

The global route leaves 547 slew and capacitance misses, against 1,961
before repair in the first try of this run and 2,251 in run 15. Its worst
path ends in such a miss: an ``OA21x2`` drives 51 fF into
``bank_wr_data[390]_reg/D`` with 743 ps of slew. Overflow rose with the
3,647 repair cells, and 4,748 of the 5,969 lie on M6 over the banks.

Hold at the global route reads -30.2 ps at SS, where the tree read +10.7 ps,
because the two halves of the tree drift apart once their wires are
routed. In run 15's global route a scan path between neighbouring flops of
one operand slice launched from a leaf at 355 ps and captured at 472 ps at
FF.

Detailed route, final and GDS
-----------------------------

Eight rounds of the detailed router (``PNR_ROUTE_ROUNDS=7``, 60 minutes on
eight threads) went from 67,760 markers through 24,834, 21,523, 3,996,
1,686, 858 and 537 to 401. Run 15 stopped after the third round at
27,835, and the counts here show that the rounds after the third do most
of the work. The first round's count did not change with the spread
placement (67,918 in run 15), so it was not the crowding of the spine
that set it.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 15
     - Run 16
   * - Router violations
     - 27,835 after 3 rounds
     - 401 after 8 rounds
   * - SS setup WNS / TNS (final, SPEF per corner)
     - -803.4 ps / -523,021 ps
     - -543.2 ps / -428,990 ps
   * - Hold WNS at SS / FF
     - -75.4 / -62.7 ps
     - -35.9 / -32.6 ps
   * - Slew and capacitance misses
     - 3,289
     - 1,057
   * - GDS
     - every via layer matches
     - every via layer matches (264 MB)

Sign-off of run 16
------------------

``signoff run signoff/grf.toml -j 8 --record`` on run 16's final layout
(picture ``grf_final.png``), with run 14's bank views and GDS::

    OPEN  electrical   slew/func/SS: 1044 pins over; worst _80996_/A 2.448 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.54322 ns, g_operand[5].u_operand.half_num[8]_reg/QN to op_data[353]_reg/D; 2333 of 9548 endpoints miss
                       output_setup/func/SS: -0.096463 ns, op_data[178]_reg/QN to op_data[178]
                       hold/func/SS: -0.03447 ns, wb_be[36] to u_router.last_be[36]_reg/D; hold/func/FF: -0.032602 ns
    OPEN  ir           drop/VDD: 2.7134 % (at most 2), 19 mV at u_rse.g_nat[0].u_nat.u_macro (363.619, 125.856)
                       drop/VSS: 2.4514 % (at most 2), 17.2 mV at u_bank1 (272.688, 193.516)
    OPEN  lvs          39 shorts: VDD to VSS to net6941 to op_data[118], _00503_ to wb_be[0], ...
    OPEN  clocks       port_skew/func/SS/clk: 0.076564 ns (at most 0.05555); 32 of 3300 port registers over
                       slew/func/TT: 60.779 ps (at most 60), dbg_req_wdata[6]_reg/CLK; 5 of 4102 pins over
    OPEN  routing      4 of 29 items passed, 414 markers
    OPEN  drc          6 M4.AUX.3, 4 M4.S.1, 4 M4.S.2, 1 V4.S.1-2-3 on 178 of 888 windows
    OPEN  levels       the bank's report (run 14) says FAIL
    SIGNOFF OPEN grf (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels

Structure, crossings, equiv and rtl now pass with the new entries in the
configuration. Power reads 130.5 mW.

* Slack: the worst setup path runs from an operand slice's register
  (``half_num[8]_reg``) to ``op_data[353]_reg``, and 547 slews were left
  unrepaired at the global route. The next route stage should repair on the global
  route's parasitics without the incremental router: a trial of
  ``repair_design`` on a fresh global route of two rounds, outside
  incremental mode, took 247 s and cut the misses from 79 to 24. That
  route of two rounds also read -255 ps of setup against -457 ps after
  twelve, since each extra round of congestion repair lengthens wires.
* Electrical: the worst pins hang on one TIELOx1 that drives
  ``dc_req_addr[2:0]`` and the router's pick buffers across the die at
  2.4 ns of slew. The flow needs a tie fan-out repair after placement.
* IR: the NaT SRAM's drop fell from 41 to 19 mV. The current now crowds
  into the M6-M7 via under the nearest M8 strap (3.2 mA). VSS peaks at
  ``u_bank1``, 17.2 mV, on the path from M9 down to the bank's M6 pins.
* Clocks: port skew fell from 163 to 32 registers over, and its worst
  stayed near run 15's (76.6 ps against 75.8 ps). The two halves of the top's tree drift apart once
  the clock is routed.
* Routing, DRC and LVS: the 401 router violations left; more rounds or a
  routed ECO stage should clear most of them.

Not run on run 16: the scan shift at the top, flat timing across the
hierarchy on the final netlists, and the top on run 17's bank views.

Trial: a free site beside every cell
------------------------------------

The bank leaves a free site on each side of every cell, because its
router's markers once gathered where pin access on M2 and M3 was densest.
A trial on four threads in a scratch folder placed run 16's floorplan with
the same padding at the top and took it through one round of the detailed
router. It was not landed:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 16
     - Trial, padding of one site
   * - Placement, SS setup WNS
     - -142.7 ps
     - -192.5 ps
   * - Clock tree, SS setup WNS
     - -224.5 ps
     - -274.6 ps
   * - Global route: overflow, SS setup WNS, FF hold WNS
     - 5,969, -457.0 ps, -28.2 ps
     - 6,182, -810.5 ps, -91.0 ps
   * - First detailed-route round
     - 67,760 violations
     - 62,575 violations

The padding took 8% off the first round's markers and cost 50 ps of setup
after placement, so most of the top's markers have another cause than pin
access between neighbouring cells.

Tie cells
---------

The placement stage now gives each load of a constant its own tie cell
(``repair_tie_fanout`` after global placement). Run on run 16's floorplan
in a scratch folder on four threads, it inserted 35 TIELOx1 cells and the
placement's timing came out as run 16's: -142.7 ps at SS, FF hold
-42.4 ps, 61,435 cells. The route and sign-off have not yet run with it.
