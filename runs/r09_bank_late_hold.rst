The bank's hold input picked last
=================================

Run 11's final layout missed setup by 68.2 ps at SS in 52 endpoints, all
from the ``hold`` input into the read registers (runs record r07). Its
worst path ran from ``hold`` through a 72-load wire and eight gates to
``rd_data[124]_reg``: the RTL selected the R2 or R3 index by ``hold``
ahead of the write-hit compares, so ``hold`` led the compare, the byte
selects and the merge.

Run 13 changes the RTL of the read ports only. Both indices are compared
with the writes, and ``hold`` picks the hits and the base word after the
compares, in a late two-way select (``grf_select``) built of the kit's
AO22 cells, so that synthesis cannot pull ``hold`` back into the compares.
A first try with the select as RTL and keep attributes on the two words
left ``hold`` four gates from the register (ABC merged the select into
the merge logic) and left 74 kept nets without loads, which the
placement's constraint check refused; it was not committed.

Run 13 also times the bank's ``scan_en`` from the clock edge in the flow's
SDC, as the top does, since the func-period path into the clock gates'
test pins, which no sign-off mode has, drove repair.

.. list-table::
   :header-rows: 1

   * - Bank
     - Run 10 (placement)
     - Run 13 (placement)
   * - Synthesized cells
     - 31,409
     - 30,253
   * - Placed cells
     - 40,853
     - 39,805
   * - Setup WNS at SS
     - -0.1 ps
     - +0.3 ps
   * - Hold WNS at FF
     - +10.2 ps
     - +9.8 ps
   * - Global-route overflow at placement
     - 13
     - 29
   * - Worst path at SS
     - ``hold`` to ``rd_data`` registers
     - ``own_idx`` to the owner read register ``sd_word``

In run 13 no ``hold`` path is among the worst at placement. The bank was
not taken past placement in this run: its clock tree, routing and sign-off
on this RTL are still to be run, so the routed figures of run 11 remain
the bank's last layout figures.
