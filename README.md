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
sign-off (run 14), from `b50b05b` for the bank's scan-enable ECO (run 17,
in a build folder of its own), and from `c633407` for the top's layout and
sign-off (run 16), all on the RTL of `fae5185`, and from the runs that the
table names. The design is **not signed off**. The bank passes every
sign-off check but one clock slew (78.7 ps against 60 ps at one flop). The
top has been taken through placement, clock tree, repair, global and
detailed routing (eight rounds, 401 router violations left), fill and GDS,
and through the full sign-off, which fails on timing, slews, routing, DRC,
39 LVS shorts, IR drop (2.71% against 2%), port skew and the bank's own
verdict (run 16, runs record r13). `make signoff` does not pass.

**RTL freeze**: the RTL of both levels is frozen at commit `fae5185`, the
RTL that runs 14 to 17 implement. From then on coverage runs in CI at both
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
  those runs. Coverage runs in CI from RTL freeze on.
- The yield cell list, synthesis of both levels with no banned cell, the
  constraints of both modes at both levels.
- The bank meets the placement target: +0.3 ps at SS with FF hold +9.8 ps
  (run 14, as run 13).
- The bank routes clean (no router marker) and its final layout meets
  setup at every corner and mode (+0.8 ps at SS) and hold at every corner
  (+4.3 ps at FF), read by the sign-off command (run 14, runs record r10).
- The bank's scan-enable ECO (`make fix-grf_bank`) splits the net whose
  loads were over the slew limit and reroutes only the nets it touched.
  Run 17 routes clean with timing unchanged, and its sign-off passes every
  check but the one clock slew: 26 checks pass, electrical among them
  (runs record r14).
- The bank has a GDS, whose via cuts match the database, and views (LEF,
  Liberty at SS, FF and TT, each written in a session of its own) from its
  final database.
- Scan shifts end to end in simulation at both levels: the bank's eight
  chains (`make scan-shift-grf_bank`) and the top's nine chains through
  the four banks' own netlists (`make scan-shift-grf`, run 15's placement,
  runs record r12).
- The top has route, final and GDS stages (`make route-grf final-grf
  gds-grf`). Run 16's GDS holds the four banks' own GDS, and every via
  layer matches the database.
- The top's sign-off of run 16 passes lock, size, placement, structure,
  grid, design, crossings, equiv, bench, coverage, mutants, macros,
  gatesim, parasitics, corners, power, rtl, exceptions, constrained, SDC
  and goals. The
  constant and unread ports have written reasons, the debug handshake's
  crossings are listed, the first bank's stitched scan inputs are listed
  as inserted, and the cache link's state machine, which synthesis
  recodes one-hot, is listed as such (runs record r13).

Open, each with its row in `signoff/pending`:

- The bank's sign-off fails on one clock pin at 78.7 ps against 60 ps at
  TT, 31 um from its leaf buffer. A faster leaf flavour gives 73.6 ps, and
  a buffer of its own moves the flop's clock against the bank's worst hold
  path, so the two need mending together (runs record r14).
- The top misses the placement target: -142.7 ps at SS (run 16), from the
  result inputs through the router's count of results for each bank into
  the stall register copies. A trial that counts in a tree and keeps part
  of the copies beside the result ports took that path from -169.1 to
  -84.5 ps on other views, but made TNS and `rse_cmd_ready` worse, and was
  not landed (runs record r11).
- The top's final layout (run 16) misses setup by 543 ps at SS and hold by
  34 ps. Its repair runs on placement estimates only, because repair on
  the global route's own parasitics, through the incremental router, did
  not finish with the route's 4,260 overflowed edges. The global route
  then leaves 547 slew and capacitance misses and 5,969 overflow, 4,748 of
  it on M6 over the banks (runs record r13).
- The top's sign-off of run 16 also fails on 1,044 slews (the worst on a
  tie-low net that one cell drives across the die; the placement stage now
  gives each load its own tie cell, not yet run through route and
  sign-off), 414 routing markers (25 of 29 rule items), four deck rules (15 markers on the 178 of 888 windows that the deck samples),
  39 LVS shorts from the 401 router violations, IR drop of 2.71% on VDD at
  the east NaT SRAM and 2.45% on VSS at a bank against 2%, port register
  skew of 76.6 ps against 55.6 ps (32 of 3,300 registers), five hclk clock
  pins at 60.8 ps against 60 ps, and the bank's own verdict (`levels`).
- Flat timing after both trees fails: -291.7 ps of setup at SS in the
  top's own paths and -248.0 ps from the top into the banks, -67.9 ps of
  hold at FF from the top's write data into the banks, and -30.1 ps of
  hold inside each bank on a scan path (runs 14 and 15, runs record r12).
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
  worse than before it. The later scan-enable ECO (`5_fix`) keeps every
  other wire, and it mends data slews only (runs record r14).
- The top's route stage repairs on placement estimates with margins, not
  on the global route's parasitics, because the incremental router did not
  finish there (runs record r13).
- The equivalence and `rtl` checks hold the first bank's scan inputs at
  0, since stitching drives them from the top's last flop of each chain,
  so sign-off compares nothing about what drives them. The top's scan
  shift simulation covers those chains. The cache link's state register is
  listed under `[[retimed]]`, since synthesis recodes it one-hot and keeps
  two extra registers for its old binary code; an induction proof on that
  netlist's cone showed them equal to the old code, and it was not kept.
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
| SLVT share | at most 25% | bank 2.5% in the final layout, top 8.8% after its route | runs 14 and 16 |
| Core clock, bank | 1.111 ns at SS | +0.8 ps at sign-off in the final layout | run 14, runs record r10 |
| Core clock, top | 1.111 ns at SS | -142.7 ps after placement, -224.5 ps after the clock tree, -543.2 ps at sign-off | run 16, runs record r13 |
| Hold at FF | met | bank +4.3 ps at sign-off; top -32.6 ps at sign-off, -67.9 ps in flat timing after the trees (run 15) | runs 14 to 16, runs records r10, r12 and r13 |
| Bank outline | 2:1 at 46% | 159.8 x 79.9 um core at 45.0% | run 10 |
| Bank routing | M1 to M6, a third of M6 for the top | bands blocked; no router marker | run 14 |
| Bank sign-off | SIGNOFF PASS | FAIL: one clock slew at TT (78.7 ps); every other check passes | run 17, runs record r14; run 14 in [runs/signoff.csv](runs/signoff.csv) |
| Top sign-off | SIGNOFF PASS | OPEN: slack, electrical, routing, DRC, LVS (39 shorts), IR drop, clocks, levels; 21 checks pass | run 16, runs record r13, [runs/signoff.csv](runs/signoff.csv) |
| Top floorplan | two rows of banks around the spine | placed with a 65 um spine; 5,648 overflow after two rounds, 5,969 after twelve with the repair cells; 401 router violations after eight rounds | run 16 |
| Cells | about 123,000 in all | 4 x 30,253 + 49,195 = 170,207 synthesized | `fae5185` (bank), `d1abcd0` (top) |
| Static IR drop | 1% bank, 2% top | bank 0.50%; top 2.71% (VDD), 2.45% (VSS) | runs 14 and 16 |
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

The bank's OpenROAD stages run on eight threads, and its scan-enable ECO on four, since a run repeats exactly only at a fixed count. The top's count is `PNR_THREADS` (eight by default; run 16 used eight).

`build/` is where every stage writes. A stage is redone when the content of
its inputs changes. Keep `build/` outside the checkout if you like, as a link
to a folder of your own.
