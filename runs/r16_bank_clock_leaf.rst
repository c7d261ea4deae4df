Bank: the far clock pin hung straight from its leaf
===================================================

Run 22 adds the stage ``5_leaf`` (``flow/grf_bank/eco_leaf.tcl``) between
``5_fix`` and ``6_final`` and takes run 20's bank, rebuilt from its
``5_fix.odb`` in a build folder of its own, through fill, GDS, views and
the full sign-off. Its detailed routes ran on four threads.

Where the slew came from
------------------------

``sd_word[18]_reg`` sits 31 um from its leaf buffer, but its wire did not
take that way. The router had hung it from the far end of the leaf: from
the buffer along 26 um of M6 to the five other flops in the west, then
21.5 um of M3 down, 35.9 um of M4 east and 9.0 um of M3 up to the flop.
Those 66.8 um fed that one pin, and their load also slowed the leaf's
other sinks (52.5 ps). A faster leaf buffer, or a buffer of its own at the
flop, leaves that wire in place.

What the stage does
-------------------

It extracts ``5_fix.odb`` in a session of its own, times it at SS, FF and
TT, and takes each register clock pin over 60 ps at TT. On that pin's leaf
net it reads the routing from the DEF, since the wire decoder gives no
patch rectangles in Tcl, and drops the statements that lead only to that
pin, from the pin back to the first fork (15 of 68 here, the 66.8 um
above). The pin and the leaf's driver go to a stub net of their own.

The stub is routed in a scratch session from the DEF. Every net outside a
window of 2 um around the stub's pins, and the leaf itself, is made special
with its shapes as special wires, so that the router can move none of
them. The 2,435 nets in the window keep their wires but may be pushed
aside; the stage takes back the new wires of any that moved. The global
router guides the stub on M4 to M6 (it gives the clock layers only to
clock nets above the leaves), and the detailed router reaches the pins on
the layers below. The stub's wire is then appended to the leaf's kept
wire, the pins go back to the leaf, and the whole database is checked by
the router's first round in a fresh session, where every net has its
wires and nothing is routed. The stage fails on a register clock pin over
60 ps, a data slew or capacitance miss, a router violation, or a setup or
hold figure more than 2 ps worse than before::

    eco: trim clknet_3_2_0_sd_clk: 15 of 68 routing statements lead only to sd_word\[18\]_reg/CLK, 66.8 um of wire dropped
    eco: scratch: 42489 nets held as special wires, 2435 in the window left free, routing leaf_stub_0
    eco: stubs routed in the scratch session, 0 markers there
    eco: spliced database checked: 0 router violations
    5_leaf edits: 1 far clock pins hung straight from their leaf drivers (clknet_3_2_0_sd_clk), 0 nets pushed aside ()

The stub is 43.6 um (M2 3.9, M3 10.1, M4 8.1, M5 15.1, M6 6.4 um), and
the leaf falls from 106.7 to 83.6 um. No cell is added or moved, so the
final netlist is byte for byte run 20's.

.. list-table::
   :header-rows: 1

   * - Bank
     - SS setup / TNS / hold (ps)
     - FF setup / TNS / hold (ps)
     - ``sd_word[18]_reg/CLK`` at TT (ps)
     - Other sinks of the leaf at TT (ps)
     - Router violations
   * - Run 20, ``5_fix``
     - +0.6 / 0 / +23.7
     - +148.0 / 0 / +4.3
     - 78.7
     - 49.7 to 52.5
     - 0
   * - Run 22, ``5_leaf``
     - +0.6 / 0 / +23.7
     - +148.0 / 0 / +7.5
     - 46.7
     - 37.8 to 38.2
     - 0

The far flop is now clocked 8.5 to 10.5 ps earlier (timed on the final
SPEF). Its scan-input hold path, the bank's worst before, goes from +4.3
to +17.8 ps at FF, and the bank's worst hold is now +7.5 ps, from
``wr_data[58]`` to ``rd_data[186]_reg``. Its data input loses setup slack,
from +29.5 to +22.4 ps at SS, well above the bank's worst path (+0.6 ps).
The worst register clock pin of the whole bank after the stage is this
one at 46.7 ps; the next are on another leaf at 42.8 ps.

Trials on the way
-----------------

* The stub routed in the stage's own database, through an incremental
  global route and the router's first three rounds, which route only nets
  without wires: the far pin came to 41.1 ps, but the stub shorted four
  data nets and the check after the splice found 5 violations. The stage
  failed on its own check.
* Every net held, the stub guided on M2 and M3: 13 shorts were left after
  twenty rounds, on M3 under the leaf buffer. Guided on M4 to M6 alone,
  the router found no path to the buffer's pin (DRT-0255).
* The stage's closing check, run on the unmended ``5_fix.odb``, fails on
  ``sd_word[18]_reg/CLK`` at 78.7 ps, as it should.

Sign-off
--------

``signoff run signoff/grf_bank.toml -j 4`` on run 22's final layout
(the ``grf_bank:clocks`` row removed from the pending list)::

    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS grf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The clock slew item reads 46.679 ps at ``sd_word[18]_reg/CLK``, 0 of 3,191
pins over 60 ps, in both modes. Setup is +0.8 ps at SS as before, and hold
+6.8 ps at FF (run 20: +4.3 ps), from ``wr_data[58]`` to
``rd_data[186]_reg``. The routing check finds no marker, open or short,
and the deck no violation. The run took 22 minutes.

Views
-----

The LEF and the final netlist are unchanged. The three Liberty views
change in about 1,650 lines each, mostly by less than 0.5 ps. The arcs
that move more are those of the ports whose paths end at the far flop or
start from it: at SS ``refill_data[18]`` setup and hold by 1.6 ps and
``rd_data[649]`` by 1.2 ps; at FF ``wr_data[7]`` setup by 5.6 ps and
``wr_be[0]`` hold by 5.3 ps, at TT the same two by 2.2 and 5.3 ps. Pin
capacitances move by at most 0.009 fF. The top has not been run on these
views.
