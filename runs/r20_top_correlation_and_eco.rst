Top: estimates against sign-off, the routed ECO, byte-group copies
==================================================================

Run 32 missed setup by 328 ps at SS after routing, where its placement had
read -39 ps. This record covers the stage-by-stage correlation of run 32,
the routed ECO stage tried on run 32's database, a placement trial with the
debug slave fenced and the M7 straps on the track grid (run 33), and the
top rebuilt with the operand's byte-group copies on a new machine (run 34).

Where run 32 lost its slack
---------------------------

``scripts/stage_correlation.tcl`` timed the 200 worst routed endpoints of
run 32 on its placed, clock tree, global route and final databases. All 200
end at ``op_data`` registers: 131 start at ``wb_num``, 53 at an operand's
``half_num`` copy and 16 at ``wb_be``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst (ps)
     - Mean of the 200 (ps)
   * - placement
     - -23.4
     - -3.2
   * - clock tree
     - -102.6
     - -72.6
   * - global route
     - -168.2
     - -138.5
   * - final, extracted
     - -327.7
     - -200.9

From placement to the tree the mean lost 69.4 ps, 56.6 ps of it in the
clock (the top's tree is 656 ps deep and OCV takes 5% of each side). From
the tree to global route it lost 65.8 ps (clock 22.9, cells 32.4, wires
49.3, with repair gaining some back). From global route to the extracted
wires it lost 62.4 ps on the mean and 174.9 ps on the worst path, of which
29.4 ps is in cells and 47.7 ps in wires. About 4.5 ps of that step is
repair that did not run; the rest is the estimates' error.

On a dozen of these nets, placement's estimate read 0.665 of the extracted
capacitance and global route's 0.826. The routed nets ran 1.20 times their
Steiner length, at 0.217 fF/um and 40.7 ohm/um with vias, where the kit's
``set_wire_rc`` gives 0.173 fF/um and 32.3 ohm/um. Global route overstated
the M2 length by 13%. Fitted layer by layer on the extracted nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - C (fF/um)
     - R with vias (ohm/um)
     - Kit's table C, R
   * - M2
     - 0.212
     - 68
     - 0.185, 46
   * - M3
     - 0.168
     - 44
     - 0.154, 36
   * - M4
     - 0.245
     - 27
     - 0.189, 20
   * - M5
     - 0.214
     - 24
     - 0.172, 19
   * - M6
     - 0.230
     - 13
     - 0.176, 12

The top's stages now read these figures (``top_wire_rc`` in the top's
settings): the fitted table for M2 to M6 and, for placement, 0.260 fF and
49 ohm for each micron of Steiner length. M7 keeps the kit's figures, since
too few of these nets used it for a fit. The bank keeps the kit's figures,
because it is signed off and is not rebuilt. The script's CSV tables were
written on the machine that ran it and were not kept.

The routed ECO on run 32
------------------------

``make eco-grf`` on run 32's routed database read -327.7 ps and
-261,587 ps of TNS at SS on the extracted wires, with 259 slew and
capacitance misses. Repair changed 2,836 cells, left 6,178 nets to route
again and raised the SLVT share to 16.9%; its own estimate after repair was
-184.3 ps. The incremental global route rerouted 1,460 nets in about
20 minutes, and the detailed route of the touched nets converged::

    eco: detailed route round 15, 0 violations, 4,213 s

The trial on run 27's database had begun its detailed route with 63,979
violations (runs record r18); this one kept every untouched wire and
began from the repaired nets alone. The final stage now takes ``5_eco.odb``
(commit ``f7e18e6``). The final database of this trial was not extracted or
signed off: the machine was replaced before it ran, and its build folder
with it.

Placement with a fenced debug slave (run 33)
--------------------------------------------

Run 33 placed run 32's netlist with three changes: the ``hclk`` registers
and the logic between them and the ``h`` ports held in a fence at the
east end of the spine during global placement, the M7 pairs on the track
grid, and the router's bank write registers placed half way between their
D drivers and their loads rather than on their drivers. Its placement read
-62.6 ps at SS against run 32's -39.0 ps, with 78.6% of the logic in L and
7.6% in SLVT. The machine was replaced before the run went on, and the
changes were written again for run 34.

Trial on the placed bank's views
--------------------------------

Before the bank's rebuild ended, the top's floorplan and placement of run 34
were tried on views written from the bank's ``3_place`` database (four
threads, outside make, not kept). The floorplan's first M7 pairs came out
0.272 um left of their place, since pdngen's offset gives the first strap's
centre and not its edge; the flow now asks for the centre, and the check
finds every pair's left edge half way between tracks. The fence held 226
``hclk`` registers and 708 cells, 147.4 um2 in 24% of its box, and none was
placed outside it.

On the correlated estimates, design repair found 5,405 slew and 324
capacitance misses and inserted 15,206 buffers (+6.1% of area) in 38
minutes. Before setup repair the worst path read -858.6 ps (into
``u_router.held_copy[1]_reg``), and after the first round -352.2 ps, ending
at ``op_data[508]_reg`` with 2,391 endpoints failing::

    repair: SL share 4.9% of cells, worst setup -352.2 ps, 3529 s

That trial was stopped in the second round to free the cores for the bank.
A second trial on the same views, on six threads, ran placement through its
two repair rounds and on into the clock tree::

    3_place SS  setup WNS  -308.5 ps  TNS -407159.0 ps  hold WNS   -73.4 ps
    3_place FF  setup WNS   -56.5 ps  TNS   -2157.6 ps  hold WNS  -155.7 ps
    3_place flavour SL 8.7%
    cts: SS with the tree: setup WNS -410.6 ps, TNS -672968.8 ps, hold WNS -22.2 ps
    4_cts SS  setup WNS  -393.6 ps  TNS -661497.2 ps  hold WNS    27.0 ps
    4_cts FF  setup WNS  -100.7 ps  TNS  -18917.7 ps  hold WNS    -5.5 ps

Its worst placed path runs from ``wb_num[36]`` (in at 602 ps, after the
500 ps input delay) through the router's result count and hold flag
(``u_router.u_held.u_gate``, at 1,079 ps), then 243 ps through an AND2 and
four long-wire buffers to
``u_router.held_copy[1]_reg``, which placement put beside the byte-1
selects that it drives, ending at 153 ps of slew and 67.5 ps of setup.
The next fix is to place the ten ``held_copy`` registers beside their
driver, as run 31 did for the bank write registers, since their outputs
have the rest of the cycle. Run 34's picture of this trial is
``grf_place_run34_trial.png``; its views were the placed bank's, so its
boundary paths are not those of the routed bank.
Read on the kit's estimates, run 32's placement had shown -39.0 ps on
the paths that its sign-off read at -327.7 ps; placement now reads about
what sign-off read.

The trial's route stage repaired on the placement estimates (4,365 cells,
-405.4 ps at SS) and then ran its first global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              847023        550869           65.04%             7 /  0 / 29501
    M4              809019        541328           66.91%             9 /  0 / 34009
    M6              679860        363878           53.52%             9 /  0 / 36266
    M7             1100995        304707           27.68%             1 /  5 / 7139
    Total          5284324       2681151           50.74%            28 / 18 / 109359

The overflow is on the horizontal layers of the spine, where run 32 had
ended its global route with 6,348 overflowed edges. The spine now holds
the operands' byte-group copies, the 15,206 buffers of design repair on
the correlated estimates, 532 more from setup repair, 2,961 hold cells
after the tree and 4,365 from the route stage's repair, in the same 65 um
high rows. The estimates are no longer optimistic, but the cells that
repair adds on them do not fit the spine's tracks; the next run must take
cells out of the spine (the copies' registers placed by data flow, a
taller spine, or fewer long horizontal wires) before it goes on to
detailed routing. The trial was stopped here, when the time for this build
ran out, and was not routed.

What was not run
----------------

Run 34 did not build the top on the routed bank's views, so no routed
layout, sign-off, flat timing, port-clock report, hand-off views or scan
shift of the current top RTL exists. The equivalence and ``rtl`` checks of
the byte-group copies were not run, since they need a final netlist.
