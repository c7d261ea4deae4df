# Suqian-GRF

Suqian-GRF is the integer register file of one core of an eight-core EPIC
server processor. It holds 128 entries of 64 bits plus NaT, read through
twelve ports and written through eight result slots in every cycle, with a
write-back bypass, late nullification by predicate, a register stack engine
that spills and fills frames into on-die SRAM and overflows to the data
cache, and an AHB-Lite debug slave. It is built in ASAP7 at 900 MHz on a
yield-restricted cell list, as two levels that are signed off one by one:
the bank partition `grf_bank`, placed four times, and the top `grf`.

![The top's final layout, run 32](runs/grf_final_run32.png)

*The top's last final layout (run 32): the four banks around the spine,
the NaT SRAMs and the debug slave at the east end.*

**The design is not signed off.** The bank reaches SIGNOFF PASS; the top
does not, and release 1.0 has not been made. This checkout's figures come
from run 34 (RTL of `7371144`, flow of `874ebff`, runs record r20) and,
where run 34 did not reach a stage, from run 32 (`ae264f5` and `728ec32`,
runs record r19). Run 34 rebuilt the bank from RTL to GDS on a new machine,
and its stages printed run 25's figures (+0.6 ps of setup and +23.7 ps of
hold at SS after the threshold swaps); its sign-off had not ended when this
was written, so the bank's SIGNOFF PASS is run 25's. The top, now with the
operands' byte-group copies, reached only a trial placement, clock tree and
first global route on the placed bank's views. On estimates fitted to run
32's extracted wires, placement now reads -308.5 ps, about what run 32's
sign-off read, so the setup miss shows where it can be fixed; the cells that
repair adds on those estimates overflow the spine's horizontal layers at
global route (109,359 edges, runs record r20). `make signoff` has not run as
one command, and `signoff run --release` has not run at either level, since
the top has no final layout of its current RTL.

The port behaviour is in [doc/interface.rst](doc/interface.rst), the
structure, floorplan, clocking and budgets in [doc/plan.rst](doc/plan.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/models.rst](doc/models.rst), and the
integrator's guide in [doc/integration.rst](doc/integration.rst). Runs are
recorded under [runs/](runs/), with the run table in
[runs/index.rst](runs/index.rst).

## Targets

Each figure names its run and the commit that ran it. Run 32's figures
come from commits `ae264f5` and `728ec32` (runs record r19), run 25's from
`4f76b9b` (runs record r18), and run 34's from `7371144` for the RTL and `874ebff` for the top's flow
(runs record r20).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Reads per cycle | 12 | 12 | bench `test=workload`, run 34, `7371144` |
| Writes per cycle | 8 | 8 | bench `test=workload`, run 34 |
| Read latency | at most 4 cycles | 4 | bench `test=workload`, run 34 |
| 96-register spill | at most 24 cycles | 24 | bench `test=workload`, run 34 |
| Banned cells | 0 | 0 in both synthesized netlists | `scripts/cell_report.py`, run 34 |
| SLVT share | at most 25% | bank 2.5% in its final layout (run 25); top 16.9% after the routed ECO trial (run 32) | runs 25, 32 |
| Core clock, bank | 1.111 ns at SS | +0.6 ps at SS in the final layout, SIGNOFF PASS | run 25, `4f76b9b`; run 34 repeats it |
| Core clock, top | 1.111 ns at SS | -327.7 ps at sign-off (run 32); the routed ECO trial estimated -184.3 ps after its repair and was not signed off; run 34's placement on the placed bank's views reads -308.5 ps on the correlated estimates and -393.6 ps after its tree | runs 32 and 34, runs records r19 and r20 |
| Hold at FF | met | bank +6.8 ps, top +5.6 ps at sign-off | runs 25 and 32 |
| Bank outline | 2:1 at 46%, die area at most 14,200 um2 | 159.8 x 79.9 um core at 45.0%, die area 14,192.8 um2 | runs 10 and 25 |
| Bank routing | M1 to M6, a third of M6 for the top | bands blocked; no router marker | run 25 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the outline goal | run 25 at `4ae1e64`; run 34 not signed off in time |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on drc; open: slack, electrical, routing, LVS, clocks | run 32, `728ec32` |
| Top routing | no overflow, no router violation | 6,348 overflowed edges at global route, 7 router violations (run 32); 0 router violations after the routed ECO trial (run 32) | run 32 |
| Cells | about 123,000 in all | 4 x 30,253 + 62,476 = 183,488 synthesized; the top is over the size check's 57,000 | run 34, `3c68118` |
| Static IR drop | 1% bank, 2% top | bank 0.50% (run 14); top 1.96% (run 21), passed in run 32 | runs 14, 21, 32 |


## Closed

- The specification of the ports, the plan with its size by unit, the
  review table, the integrator's guide, the RTL of both levels, the
  testbench, the reference model and the two Murphi models.
- The function checks on the current RTL (run 34, `7371144`): at the top
  the bench passes 16 of 16 runs, coverage and mutants pass (one survivor,
  `state_d[2]` of the RSE stuck at 0, within the bar), at the bank 14 of 14
  runs; the four-state check passes.
- The bank: its outline joined the locked limits (die area at most
  14,200 um2), and its sign-off reads SIGNOFF PASS with 29 checks on run
  25's layout (`4ae1e64`).
- The yield cell list, synthesis of both levels with no banned cell, the
  constraints of both modes at both levels.
- The top's routed ECO stage is in the make chain (`f7e18e6`): on run 32's
  routed database it repaired 2,836 cells on the extracted wires and routed
  only the touched nets again, to 0 router violations after 15 rounds
  (runs record r20). Its final database was not signed off.
- The estimates of the top's stages follow the extracted wires of run 32
  (runs record r20): per layer for global route, per unit of Steiner length
  for placement.
- The debug slave's `hclk` logic is fenced beside its pins during global
  placement, and the M7 pairs lie on the track grid, checked by the
  floorplan stage (run 34's trial, runs record r20). Neither has been
  through a routed sign-off, so the `hclk` slew and M7 spacing rows stay open.
- Scan shifts end to end in simulation through every chain at both levels
  on earlier final netlists (runs 20, 21 and 29).
- `make handoff`, `make port-clocks` and the correlation script are written;
  none has run on final databases of both levels.


## Open

Each open item has its row in `signoff/pending`.

- Setup of the top (`grf:slack`, `place_timing`): run 32's final layout
  misses by 328 ps at SS (`half_num[8]_reg` of operand 10 to
  `op_data[676]_reg`, the operand select broadcast) and by 76 ps at TT.
  On the current RTL and the correlated estimates, run 34's trial
  placement misses the -56 ps target by reading -308.5 ps, from
  `wb_num[36]` through the router's hold flag to a `held_copy` register
  placed 243 ps of wire away from its driver; after the tree it reads
  -410.6 ps.
- Flat timing across the hierarchy (`flat_timing_route`), on run 32's
  final netlists: -327.7 ps in the top, -124.6 ps into the banks (the
  write registers moved onto their selects, now placed half way), -103.3 ps
  out of them; FF, hold and shift pass.
- Slews (`grf:electrical`): 253 pins over 0.32 ns at SS in run 32, which
  repaired nothing after its second global route; the routed ECO stage is
  now in the chain but its result has not been signed off.
- Routing, LVS and the deck (`grf:routing`, `grf:lvs`, `grf:drc`): run 32
  left 7 router violations with 2 shorts in the spine and M7 spacing
  markers beside the straps over `u_bank2` and `u_bank3`, one of which the
  deck finds. The M7 pairs are now on the track grid; not yet routed.
  Run 34's trial first global route overflowed by 109,359 edges, on M2, M4
  and M6 in the spine, after repair on the correlated estimates.
- `hclk` clock slew (`grf:clocks`): 3 pins up to 66.23 ps at TT against
  60 ps in run 32, from one leaf spread over 93 um. The debug slave is now
  fenced at the east end; its tree has not been built on a final layout.
- Size (`size_total_cells`): 4 x 30,253 + 62,476 = 183,488 synthesized
  cells against about 123,000; the top is over the size check's 57,000
  (1.5 times the specification's 38,000) since the byte-group copies.
- Port clocks (`port_clocks`): not reported on final databases of both
  levels.
- Release 1.0, `make handoff` and the release run of `make signoff` have not
  been made.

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
| `.ci/run` | The test command: lock, design, bench, mutants and coverage at both levels (in the background), synthesis, the bank's flow through placement, the floorplan check, the bank's scan shift, early constraint checks and the four-state check |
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

`.ci/run` passed on a clean clone with an empty HOME at `3c68118` in 32
minutes, on a machine that was running two layout runs at the same time
(about ten cores busy); the function checks of both levels now run beside
the flow steps. It has not been timed on an idle machine, so the 20 minute
aim is not shown to be met.

The bank's stages run on eight threads, and its ECOs on four; the top's
on ten (`PNR_THREADS`). A run repeats exactly only at a fixed count.
