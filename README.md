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

*`grf_bank` after placement (run 4 of the run table): the two spill-store
SRAMs in the far corners, pins on the bottom edge that faces the spine,
reserved M6 bands hatched on the left.*

The port behaviour is in [doc/interface.rst](doc/interface.rst), the
structure, floorplan, clocking and budgets in [doc/plan.rst](doc/plan.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/models.rst](doc/models.rst), and notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded
under [runs/](runs/).

## Status

The figures below come from commit `c948326` and its runs, except where a
row names another commit. The design is **not signed off**: no level has
been routed, and `make signoff` has not been run.

Closed:

- The specification of the ports (issue cycles, the ordering rule, router
  stall, RSE and backing store, cache link, debug map, both resets), the
  plan, the review table and the integration notes.
- The RTL of both levels at full size, the testbench and reference model,
  and the two Murphi models.
- The bench passes through `signoff` at both levels, with coverage and
  mutants (`--only lock,design,bench,coverage,mutants`: SIGNOFF PARTIAL,
  every group run passing).
- The yield cell list, synthesis of both levels with no banned cell, the
  constraints of both modes at both levels, and the placement flow of the
  bank.

Open, each with its row in `signoff/pending`:

- The bank's placed timing misses the -56 ps target by 9 ps, and its
  placement-stage global route asks for 109% of the routing resources of
  M2 to M6 (runs record r02). The bank is not routable as placed.
- The top's placement stops on unconstrained endpoints, so there is no
  placed timing at the top and no flat timing on placed databases.
- The file synthesizes to 190,837 cells against about 123,000 planned.
- Clock trees, routing, GDS, the hand-off views, scan shift simulation and
  the full sign-off have not been run.

Own checks and what they stand in for:

- The four-state check after reset simulates Yosys's elaboration of the
  RTL in Icarus, since Icarus 13 cannot parse the RTL's variable indices
  into packed arrays. Yosys turns each `if` into a select, which is more
  pessimistic about X than the RTL.
- One mutant survives at each level. Both change only what the
  specification leaves free: the cycle in which the RSE starts a background
  transfer after a command, and `op_data` of a port while its `op_valid` is
  low.

## Targets and results

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| Reads per cycle | 12 | 12.00 | bench `test=workload`, `6fc03c4` |
| Writes per cycle | 8 | 8.00 | bench `test=workload`, `6fc03c4` |
| Read latency | at most 4 cycles | 4 | bench `test=workload`, `6fc03c4` |
| 96-register spill | at most 24 cycles | 24 | bench `test=workload`, `6fc03c4` |
| Banned cells | 0 | 0 in both synthesized netlists | `scripts/cell_report.py`, runs record r01 |
| SLVT share | at most 25% | 0% synthesized, 5.2% in the placed bank | runs records r01, r02 |
| Core clock | 1.111 ns at SS | bank -65.1 ps after placement; top not placed | runs record r02 |
| Bank outline | 2:1 at 46% | 164.2 x 82.1 um core at 44.8% | runs record r02 |
| Bank routing | M1 to M6, a third of M6 for the top | bands blocked; global route overflows | runs record r02 |
| Top floorplan | two rows of banks around the spine | floorplan built, placement stops | `signoff/pending` |
| Cells | about 123,000 in all | 4 x 36,198 + 46,045 = 190,837 synthesized at `bfc669c` | runs record r01 |
| Static IR drop | 1% bank, 2% top | not run | |
| Fabric clock, scan shift | 400 MHz, 100 MHz | constrained, not timed after placement | |

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts'
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off. `make model` also needs Debian's `rumur`, which it
installs.

| Command | What it does |
| --- | --- |
| `.ci/run` | The test command: lock, design, bench and mutants at both levels, synthesis, the bank flow through placement, early constraint checks, the floorplan check and the four-state check |
| `make bench` | The testbench on the RTL at both levels, through `signoff` |
| `make synth-grf_bank synth-grf` | Synthesis with the generated don't-use list |
| `make place-grf_bank place-grf` | Floorplan, power grid, scan and placement |
| `make model` | The Murphi models (outside CI) |
| `make flat-timing` | Timing across the hierarchy |

`build/` is where every stage writes. A stage is redone when the content of
its inputs changes. Keep `build/` outside the checkout if you like, as a link
to a folder of your own.
