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

The figures below come from commit `937451f` for the bank's layout and
sign-off (run 14, RTL of `fae5185`) and for the top's placement and clock
tree (run 15, RTL of `d1abcd0`), from `970f9fd` for the top's route, GDS
and sign-off (run 15), and from the runs that the table names. The design is **not
signed off**. The bank's final layout meets setup and hold at sign-off and
passes every check but two small electrical ones (seven scan-enable slews
and one clock slew). The top has been taken once through routing (three
rounds of the detailed router), fill and GDS, and through the full
sign-off, which fails on timing, slews, routing, LVS shorts, IR drop,
port skew and four configuration and equivalence items (run 15, runs
record r12). `make signoff` does not pass.

**RTL freeze**: the RTL of both levels is frozen at commit `fae5185`, the
RTL that runs 14 and 15 implement. From then on coverage runs in CI at both
levels, and a change to `rtl/` needs a reason from a report, a review or a
failing test.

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
- The bank meets the placement target: +0.3 ps at SS with FF hold +9.8 ps
  (run 14, as run 13).
- The bank routes clean (no router marker) and its final layout meets
  setup at every corner and mode (+0.8 ps at SS) and hold at every corner
  (+4.3 ps at FF), read by the sign-off command (run 14, runs record r10).
- The bank has a GDS, whose via cuts match the database, and views (LEF,
  Liberty at SS, FF and TT, each written in a session of its own) from its
  final database.
- The sign-off command, run in full on run 14's final layout, passes lock,
  design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, grid, routing, DRC (on the 36 of 153
  windows that the deck samples), LVS (traced, since the kit has no LVS
  deck), power (22.5 mW), IR drop (0.50% against 1%), corners,
  parasitics, slack, SDC, constrained and exceptions. Its figures are in
  [runs/signoff.csv](runs/signoff.csv), which `signoff run --record`
  writes.
- Scan shifts end to end in simulation at both levels: the bank's eight
  chains (`make scan-shift-grf_bank`) and the top's nine chains through
  the four banks' own netlists (`make scan-shift-grf`, run 15's placement,
  runs record r12).
- The top has route, final and GDS stages (`make route-grf final-grf
  gds-grf`). Run 15's GDS holds the four banks' own GDS, and every via
  layer matches the database.
- The top's sign-off run on that layout passes lock, design, bench,
  coverage, mutants, gatesim, size, placement, macros, grid, power
  (129.6 mW with the banks' views), corners, parasitics, SDC, constrained,
  exceptions and goals.

Open, each with its row in `signoff/pending`:

- The bank's sign-off fails on seven pins over the 0.32 ns slew at FF
  (worst 0.331 ns), all on the scan-enable tree that repair built, and
  on one clock pin at 78.7 ps against 60 ps at TT. A trial ECO with wider
  margins and larger clock leaves, routed afresh, came out worse (runs
  record r10); the nets need a repair that keeps the other wires.
- The top misses the placement target: -130.6 ps at SS (run 15), from
  the result inputs through the router's count of results for each bank
  into the stall register copies. A trial that counts in a tree and keeps
  part of the copies beside the result ports took that path from -169.1
  to -84.5 ps on other views, but made TNS and `rse_cmd_ready` worse, and
  was not landed (runs record r11).
- The top's clock tree misses setup by 213.2 ps at SS, with hold met at
  both corners (run 15). Its global route overflows by 4,410, 3,274 of it
  on M6 over the banks, and reads -598.5 ps of setup, because the route
  stage does not yet repair on the global route. After three rounds the
  detailed router leaves 27,835 violations (runs record r12).
- The top's sign-off of run 15 fails: setup -0.803 ns at SS and hold
  -0.075 ns; 3,262 pins over the slew limit; 37 of 41 routing rules and
  1,163 LVS shorts and 15 DRC rules from the unfinished route; IR drop 5.85% against 2% at
  the east NaT SRAM; port register skew 75.8 ps against 55.6 ps; constant
  and unread ports without written reasons; 369 debug-handshake crossings
  not yet listed; the banks' scan inputs not yet listed as inserted; and
  the next states of `dc_rsp_ready` and `rse_cmd_ready`, which differ from
  the RTL in the `rtl` check and are not yet diagnosed. The `levels`
  check also fails, because the bank's own sign-off fails. Each has its
  row in `signoff/pending`.
- Flat timing after both trees fails: -291.7 ps of setup at SS in the
  top's own paths and -248.0 ps from the top into the banks, -67.9 ps of
  hold at FF from the top's write data into the banks, and -30.1 ps of
  hold inside each bank on a scan path (runs record r12).
- The design synthesizes to 4 x 30,253 + 49,195 = 170,207 cells against
  about 123,000 planned.

Own checks and what they stand in for:

- The four-state check after reset simulates Yosys's elaboration of the
  RTL in Icarus, since Icarus 13 cannot parse the RTL's variable indices
  into packed arrays. Yosys turns each `if` into a select, which is more
  pessimistic about X than the RTL.
- The scan shift simulations run in Icarus 13 with the platform's cell
  models, with zero delay, so they check the chains' order and polarity
  and not their timing. At the top the SRAM models warn of unknown
  controls while the chains fill, and the script accepts exactly that
  warning. The top's run takes about 45 minutes, so it is not in CI.
- The top's RTL places kit buffer cells by hand: two on each NaT write-data
  bit for the SRAMs' hold and one on each byte of the router's picks. The
  bank's RTL places kit AO22 cells for the late hold select. The
  four-state check simulates them with simple models of its own
  (`scripts/xcheck/buffer_models.v`).
- The route's ECO stage routes the whole bank afresh when hold, slew or
  capacitance misses need new cells, because rerouting only the touched
  nets through an incremental global route failed on this bank (runs
  record r07). Such a reroute moves other nets, so its slack can come out
  worse than before it.
- One mutant survives at each level. At the bank, `load` of a read port
  stuck at 1 only reloads R3 with its own value. At the top, `state_d[2]`
  of the RSE stuck at 0 moves `rse_cmd_ready` and the start of background
  cache transfers by a cycle only where the specification leaves the
  cycle open (it bounds the rise at three cycles after `stall` falls). The
  bench's `rse` run checks those bounds cycle by cycle and the mutant meets
  them, so no test from the specification can kill it.

## Targets and results

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| Reads per cycle | 12 | 12 | bench `test=workload` |
| Writes per cycle | 8 | 8 | bench `test=workload` |
| Read latency | at most 4 cycles | 4 | bench `test=workload` |
| 96-register spill | at most 24 cycles | 24 | bench `test=workload` |
| Banned cells | 0 | 0 in both synthesized netlists | `scripts/cell_report.py`, `937451f` |
| SLVT share | at most 25% | bank 2.5% in the final layout, top 11.1% after its clock tree | runs 14 and 15 |
| Core clock, bank | 1.111 ns at SS | +0.8 ps at sign-off in the final layout | run 14, runs record r10 |
| Core clock, top | 1.111 ns at SS | -130.6 ps after placement, -213.2 ps after the clock tree, -803.4 ps at sign-off (route not repaired) | run 15, runs record r12 |
| Hold at FF | met | bank +4.3 ps at sign-off; top -62.7 ps at sign-off (route not repaired), -67.9 ps in flat timing after the trees | runs 14 and 15, runs records r10 and r12 |
| Bank outline | 2:1 at 46% | 159.8 x 79.9 um core at 45.0% | run 10 |
| Bank routing | M1 to M6, a third of M6 for the top | bands blocked; no router marker | run 14 |
| Bank sign-off | SIGNOFF PASS | FAIL: seven slews at FF (0.331 ns) and one clock slew at TT (78.7 ps); every other check passes | run 14, runs record r10, [runs/signoff.csv](runs/signoff.csv) |
| Top sign-off | SIGNOFF PASS | FAIL: slack, electrical, routing, DRC, LVS, IR drop, clocks, structure, crossings, equiv, rtl, levels | run 15, runs record r12, [runs/signoff.csv](runs/signoff.csv) |
| Top floorplan | two rows of banks around the spine | placed with a 65 um spine; 6,178 overflow after two rounds, 4,410 after twelve | run 15 |
| Cells | about 123,000 in all | 4 x 30,253 + 49,195 = 170,207 synthesized | `fae5185` (bank), `d1abcd0` (top) |
| Static IR drop | 1% bank, 2% top | bank 0.50%; top 5.85% | runs 14 and 15 |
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
| `.ci/run` | The test command: lock, design, bench, mutants and coverage at both levels, synthesis, the bank flow through placement, the floorplan check, the bank's scan shift, early constraint checks and the four-state check |
| `make bench` | The testbench on the RTL at both levels, through `signoff` |
| `make synth-grf_bank synth-grf` | Synthesis with the generated don't-use list |
| `make place-grf_bank place-grf` | Floorplan, power grid, scan and placement; the top takes the routed bank's views, or the placed bank's with `PNR_ABSTRACT_STAGE=3_place` |
| `make cts-grf_bank route-grf_bank eco-grf_bank swap-grf_bank fix-grf_bank final-grf_bank gds-grf_bank` | The bank's clock tree, routing, ECO on the routed database, threshold-voltage swaps, the scan-enable ECO that keeps the other wires, fill, extraction and GDS |
| `make cts-grf route-grf final-grf gds-grf` | The top's clock tree on the bank's views, global and detailed routing (`PNR_ROUTE_ROUNDS` caps the detailed router's rounds), fill, extraction and GDS with the bank's layout merged in |
| `make scan-shift-grf_bank` | Shift through the bank's chains in simulation |
| `make flat-timing` | Timing across the hierarchy (`FLAT_STAGE=place` by default) |
| `make signoff` | Every level to GDS, the sign-off command, the scan shift, cell and flat timing checks (outside CI; not yet run in full, and the top does not pass) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level into `build/handoff` |
| `make model` | The Murphi models (outside CI) |

The bank's OpenROAD stages run on eight threads, since a run repeats exactly only at a fixed count. The top's count is `PNR_THREADS` (eight by default; run 15 used six).

`build/` is where every stage writes. A stage is redone when the content of
its inputs changes. Keep `build/` outside the checkout if you like, as a link
to a folder of your own.
