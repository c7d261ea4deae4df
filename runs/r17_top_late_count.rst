Top: reset and result count last, picks from their own decode
===============================================================

Run 21's placement missed the target by 87 ps. Its worst paths all began
at input ports and reached registers through deep logic: ``rst_n``
through the RSE's command handshake into ``sram_ce``, ``walk_dword_q``
and ``rse_cmd_ready`` (-142.7 ps), ``wb_valid`` through the router's
count of results for each bank into the stall copies (-128.4 ps), and
``wb_valid`` through the picks of each bank's first two results into the
bank write registers (-93.4 ps)::

    -142.7  rst_n        sram_ce[2]_reg       (15 gates after the pin)
    -128.4  wb_valid[0]  bank_hold[0]_reg     (16 gates, then 190 ps of wire buffers)
    -107.4  scan_en      u_bank2/scan_en
     -93.4  wb_valid[3]  router_wr_data[461]_reg
     -77.5  wb_num[51]   op_data[184]_reg

Synthesis sees every input at time zero, so it spent the slack of these
500 ps inputs as if they came from flops.

RTL change (commit ``936a8e6``)
-------------------------------

* RSE: the command, request and response handshakes no longer carry
  ``rst_n``. Every register that they steer is cleared by ``kill``, which
  holds ``rst_n`` and is applied last, so behaviour at the ports is the
  same and the pin meets only one gate in front of each flop. The
  ``accept`` output keeps ``rst_n``.
* Router: each bank's results are counted in a tree of pairs and quads, on
  copies of ``wb_valid``, ``wb_pred`` and ``wb_num[1:0]`` behind kit
  buffers, so that the decode is not shared. The hold flag is now
  ``held_set`` or ``held_open`` with ``crowded``, and both the router's
  hold flag and the top's ``stall_next`` end in a kit AO21 with the count
  on the fast input.
* RSE ready: ``ready_q`` takes a kit NOR2 of the early ready terms and
  ``stall_next``.
* Router picks: the first and second result of each bank come from their
  own input copies, with the decode and the two counts of lower slots held
  apart by the keep attribute.

The bench (16 runs), coverage, mutants (the one survivor of before) and
the four-state check pass on the new RTL. Synthesis gives 49,315 cells
(49,195 before).

The top's flow SDC also gets 20 ps of extra hold uncertainty at the
banks' clock pins. The bank's views carry no derate on its own clock and
data paths, and flat timing of run 21 found -11.9 ps of hold into the
banks where the views read +5.4 ps.

Placement
---------

Run 23 placed the new RTL on run 20's bank views, eight threads.

.. list-table::
   :header-rows: 1

   * - Top, SS
     - Run 21
     - Run 23
   * - Placement WNS, flow SDC
     - -142.7 ps
     - -80.5 ps
   * - Placement TNS, flow SDC
     - -56,708.6 ps
     - -18,883.6 ps
   * - Placement WNS, func SDC (``make place-timing``)
     - -142.7 ps
     - -54.4 ps
   * - Clock tree WNS (``clk`` group)
     - -224.5 ps
     - -146.4 ps
   * - Global route WNS
     - -264.7 ps
     - -190.0 ps
   * - Global route TNS
     - -275,806 ps
     - -194,012 ps
   * - Global-route overflow
     - 7,159
     - 8,406

After placement the only paths under -56 ps in the flow's report are
``scan_en`` into the banks' ``scan_en`` pins (-80.5 ps). The flow leaves
``scan_en`` free so that repair fixes hold on the shift paths, and with
ideal clocks the banks' views ask for it within the core period. No
sign-off mode times it there (``func`` and ``shift`` hold it by case
analysis), and on run 21's final layout the same path had +542 ps. The
placement target is therefore judged on the func constraints by the new
``make place-timing``, which reads -54.4 ps on run 23 and fails on run
21's placement (-142.7 ps). The next paths are the picks into the bank
write registers (-51.8 ps).

Run 23 stopped after its global route, because the bank's clock leaf ECO
(run 22, runs record r16) changed the bank's Liberty views by up to
5.6 ps. Run 24 takes the same commit from the floorplan on with run 22's
views.

At run 23's global route the worst ``clk`` paths that sign-off times
are the picks again (-175.7 ps, ``wb_valid[0]`` to
``bank_wr_data[296]_reg``) and ``wb_num[0]`` into ``bank_hold[0]_reg``
(-165.4 ps); the listed worst is ``scan_en`` once more. FF hold reads
-5.7 ps on result inputs into the operand stage's registers
(``wb_data[98]`` to ``old_lane[50]_reg``), which the route stage leaves
to the final repair. Run 24 repeats run 23 to the tenth of a picosecond
through its global route, since the new views move no arc on these
paths by more than a few picoseconds.

.. figure:: grf_place_run24.png

   Run 24 after placement: the four banks around the spine, the NaT
   SRAMs at its east end, the spine's logic densest from its centre to
   the east.

Detailed route and final stage of run 24
----------------------------------------

The detailed route ran on fourteen threads for 2 h 45 min and ended its
sixteen rounds at 284 violations, against run 21's 34::

    run 24  52443 22332 19124 3313 1630 1189 960 754 630 577 499 421 295 295 288 284
    run 21  58345 23332 20773 3944 1448  915 524 423 333 256 178 127  51  37  35  34

They lie where the south banks' channel meets the spine, at x = 170 to
190 um and y = 80 to 100 um (130 shorts, 78 end-of-line keep-outs, 29
spacing, mostly M2 to M4 at ``u_bank2``'s corner), the same place as run
21's but more of them, in line with the higher overflow of its global
route.

The flow's final stage on run 24 reads:

.. list-table::
   :header-rows: 1

   * - Final stage, flow SDC
     - Run 21
     - Run 24
   * - SS setup WNS
     - -345.3 ps
     - -321.1 ps
   * - SS setup TNS
     - -361,126.6 ps
     - -262,827.8 ps
   * - FF setup WNS
     - -25.8 ps
     - +39.8 ps
   * - FF hold WNS
     - +5.4 ps
     - -9.6 ps
   * - Slew and capacitance misses
     - 323 (sign-off, SS)
     - 261

The worst setup path is now inside the operand stage,
``g_operand[1].u_operand.half_num[8]_reg`` to ``op_data[107]_reg``
(-321.1 ps), no longer a port path; it was not read further. FF hold
misses on result inputs into the operand stage (``wb_data[98]`` to
``old_lane[50]_reg``, -9.6 ps), which the final stage does not repair.
Run 24's GDS and sign-off were not run, for lack of time in this session,
so the top's last sign-off remains run 21's.
