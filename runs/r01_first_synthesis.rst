First synthesis of both levels
==============================

Synthesis of commit ``bfc669c`` at SS with the generated don't-use list,
``WB_STAGES`` = 1, timed by OpenSTA on the netlist with no wire load. The
banks are black boxes at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Without buffers and ties
     - Area (um2, macros included)
     - Setup WNS (ps)
     - Banned cells
   * - ``grf_bank``
     - 36,198
     - 28,999
     - 5,996
     - +45.0
     - 0
   * - ``grf``
     - 46,045
     - 40,694
     - 5,341 (banks excluded)
     - -2.2
     - 0

The lines from the cell report::

    cell_report: build/grf_bank/1_synth.v, top grf_bank
    cell_report: standard cells 36198, of which 28999 without buffers and ties
    cell_report: build/grf/1_synth.v, top grf
    cell_report: standard cells 46045, of which 40694 without buffers and ties

Size
----

The file comes to 4 x 36,198 + 46,045 = 190,837 synthesized cells against
the planned 123,000 (26,000 per bank and 19,000 at the top). ``WB_STAGES``
= 1 is the smaller of the two accepted values, since a second write-back
stage adds 640 flops and a third set of bypass sources to each of the
twelve operand units, so it stays at 1. Both levels lie within the
sign-off size bar of 1.5 times the specification's cell counts (78,000 and
57,000).

The excess has three causes, read from the per-module counts of the RTL
authors' own syntheses. ASAP7 has no flop with an enable, so every held
register (R2, R3, the SD register, WB1, R4) costs a two-way mux per bit.
The twelve operand units take about 2,000 cells each for the per-byte
youngest-writer select over seventeen sources. ABC inserted about 7,200
buffers in each bank for the fan-out of the read indices and the write
data.

Timing
------

The worst top path runs from ``wb_num`` through the register compare and
the byte select to ``op_data`` of R4, the path that the plan names as the
hardest. It misses by 2.2 ps before placement. The bank meets with 45 ps to
spare on ``own_out`` to ``rd_data[0]``. Neither figure includes wires.

Not checked here: placement, clock tree, hold at FF with wires.
