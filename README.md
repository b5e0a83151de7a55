# BOLSTER-PFL

BOLSTER-PFL is one slice of a level-1 trigger correlator's particle-flow
linker. Every 8 cycles it takes one detector region of 16 tracks and 16
hadronic clusters, links each track to each cluster within a programmable
radius in eta and phi, shares every cluster's energy among its linked tracks
in proportion to their pT, and emits 16 charged and up to 16 neutral
candidates. It also carries the regionizer's 137-bit stream to the next slice
in exactly 3 cycles. The block is built flat in ASAP7 at 1.0 GHz on an
L-shaped outline with 16 SRAM macros.

![placed layout](runs/r01_placed.png)

The picture is the placed design of run r01 (cells grey, macros green, pins
at the edges; the notch at the northeast holds the neighbouring regionizer).

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| clock, slow corner (SS, 0.63 V, 100 C), mode `func` | 1.0 ns | +30.4 ps worst slack at global placement, ideal clocks | r01, 3413a7b |
| hold at the fast corner | no violation | not yet timed | none |
| region rate (interval x columns) | 16 cycles at most | 8 x 2 = 16 | bench `workload`, 3413a7b |
| region latency, last input beat to last candidate | 64 cycles at most | 47 | bench `workload`, 3413a7b |
| feedthrough, port to port | exactly 3 cycles | 3 | bench `workload`, 3413a7b |
| utilization over the L | 48% | 48.05% | r01, 3413a7b |
| SLVT share of cells | 25% at most | 0% | r01, 3413a7b |
| cells | about 52,000 | 37,917 after synthesis | r01, 3413a7b |
| static IR drop per rail | 3% at most | not yet run | none |
| macro power | 22.4 mW at least | not yet run | none |

The design is not signed off. The flow reaches global placement, and the
clock tree, routing, GDS and the whole sign-off run are still open. Every
timing figure rests on the SRAMs' typical-only views and is an estimate.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the design plan, the interface note (ports, records, timing, registers) and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the generator of the bench's cases |
| `tb/` | the self-checking testbench, the hub model, the four-state reset bench and the macro models |
| `tests/cases/` | generated bench cases and bad inputs for the project's own checks |
| `constraints/` | SDC for modes `func` and `shift`, by clock and interface |
| `flow/` | floorplan, pins, power grid, scan and placement stages |
| `scripts/` | the project's own checks (Vt mix, floorplan) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | the runs table and a record of each run that decided something |

## Building and testing

The test command is `make ci`. It checks the model and the committed cases,
runs the sign-off command on the sources (lock, design, bench and mutants),
the four-state reset run, and the flow through global placement with the
equivalence proof, the early sign-off check and the floorplan check. It takes
a few minutes.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS signs the design off. The synthesis, layout, simulation and
equivalence tools, the make include that runs them and their versions are
described in `tools/README.rst`. OpenROAD draws the layout picture, and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`)
provides the libraries, LEF views and macros.
