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

The figures below come from commit `e9cb98e` (runs 20 and 21, both
levels built in an empty build folder, and their sign-off; the flat
timing of their final netlists ran at `6895e23`), from `937451f`
for the bank's routed layout (run 14), from `b50b05b` for its
scan-enable ECO (run 17), from `9ba37e6` for its clock leaf ECO and
sign-off (run 22), from `edaa0ce` for the top's new RTL through
placement, clock tree, global and detailed route on run 22's bank views
(runs 23 and 24), and from `4f76b9b` for the bank rebuilt in an empty
build folder on a new machine (run 25) and the top's spread control pins,
placement clock model and route ECO stage (runs 26 to 29, runs record
r18), with `b33a31f` for run 29's final stage, GDS and sign-off, and
from `ae264f5` for the top's placement on the bank's views with their new
transition limit and run 32 through its route, GDS and sign-off (runs 30
to 32, runs record r19). The
bank's RTL is that of `fae5185`, the top's that of `936a8e6`. The design
is **not signed off**. The bank is: runs 22 and 25 reach SIGNOFF PASS
with 28 checks passing. Both levels meet the placement target: run 32
reads -39.0 ps for the top in `make place-timing` and in flat timing
across the hierarchy. Run 32 reads -167.9 ps at its global route and
routes with 7 violations after sixteen rounds (run 29: 30). Its sign-off
reads SIGNOFF FAIL: IR drop and the bank's verdict pass and hold is met
at every corner (+5.6 ps), while setup misses by 328 ps at SS on the
operand select broadcast, 253 slews are over the limit, 8 routing markers
remain with 2 LVS shorts among them, the deck finds one of the router's
M7 markers in its sampled windows, and three clock pins of the debug
slave's `hclk` tree are over the clock slew limit at TT. `make signoff`
does not pass.

**RTL freeze**: the RTL of both levels was frozen at commit `fae5185`, the
RTL that runs 14 to 22 implement. From then on coverage runs in CI at both
levels, and a change to `rtl/` needs a reason from a report, a review or a
failing test. The top's RTL changed once since, at `936a8e6`, for the
placement report of run 21 (runs record r17): the reset and the router's
count of results now enter the stall and the RSE's ready in their last
gate, and the router's picks take their own decode. Behaviour at the
ports is unchanged, and the bench, coverage, mutants and the four-state
check pass on it.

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
  Run 17 routes clean with timing unchanged. Rebuilt from an empty build
  folder (run 20), the bank repeats run 17's figures, and its sign-off
  passes every check but the one clock slew: 27 checks pass, electrical
  among them (runs records r14 and r15).
- The bank's clock leaf ECO (`make leaf-grf_bank`, stage `5_leaf`) cuts
  the one clock pin over the slew limit off its leaf's 66.8 um detour and
  hangs it straight from the leaf buffer, routing only the new stub while
  every other wire is held. `sd_word[18]_reg/CLK` goes from 78.7 to
  46.7 ps at TT, the leaf's other flops from 52.5 to 38.2 ps, and hold at
  FF from +4.3 to +6.8 ps at sign-off, with setup unchanged and no router
  marker. Run 22's sign-off is SIGNOFF PASS; the bank's LEF and netlist
  are unchanged, its Liberty views move by at most 5.6 ps (runs record
  r16).
- The bank has a GDS, whose via cuts match the database, and views (LEF,
  Liberty at SS, FF and TT, each written in a session of its own) from its
  final database.
- Scan shifts end to end in simulation at both levels: the bank's eight
  chains (`make scan-shift-grf_bank`) and the top's nine chains through
  the four banks' own netlists (`make scan-shift-grf`, run 15's placement,
  runs record r12). Both pass on the final netlists of runs 20 and 21
  (`SCAN_STAGE=6_final`; eight chains of 2,076 to 2,081 flops and one
  `hclk` chain of 222 at the top, in 1,750 s; runs record r15).
- The top has route, final and GDS stages (`make route-grf final-grf
  gds-grf`). The GDS of runs 21, 29 and 32 holds the four banks' own GDS, and
  every via layer matches the database.
- The top's sign-off of run 32 passes lock, size, placement, structure,
  grid, design, crossings, equiv, bench, coverage, mutants, macros,
  gatesim, parasitics, corners, power, IR drop, rtl, exceptions,
  constrained, SDC, goals and levels on the bank's SIGNOFF PASS (runs
  record r19); run 29's deck also passed on its sampled windows (runs
  record r18). The constant and unread ports have written reasons, the debug
  handshake's crossings are listed, the first bank's stitched scan inputs
  are listed as inserted, and the cache link's state machine, which
  synthesis recodes one-hot, is listed as such (runs records r13 and r15).
- Both levels meet the placement target of -56 ps at SS. `make
  place-timing` reads +0.3 ps for the bank and -39.0 ps for the top (run
  32, commit `ae264f5`), and flat timing of run 32's placement with the
  bank's placed database reads -39.0 ps in the top's own paths, +57.1 ps
  into the banks, +40.8 ps out of them and +98.6 ps inside them, with
  hold met at FF (+9.2 ps). The flow moves the router's bank write
  registers onto their data selects, captures at the banks' clock pins
  234 ps early for setup until the tree, and the bank's views carry the
  kit's 320 ps transition limit (runs record r19).
- The top's final layout meets hold at every corner at sign-off: +5.6 ps
  (run 32; run 29: +0.5 ps), and the flow's final stage agrees (+5.6 ps
  at FF).
- Scan shifts through the nine chains of run 29's final netlists with
  run 25's bank (`make scan-shift-grf SCAN_STAGE=6_final`, 2,028 s, runs
  record r19).

Open, each with its row in `signoff/pending`:

- The top's final layout (run 32) misses setup by 328 ps at SS
  (`half_num[8]_reg` of operand 10 to `op_data[676]_reg`, 2,081 of 9,548
  endpoints), where the operand select is broadcast through long-wire
  buffers and an AO21x2 drives 37.5 fF at 238 ps of slew, and by 76 ps at
  TT; FF setup and hold at every corner pass. Run 29 missed by 314 ps
  (runs records r18 and r19). After the tree the input paths also carry
  the derate of the 656 ps register tree, since their budgets count from
  the registers' mean arrival. The flow repairs nothing after its second
  global route (-167.9 ps); a trial ECO stage on the routed wires (`make
  eco-grf`) began its detailed route with 63,979 violations and is not in
  the chain.
- Run 32's sign-off also finds 253 slews at SS over 0.32 ns (worst
  0.497 ns, none at a bank pin), 8 routing markers from the router's 7
  violations with 2 LVS shorts among them (two shorts in the spine, M7
  spacing against the straps over `u_bank3` and `u_bank2`), one of which
  fails the deck's M7.S.1 in a sampled window, and three `hclk` clock pins
  of the debug slave at up to 66.23 ps at TT against 60 ps. On run 29 the
  leaf buffer of the worst of them drove 21 pins over 93 um against the
  tree's 40 um cluster diameter (runs record r19).
- Flat timing across the hierarchy on run 32's final netlists and
  sign-off SPEFs (`make flat-timing FLAT_STAGE=route`) fails setup at SS:
  -327.7 ps in the top's own paths, -124.6 ps from the top into the banks
  (the moved byte-enable registers into the banks' entry clock gates; run
  29: -72.5 ps) and -103.3 ps from the banks to the top (run 29:
  -145.2 ps). FF setup now passes (+46.4 ps; run 29: -10.6 ps), hold
  passes in every mode and corner (+5.3 ps at FF), the banks' own paths
  meet setup (+19.0 ps) and shift passes (runs record r19).
- The design synthesizes to 4 x 30,253 + 49,315 = 170,327 cells against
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
- The top's RTL places kit cells by hand: two buffers on each NaT
  write-data bit for the SRAMs' hold, one on each byte of the router's
  picks, buffered copies of `wb_valid`, `wb_pred` and `wb_num[1:0]` for
  the router's count and picks, an AO21 at the end of the router's hold
  flag and of `stall_next`, and a NOR2 at the end of the RSE's ready. The
  bank's RTL places kit AO22 cells for the late hold select. The
  four-state check simulates them with simple models of its own
  (`scripts/xcheck/buffer_models.v`).
- The placement target is judged by `make place-timing` on each level's
  func constraints. The flow's own SDC leaves `scan_en` free for hold
  repair and gives it a second cycle of setup, since no sign-off mode
  times it at the core period and its paths into the banks' views took
  placement's repair (runs records r17 and r18). Until the tree, the top
  captures at the banks' clock pins 234 ps early for setup, the largest
  gap measured between its reading into the banks and flat timing on run
  29's placement; it is a fixed figure, to be measured again whenever the
  bank's views change, and flat timing stays the check across the
  hierarchy (runs record r19).
- The route's ECO stage routes the whole bank afresh when hold, slew or
  capacitance misses need new cells, because rerouting only the touched
  nets through an incremental global route failed on this bank (runs
  record r07). Such a reroute moves other nets, so its slack can come out
  worse than before it. The later scan-enable ECO (`5_fix`) keeps every
  other wire, and it mends data slews only (runs record r14). The clock
  leaf ECO (`5_leaf`) routes its stub in a scratch session read from the
  DEF, where every net but those within 2 um of the stub's pins, and the
  leaf itself, is made special with its shapes as special wires; the
  stub's routing and that of any pushed net are then written back into
  the database, which the router's first round checks in a fresh session
  (runs record r16).
- The top's route stage repairs on placement estimates with margins, then
  on the parasitics of a first global route of two congestion rounds,
  outside the incremental router, which did not finish there (runs record
  r13), and routes globally again. The cells and detours of that second
  route are not repaired on, and its 7,159 overflowed edges are left to
  the detailed router (runs record r15).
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
| SLVT share | at most 25% | bank 2.5% in the final layout, top 13.4% after its route | runs 20 and 32 |
| Core clock, bank | 1.111 ns at SS | +0.8 ps at sign-off in the final layout | runs 14 and 22, runs records r10 and r16 |
| Core clock, top | 1.111 ns at SS | run 32: -39.0 ps after placement, in `make place-timing` and in flat timing, -119.0 ps after the clock tree, -167.9 ps at global route, -327.7 ps at sign-off (runs record r19); run 29: -85.5 ps flat after placement, -211.1 ps at global route, -313.7 ps at sign-off (runs record r18); run 21 on the earlier RTL: -345.5 ps at sign-off | runs 21, 29 and 32 |
| Hold at FF | met | bank +6.8 ps at sign-off; top +5.6 ps at sign-off | runs 22 and 32, runs records r16 and r19 |
| Bank outline | 2:1 at 46% | 159.8 x 79.9 um core at 45.0% | run 10 |
| Bank routing | M1 to M6, a third of M6 for the top | bands blocked; no router marker | run 14 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; worst register clock slew 46.7 ps at TT | runs 22 and 25, runs records r16 and r18, [runs/signoff.csv](runs/signoff.csv) |
| Top sign-off | SIGNOFF PASS | FAIL on drc (one router marker in a sampled window); open: slack, electrical, routing, LVS (2 shorts), clocks (3 `hclk` pins over the slew limit at TT); 23 checks pass | run 32, runs record r19, [runs/signoff.csv](runs/signoff.csv) |
| Top floorplan | two rows of banks around the spine | placed with a 65 um spine; 6,348 overflow at global route after two rounds, then 7 router violations after sixteen rounds (run 32); run 29: 8,117 and 30; run 24: 8,406 and 284 | runs 24, 29 and 32 |
| Cells | about 123,000 in all | 4 x 30,253 + 49,315 = 170,327 synthesized | `fae5185` (bank), `936a8e6` (top) |
| Static IR drop | 1% bank, 2% top | bank 0.50%; top 1.96% (VDD, at `u_bank3`), 1.95% (VSS, at `u_bank1`) | runs 14 and 21 |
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
| `make cts-grf_bank route-grf_bank eco-grf_bank swap-grf_bank fix-grf_bank leaf-grf_bank final-grf_bank gds-grf_bank` | The bank's clock tree, routing, ECO on the routed database, threshold-voltage swaps, the scan-enable ECO that keeps the other wires, the clock leaf ECO that routes only its stub, fill, extraction and GDS |
| `make cts-grf route-grf final-grf gds-grf` | The top's clock tree on the bank's views, global and detailed routing (`PNR_ROUTE_ROUNDS` caps the detailed router's rounds), fill, extraction and GDS with the bank's layout merged in |
| `make eco-grf` | Trial repair of the routed top with only the touched nets routed again; the final stage does not take it (runs record r18) |
| `make scan-shift-grf_bank` | Shift through the bank's chains in simulation |
| `make flat-timing` | Timing across the hierarchy (`FLAT_STAGE=place` by default) |
| `make place-timing` | Placed timing of each level on its func constraints, against the placement target |
| `make signoff` | Every level to GDS, the sign-off command, the scan shift, cell and flat timing checks (outside CI; its steps ran one at a time on runs 20 and 21, not yet as one command, and the top does not pass) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level into `build/handoff` |
| `make model` | The Murphi models (outside CI) |

The bank's OpenROAD stages run on eight threads, and its scan-enable and clock leaf ECOs on four, since a run repeats exactly only at a fixed count. The top's count is `PNR_THREADS` (eight by default). Run 21 ran eight through its global route and fourteen for its detailed route, final and GDS stages; its router left the same counts, round by round, as run 19 on eight.

`build/` is where every stage writes. A stage is redone when the content of
its inputs changes. Keep `build/` outside the checkout if you like, as a link
to a folder of your own.
