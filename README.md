# Suqian-GRF

Suqian-GRF is the integer register file of one core of an eight-core EPIC
server processor. It holds 128 entries of 64 bits plus NaT, read through
twelve ports and written through eight result slots in every cycle, with a
write-back bypass, late nullification by predicate, a register stack engine
that spills and fills frames into on-die SRAM and overflows to the data
cache, and an AHB-Lite debug slave. It is built in ASAP7 at 900 MHz on a
yield-restricted cell list, as two levels that are signed off one by one:
the bank partition `grf_bank`, placed four times, and the top `grf`.

![The top's routed layout, run 37](runs/grf_route_run37.png)

*Run 37's routed layout of the current top RTL, before its ECO stage: the
four banks around the spine, the NaT SRAMs and the debug slave at the east
end. The last final layout of the top is run 32's, of earlier RTL
(runs/grf_final_run32.png).*

**The design is not signed off.** The bank reaches SIGNOFF PASS on the
current commit's flow (run 34, sign-off at `428bbdb`, the same figures as
run 25), and its hand-off views are built. The top does not, and release
1.0 has not been made. Run 37 ran the top's current RTL through `make
gds-grf` on the bank's final views as far as the routed ECO (runs record
r22); its figures below run through global route, where it reads -321.6 ps
at SS with 646 overflowed edges (run 34: 109,797), its detailed route,
which leaves 274 router violations after sixteen rounds, and its routed and
extracted database, which reads -294.4 ps at SS and +8.2 ps at FF with 11
slew and capacitance misses before the routed ECO. The ECO's route had not
ended its first round when the run was stopped, so run 37 has no final
layout. The top's last final layout is run 32's, of earlier RTL, whose
sign-off fails (runs record r19). Setup of the top stays open after three
attempts: the input ports' 500 ps budget leaves about 550 ps to cross the
die. `make signoff` has not run as one command, and on an empty build
folder it would take more than twelve hours (5.8 hours for the bank's
stages of run 34, and 6.5 for the top's stages of run 37 up to the point
where it was stopped in its ECO). `signoff run --release` reads SIGNOFF
PASS at the bank (29 checks, the recorded figures matched) and cannot pass
at the top. Figures come from the runs and commits that the tables name.

The port behaviour is in [doc/interface.rst](doc/interface.rst), the
structure, floorplan, clocking and budgets in [doc/plan.rst](doc/plan.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/models.rst](doc/models.rst), and the
integrator's guide in [doc/integration.rst](doc/integration.rst). Runs are
recorded under [runs/](runs/), with the run table in
[runs/index.rst](runs/index.rst).

## Targets

Each figure names its run and the commit that ran it. Run 34's bank and
run 35's top trial come from the flow of `8591cac` and later (runs record
r21), run 32's figures from `ae264f5` and `728ec32` (runs record r19).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Reads per cycle | 12 | 12 | bench `test=workload`, run 34, `428bbdb` |
| Writes per cycle | 8 | 8 | bench `test=workload`, run 34 |
| Read latency | at most 4 cycles | 4 | bench `test=workload`, run 34 |
| 96-register spill | at most 24 cycles | 24 | bench `test=workload`, run 34 |
| Banned cells | 0 | 0 in the bank's final netlist and in both synthesized netlists | `make handoff-grf_bank`, run 34 |
| SLVT share | at most 25% | bank 2.5% in its final layout; top 14.0% at run 37's global route | runs 34 and 37 |
| Core clock, bank | 1.111 ns at SS | +0.8 ps at SS in the final layout, SIGNOFF PASS | run 34, `428bbdb` |
| Core clock, top | 1.111 ns at SS | -327.7 ps at sign-off (run 32, earlier RTL); run 37 on the current RTL and the final bank views reads -351.0 ps at placement, -437.1 ps after its tree, -321.6 ps at global route and -294.4 ps routed and extracted (flow constraints, before the ECO) | runs 32 and 37 (`1d998bc`, tree on `547a198`) |
| Hold at FF | met | bank +6.8 ps at sign-off (run 34); top +5.6 ps (run 32) | runs 34 and 32 |
| Bank outline | 2:1 at 46%, die area at most 14,200 um2 | 159.8 x 79.9 um core at 45.0%, die area 14,192.8 um2 | run 34 |
| Bank routing | M1 to M6, a third of M6 for the top | bands blocked; no router marker | run 34 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the outline goal; the release run passes 29 | run 34, `428bbdb`; release run at `3794b3b` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on drc; open: slack, electrical, routing, LVS, clocks | run 32, `728ec32` |
| Top routing | no overflow, no router violation | 646 overflowed edges after run 37's global route with repair (run 34: 109,797; run 35: 5,723), and 274 router violations after the sixteen rounds of its detailed route, at the south banks' read-data pins; 7 router violations in run 32 | runs 37 and 32 |
| Cells | about 123,000 in all | 4 x 30,253 + 62,476 = 183,488 synthesized; the size check counts 62,121 top cells against 57,000 | run 35, `428bbdb` |
| Static IR drop | 1% bank, 2% top | bank 0.50% (run 34); top 1.96% (run 21), passed in run 32 | runs 34, 21, 32 |


## Closed

- The specification of the ports, the plan with its size by unit, the
  review table, the integrator's guide, the RTL of both levels, the
  testbench, the reference model and the two Murphi models.
- The function checks on the current RTL (run 34, `7371144`): at the top
  the bench passes 16 of 16 runs, coverage and mutants pass (one survivor,
  `state_d[2]` of the RSE stuck at 0, within the bar), at the bank 14 of 14
  runs; the four-state check passes.
- The bank: rebuilt from RTL to GDS (run 34), its sign-off reads SIGNOFF
  PASS with 28 checks at `428bbdb`, with the outline goal (die area at most
  14,200 um2); `make handoff-grf_bank` built its 15 views and reports (no
  banned cell, 2.5% SLVT), and `make port-clocks LEVEL=grf_bank` reported
  its port registers (mean arrival 451.3 ps at SS), and `signoff run
  --release` passes at the bank with 29 checks, runs record r21.
- The yield cell list, synthesis of both levels with no banned cell, the
  constraints of both modes at both levels.
- The top's routed ECO stage is in the make chain (`f7e18e6`): on run 32's
  routed database it repaired 2,836 cells on the extracted wires and routed
  only the touched nets again, to 0 router violations after 15 rounds
  (runs record r20). Its final database was not signed off.
- The estimates of the top's stages follow the extracted wires of run 32
  (runs record r20), and `make place-timing` now reads the top on them.
- The top's floorplan: the spine is 90.92 um high from the cut demand of
  run 34's global route, the debug slave's `hclk` logic is fenced beside
  its pins, the M7 pairs lie on the track grid, and the banks' early
  capture before the tree comes from their SS view (runs record r21). None
  has been through a routed sign-off, so the `hclk` slew and M7 spacing
  rows stay open.
- The top's clock tree (`547a198`): one buffer under the clock pin feeds
  the register tree and the banks' tree, and the registers' delay stages
  are counted from the bank's SS view instead of ten fixed. In run 37 seven
  stages put the registers' mean at 714.1 ps at SS against bank clock pins
  at 332.5 to 335.2 ps and a view path of 360.6 to 445.9 ps behind them,
  and hold repair after the tree took 490 cells (run 35's trial: 4,233).
- Scan shifts end to end in simulation through every chain at both levels
  on earlier final netlists (runs 20, 21 and 29).


## Open

Each open item has its row in `signoff/pending`.

- Setup of the top (`grf:slack`, `place_timing`), after three attempts
  (runs 32, 34 and 35): run 32's final layout misses by 328 ps at SS and by
  76 ps at TT. On the current RTL and the fitted estimates, run 35's
  placement reads -350.0 ps, from `rst_n` across the die into the stall
  and on to `rse_cmd_ready_reg`, and -244.5 ps at 705 `op_data` endpoints
  from `wb_num`. The input ports' 500 ps budget leaves about 550 ps to
  cross the die, and the wires take 200 to 300 ps of it. Run 37 reads
  -321.6 ps at global route (`wb_num[47]` to `op_data[141]_reg`) and
  -294.4 ps routed and extracted, before its ECO.
- Flat timing across the hierarchy (`flat_timing_route`), on run 32's
  final netlists: -327.7 ps in the top, -124.6 ps into the banks, -103.3 ps
  out of them; FF, hold and shift pass.
- Slews (`grf:electrical`): 253 pins over 0.32 ns at SS in run 32. On the
  current RTL, run 37's routed and extracted database reads 11 slew and
  capacitance misses under the flow's constraints before its ECO, which
  repaired 2,536 cells but did not finish routing them.
- Routing, LVS and the deck (`grf:routing`, `grf:lvs`, `grf:drc`): run 32
  left 7 router violations with 2 shorts in the spine and M7 spacing
  markers beside the straps, one of which the deck finds. Run 37's detailed
  route of the current top left 274 after sixteen rounds (48 shorts), most of them
  where the read-data pins of `u_bank2` and `u_bank3` meet the spine's
  bottom rows (runs record r22).
- `hclk` clock slew (`grf:clocks`): 3 pins up to 66.23 ps at TT against
  60 ps in run 32. The debug slave is now fenced; its tree has not been
  built on a final layout.
- Size (`size_total_cells`, `grf:size`): 183,488 synthesized cells against
  about 123,000, and the sign-off size check counts 62,121 top cells
  against its ceiling of 57,000, 1.5 times the locked 38,000. That locked
  figure is the first estimate doubled, while the architecture corrects the
  planned top size to the first synthesis (about 49,000). It cannot be
  changed here.
- Port clocks (`port_clocks`): reported for the bank, not for the top.
- Release 1.0, the top's hand-off views and the release run of `make
  signoff` have not been made; the top's `signoff run --release` cannot
  pass without a final layout of its current RTL.

## RTL

The RTL of both levels was frozen at `fae5185`. Since then coverage runs in
CI at both levels, and a change to `rtl/` needs a reason from a report, a
review or a failing test. The bank's RTL is unchanged since the freeze. The
top's changed three times, with ports and latency unchanged each time:

| Commit | Change | Reason |
| --- | --- | --- |
| `936a8e6` | The reset and the router's result count enter the stall and the RSE's ready in their last gate; the router's picks take their own decode | run 21's placement report (runs record r17) |
| `118ae42` | Each byte group of an operand (eight data bytes and NaT) holds its own copy of the R3 number with its own WB1 and result compares and bank select; the router decodes its picks once for each byte group | run 32's worst path, -328 ps at SS from one half copy of the R3 number across half the die (runs record r19) |
| `60930f4` | The kit cells placed by hand sit behind wrappers of their own (`grf_buffer`, `grf_and_or`, `grf_nor`); the NaT SRAMs' hold buffers are left to the flow's hold repair | kit cells belong behind wrappers, as the SRAMs, clock gates and synchronisers are; hold is a layout fix |

After `118ae42` and `60930f4` the bench (16 of 16 runs), coverage, mutants
(one survivor within the bar) and the four-state check pass on the RTL
(run 34). Equivalence of the final netlist to the RTL is judged by the
sign-off command on a final layout, which run 34 has not reached.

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
| `make cts-grf global-route-grf route-grf eco-grf final-grf gds-grf` | The top's clock tree, global and detailed routing, repair on the extracted wires with only the touched nets routed again, fill, extraction and GDS with the bank's layout merged in |
| `make place-timing` | Placed timing of each level on its func constraints, against the placement target |
| `make flat-timing` | Timing across the hierarchy (`FLAT_STAGE=place` or `route`) |
| `make port-clocks LEVEL=grf_bank`, then `LEVEL=grf` | Clock arrival and skew at the port registers of each interface |
| `make scan-shift-grf_bank scan-shift-grf` | Shift through every chain in simulation |
| `make xcheck` | The four-state check after reset |
| `make model` | The Murphi models (outside CI) |

`.ci/run` passed on a clean clone with an empty HOME at `a4c06d6` in
1,026 s (17.1 minutes) with nothing else running on the machine, all 12
steps passing; at `faf4f7c` it had taken 1,394 s. The four-state check, the
top's early check and the function checks of both levels run in the
background, and both levels synthesize side by side. The top's function
checks (674 s), and synthesis (363 s) followed by the bank's placement
(428 s), set the time.

The bank's stages run on eight threads, and its ECOs on four; the top's
on ten by default (`PNR_THREADS`), and run 37 on twelve. A run repeats exactly only at a fixed count.
