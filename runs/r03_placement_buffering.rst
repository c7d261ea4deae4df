Placement-aware buffering
=========================

Run 4 left the bank unroutable, with every region of the core over its
tracks. The net lengths of that database, measured from its pins, showed
where the wire went: 7,799 nets driven by ``BUFx2_ASAP7_75t_L`` made up
472,000 of the 858,000 um of half-perimeter wire length, and 5,795 of them
had exactly ten loads, often 85 to 120 um apart. They were ABC's fan-out
buffers (``buffer -p -c`` in the mapping scripts). ABC splits the 65 loads
of a decoded read select into groups of ten without knowing where the loads
will be placed, so each of the seven buffers of one select still spans the
whole width of the bank.

The fix removes ABC's buffering at both levels (commit ``8f4172f``). The
flow's ``repair_design`` buffers the high-fanout nets after global
placement, where it clusters the loads by location. The floorplan sizes the
core from the smaller synthesized area, so the starting utilization stays
at the specification's 46% (45.5% after the 2.16 um height step).

.. list-table::
   :header-rows: 1

   * - Bank
     - Run 4 (``7203319``)
     - Run 5 (``8f4172f``)
   * - Synthesized cells
     - 36,431
     - 29,173
   * - Core (um)
     - 164.16 x 82.08
     - 155.52 x 77.76
   * - Placed cells
     - 40,662
     - 39,281
   * - SS setup WNS (ps)
     - -65.1
     - +4.2
   * - SS TNS (ps)
     - -21,324
     - 0
   * - FF hold WNS (ps)
     - +6.1
     - +10.7
   * - SLVT share
     - 5.2%
     - 2.2%
   * - Global-route usage, M2 to M6
     - 109.0%
     - 60.7%
   * - Global-route overflow
     - 346,817
     - 12,435

The figures come from ``build/grf_bank/reports/3_place_summary.rpt`` and
``3_place_congestion.rpt`` of run 5, on 8 threads. The worst setup path is
now the static ``scan_en`` to the storage flops' SE pins, with 4.2 ps to
spare; the worst functional path starts at ``scan_in[4]`` with 35.3 ps.
The synthesized top also shrinks, from 47,057 to 41,481 cells.

The placement-stage global route still overflows by 12,435 (0.8% of the
demand), in a hot spot at the middle of the south half, where the cells
crowd towards the pin edge and leave the band between the SRAMs nearly
empty::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              317025        204758           64.59%             6 /  1 / 2638
    M3              416974        269377           64.60%             1 /  7 / 4747
    M4              320889        199275           62.10%             6 /  1 / 1932
    M5              323791        175470           54.19%             1 /  5 / 2628
    M6              150493         79787           53.02%             3 /  1 / 490
    Total          1529172        928667           60.73%            17 / 15 / 12435

A trial placement at a target density of 0.50 instead of 0.60, from a
scratch copy of the same commit, cut that overflow to 3,085 but raised the
demand to 66.0% and ended at -44.9 ps.

The global route after the clock tree of run 5 had not cleared its
overflow after 26 rounds of congestion repair (25 minutes), so run 6 takes
the bank's target density to 0.50 (commit ``4d54897``). The same full global
route, with 30 rounds of congestion repair on run 6's placement, ended at
82 overflow (69.6% of the resources, 745,518 um of wire) in 15 minutes on 4
threads::

    Total          1529384       1064020           69.57%             3 /  2 / 82

Run 6 repeats the trial's figures exactly: SS setup WNS -44.9 ps, TNS
-4,058 ps, FF hold +11.5 ps, 40,132 cells, 3.7% SLVT, within the -56 ps
target.

Top
---

The top's placement now gets past its checks: the bank views keep
``scan_en``'s arcs, and the top's flow constraints time ``scan_en`` from
the ``clk`` edge alone, so all 14,073 endpoints are constrained. Without
ABC's buffers, ``repair_design`` took 27 minutes at the top (1 minute in
the bank), and the placement reached setup repair at -1,167 ps with 3,890
failing endpoints. A scratch run with ``repair_design -buffer_gain 4``
finished repair in 4 minutes but strung up to eighteen buffers in a line
on the router's and the reset's fan-out, and ended at -674 ps after setup
repair. Neither run is the committed record; both show that the top's
remaining misses come from its structure. The failing endpoints of the
scratch run group as follows (worst slack in ps, count)::

    -673.9   709 wb_num -> op_data
    -656.3   161 rst_n -> bank_wr_data
    -654.8    51 wb_valid -> op_data
    -644.3   124 rst_n -> router_wr_data
    -643.5     7 rse_ondie -> u_rse.collection_word_q
    -619.5    56 u_router.last_held_reg/QN -> bank_wr_data
    -604.2   408 u_router.last_held_reg/QN -> g_operand
    -439.1     1 stall_reg -> u_bank0/hold

Each group has a late signal that crosses the die's width ahead of its
last gates: the result register numbers ahead of the per-byte select in
every operand slice, the reset and the router's drain flag ahead of the
write-port selects, and the stall ahead of each bank's ``hold`` tree. The
RTL is being restructured so that only the numbers cross the width and the
late selects come last.
