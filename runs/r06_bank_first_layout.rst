First layout of the bank
========================

To see every remaining miss of the bank, its route stage was run once more
from run 7's clock-tree database with the router stopped after ten rounds
(``-droute_end_iter 9``, 14 threads, a scratch copy of the route stage of
commit ``039bfb1``), the finish stage and the GDS were built from that
database, and the sign-off command ran its layout, timing and electrical
groups on it. The committed route stage stops on the same database, since
router markers remain, so this layout is not one that ``make`` builds.

The router's markers by round::

    56117 32940 35416 14070 9540 7643 6501 5694 4893 4279

Finish (fill, extraction with the platform's rules, final timing) and the
GDS::

    final: via cuts V1 1356122 V2 413782 V3 180801 V5 28242 V4 99237
    6_final SS  setup WNS  -496.1 ps  TNS  -49874.9 ps  hold WNS    10.4 ps
    6_final FF  setup WNS  -160.6 ps  TNS    -160.6 ps  hold WNS    -2.6 ps
    6_final fill cells 188829
    gds_vias: every via layer matches the database

The GDS is 110 MB, with the spill-store SRAMs as empty cells, since the
platform ships no layout of them.

Sign-off
--------

``signoff run signoff/grf_bank.toml --only lock,size,structure,crossings,
placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions`` on that layout::

    PASS  lock, placement, size, structure, grid, macros, crossings,
          parasitics, corners, exceptions, clocks, constrained, sdc
    N/A   antenna      the kit has no antenna rules
    FAIL  lvs          283 shorts
    FAIL  slack        setup/func/SS -0.49724 ns, hold to rd_data[343]_reg/D; 1058 of 6831 endpoints miss
                       output_setup/func/SS -0.11422 ns, u_sram0 rd_out[45] to sram_rdata[45]
                       setup/func/FF -0.1612 ns; hold/func/FF -0.002606 ns (7 endpoints)
    FAIL  electrical   slew/func/SS 3572 pins over 0.32 ns, worst 0.7437 ns;
                       capacitance 3 pins over 23.04 fF, worst 41.08 fF
    FAIL  routing      4 of 29 items passed (the router's markers)
    FAIL  drc          3 of 9 items passed (M4, M5, V4 and V5 spacing at the router's markers)

Cause and next step
-------------------

Every failure comes from the router's unfinished rounds and from the few
nets that the global route after repair detoured: the 283 shorts and the
spacing markers are the 4,279 router markers, which lie between y = 20
and 34 um, and the setup miss, the slew and the capacitance misses are
weak gates driving those detours (``_54701_``, 41 fF). The bank needs a
placement that leaves more room in that band, where the second reserved M6
band takes M6 away, so that the router converges, and a repair of slew and
capacitance on the final global route's parasitics, before an ECO on the
routed database. Not run: power, IR drop, gate-level simulation,
equivalence, and the function groups (which pass in CI).
