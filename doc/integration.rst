Integration notes
=================

``grf`` is the integer register file of one core. It holds 128 entries of
64 bits and a NaT bit, read through twelve ports and written through eight
result slots in every cycle of the core clock ``clk`` at 900 MHz. Register
``n`` is stored in bank ``n mod 4``, and the four banks are the instances
``u_bank0`` to ``u_bank3`` of one hardened partition, ``grf_bank``. The top
adds the write router, the bypass with late nullification by predicate, the
register stack engine (RSE), which spills and fills register frames into
on-die SRAM and overflows to the data cache, and an AHB-Lite debug slave on
the fabric clock ``hclk``. The block is built in ASAP7 on the yield-approved
cell list, with ``WB_STAGES`` = 1. What you see at the ports is given in the
interface specification, and the structure, floorplan and budgets in the
implementation plan.

Release 1.0
-----------

The block is not signed off. The bank passes sign-off on its final layout
(run 38, SIGNOFF PASS with 28 checks at commit ``01f0a6b``, the same
figures as runs 25 and 34, runs record r23), and ``make handoff-grf_bank``
has built its views from that layout. The top's final layout of the
current RTL, that of run 40, is not signed off (SIGNOFF OPEN, runs record r24), and release
1.0 has not been made. ``make handoff-grf`` has built the top's views from
that layout; they serve for floorplanning and early timing, and they will
change when its misses are mended. Each miss stands in the sign-off pending
list with its figure.

.. list-table:: Sign-off of run 40 (runs record r24)
   :header-rows: 1

   * - Check
     - Run 40
     - Limit
   * - Setup at SS, ``func``
     - -257.4 ps, 2,121 of 11,070 endpoints
     - 0 ps
   * - Setup at TT, ``func``
     - -61.3 ps, 900 endpoints
     - 0 ps
   * - Setup at FF, ``shift`` mode setup
     - met
     - 0 ps
   * - Hold at every corner, both modes
     - met, with two hold buffers from the routed ECO's hold-only mode
       (-5.1 ps at one endpoint without them)
     - 0 ps
   * - Data slew at FF
     - 2 pins over, worst 0.3235 ns; none at SS or TT
     - 0.32 ns
   * - Clock checks, LVS trace, routing rules, deck
     - met
     - none
   * - Static IR drop
     - 2.02% on VDD, 2.00% on VSS
     - 2% of the supply

The worst setup paths run from the input ports, in at 500 ps, across the
die into the operand select. Flat timing of run 40's final netlist before
the hold ECO and its parasitics with run 38's bank reads -299.3 ps in the top's own paths,
-191.1 ps from the banks into the top and +23.0 ps from the top into the
banks at SS, and +19.2 ps inside each bank; flat hold passes at every
corner (+7.0 ps at FF) (runs record r24). The top's sign-off times the
banks by their timing views, so its figures rest on the bank's abstract,
and flat timing is the check across the hierarchy.

Views
-----

``make handoff`` builds the views of each level from its final layout in the
build folder and copies them into ``build/handoff/grf_bank/`` and
``build/handoff/grf/``. It fails on a missing or empty file, on a mode
constraint file whose sourced files are absent, and on a view that names
another design. The top's netlist instantiates ``grf_bank`` four times, so
you need the bank's views beside the top's.

.. list-table::
   :header-rows: 1

   * - View
     - Bank, in ``grf_bank/``
     - Top, in ``grf/``
     - Use
   * - Layout
     - ``6_final.gds``
     - ``6_final.gds``
     - Stream-in. The top's GDS already holds the bank's layout in its four
       bank cells.
   * - Final netlist
     - ``6_final.v``
     - ``6_final.v``
     - Gate-level simulation, equivalence and LVS, with scan and clock tree
   * - Abstract
     - ``grf_bank.lef``
     - ``grf.lef``
     - Placement and routing of the core around the block
   * - Timing
     - ``grf_bank_SS.lib``, ``grf_bank_FF.lib``, ``grf_bank_TT.lib``
     - ``grf_SS.lib``, ``grf_FF.lib``, ``grf_TT.lib``
     - Timing of the core around the block at each corner, power at TT
   * - Parasitics
     - ``6_final_SS.spef``, ``6_final_FF.spef``, ``6_final_TT.spef``
     - ``6_final_SS.spef``, ``6_final_FF.spef``, ``6_final_TT.spef``
     - Flat timing and power of the netlists
   * - Constraints by mode
     - ``grf_bank_func.sdc``, ``grf_bank_shift.sdc``
     - ``grf_func.sdc``, ``grf_shift.sdc``
     - Functional and scan shift timing
   * - Constraints that the mode files source
     - ``grf_bank_clocks.sdc``, ``grf_bank_io.sdc``
     - ``grf_clocks.sdc``, ``grf_io.sdc``, ``grf_crossings.sdc``
     - Clocks, port budgets, derates and clock crossings
   * - Cell reports
     - ``6_final_banned_cells.txt``, ``6_final_vt_mix.txt``
     - ``6_final_banned_cells.txt``, ``6_final_vt_mix.txt``
     - Banned cells and Vt mix of the final netlist

The corners are those of the kit's libraries.

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Timed for
   * - SS
     - 0.63 V, 100 C
     - Setup and hold, the 900 MHz target
   * - FF
     - 0.77 V, 0 C
     - Setup and hold
   * - TT
     - 0.70 V, 25 C
     - Setup, clock slew and power

Timing views
~~~~~~~~~~~~

Each timing view is written by an OpenROAD run of its own that loads only
that corner's libraries, because with several corners loaded the fast view
takes the slow clock-to-output. The views are written from constraints with
no driving cell on the clock ports, since the timing-model writer would
count the driver into every arc. The bank's views take a 30 ps transition at
``clk`` instead, which is the slew that the top's tree gave the four bank
clock pins in run 32 (29 to 30 ps). With 0 ps there, the bank's
clock-to-output arcs came out about 11 ps fast (the bank's view
constraints). The top's views give ``clk`` and ``hclk`` no transition, and
the effect of that on the top's arcs has not been measured.

The bank's views hold the setup and hold checks of its inputs as tables over
input slews of 10 to 320 ps, measured with the 5% derates in place. The
top's views are the timing-model writer's own output, with one value for
each check at a single input slew and no derate. Every pin of both levels'
views carries a 320 ps transition limit, the smallest that the kit's cells
give a pin (runs record r19). The top's views are written from its ``func``
constraints, with ``scan_en`` held low. The bank's view constraints hold no
input at a constant, so its views also carry the arcs of ``scan_en``.

ASAP7's extraction rules hold a single RC set, so the three SPEF files of a
level come from one extraction under three corner names. The bank's timing
views are all timed on that extraction. For flat timing, read both final
netlists, link ``grf``, read the top's SPEF and read the bank's SPEF once for
each instance with ``-path u_bank0`` to ``u_bank3``. ``make flat-timing
FLAT_STAGE=route`` does this on the sign-off command's layouts.

Constraints
~~~~~~~~~~~

Read one mode file, ``grf_func.sdc`` or ``grf_shift.sdc``. It sets the mode
and sources the other files from its own folder, so keep the files of a
level together. The port budgets call ``at_mean_arrival`` from the sign-off
command's ``/opt/signoff/sdc.tcl``, which must be present where you read
them. Times are in ps and loads in fF, the units of the kit's libraries.

SRAM macros
~~~~~~~~~~~

Each bank holds two ``fakeram_256x64`` macros for the spill store, and the
top holds two ``fakeram7_64x21`` macros for the NaT bits. Their LEF and
Liberty files come from the ASAP7 platform of the OpenROAD flow scripts and
are not in the hand-off. The platform ships no layout of them, so their
cells in both GDS files are empty (runs record r12). You must place the
layout of your own SRAMs in those cells before the chip's DRC and LVS.

Cell reports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Banned instances
     - Cells
     - SLVT share (limit 25%)
     - Run
   * - ``grf_bank``
     - 0
     - 44,551
     - 2.5%
     - run 20 (runs record r15)
   * - ``grf``
     - 0
     - 64,246
     - 10.5%
     - run 21 (runs record r15)
   * - ``grf``
     - not reported
     - 66,977 at global route
     - 13.4% at global route
     - run 32 (runs record r19)

Floorplan and pins
------------------

The die is 366.9 x 264.6 um (the implementation plan, section Top).
``u_bank0`` (west) and ``u_bank1`` (east) form the north row, and ``u_bank2``
and ``u_bank3`` the south row, around a 90.92 um spine that holds the top's
logic. The RSE, the debug slave, the synchronisers and the two NaT SRAMs sit
at the east end of the spine. Signals use M1 to M7, and M8 and M9 carry only
power. The top's abstract obstructs every layer that the block uses over the
whole die, so route nothing of yours across it.

Ports of the top
~~~~~~~~~~~~~~~~

Budgets are for the ``func`` mode. An input budget is the time after the
clock edge at which the input settles at the pin, and an output budget is
the time left outside the block, from the pin to your register. Both count
from the mean clock arrival at the block's registers (see Clocks). Every
minimum is 0 ps, so an input may change right at the edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Clock
     - Budget
   * - Read issue
     - ``rd_valid[11:0]``, ``rd_num[83:0]``
     - north, M7
     - ``clk``
     - input 500 ps
   * - Stall
     - ``stall``
     - north, M7
     - ``clk``
     - output 555 ps
   * - RSE commands
     - ``rse_cmd_valid``, ``rse_cmd_op[1:0]``, ``rse_cmd_count[6:0]``,
       ``rse_cmd_addr[63:0]``
     - north, M7
     - ``clk``
     - input 500 ps
   * - RSE ready
     - ``rse_cmd_ready``
     - north, M7
     - ``clk``
     - output 555 ps
   * - Results
     - ``wb_valid[7:0]``, ``wb_num[55:0]``, ``wb_be[63:0]``,
       ``wb_data[511:0]``, ``wb_nat[7:0]``
     - south, M7
     - ``clk``
     - input 500 ps
   * - Predicates
     - ``wb_pred[7:0]``
     - south, M7
     - ``clk``
     - input 445 ps
   * - Operands
     - ``op_valid[11:0]``, ``op_data[767:0]``, ``op_nat[11:0]``
     - south, M7
     - ``clk``
     - output 555 ps
   * - Cache link requests
     - ``dc_req_valid``, ``dc_req_write``, ``dc_req_addr[63:0]``,
       ``dc_req_wdata[63:0]``, ``dc_rsp_ready``
     - east, M6
     - ``clk``
     - output 390 ps
   * - Cache link responses
     - ``dc_req_ready``, ``dc_rsp_valid``, ``dc_rsp_rdata[63:0]``
     - east, M6
     - ``clk``
     - input 500 ps
   * - AHB-Lite inputs
     - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
       ``hwdata[31:0]``, ``hready``
     - east, M6
     - ``hclk``
     - input 1,000 ps
   * - AHB-Lite outputs
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - east, M6
     - ``hclk``
     - output 1,000 ps
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - north, M7, ``clk`` in the middle
     - ``clk``
     - ``rst_n`` input 500 ps
   * - Fabric clock and reset
     - ``hclk``, ``hresetn``
     - east, M6
     - ``hclk``
     - ``hresetn`` input 1,000 ps
   * - Scan enable
     - ``scan_en``
     - north, M7
     - both
     - held low
   * - Scan, core chains
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north, M7
     - ``clk``
     - input 500 ps, output 555 ps
   * - Scan, fabric chain
     - ``scan_in[8]``, ``scan_out[8]``
     - north, M7
     - ``hclk``
     - 1,000 ps each way

The data budgets are the specification's. For the RSE commands, the cache
link's inputs and ``rst_n``, which its targets do not name, the
specification's limits take the 500 ps of the other data inputs, and
``rse_cmd_ready`` takes the 555 ps of ``stall``. In the ``shift`` mode every
port gets 40% of the 10 ns period (4,000 ps) each way, counted from its own
clock, and ``scan_en`` from ``clk``.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every port
as loaded with 10 fF (the specification's limits). Keep your drivers at
least that strong and your loads no larger, and keep every transition at the
pins under 320 ps, the limit in the views. Note that ``dc_req_addr[2:0]`` are
constant zero, and ``htrans[0]`` and ``rse_cmd_addr[2:0]`` are not read
(run 15's sign-off, runs record r12).

The north ports are spread over the whole width of the edge in name order,
with ``clk`` moved to the middle, where the tree enters and runs down the
channel between the north banks. On the south edge, bit ``b`` of the twelve
operands and the eight results forms one slice of 20 pins, from bit 0 in the
west to bit 63 in the east, and the NaT slice (``op_nat`` and ``wb_nat``)
follows bit 31. The 148 control pins (``wb_valid``, ``wb_num``, ``wb_be``,
``wb_pred`` and ``op_valid``) lie between the NaT slice and bit 32, at a
0.384 um pitch over 57 um of the south channel, and the 65 slices are
4.68 um apart (runs record r18). The cache link and AHB-Lite ports are spread
in name order along the height of the spine on the east edge. Take exact
places from the LEF.

Ports of the bank
~~~~~~~~~~~~~~~~~

The bank's ports all face the spine. In the bank's own frame they lie on its
south edge on M5. Bit ``b`` of ``rd_data``, ``wr_data``, ``refill_data`` and
``sram_rdata`` lies together in one slice, the NaT slice follows bit 31, and
the control and index pins, with ``clk`` among them, lie between the NaT
slice and bit 32. The north banks are placed R0 and face south, and the
south banks are placed MX and face north. The bank keeps five M6 bands, a
third of the layer, free for the top's wires, and its abstract obstructs M1
to M5 whole and M6 only outside those bands. Its core is 159.84 x 79.92 um
(run 7, runs record r04), so with its margins the bank is 168.48 x 84.24 um
(14,192.8 um2, against the specification's 14,200 um2).

The bank's budgets are the project's own split of the cycle between the
top's wires and the bank, as fractions of the 1,111 ps period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget
     - Driven or taken at the top by
   * - Read
     - ``hold``, ``rd_en[11:0]``, ``rd_idx[59:0]``
     - input 444.4 ps (40%)
     - R1 and the stall register copies
   * - Read data
     - ``rd_data[767:0]``, ``rd_nat[11:0]``
     - output 611.1 ps (55%)
     - Bank select and bypass into R4
   * - Write
     - ``wr_en[1:0]``, ``wr_idx[9:0]``, ``wr_be[15:0]``,
       ``wr_data[127:0]``, ``wr_nat[1:0]``, ``wr1_fill``
     - input 333.3 ps (30%)
     - The router's bank write registers
   * - Owner read
     - ``own_rd``, ``own_idx[4:0]``, ``own_out``, ``own_nat``
     - 444.4 ps (40%) each way
     - RSE and debug registers
   * - Spill store
     - ``sram_ce``, ``sram_we``, ``sram_row[8:0]``, ``sram_refill``,
       ``refill_data[63:0]``, ``sram_rdata[63:0]``
     - 444.4 ps (40%) each way
     - RSE registers
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 444.4 ps (40%) each way
     - The top's chains
   * - Clock
     - ``clk``
     -
     - The top's bank clock buffers

In the ``shift`` mode every bank port gets 4,000 ps each way.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - north edge, middle, M7
     - 1,111 ps (900 MHz)
     - 10,000 ps (100 MHz)
     - 30 ps
     - 8 ps
   * - ``hclk``
     - east edge, M6
     - 2,500 ps (400 MHz)
     - 10,000 ps (100 MHz)
     - 75 ps in ``func``, 30 ps in ``shift``
     - 8 ps

Drive ``clk`` at 900 MHz and ``hclk`` at up to 400 MHz. The two clocks are
asynchronous and may come from unrelated sources. ``hclk`` may stop, or not
run at all, while no debug access is in progress, because the core side
does not need it. Inside the block the only paths between the clocks are
the debug request, its acknowledge and the held fields, behind two-stage
synchronisers and bounded to 1.0 ns by a maximum delay in the crossing
constraints (the implementation plan, section Clocking). Every delay
carries a 5% derate early and late on cells and wires, and the SRAMs 10%.

Budgets and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

All port budgets count from the mean clock arrival at the block's own
registers, not from the clock pin. The constraints take as reference the
register whose clock arrival lies nearest that mean at every corner. For
the budgets to hold, clock the core's registers that face the block at the
same time as the block's registers. In other words, treat ``clk`` as a sink
with the block's insertion delay, which run 32's tree puts at about 656 ps
at SS (runs record r19). The bank's views give their insertion as the clock
tree path of ``clk`` (the implementation plan, section Clocking), and the
top's views are written by the same command. The ``hclk`` insertion has not
yet been measured.

The top's tree delays its own registers at the root, so that they are
clocked together with the banks' registers behind the banks' clock pins.
The flow counts the delay stages from the bank's SS view: in run 37 seven
stages put the top's ungated registers at a mean of 714.1 ps at SS (675.4
to 771.3 ps) after its tree, with the bank clock pins at 332.5 to 335.2 ps
and the view's clock tree path of 360.6 to 445.9 ps behind them (runs
record r22). Run 32's tree had ten fixed stages (runs record r19). The sign-off clock check holds the port
registers of ``clk`` within 55.6 ps (5% of the period) of the mean at every
corner (runs record r12).

Clock arrival and skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-clocks LEVEL=grf_bank`` and then ``make port-clocks LEVEL=grf``
report, for each interface, the earliest and latest clock arrival and the
skew at the registers that its ports reach, the mean arrival of each clock
and the arrival at its port. For the top they also give the arrival at each
bank's registers through its clock pin, from the bank's view and from the
bank's own report, so run the bank first. ``CORNER`` is ``SS`` by default,
or ``FF`` or ``TT``, and TT uses the slow extraction. Reports go to
``build/port_clocks/LEVEL_CORNER.rpt``.

The bank's report has been made on its final database (run 34, runs record
r21). At SS its 1,110 read-port registers are clocked 393.7 to 511.7 ps
after its clock pin, its 2,925 write-port registers 390.6 to 523.6 ps, and
the mean register arrival is 451.3 ps. The mean is 313.3 ps at TT and
236.5 ps at FF, where the write-port registers span 272.3 to 366.2 ps and
205.5 to 279.5 ps. On the top's final database (run 40, runs record r24)
at SS the registers of the issue and operand ports are clocked 546.0 to
696.4 ps after the clock's source edge, those of the result ports 547.6 to
708.9 ps, the RSE command port's 547.8 to 707.2 ps, the cache link's 547.8
to 687.7 ps and the AHB port's 119.1 to 149.7 ps on ``hclk``; the mean
arrival is 616.2 ps on ``clk`` and 134.2 ps on ``hclk``, and the four bank
clock pins are reached at 248.8 to 294.0 ps. The table holds the other
figures that the run records contain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Clock arrival at the top's ungated registers, SS
     - 632.7 to 688.2 ps
     - run 32 (runs record r19)
   * - Clock arrival at the four bank clock pins, SS
     - 275.6 to 277.7 ps
     - run 32 (runs record r19)
   * - Slew at the four bank clock pins
     - 29 to 30 ps
     - run 32 (the bank's view constraints)
   * - Clock tree path inside the bank, from its view, SS
     - 360.6 to 445.9 ps
     - run 34's views (runs record r21)
   * - Clock tree path inside the bank, from its view, FF and TT
     - 198.5 to 247.6 ps, 258.5 to 319.3 ps
     - run 34's views (runs record r21)
   * - Mean clock arrival at the top's registers, SS
     - 662.4 ps
     - run 15, earlier RTL (runs record r12)
   * - Port register skew against the mean, SS (limit 55.6 ps)
     - 33.0 ps
     - run 21 (runs record r15)
   * - Port register skew, every corner
     - within the limit, figure not recorded
     - runs 29 and 32 (runs records r18 and r19)
   * - Worst register clock slew at TT (limit 60 ps)
     - bank 46.7 ps; top within the limit, figure not recorded (66.23 ps
       on ``hclk`` in run 32)
     - runs 22 and 40 (runs records r16 and r24)
   * - Arrival and skew at the port registers of each interface
     - in the paragraph above
     - runs 34 and 40 (runs records r21 and r24)
   * - Clock arrivals at FF and TT
     - not yet measured
     -

Resets
------

``rst_n`` and ``hresetn`` are active low and synchronous to their own clocks
at the pins, and the block has no reset synchroniser. Release each one
through a synchroniser of your own on its clock. ``rst_n`` is timed as a
500 ps input of ``clk`` and ``hresetn`` as a 1,000 ps input of ``hclk``.
Each can be asserted alone, and the other domain keeps working. The
interface specification, section Resets, gives in full what a reset of one
domain alone does, and the table summarizes it. The specification sets no
minimum length. In the RTL a single cycle low resets the control state of
the domain, since ``rst_n`` passes one register stage and ``hresetn`` acts
directly.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Part
     - ``rst_n`` low
     - ``hresetn`` low
   * - Issue
     - ``stall`` is high from the first edge at which ``rst_n`` is sampled
       low. No read, result or RSE command is accepted.
     - The core side runs on. ``stall`` rises only for a debug access
       already in progress.
   * - Reads and results in flight
     - Reads in flight are dropped, and only operands due in the cycle in
       which ``rst_n`` first falls are presented. A result accepted in the
       cycle before, or still held by the router, is written in full or not
       at all.
     - Not affected
   * - RSE and cache link
     - The RSE returns to idle with ``bsp``, ``ondie`` and ``base`` at zero
       and forgets an outstanding cache read. ``rse_cmd_ready``,
       ``dc_req_valid`` and ``dc_rsp_ready`` are low.
     - Not affected
   * - Debug slave
     - The core side closes. A waiting access that it has not carried out
       ends with ERROR, and one that it has carried out ends with OKAY.
       STATUS bit 0 is set while the core side is closed.
     - The slave is idle with ``hreadyout`` high and ``hresp`` OKAY. A held
       low-half write and the captured register are dropped. The core side
       finishes or drops an access in progress.
   * - Register and SRAM contents
     - Kept
     - Kept
   * - First access after the reset
     - Let ``x`` be the first cycle with ``rst_n`` high. ``stall`` is high
       in ``x`` and ``x+1``, and ``x+2`` is the first issue cycle. Debug
       accesses are taken again from ``x+2``, once the core side has seen
       the request low.
     - A transfer is taken from the first ``hclk`` cycle with ``hresetn``
       high. Its request to the core side starts once the previous
       acknowledge is low.

Cache link
----------

The data cache end of the ``dc_`` link must be reset by the same ``rst_n``
as the block, and it must drop any request or response that it holds while
``rst_n`` is low. Otherwise a response for a read made before the reset can
be taken as the answer to a read made after it. A transfer takes place on a
rising edge of ``clk`` at which valid, ready and ``rst_n`` are all high. The
cache must perform the requests in order, so that a read returns the data of
the last write to its address. Writes are posted and get no response, and
the RSE has at most one read outstanding. Requests leave the block with
390 ps of the cycle left for your wires, and the cache's ready and
responses must settle at the pins 500 ps after the edge.

Scan
----

Every flop except the synchroniser stages is a scan flop, and the clock
gates take ``scan_en`` at their test enable, so every gated clock runs while
the chains shift. The block has nine chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in`` to ``scan_out``
     - Flops
   * - 0 to 7
     - ``clk``
     - ``scan_in[k]``, segment ``k`` of the top's own flops, chain ``k`` of
       ``u_bank0``, ``u_bank1``, ``u_bank2`` and ``u_bank3``, ``scan_out[k]``
     - 2,076 to 2,081 (run 21, runs record r15)
   * - 8
     - ``hclk``
     - ``scan_in[8]``, the top's own ``hclk`` flops, ``scan_out[8]``
     - 222 (runs 15 and 21, runs records r12 and r15)
   * - Bank chain ``k``, 0 to 7
     - ``clk``
     - The bank's own flops
     - 399 (run 20, runs record r15)

The top's ``clk`` flops are split by position into eight columns of equal
size, west to east, and segment ``k`` runs up the west half of column ``k``
and down its east half in bands 2.16 um high. Each segment thus holds about
480 flops, the rest of its chain after four bank chains. The placement stage
of each level writes the exact order of its chains to
``build/grf/scan_chains.txt`` and ``build/grf_bank/scan_chains.txt``, one
line for each flop, buffer, inverter or bank chain in shift order. These
lists are not in the hand-off folder, so take them from the build folder.

The ASAP7 scan flop has only an inverted output, so every flop inverts the
bit that it passes on, and a chain inverts when it holds an odd number of
flops. In run 15, chain 7 (2,081 flops) inverted and chain 8 (222 flops) did
not (runs record r12). Take each chain's polarity from its list, which also
names any inverter on the path.

Shift both clocks at 100 MHz with ``scan_en`` high. The ``shift``
constraints run both clocks at 10 ns, with every port timed as given under
Ports of the top. They hold scan enable high at the scan flops' SE pins,
not at the port, because OpenSTA passes no clock through a clock gate
whose test enable is held high. ``scan_en`` itself is timed from ``clk``
into the banks' pins and their clock gates' test pins, and ``make
shift-clocks`` shows that no pin of the mode is left untimed. Capture cycles
with ``scan_en`` low fall under the ``func`` constraints. Change ``scan_en``
only with the clocks stopped, because the ``func`` constraints hold it low
and no mode times a change of it at the core clock (runs record r17).

.. list-table::
   :header-rows: 1

   * - Scan figure
     - Value
     - Run
   * - ``shift`` mode at sign-off
     - met
     - run 32 (runs record r19)
   * - ``shift`` mode in flat timing
     - setup +466.3 ps at SS, hold +5.6 ps at FF
     - run 32 (runs record r19)
   * - Shift simulation of the final netlists, zero delay
     - nine chains, 4,226 shift cycles, every bit matches
     - run 29 (runs record r19)
   * - Shift simulation of run 32's final netlists
     - not run
     -

The shift simulation checks the order and polarity of the chains, not their
timing.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its M9 straps. They are
1.6 um wide, 0.4 um apart within a pair and 10.8 um from pair to pair, and
they run north to south over the whole die. Connect your grid to them. Below
them the top has M8 straps at the same pitch, M7 straps, M6 straps in the
spine, M5 straps and M1 and M2 rails, and it joins each bank at the bank's
own M6 straps through M7.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The top's analysis feeds the block at its M9
straps and carries each bank's own power, so the drop in your grid up to
the straps is not part of these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Measured
     - Run
   * - ``grf_bank``
     - 1%
     - 0.50%
     - run 14 (runs record r10), met again in runs 22 and 25
   * - ``grf``
     - 2%
     - 1.964% on ``VDD`` at ``u_bank3``, 1.954% on ``VSS`` at ``u_bank1``
     - run 21 (runs record r15)
   * - ``grf``
     - 2%
     - met, figure not recorded
     - run 32 (runs record r19)

The worst drops of the two levels add to 2.46% of the 3%. The sign-off power
reads 22.5 mW for the bank (run 14, runs record r10) and 130.5 mW for the
top (run 16, runs record r13). No later record gives the top's power.

Figures that rest on SRAM models
--------------------------------

The spill-store and NaT SRAMs have one Liberty view each, at typical
(0.7 V, 25 C), and no layout. The flow reads that view at SS and FF alike
and derates the macros by 10% in place of corner models. The following are
therefore estimates until the block is timed with the views of your own
SRAMs:

* Setup and hold at SS and FF of every path through an SRAM pin, in the
  bank's spill store and in the top's NaT store, and the arcs of the bank's
  views for ``sram_ce``, ``sram_we``, ``sram_row``, ``sram_refill``,
  ``refill_data`` and ``sram_rdata``.
* The hold buffering in front of the SRAMs' data pins, about 50 ps at every
  corner (the implementation plan, section Timing budgets).
* Every IR-drop and power figure above, since the SRAMs' power is assumed
  at 3 mW for each ``fakeram_256x64`` and 1 mW for each ``fakeram7_64x21``
  (the specification's limits).
* DRC and LVS of both GDS files, which see nothing inside the empty SRAM
  cells.
