Port repairs, shift-mode clocks and the bank rebuilt
====================================================

Three defects at the top's ports and one in the shift constraints of both
levels were repaired at ``99dddeb``, ``a782815``, ``7c2b9bd`` and
``01f0a6b``. The bank's RTL did not change, and its layout was rebuilt
from RTL on a new machine (run 38) and signed off on the new shift
constraints. The top's RTL changed, and its layout was not redone.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Repair
     - Test
   * - A debug access waited behind every RSE command presented back to
       back (a ``REG_LO`` read waited 5,242 cycles behind 1,500 commands)
     - The core side took the access only in an issue cycle with no
       command taken and none busy, and ``rse_cmd_ready`` ignored a waiting
       access
     - A waiting access (``dbg_wait``, from flops) holds ``rse_cmd_ready``
       low and starts no new background link move
     - ``debug_rse_stream``: six reads into 600 commands, each at most 24
       ``hclk`` cycles (6 to 8 measured)
   * - Fills restored the wrong registers once ``bsp`` passed 2^32
     - ``bsp`` was 32 bits and wrapped, while the doubleword counters had
       33
     - ``bsp`` is 64 bits and the doubleword counters 61, so addresses are
       right modulo 2^64; slots left in memory are told from ``bsp`` and
       ``ondie``
     - ``rse_bsp_high``: 24 spills of 96 across 2^32, fills back, then an
       ``RSE_BSP`` write above 2^32
   * - A debug access could end with ERROR and still take effect around a
       core reset
     - The two sides decided the outcome from different samples, and the
       core reset cleared ``ack`` of a finished access
     - The core side answers every request as done or refused and holds
       the answer through its reset until the request falls; the AHB side
       ends a raised request only on that answer, and keeps the held low
       half unless the write was done
     - ``debug_reset_answer``: 64 accesses around short resets, 60 resets
       at the write, 72 writes held behind results with a reset in the
       write cycle
   * - Flops behind clock gates had no clock in the shift mode
     - Scan enable was held at its port, and OpenSTA passes no clock
       through a gate whose test enable is held high
     - Both shift SDCs hold the scan flops' SE pins instead, and time
       ``scan_en`` into the gates' test pins (bank) or the banks' pins (top)
     - ``make shift-clocks``, and its bad case with the port held

Each test fails on the RTL before ``99dddeb`` (so do ``random`` seeds 11
and 12, whose model now rejects an ERROR after a seen stall) and passes
after it. The tests run inside the existing bench runs, so the bench keeps
its 16 runs at the top and 14 at the bank.

Function checks at ``01f0a6b``::

    grf       PASS bench 16 of 16, coverage 3 of 3, mutants 2 of 2
              survivor 100: rtl/grf_rse.sv:287 u_rse.state_d[2] stuck at 0 in 'if (kill) begin'
    grf_bank  PASS bench 14 of 14, coverage 3 of 3, mutants 2 of 2
              survivor 13: rtl/grf_bank.sv:218 g_read[10].load stuck at 1

Survivor 100 sends the command machine from its merge step to idle one
cycle early. Data are unchanged, and only two timings move by one cycle
(a waiting debug access after a spill, and a background link move after a
command), both within bounds that the specification gives and does not
pin. Survivor 13 loads port 10's R3 register in every cycle. It changes
only R3 data that no operand with ``op_valid`` high reads, which the
specification leaves undefined. Both stay listed. The mutant of the reset
answer's write term (survivor 101 at ``99dddeb``) is caught since
``01f0a6b``. The four-state check passes, and the top's synthesis grew
from 62,476 to 64,758 cells, most of it the 61-bit counters.

Shift clocks
------------

``make shift-clocks`` reads a level's layout in the shift mode and fails
on any ``check_setup`` finding other than a clock gate's test pin. On run
38's final bank:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Scan flops
     - Untimed endpoints
   * - ``scan_en`` held at the port (``tests/cases``)
     - 3,191
     - 3,641, FAIL
   * - SE pins held, ``scan_en`` timed (``7c2b9bd``)
     - 3,191
     - 0, PASS

A first version (``a782815``) cut ``scan_en`` by a false path in shift.
The bank's sign-off then failed its constrained check, because the input
was cut in every mode, so ``7c2b9bd`` times it instead. At the top it is
timed from ``clk`` alone, since from ``hclk`` as well it would fall under
the 1 ns crossing bound. The top's shift mode has not been run on a
layout.

The bank (run 38)
-----------------

The bank was rebuilt from RTL through its views on eight threads (ECOs on
four) in 3 h 05 min, and every stage repeated run 34's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - Router violations
   * - route
     - -34.3
     - +19.8
     - +152.7
     - -3.3
     - 0
   * - routed ECO
     - -51.4
     - +23.7
     - +148.1
     - +4.3
     - 0
   * - final
     - +0.6
     - +23.7
     - +148.0
     - +7.5
     - 0 slew or capacitance misses

Its sign-off ran at ``01f0a6b`` with ``--record``::

    SIGNOFF PASS grf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.000829 hold_slack_ns=0.006844 die_area_um2=14193 power_mw=22.453
             timed_endpoints=15669 exceptions=2 excepted_endpoints=0

Every recorded figure is run 34's except the timed endpoints, which rose
from 15,368 to 15,669 with the 301 clock gates' test pins now timed in
shift. The shift mode met setup and hold with no repair (setup +4,914 ps
at SS, hold +6.8 ps at FF, the same as the functional hold), since the
flow's own constraints already time the shift paths with the gates
passing the clock. The earlier sign-off of the same layout with the false path
(``99dddeb``) had passed every other check and failed only the
constrained check. The release run at ``01f0a6b`` reads::

    SIGNOFF PASS grf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make scan-shift-grf_bank SCAN_STAGE=6_final`` shifted through all 8
chains of 399 flops on the final netlist (SCAN SHIFT grf_bank: PASS).

Not done
--------

The top's current RTL has no routed layout. Its stages took about 6.5
hours up to the routed ECO in run 37, longer than the time left after the
bank's rebuild, so the top's sign-off, its shift mode on the new
constraints, its hand-off views and its port clocks were not run.

Run 39 placed it on run 38's bank views through ``make`` on eight
threads, to judge the RTL change at placement::

    3_place SS  setup WNS  -303.4 ps  TNS -513979.6 ps  hold WNS  -164.8 ps
    3_place FF  setup WNS  -227.3 ps  TNS   -9757.7 ps  hold WNS  -425.5 ps

The worst path at SS is the one that keeps the top's setup open (runs
record r21): ``wb_num[49]``, in at 500 ps, across the router's result
count into the stall and on to ``stall_reg`` (-303.4 ps; run 37 read
-351.0 ps from ``rst_n`` on the previous RTL). The second worst is new
and comes from the repair: ``u_rse.slot_back_reg`` to
``u_rse.link_dword_q[56]_reg`` at -298.9 ps, the select of the slot's
direction fanned out to the 61-bit doubleword counter and its carry chain
into the link's next index. Counting the position in the collection and
the collection number apart would shorten that chain; it was not tried.
The FF figure is the banks'
early capture before the tree, which takes the SS view's 360.6 ps at FF
too (``dbg_wr_en[0]_reg`` into ``u_bank0``), and is not a finding. The
placed layout is ``runs/grf_place_run39.png``.

The run went on through the clock tree and global route, and was not
taken further: a detailed route (three hours in run 37) could not have
ended in the time left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 37, previous RTL
     - Run 39, this RTL
   * - placement, SS setup
     - -351.0 ps
     - -303.4 ps
   * - clock tree after repair, SS setup
     - -437.1 ps
     - -337.5 ps
   * - hold cells after the tree
     - 490
     - 401
   * - global route after repair, SS setup
     - -321.6 ps
     - -286.3 ps
   * - global route after repair, FF setup and hold
     - -48.3 ps, -28.3 ps
     - -7.9 ps, -4.7 ps
   * - overflowed edges
     - 646
     - 528 (M2 130, M4 198, M6 162)
   * - SLVT share
     - 14.0%
     - 14.3%

The tree put the registers' mean at 738.2 ps at SS after seven stages,
against 739.6 ps in the banks. At global route the worst path is
``wb_num[35]`` to ``op_data[397]_reg`` (-286.3 ps), the input budget
against the die crossing once more, and the RSE's counter path is no
longer among the violations after repair. The overflow sits on M2, M4 and
M6 as in run 37, so the detailed route would meet the same crowding where
the south banks' read-data pins meet the spine.
