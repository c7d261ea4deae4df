Integration notes
=================

These notes are for you if you place ``grf`` in a core. The port behaviour
is in the interface specification, and the structure, floorplan and
budgets are in the implementation plan.

Views
-----

``make handoff`` is to build the views of both levels under
``build/handoff/``. The flow ends at placement so far, so the target fails
and none of the views below exists yet.

.. list-table::
   :header-rows: 1

   * - View
     - Bank
     - Top
   * - Layout
     - ``grf_bank.gds``
     - ``grf.gds``
   * - Abstract
     - ``grf_bank.lef``
     - ``grf.lef``
   * - Timing
     - ``grf_bank_{slow,fast,typical}.lib``
     - ``grf_{slow,fast,typical}.lib``
   * - Netlist
     - ``grf_bank.v``
     - ``grf.v``
   * - Parasitics
     - ``grf_bank_{slow,fast}.spef``
     - ``grf_{slow,fast}.spef``
   * - Constraints
     - ``grf_bank_func.sdc``, ``grf_bank_shift.sdc``
     - ``grf_func.sdc``, ``grf_shift.sdc``

The top's netlist instantiates ``grf_bank`` four times, so you need the
bank's views too. Each timing view was written in a session with only its
own corner loaded, from constraints without a driving cell on the clock
port.

Clocks and resets
-----------------

Drive ``clk`` at 900 MHz and ``hclk`` at up to 400 MHz. The two are
asynchronous and may come from unrelated sources. All port budgets count
from the mean clock arrival at the block's registers, so balance your tree
to the latency that the top's Liberty view gives for ``clk``.

``rst_n`` and ``hresetn`` are synchronous to their own clocks and can be
asserted independently. Hold ``rst_n`` low for at least two ``clk``
cycles. ``stall`` is high from the first edge at which ``rst_n`` is sampled
low until the second cycle after it is sampled high.

Cache link
----------

The data cache end of the ``dc_`` link must be reset by the same ``rst_n``
as the block, and must drop any request or response it holds while
``rst_n`` is low. Otherwise a response for a read made before the reset can
be taken as the answer to a read made after it. The cache must perform the
requests in order. Writes are posted and get no response.

Pins and floorplan
------------------

Issue inputs, ``stall``, the RSE command port, ``clk``, ``rst_n`` and scan
are on the north edge, results and operands on the south edge under their
bit slices, and the cache link and AHB-Lite on the east edge. Signals use M1
to M7. M8 and M9 carry only power. Connect the supplies to the M9 straps.
The top's IR-drop share is 2% of the supply, and the bank's is 1%.

Scan
----

The block has nine scan chains. Chains 0 to 7 are clocked by ``clk`` and
run through the top's own flops and then through ``u_bank0`` to
``u_bank3``. Chain 8 holds the ``hclk`` flops. Every chain inverts, because
the ASAP7 scan flop has only an inverted output. The synchroniser stages
are not on any chain. Shift both clocks at 100 MHz with ``scan_en`` high.
