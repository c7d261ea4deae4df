Top: the stall copies beside the result ports (not landed)
=========================================================

Run 12 left the top at -130.3 ps after placement, with the worst paths
from ``wb_valid`` and ``wb_num`` through the router's count of results for
each bank into ``stall_next`` and its 28 register copies (``stall``,
``issue_stall``, ``bank_hold``, ``group_stall``, the router's
``held_copy`` and ``last_held``). These trials were run on a scratch copy
of commit ``937451f`` with the bank views of run 14's clock tree, on four
threads. They are not comparable with run 12, whose views came from run
11's final bank.

Cause
-----

At synthesis the path from ``wb_num[1]`` to ``bank_hold[0]_reg`` missed
by 80.6 ps with no wire: the bank decode was shared with the router's
picks (fanouts of 12 to 25), and the three-or-more test was mapped as a
chain of eight gates with ``accept``, reset and the RSE terms after the
count. After placement ``stall_next`` was ready at 1,015.5 ps and then
spent about 190 ps in wire buffers to reach copies spread from x = 87 to
x = 346 um::

    stall_reg              at 345.9 149.3   D slack  -48.3
    bank_hold[0]_reg       at  87.6 148.2   D slack -163.1
    group_stall[2]_reg     at 119.6 111.0   D slack -163.4
    issue_stall            D slack -169.1 (worst)

Trial
-----

The trial RTL counts each bank's results in a tree of slot pairs and
quads with its own decode (32 kit buffers on ``wb_valid``, ``wb_pred``
and ``wb_num[1:0]``), ends ``stall_next`` in a kit AO22 with the count on
the late input, and keeps ``ready_next`` of the RSE apart. The trial
placement script fixes 14 of the copies in rows on the spine's south edge
above the result ports during global placement and then releases them;
``group_stall`` and ``bank_hold`` stay near their loads.

.. list-table::
   :header-rows: 1

   * - Top (scratch, bank views of run 14's tree)
     - ``937451f``
     - Trial
   * - Synthesis, worst path into the stall copies
     - -80.6 ps
     - +150.3 ps
   * - Synthesized cells
     - 49,195
     - 49,437
   * - Placed SS WNS (``scan_en`` into the banks)
     - -366.3 ps
     - -358.9 ps
   * - Placed SS TNS
     - -109,110 ps
     - -128,403 ps
   * - Worst stall copy after placement
     - -169.1 ps
     - -84.5 ps
   * - ``rse_cmd_ready_reg`` after placement
     - -41.3 ps
     - -143.0 ps
   * - FF hold WNS
     - -134.7 ps
     - -144.4 ps
   * - Global-route overflow
     - 6,808
     - 7,036

The copies fixed beside the ports reached -3.5 to +24.6 ps, and the bench
and mutants passed on the trial RTL. It was not landed, for three reasons:
TNS and ``rse_cmd_ready`` got worse, a second placement that differed by
one keep attribute gave 31,382 overflow and -209,377 ps of TNS, so the
placement's spread hides the gain, and the RTL change without the placement
change was never placed on its own.

Placed WNS in both columns comes from ``scan_en`` into the banks' own
``scan_en`` pins. The bank's flow times ``scan_en`` from the clock edge
(runs record r09), so its view gives that pin a setup arc of 879.7 ps at
SS, and the top's tree adds about 320 ps. No sign-off mode times
``scan_en`` at the core period (``func`` and ``shift`` hold it by case
analysis), so the miss belongs to the flow's constraints, which still
time it at the core period at the top. Next come the top's write and
refill ports into the banks (-150 to -190 ps).

With the views of run 14's final bank (run 15, placement of ``937451f``
in the build folder on six threads) the same ``scan_en`` path reads
-118.7 ps, and the stall copies are the worst paths again, as in run 12::

    -130.6  wb_valid[0]  group_stall[1]_reg
    -128.8  wb_valid[0]  bank_hold[0]_reg
    -128.0  wb_valid[0]  issue_stall_reg
    -118.7  scan_en      u_bank0

The trial's gain on the copies therefore still matters; it is the first
change to place again, on the final views and more than once.
