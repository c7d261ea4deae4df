Bank halves and the first routing
=================================

Run 6 placed the bank at a target density of 0.50 and met the placement
target, but after the clock tree (1,174 tree cells and 798 hold buffers)
the global route still overflowed::

    Total          1529331       1116176           72.98%             9 /  7 / 1562

The 888 congestion markers lay in the middle of the south half (x from 50
to 90 um, y from 10 to 40 um), in both directions, one or two tracks over
in each cell. That is where the index pins enter and where the read
decoders sat: the 416 decoded selects of the twelve read ports and SD left
the middle for both sides, together with the write-through compares.

Run 7 (commit ``416c5f3``) gives each half of the bank its own copy of the
R2 and R3 indices, so that the decoders and compares of a half sit in that
half and only the 65 index bits cross the middle. Half 0 holds bits 31 to 0
and NaT, half 1 bits 63 to 32, as the pins lie. The copies cost 130 flops
and a second set of decoders.

.. list-table::
   :header-rows: 1

   * - Bank, placement
     - Run 6 (``4d54897``)
     - Run 7 (``416c5f3``)
   * - Synthesized cells
     - 29,173
     - 31,409
   * - Core (um)
     - 155.52 x 77.76
     - 159.84 x 79.92
   * - Placed cells
     - 40,132
     - 40,645
   * - SS setup WNS (ps)
     - -44.9
     - -0.7
   * - SS TNS (ps)
     - -4,058
     - -1.7
   * - FF hold WNS (ps)
     - +11.5
     - +10.6
   * - SLVT share
     - 3.7%
     - 1.8%
   * - Global-route usage, M2 to M6
     - 66.0%
     - 54.0%
   * - Global-route overflow at placement
     - 3,085
     - 1,164

The figures come from ``build/grf_bank/reports/3_place_summary.rpt`` and
``3_place_congestion.rpt`` of each run, on 8 threads.

Clock tree and global route
---------------------------

The clock stage of run 7 builds the tree with the SRAMs' clock pins taken
off and hung on a branch of the register tree, then balances the gated
branches with delay buffers. It ends at SS -0.3 ps (TNS -0.3 ps), FF hold
+6.0 ps, with 43,361 cells at 59.1% (``4_cts_summary.rpt``).

The first global route after the tree, with 30 rounds of congestion
repair, had no overflow (58.2% of the resources) but read SS -309.9 ps on
its parasitics: a few weak gates in the write-through merge now drove
detoured nets of about 40 fF, with 500 ps slews. Repair of slew,
capacitance, setup and hold on the global route's parasitics added 762
cells and reached -54.7 ps. The incremental global route after that repair
stopped with GRT-0229 (an edge usage of 65535), so the stage now legalizes
the repaired cells and routes the whole bank again. That second global
route also has no overflow, but reads SS -453.4 ps (TNS -14,919 ps) and FF
hold -7.2 ps, again on a few detoured nets behind x1 gates::

    5_route_global SS  setup WNS  -453.4 ps  TNS  -14918.9 ps  hold WNS    -0.7 ps
    5_route_global FF  setup WNS  -117.3 ps  TNS    -117.3 ps  hold WNS    -7.2 ps

These few paths are left to an ECO on the routed database.

A trial with larger global-route adjustments (M2 0.50, M3 0.40, M4 to M6
0.20 instead of 0.25), to keep pin-access tracks free, ended the global
route with 4,685 overflow, and the stage stopped as it should.

Detailed routing
----------------

The router's markers after each round of run 7, on 8 threads::

    56117 32940 35416 14070 9540 7643 6501 5694 4893 4279 2999 2628 2295

The run was a scratch copy of the route stage started with a two-hour time
limit, which stopped it during the thirteenth round (2,233 markers at 70%
of that round), so no routed database of run 7 exists. About 12% of the
markers went per round at the end, so the router was converging, slowly.

After five rounds, 7,643 markers lay mostly between y = 20 and 34 um
(1,935 between 26 and 28 um), where the cells are densest and the second
reserved M6 band removes M6. Most were end-of-line keep-out (3,500),
shorts (1,897) and end-of-line spacing (860) on M2 to M4.
