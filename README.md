# Suqian-GRF

Suqian-GRF is the integer register file of one core of an eight-core EPIC
server processor. It holds 128 entries of 64 bits plus NaT, read through
twelve ports and written through eight result slots in every cycle, with a
write-back bypass, late nullification by predicate, a register stack engine
that spills and fills frames into on-die SRAM and overflows to the data
cache, and an AHB-Lite debug slave. It is built in ASAP7 at 900 MHz on a
yield-restricted cell list, as two levels that are signed off one by one:
the bank partition `grf_bank`, placed four times, and the top `grf`.

![The top's final layout, run 40](runs/grf_final_run40.png)

*Run 40's final layout of the top's current RTL: the four banks around the
filled spine, the NaT SRAMs and the debug slave at the east end.*

**The design is not signed off.** The bank reaches SIGNOFF PASS: it was
rebuilt from RTL on this machine (run 38, the same figures as runs 25 and
34) and signed off at `01f0a6b` with 28 checks, on the new shift
constraints that time every flop behind its clock gates (runs record r23).
The top does not, and release 1.0 has not been made. The top's repaired
RTL (`99dddeb`: a debug access no longer waits behind back-to-back RSE
commands, `bsp` is 64 bits, and the debug slave answers each request as
done or refused) was laid out to GDS in run 40, with two hold buffers from
the routed ECO's hold-only mode, and its sign-off at `93a748a` reads
SIGNOFF OPEN (runs record r24), every miss on its pending row: setup misses by 257.4 ps at SS and 61.3 ps
at TT, two pins are over the slew limit by 3.5 ps at FF, the static drop is
2.02% against 2%, and the size check counts 64,403 cells against 57,000.
Hold, routing, the deck, the LVS trace, clocks, equivalence and the
function checks pass on it. Setup
of the top stays open after three attempts: the input ports' 500 ps budget
leaves about 550 ps to cross the die. `make signoff` has not run as one
command. On an empty build folder it takes about 3 hours for the bank (run
38) and about 3 hours for the top's stages (run 39 on eight threads to
global route, run 40 on twelve from there). Figures come from the runs and
commits that the tables name.

The port behaviour is in [doc/interface.rst](doc/interface.rst), the
structure, floorplan, clocking and budgets in [doc/plan.rst](doc/plan.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/models.rst](doc/models.rst), and the
integrator's guide in [doc/integration.rst](doc/integration.rst). Runs are
recorded under [runs/](runs/), with the run table in
[runs/index.rst](runs/index.rst).

## Targets

Each figure names its run and the commit that ran it. Run 38's bank comes
from the flow of `a782815` (runs record r23), the same figures as run 34's
from `8591cac` (runs record r21); run 40's top comes from the flow of
`93a748a` on the RTL of `01f0a6b` and run 38's bank views (runs record r24).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Reads per cycle | 12 | 12 | bench `test=workload`, sign-off of run 38, `01f0a6b` |
| Writes per cycle | 8 | 8 | bench `test=workload`, run 38 |
| Read latency | at most 4 cycles | 4 | bench `test=workload`, run 38 |
| 96-register spill | at most 24 cycles | 24 | bench `test=workload`, run 38 |
| Banned cells | 0 | 0 in the bank's final netlist and in both synthesized netlists | `make handoff-grf_bank`, run 38 |
| SLVT share | at most 25% | bank 2.5% and top 14.3% in their final layouts | runs 38 and 40 |
| Core clock, bank | 1.111 ns at SS | +0.8 ps at SS in the final layout, SIGNOFF PASS | run 38, `01f0a6b` |
| Core clock, top | 1.111 ns at SS | -257.4 ps at SS and -61.3 ps at TT at sign-off; -299.3 ps at SS flat across the hierarchy (before the hold ECO) | run 40, `93a748a` (flat: `bb2e9f8`) |
| Hold at FF | met | bank +6.8 ps at sign-off in both modes (run 38); top met at sign-off with the hold ECO's two buffers (-5.1 ps at one endpoint without them) | runs 38 and 40 |
| Bank outline | 2:1 at 46%, die area at most 14,200 um2 | 159.8 x 79.9 um core at 45.0%, die area 14,192.8 um2 | run 38 |
| Bank routing | M1 to M6, a third of M6 for the top | bands blocked; no router marker | run 38 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the outline goal; the release run passes 29 with the recorded figures matched | run 38, `01f0a6b` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 passed; open: size, ir, slack, electrical, each on its pending row | run 40, `93a748a` |
| Top routing | no overflow, no router violation | 0 router violations and 0 antenna violations after 14 rounds of the detailed route, from 528 overflowed edges at global route; the sign-off's routing rules pass | runs 39 and 40 |
| Cells | about 123,000 in all | 4 x 30,253 + 64,758 = 185,770 synthesized; the size check counts 64,403 top cells against 57,000 | `01f0a6b` |
| Static IR drop | 1% bank, 2% top | bank 0.50% (run 38); top 2.02% on VDD and 2.00% on VSS (run 40) | runs 38 and 40 |


## Closed

- The specification of the ports, the plan with its size by unit, the
  review table, the integrator's guide, the RTL of both levels, the
  testbench, the reference model and the two Murphi models.
- Port repairs of the top (`99dddeb`, `01f0a6b`, runs record r23): a
  waiting debug access holds `rse_cmd_ready` low, so it waits only for the
  command running or taken in its arrival cycle (at most 27 cycles without
  link waits); `bsp` is 64 bits and the backing-store counters 61, so
  fills are right past 2^32 (every address right modulo 2^64); the core side
  answers every debug request as done or refused and holds its answer
  through its reset, so an access that ends with ERROR has had no effect.
  Each has a bench test that fails on the RTL before the repair.
- Shift constraints of both levels (`a782815`, `7c2b9bd`): scan enable is
  held at the scan flops' SE pins, not at the port, so the clock gates pass
  the clock and every flop behind them is timed in shift; `make
  shift-clocks` finds no untimed pin on the bank's final database (3,641
  with the port held, its bad case).
- The function checks on the current RTL (`01f0a6b`): at the top the bench
  passes 16 of 16 runs, coverage and mutants pass (one survivor,
  `state_d[2]` of the RSE stuck at 0 in its kill branch, which moves only
  timing that the specification does not pin), at the bank 14 of 14 runs,
  coverage and mutants pass (one survivor, `g_read[10].load` stuck at 1,
  which changes only R3 data that no valid operand reads); the four-state
  check passes.
- The bank: rebuilt from RTL to GDS on this machine (run 38, the same
  figures as run 34, 3 h 05 min), its sign-off reads SIGNOFF PASS with 28
  checks at `01f0a6b` with the outline goal (die area at most 14,200 um2),
  shift setup +4,914 ps at SS and hold +6.8 ps at FF with the flops behind
  the gates timed. `make handoff-grf_bank` built its views and reports on
  run 38 (no banned cell, 2.5% SLVT), and `make port-clocks
  LEVEL=grf_bank` reported its port registers (mean arrival 451.3 ps at
  SS). `signoff run --release` passes at the bank with 29 checks on run 38
  at `01f0a6b`, its recorded figures matched.
- The yield cell list, synthesis of both levels with no banned cell, the
  constraints of both modes at both levels.
- The top's layout of the current RTL (run 40, runs record r24): detailed
  route to 0 router and antenna violations in 3,107 s on twelve threads,
  the routed ECO's hold-only mode (2 hold buffers, 20 nets routed again to
  0 violations), final stage and GDS with the bank's layout merged in; the
  sign-off's hold, routing rules, deck, LVS trace, clock checks,
  equivalence, gate-level simulation and function checks pass on it. `make shift-clocks LEVEL=grf`
  finds no untimed pin in shift (4,857 scan flops), `make port-clocks
  LEVEL=grf` reports the top's port registers (mean arrival 616.2 ps on
  `clk`, 134.2 ps on `hclk` at SS), `make handoff-grf` built the top's 16
  views and reports (no banned cell, 14.3% SL), and scan shifts through
  the top's 9 chains on its final netlist before the hold ECO.
- The top's routed ECO repairs hold alone in the chain to the GDS
  (`PNR_ECO_REPAIR=hold`, `0daabcc` and `93a748a`). Its full repair
  (`PNR_ECO_REPAIR=all`) stays in the tree outside the chain: on run 40,
  with the flow at `fc8f1d4`, its second route lengthened the nets that it
  repaired and took the final layout from -256.0 to -613.5 ps at SS (runs
  record r24).
- The estimates of the top's stages follow the extracted wires of run 32
  (runs record r20), and `make place-timing` now reads the top on them.
- The top's floorplan: the spine is 90.92 um high from the cut demand of
  run 34's global route, the debug slave's `hclk` logic is fenced beside
  its pins, the M7 pairs lie on the track grid, and the banks' early
  capture before the tree comes from their SS view (runs record r21). Run
  40's sign-off passes the clock checks (`hclk` slew among them) and the
  deck (M7 spacing among them).
- The top's clock tree (`547a198`): one buffer under the clock pin feeds
  the register tree and the banks' tree, and the registers' delay stages
  are counted from the bank's SS view instead of ten fixed. In run 37 seven
  stages put the registers' mean at 714.1 ps at SS against bank clock pins
  at 332.5 to 335.2 ps and a view path of 360.6 to 445.9 ps behind them,
  and hold repair after the tree took 490 cells (run 35's trial: 4,233).
- Scan shifts end to end in simulation through every chain at both levels
  on earlier final netlists (runs 20, 21 and 29), at the bank on run 38's
  final netlist (8 chains of 399 flops) and at the top on run 40's (9
  chains of 222 to 2,176 flops).


## Open

Each open item has its row in `signoff/pending`.

- Setup of the top (`grf:slack`, `place_timing`), after three attempts
  (runs 32, 34 and 35): run 40's final layout misses by 257.4 ps at SS
  (`wb_num[35]` to `op_data[397]_reg`, 2,121 of 11,070 endpoints) and by
  61.3 ps at TT; FF passes. The input ports' 500 ps budget leaves about
  550 ps to cross the die, and the wires take 200 to 300 ps of it.
- Slews (`grf:electrical`): 2 pins over the 0.32 ns limit at FF in run 40,
  worst 0.3235 ns at `wire15349/A`.
- Static IR drop (`grf:ir`): 2.02% on VDD and 2.00% on VSS in run 40
  against the top's 2% (1.96% in run 21), at the east end of `u_bank3` and
  `u_bank1`.
- Flat timing across the hierarchy (`flat_timing_route`), on run 40's
  final netlist before the hold ECO and run 38's: at SS -299.3 ps in the top, -191.1 ps out of the
  banks into the top, +23.0 ps into the banks and +19.2 ps inside them; FF,
  hold and shift pass.
- Size (`size_total_cells`, `grf:size`): 185,770 synthesized cells against
  about 123,000, and the sign-off size check counts 64,403 top cells
  against its ceiling of 57,000, 1.5 times the locked 38,000. That locked
  figure is the first estimate doubled, while the architecture corrects the
  planned top size to the first synthesis (about 49,000). It cannot be
  changed here.
- Two surviving mutants, one at each level, are listed above with the
  reason no test of the specified behaviour can kill them.
- Release 1.0 and the release run of `make signoff` have not been made;
  the top's `signoff run --release` cannot pass while items are open.

## RTL

The RTL of both levels was frozen at `fae5185`. Since then coverage runs in
CI at both levels, and a change to `rtl/` needs a reason from a report, a
review or a failing test. The bank's RTL is unchanged since the freeze. The
top's changed four times, with ports and latency unchanged each time:

| Commit | Change | Reason |
| --- | --- | --- |
| `936a8e6` | The reset and the router's result count enter the stall and the RSE's ready in their last gate; the router's picks take their own decode | run 21's placement report (runs record r17) |
| `118ae42` | Each byte group of an operand (eight data bytes and NaT) holds its own copy of the R3 number with its own WB1 and result compares and bank select; the router decodes its picks once for each byte group | run 32's worst path, -328 ps at SS from one half copy of the R3 number across half the die (runs record r19) |
| `60930f4` | The kit cells placed by hand sit behind wrappers of their own (`grf_buffer`, `grf_and_or`, `grf_nor`); the NaT SRAMs' hold buffers are left to the flow's hold repair | kit cells belong behind wrappers, as the SRAMs, clock gates and synchronisers are; hold is a layout fix |
| `99dddeb` | A waiting debug access holds `rse_cmd_ready` low and starts no link move; `bsp` is 64 bits and the backing-store counters 61; the core side answers each debug request as done or refused (`ack_refused`), and the AHB side ends a raised request only on that answer | three failing bench tests: `debug_rse_stream`, `rse_bsp_high`, `debug_reset_answer` (runs record r23) |

After `99dddeb` the bench (16 of 16 runs), coverage, mutants (one survivor
within the bar) and the four-state check pass on the RTL (`01f0a6b`).
The sign-off command finds the top's final netlist of run 40 equivalent to
the RTL at `bb2e9f8` (with `scan_en` and the first bank's scan inputs at 0).

## Tools

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts'
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off. `make model` also needs Debian's `rumur`, which it
installs.

## Building

`build/` is where every stage writes, and may be a link to a folder outside
the checkout. A stage is redone when the content of its inputs changes,
not their dates.

| Command | What it does |
| --- | --- |
| `.ci/run` | The test command: lock, design, bench, mutants and coverage at both levels, the four-state check and the top's early constraint check (in the background), synthesis, the bank's flow through placement, the floorplan check, the bank's scan shift and its early constraint check |
| `make signoff` | Every level from RTL to GDS, ECOs included, then the sign-off command, scan shift, cell reports and flat timing (hours; outside CI) |
| `make handoff` | GDS, final netlist, LEF, Liberty at SS, FF and TT, SPEF for each corner, the SDC of both modes, and the banned-cell and Vt-mix reports of each level, in `build/handoff` |
| `make bench` | The testbench on the RTL at both levels, through `signoff` |
| `make synth-grf_bank synth-grf` | Synthesis with the generated don't-use list |
| `make place-grf_bank place-grf` | Floorplan, power grid, scan and placement; the top takes the routed bank's views |
| `make cts-grf_bank route-grf_bank eco-grf_bank swap-grf_bank fix-grf_bank leaf-grf_bank final-grf_bank gds-grf_bank` | The bank's clock tree, routing, ECO on the routed database, threshold-voltage swaps, the scan-enable ECO and the clock leaf ECO that keep the other wires, fill, extraction and GDS |
| `make cts-grf global-route-grf route-grf eco-grf final-grf gds-grf` | The top's clock tree, global and detailed routing, hold repair on the extracted routed wires with only the hold buffers' nets routed again, fill, extraction and GDS with the bank's layout merged in; `PNR_ECO_REPAIR=all` adds the slew, capacitance and setup repair, outside the chain |
| `make place-timing` | Placed timing of each level on its func constraints, against the placement target |
| `make flat-timing` | Timing across the hierarchy (`FLAT_STAGE=place` or `route`) |
| `make port-clocks LEVEL=grf_bank`, then `LEVEL=grf` | Clock arrival and skew at the port registers of each interface |
| `make shift-clocks LEVEL=grf_bank` (or `grf`) | The shift mode on a level's final database: fails on any pin that `check_setup` finds untimed other than a clock gate's test pin |
| `make scan-shift-grf_bank scan-shift-grf` | Shift through every chain in simulation |
| `make xcheck` | The four-state check after reset |
| `make model` | The Murphi models (outside CI) |

`.ci/run` passed on a clean clone with an empty HOME at `3484863` in 781 s
(13 minutes), all 12 steps passing, with a trial of the top's final stage
running beside it for its first ten minutes. Later commits change the
README, the runs record, the integration notes and the wording of pending
rows, and the top's chain to the GDS after its detailed route, which no CI
step runs. At `4fa5ed5`, with
nothing else running on the machine, it took 689 s. The four-state check, the top's
early check and the function checks of both levels run in the background,
and both levels synthesize side by side. The top's function checks
(611 s), and synthesis (250 s) followed by the bank's placement (283 s),
set the time.

The bank's stages run on eight threads, and its ECOs on four; the top's
on ten by default (`PNR_THREADS`), runs 37 and 40 on twelve and run 39 on eight.
A run repeats exactly only at a fixed count.
