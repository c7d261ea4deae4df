# Suqian-GRF

Suqian-GRF is the integer register file of one core of an eight-core EPIC
server processor. It holds 128 entries of 64 bits plus NaT, read through
twelve ports and written through eight result slots in every cycle, with a
write-back bypass, late nullification by predicate, a register stack engine
that spills and fills frames into on-die SRAM and overflows to the data
cache, and an AHB-Lite debug slave. It is implemented in ASAP7 at 900 MHz on
a yield-restricted cell list, as two signed-off levels: the bank partition
`grf_bank`, placed four times, and the top `grf`.

![The bank partition after placement](runs/grf_bank_place.png)

*`grf_bank` after placement (run 7 of the run table): the two spill-store
SRAMs in the far corners, pins on the bottom edge that faces the spine,
reserved M6 bands hatched.*

The port behaviour is in [doc/interface.rst](doc/interface.rst), the
structure, floorplan, clocking and budgets in [doc/plan.rst](doc/plan.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/models.rst](doc/models.rst), and notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
under [runs/](runs/), with the run table in [runs/index.rst](runs/index.rst).

## Status

The figures below come from commit `ff1ed92` for the bank's layout (run
11), `fae5185` for the bank's latest placement (run 13), `d1abcd0` for the
top (run 12), and from the runs that the table names. The design is **not
signed off**: the bank's final layout of run 11 passes most of the sign-off
but misses setup by 68 ps and two slew limits, and the top has no routing
or GDS. The bank's RTL changed after run 11 (commit `fae5185`, runs record
r09) to take the `hold` input out of that setup miss; the new RTL is placed
(run 13) but not yet routed or signed off. `make signoff` does not pass.
The RTL is not frozen.

Closed:

- The specification of the ports, the plan, the review table and the
  integration notes; the RTL of both levels at full size; the testbench,
  reference model and the two Murphi models.
- The bench passes through `signoff` at both levels with mutants, and
  reaches 99.8% of lines and 98.7% of branches at the top and 100% of both
  in the bank (`--only coverage`, commit `eb465f9`).
  [runs/signoff_checks.csv](runs/signoff_checks.csv) lists each check of
  those runs.
- The yield cell list, synthesis of both levels with no banned cell, the
  constraints of both modes at both levels.
- The bank meets the placement target: -0.1 ps at SS against -56 ps, with
  FF hold +10.2 ps (run 10), and -3.8 ps after its clock tree. On the
  current RTL it places at +0.3 ps with FF hold +9.8 ps (run 13).
- The bank routes clean: its detailed router ends with no marker, in eight
  or nine rounds (runs record r07). A clean route needed the repair
  buffers spread by a second global placement and one free site beside
  every cell.
- The bank has a GDS, whose via cuts match the database, and views (LEF,
  Liberty at SS, FF and TT, each written in a session of its own) from its
  final database.
- The sign-off command, run in full on the bank's final layout (run 11),
  passes lock, design, bench, coverage, mutants, gatesim, size, equiv,
  rtl, structure, crossings, placement, macros, grid, routing, DRC
  (on the 36 of 153 windows that the deck samples), LVS (traced, since
  the kit has no LVS deck), power (22.2 mW), IR drop (0.50% against 1%),
  corners, parasitics, clocks, SDC, constrained and exceptions. Hold is
  met at every corner. The run's figures are recorded in
  [runs/signoff.csv](runs/signoff.csv), which `signoff run --record` writes.
- The bank's eight scan chains shift end to end in simulation
  (`make scan-shift-grf_bank`, on the placed netlist).

Open, each with its row in `signoff/pending`:

- The bank's final layout of run 11 misses setup by 68.2 ps at SS in 52
  endpoints, all on the `hold` input's fan-out into the read registers,
  and two pins exceed the 0.32 ns slew (0.347 ns). Its verdict is FAIL
  only because the pending rows of routing, DRC and LVS were still listed
  during that run; they are removed (runs record r07). Commit `fae5185`
  makes `hold` pick the held or fresh word after the write-hit compares,
  in kit AO22 cells behind the `grf_select` wrapper: placement then meets
  setup at +0.3 ps with no `hold` path among the worst (run 13, runs
  record r09). Its clock tree, route and sign-off have not been run, so
  whether the miss is gone after routing is not known. The slew misses
  have no fix yet.
- The top misses the placement target: -130.3 ps at SS (run 12, commit
  `d1abcd0`), in the router's count of results for each bank that sets the
  stall copies. The pair-merged bypass took the worst bypass path from
  -143.6 to -67.7 ps in a placement on the earlier floorplan. Its placement-stage global route overflows by
  7,298 after two rounds (3,178 after thirty), mostly on M6 above the
  north banks and in the spine (runs record r08).
- Flat timing after both clock trees (`make flat-timing FLAT_STAGE=cts`,
  commit `679d1be`) fails: -288.1 ps of setup at SS in the top's own
  paths, -191.7 ps from the top into the banks, and -55.5 ps of hold at
  FF from the top's write data into the banks, which the top's run against
  the bank's views does not see (runs record r08).
- The top's clock tree, built on run 12 in a scratch folder, delays its
  register tree by ten buffers to meet the banks' registers (commit
  `679d1be`): hold is met at SS and FF after 325 hold cells, and setup is
  -212.1 ps at SS in the top's own result-to-stall logic (runs record r08).
- Routing and GDS of the top, so no sign-off of the top beyond function
  and early checks; the top's scan shift simulation; coverage in CI at RTL
  freeze.
- The file synthesizes to 4 x 30,253 + 49,195 = 170,207 cells against about
  123,000 planned.

Own checks and what they stand in for:

- The four-state check after reset simulates Yosys's elaboration of the
  RTL in Icarus, since Icarus 13 cannot parse the RTL's variable indices
  into packed arrays. Yosys turns each `if` into a select, which is more
  pessimistic about X than the RTL.
- The scan shift simulation runs in Icarus 13 with the platform's cell
  models, with zero delay, so it checks the chains' order and polarity and
  not their timing.
- The top's RTL places kit buffer cells by hand: two on each NaT write-data
  bit for the SRAMs' hold and one on each byte of the router's picks. The
  four-state check simulates them with simple models of its own
  (`scripts/xcheck/buffer_models.v`).
- The route's ECO stage routes the whole bank afresh when hold, slew or
  capacitance misses need new cells, because rerouting only the touched
  nets through an incremental global route failed on this bank (runs
  record r07). Such a reroute moves other nets, so its setup slack can
  come out worse than before it.
- One mutant survives at each level. At the bank, `load` of a read port
  stuck at 1 only reloads R3 with its own value. At the top,
  `state_d[2]` of the RSE stuck at 0 may raise `rse_cmd_ready` one cycle
  early, and needs a directed test.

## Targets and results

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| Reads per cycle | 12 | 12 | bench `test=workload` |
| Writes per cycle | 8 | 8 | bench `test=workload` |
| Read latency | at most 4 cycles | 4 | bench `test=workload` |
| 96-register spill | at most 24 cycles | 24 | bench `test=workload` |
| Banned cells | 0 | 0 in both synthesized netlists | `scripts/cell_report.py`, `d1abcd0` |
| SLVT share | at most 25% | bank 5.7% in the final layout, top 8.1% after placement | runs 11 and 12 |
| Core clock, bank | 1.111 ns at SS | run 11's RTL: -0.1 ps after placement, -3.8 ps after the clock tree, -68.2 ps in the final layout; current RTL: +0.3 ps after placement, not routed | runs 10, 11 and 13, runs records r07 and r09 |
| Core clock, top | 1.111 ns at SS | -130.3 ps after placement | run 12, runs record r08 |
| Hold at FF | met | bank +10.0 ps in the final layout; top +7.1 ps after its clock tree against the bank's views, -55.5 ps in flat timing | runs 11 and 12, runs record r08 |
| Bank outline | 2:1 at 46% | 159.8 x 79.9 um core at 45.0% | run 10 |
| Bank routing | M1 to M6, a third of M6 for the top | bands blocked; no router marker after eight rounds | run 11, runs record r07 |
| Bank sign-off | SIGNOFF PASS | misses setup (-68.2 ps) and two slew limits; every other check passes | run 11, runs record r07, [runs/signoff.csv](runs/signoff.csv) |
| Top floorplan | two rows of banks around the spine | placed with a 65 um spine; 7,298 overflow after two rounds | run 12 |
| Cells | about 123,000 in all | 4 x 30,253 + 49,195 = 170,207 synthesized | `fae5185` (bank), `d1abcd0` (top) |
| Static IR drop | 1% bank, 2% top | bank 0.50%; top not run | run 11 |
| Fabric clock, scan shift | 400 MHz, 100 MHz | shift not timed behind clock gates in the flat run | flat timing at placement |

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts'
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off. `make model` also needs Debian's `rumur`, which it
installs.

| Command | What it does |
| --- | --- |
| `.ci/run` | The test command: lock, design, bench and mutants at both levels, synthesis, the bank flow through placement, the floorplan check, the bank's scan shift, early constraint checks and the four-state check |
| `make bench` | The testbench on the RTL at both levels, through `signoff` |
| `make synth-grf_bank synth-grf` | Synthesis with the generated don't-use list |
| `make place-grf_bank place-grf` | Floorplan, power grid, scan and placement; the top takes the routed bank's views, or the placed bank's with `PNR_ABSTRACT_STAGE=3_place` |
| `make cts-grf_bank route-grf_bank eco-grf_bank swap-grf_bank final-grf_bank gds-grf_bank` | The bank's clock tree, routing, ECO on the routed database, threshold-voltage swaps, fill, extraction and GDS |
| `make cts-grf` | The top's clock tree on the bank's views |
| `make scan-shift-grf_bank` | Shift through the bank's chains in simulation |
| `make flat-timing` | Timing across the hierarchy (`FLAT_STAGE=place` by default) |
| `make signoff` | Every level to GDS, the sign-off command and the own checks (outside CI; fails at the top today) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level into `build/handoff` (the top has none yet) |
| `make model` | The Murphi models (outside CI) |

`build/` is where every stage writes. A stage is redone when the content of
its inputs changes. Keep `build/` outside the checkout if you like, as a link
to a folder of your own.
