The top's repaired RTL routed and through sign-off
==================================================

Run 40 took run 39's global route of the top's RTL at ``01f0a6b`` (on run
38's bank views) through the detailed route, the routed ECO, the final
stage and the GDS, on twelve threads, and the top's sign-off ran on the
result. The routed ECO's full repair made the layout worse, so the final
stage took the routed database (``bb2e9f8``) for the first final layout,
GDS and sign-off below; the chain then took the ECO's new hold-only mode
(``93a748a``), and the last final layout and sign-off come from it.

Run 39's floorplan and placement stamps
---------------------------------------

Run 39's floorplan and placement had read ``grf_io.sdc`` and
``grf_shift.sdc`` before ``7c2b9bd``, and its tree and global route after
it, so ``make`` would have placed the top again. The change in
``grf_io.sdc`` lies in its shift branch, which the flow constraints
(``grf_flow.sdc``, mode ``flow``) do not enter, and the flow stages read
no other mode's file, so the placed database could not differ. The two
stamps were written again by ``make`` on the unchanged databases
(``2_floorplan.odb`` and ``3_place.odb`` kept their hashes), and the dates
of stamps and databases set in stage order. Synthesis ran again for the
same reason and wrote a netlist with the same hash.

The detailed route
------------------

Sixteen rounds at most on twelve threads (``PNR_ROUTE_ROUNDS=15``). The
router's violations after each round, against run 37's::

    run 40  52992 17722 15874 2353 822 426 256 130 108 106 71 5 5 0
    run 37  52001 18758 16666 2933 1677 1321 1250 1131 935 863 781 682 445 428 404 274

The stage took 3,107 s and ended after its fourteenth round with no
violation and no antenna violation, although global route had left 528
overflowed edges (run 37: 646, and 274 violations after 10,977 s).

The routed ECO's full repair, and why it left the chain
-------------------------------------------------------

The ECO stage timed the extracted routed wires before repair::

    eco: routed SS: setup WNS -256.0 ps, TNS -345657.1 ps, hold WNS 10.9 ps
    eco: routed FF: setup WNS 35.4 ps, TNS 0.0 ps, hold WNS -4.9 ps
    eco: routed: 2 slew and capacitance misses
    eco: repair changed 2783 cells, 6450 nets to route again, SL share 16.7%

The incremental global route rerouted 1,836 nets and left 304 overflowed
edges; the first detailed route stopped on a pin without access
(``op_data[358]_reg/SI``), and the second, with that cell's wires dropped,
reached 0 violations (3,226 s for the stage). The final stage on this
database read::

    6_final SS  setup WNS  -613.5 ps  TNS -453592.4 ps  hold WNS    10.2 ps
    6_final FF  setup WNS  -290.7 ps  TNS  -22084.9 ps  hold WNS     4.3 ps
    6_final slew and capacitance misses 163

The worst path (``wb_num[7]`` to ``op_data[670]_reg``) ran through long-wire
buffers whose nets had grown: extracted from the routed database and from
the final one, 300 nets more than doubled their capacitance (1.49 to
5.49 pF in all), most nets of that path among them; ``net3924`` went from
27 to 133 route guides and from 5.9 to 34.1 fF, while its pins' spread
went from 18.2 to 21.4 um.
The sign-off command, run on that layout and stopped after its timing
checks, read -614.2 ps at SS, -404.5 ps at TT and -291.7 ps at FF, 163
slew misses at SS, and a clean LVS trace. The stage's repair cannot help
while its second route lengthens the nets it repairs, so the final stage
takes the routed database (``bb2e9f8``) and ``make eco-grf`` runs the ECO
on its own. A repair that keeps the wires (threshold swaps, as the bank's
swap stage does) was tried on the top only as a trial, below.

The final layout
----------------

``make gds-grf`` then ran the final stage on the routed database::

    6_final SS  setup WNS  -256.0 ps  TNS -345657.1 ps  hold WNS    10.9 ps
    6_final FF  setup WNS    35.4 ps  TNS       0.0 ps  hold WNS    -4.9 ps
    6_final fill cells 626138
    6_final slew and capacitance misses 2

These are the flow's constraints, with 20 ps more hold uncertainty at the
banks' clock pins. The worst path at SS is ``wb_num[35]`` to
``op_data[397]_reg``, the one of run 39's global route: the input, in at
500 ps after the registers' clock, crosses the die into the operand's
select. The GDS holds every via cut of the database, with the bank's
layout merged in (301 MB).

.. figure:: grf_final_run40.png

   Run 40's final layout: the four banks above and below the spine, the
   NaT SRAMs and the debug slave at the east end; the spine is filled.

Sign-off before the hold ECO
----------------------------

``signoff run signoff/grf.toml -j 8 --record`` at ``bb2e9f8`` on this
layout (37 minutes, with the top's own checks beside it) read::

    SIGNOFF FAIL grf (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks;
      open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=-0.25736 hold_slack_ns=-0.005083 timed_endpoints=24074
             exceptions=6 excepted_endpoints=900 power_mw=150.1 die_area_um2=97085

Four of the five failed checks fail only on their pending rows, which no
longer match anything: the LVS trace, the router's rules, the deck's
windows and the clock checks (``hclk`` slew among them) all pass on this
layout, so the rows ``grf:lvs``, ``grf:routing``, ``grf:drc`` and
``grf:clocks`` were removed. What fails or stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack, setup
     - -257.4 ps at SS (``wb_num[35]`` to ``op_data[397]_reg``, 2,121 of
       11,070 endpoints), -61.3 ps at TT (905 endpoints); FF passes
   * - slack, hold
     - -5.1 ps at FF in both modes, one endpoint: ``wb_data[417]`` to
       ``router_wr_data[353]_reg``
   * - electrical
     - 2 pins over the 0.32 ns slew at FF in both modes, worst 0.3235 ns at
       ``wire15349/A``
   * - ir
     - static drop 2.02% on VDD (at ``u_bank3``, x = 272.7 um) and 2.00%
       on VSS (at ``u_bank1``), against 2%; run 21 read 1.96%
   * - size
     - 64,403 top cells against 57,000, as before

Function checks passed again on this RTL: design, structure, equivalence of
the final netlist (with ``scan_en`` and the first bank's scan inputs at 0),
the bench's 16 runs, coverage, mutants and gate-level simulation (24
items).

Checks of the project on the final layout before the hold ECO
-------------------------------------------------------------

``make shift-clocks LEVEL=grf``::

    shift_clocks: 4857 scan flops, 0 clock gates, 4869 register clock pins
    shift_clocks: PASS, no pin untimed in shift other than clock-gate test pins

``make port-clocks LEVEL=grf`` at SS, func constraints, propagated
clocks (mean arrival 616.2 ps on ``clk``, 134.2 ps on ``hclk``)::

    clock  group          kind        count  earliest    latest    skew
    clk    issue/operand  register      889     546.0     696.4   150.3
    clk    results        register     2177     547.6     708.9   161.3
    clk    RSE-command    register      629     547.8     707.2   159.4
    clk    cache-link     register      857     547.8     687.7   140.0
    hclk   AHB            register      203     119.1     149.7    30.6
    clk    reset          register      379     547.8     707.2   159.4

The banks' clock pins sit at 248.8 to 294.0 ps, and their registers, read
through the view's clock tree path, at 609.4 to 739.9 ps.

``make scan-shift-grf SCAN_STAGE=6_final`` shifted through all 9 chains
(222 to 2,176 flops, 17,621 scan flops with the banks', on ``clk`` and
``hclk``) of the final netlist: SCAN SHIFT grf: PASS.

``make handoff-grf`` wrote the top's views from this layout (GDS, final
netlist, LEF, Liberty and SPEF at SS, FF and TT, one session for each
corner's view, the SDC of both modes): 16 files, no banned cell, SL 14.3%
of cells.

``make flat-timing FLAT_STAGE=route`` on the sign-off's final netlists
and SPEFs of run 40's top and run 38's bank, clocks propagated through the
banks' own trees::

    FLAT func slow  setup_wns=-299.3 hold_wns=34.8 setup_tns=-422648.0
    FLAT func fast  setup_wns=1.1    hold_wns=7.0
    FLAT shift slow setup_wns=398.3  hold_wns=34.8
    FLAT shift fast setup_wns=654.1  hold_wns=7.0

At SS in func the top's own paths read -299.3 ps (``wb_num[35]`` to
``op_data[397]_reg``, 41.9 ps worse than the sign-off's hierarchical
figure on the same path), the paths from the banks into the top -191.1 ps
(``u_bank2/sram_sel_reg`` to ``dc_req_wdata[31]_reg``), the paths from
the top into the banks +23.0 ps, and the banks' inside +19.2 ps. Flat hold
passes in every mode and corner (+7.0 ps at FF), while the sign-off's
hierarchical hold reads -5.1 ps at one endpoint; the two figures were not
reconciled. Run 32 read -327.7, -103.3 and -124.6 ps on the same three
classes.

The hold-only ECO in the chain
------------------------------

The sign-off above left one hold endpoint at -5.1 ps at FF. Threshold
swaps alone were tried first on the routed database with a trial stage
(the bank's swap stage adapted to the top, not kept): they slowed two
cells of the failing path and left -0.1 ps under the flow's constraints,
with no other cell on it that the trial's margins let it slow (30 ps of
setup slack, 220 ps of driven slew, a slower flavour than its own); the
trial's own slack summary after the swaps (-1,272.6 ps at SS) disagreed
with its path reports (-256.0 ps), which was not explained.

The routed ECO then took ``PNR_ECO_REPAIR=hold`` (``0daabcc``), which
leaves out its slew, capacitance and setup repair. ``make eco-grf
PNR_ECO_REPAIR=hold`` on run 40's routed database found 14 endpoints under
its 5 ps hold margin at FF, inserted 2 hold buffers (the worst endpoint,
``router_wr_data[353]_reg``, from -4.9 ps to above the margin by the
resizer's own estimate), and routed 20 nets again with no overflow. Its
detailed route stopped once more on the pin ``op_data[358]_reg/SI``, and
the second one ended with 0 violations after four rounds (121, 21, 21, 0),
2,394 s for the stage.

The chain to the GDS now takes that mode and its database (``93a748a``),
and ``make gds-grf`` ran the final stage and the GDS on it (the ECO was
not run again)::

    6_final SS  setup WNS  -256.0 ps  TNS -345403.7 ps  hold WNS    10.9 ps
    6_final FF  setup WNS    35.4 ps  TNS       0.0 ps  hold WNS     4.3 ps
    6_final fill cells 626106
    6_final slew and capacitance misses 2

``signoff run signoff/grf.toml -j 12 --record`` at ``93a748a`` on this
layout read::

    SIGNOFF OPEN grf (not signed off): 25 passed; open: size, ir, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=-0.25737 hold_slack_ns=0.004084 timed_endpoints=24074 power_mw=150.11

Setup reads -257.4 ps at SS (2,121 endpoints) and -61.3 ps at TT (900
endpoints), hold passes at every corner in both modes, the same 2 pins are
over the slew limit at FF, and the static drop reads 2.02% and 2.00% as
before. The routing rules, the deck, the LVS trace and the clock checks
pass. This record run wrote its 18 figures to ``runs/signoff.csv``.

``make shift-clocks LEVEL=grf`` passes again on this layout (4,857 scan
flops, no untimed pin), and ``make port-clocks LEVEL=grf`` reads the same
arrivals as above to within 0.1 ps. ``make handoff-grf`` rebuilt the top's 16 views and reports from this
layout (no banned cell, 14.3% SL). Scan shift and flat timing
were not run again, so their figures above are of the layout before the
two hold buffers, which change no logic.

Not done
--------

The top's sign-off is open (not signed off), so its release run (``signoff run --release``)
and release 1.0 were not made, and ``make signoff`` did not run as one
command: run 40 went stage by stage from run 39's global route.

Setup at SS and TT was not repaired: the worst paths run from the input
ports, in at 500 ps, across the die, and three placement attempts have
missed the target (row ``place_timing``). The two slew misses at FF and
the static drop were not worked on; the top's grid is laid in its
floorplan, which run 40 kept from run 39.

The bank was not laid out again: its RTL did not change, and its layout,
views and sign-off of run 38 stand (runs record r23).
