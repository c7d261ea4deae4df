Top placement with the restructured late paths
==============================================

Run 8 places the top of commit ``3c41922`` (the register copies and late
selects described in the plan's timing budgets) with the views of the bank
from run 7's placement, on 8 threads. The figures come from
``build/grf/reports/3_place_summary.rpt`` and ``3_place_congestion.rpt``.

.. list-table::
   :header-rows: 1

   * - Top, placement
     - Before (``8f4172f``)
     - Run 8 (``3c41922``)
   * - Synthesized cells
     - 41,481
     - 55,177
   * - Placed cells
     - not finished
     - 67,425
   * - SS setup WNS (ps)
     - -1,167 before setup repair
     - -143.6
   * - SS TNS (ps)
     - not finished
     - -95,752
   * - FF hold WNS (ps)
     - not finished
     - -5.5
   * - SLVT share
     - not finished
     - 11.8%
   * - Design repair
     - 27 minutes
     - 8 minutes (with the ``scan_en`` tree)

Before this commit the placement-stage failures grouped into result-bypass
compares, the router's write-port selects, the reset's fan-out, the stall
and RSE control (runs record r03). The copies of the stall register and the
router's drain flag, the per-half compares of the result numbers and the
router selects without ``accept`` removed all but the first group from the
worst paths. The worst path now is the result bypass itself::

    Startpoint: wb_num[10] (input port clocked by clk)
    Endpoint: op_data[704]_reg (rising edge-triggered flip-flop clocked by clk)
                          500.0  500.0 v input external delay
     2    1.3   22.1   27.3  737.8 v _086360_/Y (XNOR2x2_ASAP7_75t_SL)
     ...
     5    2.9   19.0   61.3  917.7 v _086388_/Y (AND3x4_ASAP7_75t_SL)
     1    0.6   16.6   27.5  945.2 v _086563_/Y (AO221x1_ASAP7_75t_SL)
     1    0.7   18.4   35.6  980.8 v _086564_/Y (OA211x2_ASAP7_75t_SL)
     ...
     1    0.6   13.0   24.2 1194.1 v _086571_/Y (OA21x2_ASAP7_75t_SL)
                                   -143.6   slack (VIOLATED)

The match is ready at 918 ps, and then passes a chain of eight AO221 and
OA211 gates to the R4 flop. The RTL writes the per-byte select as balanced
pairs, but ABC maps it without arrival times and serializes it, so the late
match enters at the chain's far end. The next step is to give the mapper
the late arrivals of the result inputs, or to keep the pair structure,
within the cell budget.

The placement-stage global route overflows, mostly on M7 (107,583 of
194,079), where the result and operand pins cross the south banks::

    M7              741456        224682           30.30%             1 /  5 / 107583
    Total          4454664       2088404           46.88%            25 / 20 / 194079

Not run at the top: clock tree, routing, GDS, sign-off.

Flat timing at placement
------------------------

``make flat-timing`` (stage ``place``) reads both levels' placed netlists
with their placement estimates as SPEF, the bank's through each of the four
instances, and times them flat in OpenSTA. On commit ``f76a66a`` (run 8's
placement repeated, with the ``scan_en`` leaf nets renamed so that the SPEF
reads without warnings)::

    FLAT func slow setup_wns=-143.6 hold_wns=41.7 setup_tns=-129389.4 hold_tns=0.0 unit=ps stage=place parasitics=spef unannotated=0 clocks=ideal
    FLAT func fast setup_wns=113.0 hold_wns=-5.5 setup_tns=0.0 hold_tns=-91.4 unit=ps stage=place parasitics=spef unannotated=0 clocks=ideal
    FLAT shift slow setup_wns=483.6 hold_wns=41.7 setup_tns=0.0 hold_tns=0.0 unit=ps stage=place parasitics=spef unannotated=0 clocks=ideal
    FLAT shift fast setup_wns=686.3 hold_wns=-5.5 setup_tns=0.0 hold_tns=-91.4 unit=ps stage=place parasitics=spef unannotated=0 clocks=ideal

The worst path is the top's own result bypass. The script also reports
each class of path: from the top into a bank the worst is -75.2 ps
(``dbg_wr_en[2]_reg`` to ``u_bank2/entry_word[887]_reg``, the debug
write's enable into the bank's write decode), from a bank to the top +56.7
ps, and inside a bank +216.1 ps between its own registers. The larger flat
TNS (-129,389 ps against the top's -95,752 ps) comes from such paths into
the banks, which the top's own run times against the bank's views instead. In shift mode the script
fails on 11,700 endpoints that stay untimed behind the clock gates, whose
test enable shift holds at 1: OpenSTA passes no clock edge through such a
gate. Those registers are not timed by this script in shift mode.

The script of commit ``bb525bb`` holds the scan
enable at the scan flops' SE pins in shift instead of at its port, so the
clock gates see a free test pin and pass the clock, and it drops the scan
enable's own paths into those test pins, since the enable does not change
while the chains shift. All registers are then timed in shift, and the
1,204 clock-gate test pins are the only untimed endpoints, which the
script accepts in shift alone::

    FLAT shift slow setup_wns=483.6 hold_wns=41.7 setup_tns=0.0 hold_tns=0.0 unit=ps stage=place parasitics=spef unannotated=0 clocks=ideal

The fast corner in shift was run before that last step and showed the
same -5.5 ps of hold as in ``func``.
