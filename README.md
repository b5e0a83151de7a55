# BOLSTER-PFL

BOLSTER-PFL is one slice of a level-1 trigger correlator's particle-flow
linker. Every 8 cycles it takes one detector region of 16 tracks and 16
hadronic clusters, links each track to each cluster within a programmable
radius in eta and phi, shares each cluster's energy among its linked tracks
in proportion to their pT, and emits 16 charged and up to 16 neutral
candidates. It also carries the regionizer's 137-bit stream to the next slice
in exactly 3 cycles. The block is built flat in ASAP7 on an L-shaped outline
with 16 SRAM macros, and one layout is judged at the specification's
1.0 GHz and at a 1.2 GHz grade.

![routed layout](runs/r37_final.png)

The picture is the routed layout of release 3.2 (run r37), with the spare
cell islands framed and the notch for the neighbouring regionizer at the
northeast.

## Targets and results

Release 3.2 is one layout built at 833 ps and judged at both grades in the
release run r37, the clean `make signoff --record` of commit fc54437, which
wrote both configurations' rows of `runs/signoff.csv`, and in run r38, the
clean `make signoff SIGNOFF_FLAGS=--release` of commit 006ed07, which builds
from the same files (only the bus plan's entries, which its own check reads,
differ). Release 3.2 is not signed off. Every check passes but the logic
power goals, which stand in `tb/pending`: SIGNOFF OPEN at both grades in
r37, and SIGNOFF FAIL at both under the release bars in r38, where nothing
may be open. They read 25.63 mW against 24.5 mW at 1.0 GHz and 30.76 mW
against 29.5 mW at 1.2 GHz, 6.0% under release 3.0. At the release bars the
mutant check, which then counts the design's own bench alone, passes with
90.0% against 85% (r38). Setup at SS is +194.0 ps and +27.0 ps, hold at FF
+8.5 ps in both modes, 645 hold cells, port skew 29.6 ps, static drop 1.34%
and 1.59%, utilization 49.52% at the floorplan (the 52% ceiling holds that
figure). Every own step passed in r38; in r37 all but the bus plan, whose
top-level legs were updated after fc54437. The table below gives release
3.1's figures (run r29) where neither r37 nor r38 is named; the release
notes give release 3.2's lists. Figures that rest on the SRAMs' typical-only
timing views are estimates.

| target | required | 1.0 GHz | 1.2 GHz | run |
|---|---|---|---|---|
| clock, setup at SS (0.63 V, 100 C) with 5% OCV, modes `func` and `shift` | 1.0 ns or 0.833 ns, and 10 ns; +15 ps by the project's own goal at 0.833 ns | +197.8 ps (`func`), +369.0 ps (`shift`) | +30.8 ps (`func`), +202.0 ps (`shift`) | r29 |
| hold at FF and SS, both modes | no violation; +5 ps at FF by the project's own goal | +9.8 ps worst, at FF in both modes | +9.8 ps | r29 |
| logic power (all but the SRAMs) at the workload | 10% under release 3.0 by the project's own goal: 24.5 mW, 29.5 mW | 26.96 mW, open (27.27 mW in release 3.0) | 32.36 mW, open (32.73 mW) | r29, r25 |
| cells inserted for hold | half of release 3.0's 4,326 by the project's own goal | 1,074, of them 377 at the input pins | as 1.0 GHz | r29 (hold count) |
| port registers against the mean clock arrival | within 5% of the period (50 ps, 41 ps) at every corner | 34.5 ps (sign-off's port skew); farthest -28.4 ps at SS | 34.5 ps (sign-off's port skew) | r29 |
| port registers at their pins | 20 um, or the listed bound in front of a macro | held by the floorplan check on the placed and the final layout | as 1.0 GHz | r29 |
| region rate (interval x columns) | 16 cycles at most | 8 x 2 = 16 | 8 x 2 = 16 | r29, bench `workload` |
| region latency, last input beat to last candidate | 64 cycles at most | 47 (47.0 ns) | 47 (39.2 ns) | r29, bench `workload` |
| feedthrough, port to port | exactly 3 cycles | 3 | 3 | r29, bench `workload` |
| static IR drop per rail | 3% at most; 2% by the project's own goal, which leaves the chip 1% | 1.34% worst rail (9.35 mV) | 1.59% worst rail (11.1 mV) | r29 |
| M7 tracks under the supply grid | at most half of r07's 25.6%, M6 no more than r07's 15.2% | M7 12.1%, M6 12.0% (M5 21.4%), the grid of release 2.0 | as 1.0 GHz | r29 (`make grid-share`) |
| macro power | 22.4 mW at least | 45.3 mW (kit views), 72.2 mW in all | 53.9 mW (kit views), 86.3 mW in all | r29 |
| SLVT share of cells, leakage | 25% at most; leakage within release 3.0's 2.09 mW by the project's own goal | 0%, block leakage 2.08 mW | as 1.0 GHz | r29 (own check on the final netlist) |
| utilization over the L | 48% at RTL freeze, 52% ceiling | 48.05% at freeze; 49.33% at the floorplan, 50.19% placed with the spares, 52.06% with the repair cells in the final layout (53.11% in release 3.0) | as 1.0 GHz | r01, r29 |
| spare cells: reach | every logic cell within 30 um of an island with every kind | 24.0 um, 37 islands with all 14 kinds | as 1.0 GHz | r29 (floorplan check) |
| spare cells: area | 1% to 3% of release 1.3's cell area (6,784.4 um2) | 111.2 um2, 1.64% (809 spares and 137 tie cells) | as 1.0 GHz | r29 (floorplan check) |
| tie-high spares on a net | each drives a spare input that is safe tied high | 37 of 37, input B of each island's first NAND2 | as 1.0 GHz | r29 (floorplan check) |
| synchronizer stages together | within 5 um | 0.3 um (request), 0.3 um (reset) | as 1.0 GHz | r29 (floorplan check) |
| die area (bounding box), frozen at RTL freeze | 26,531 to 26,533 um2 | 26,532 um2, 206.01 x 128.79 um | as 1.0 GHz | r29 |
| cells | about 52,000 | 40,742 synthesized, 44,993 placed with the spares, taps and repair cells | as 1.0 GHz | r29 |
| coverage, lines and branches | 90% | 100%, 100% | judged at 1.0 GHz | r29 |
| mutants caught | 85%, 70% in control | 90.0% (27 of 30), 100% (20 of 20) by the design's own bench alone, at the release bars | judged at 1.0 GHz | r38 |
| DRC, LVS, routing | clean | 0 violations, LVS and routing pass | as 1.0 GHz | r29 |
| `ALIGN_ERRORS` saturation | holds at 0xFFFF | holds after 66,135 errors | as 1.0 GHz | own run, CI |
| `REGIONS` across bit 29 and the wrap | counts through both | counts through both from deposited values | as 1.0 GHz | r29, CI |

The RTL was frozen at commit e70f353. Since then it has taken only
`LINK_PT_MIN` (release 1.3's change, in the sources from commit abda7bc),
`CONTROL.NEUTRAL_EN` (release 2.1's change, in the sources from commit
36243ef) and release 3.2's column sums (commits cf3a225 and 5bbabef), which
store the neutral results in 19 indexed entries (27 with one column), with a
wrapping write index and a decoded read. That storage's one-column build
rests on simulation alone, and the release's three changes to the reviewed
storage were not run through the review's side-by-side runs or its proof
(verification notes, section Indexed neutral storage). Neither the 1.2 GHz
grade nor the power recovery of release 3.1 changed the RTL. The outline
sized at freeze for 48% utilization over the L (design plan, section Sizes),
the 16 macro slots and all 854 pins are frozen data in `flow/frozen/`, written by
`make freeze` from the final layout of run r04. The floorplan fails above
52%, and the floorplan check holds the placed and final design to them.

## Building and testing

The test command is `make ci`. CI calls it from `.ci/run`, which first
installs what the checks need. `make ci` checks the model and the cases,
runs the sign-off command on the sources (lock, design, bench, coverage and
mutants), the reset, saturation, wrap and 1.2 GHz benches, the flow through
global placement with the equivalence proof, the floorplan check and the
scan flush, and each own check against its bad inputs. It takes about
11 minutes (641 s at commit 0686cce).

One target rebuilds every result from the committed files, `make signoff`,
and a release is signed off with `make signoff SIGNOFF_FLAGS=--release`,
under the sign-off command's release bars. It builds the layout from the RTL
to the GDS at the 1.2 GHz grade's period (`CLOCK_PERIOD_PS`, 833 ps in
`flow/flow.mk`), writes the hand-off views to `build/handoff/`, and runs the
whole sign-off command at both grades. The steps that read a sign-off run
(the worst-path record, the grid's drop by parts, the spares' part of the
power and the power record) run once for each grade, and the checks of the
layout run once. It takes about 80 minutes (4,671 s in r29), most of it in
the two sign-off runs. Other targets are `make synth`, `make final`,
`make handoff`, `make worst-paths`, `make ir-parts`, `make power-record`,
`make grid-share`, `make hold-count` and `make freeze`.

| folder | content |
|---|---|
| `doc/` | the design plan, interface note, verification and integration notes, design review, bus plan and release notes |
| `rtl/`, `model/` | SystemVerilog, one module per file, and the Python reference model with the generator of the bench's cases |
| `tb/`, `tests/cases/` | the self-checking testbench, the other benches and macro models, and the generated cases and bad inputs |
| `constraints/`, `flow/` | SDC for modes `func` and `shift` by clock and interface, and the frozen outline, macro slots and pins, the spare cell plan and the layout stages |
| `scripts/` | the project's own checks and the supply grid's records |
| `signoff/` | the sign-off configurations of both grades, their common part and the locked limits (the list of open items is `tb/pending`) |
| `tools/` | the synthesis, layout, simulation and equivalence tools |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The synthesis, place-and-route, simulation and equivalence tools, the make
include that runs them and their versions are described in
`tools/README.rst`. OpenROAD draws the layout picture, and the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) provides the
libraries, LEF views and macros. The project needs the installed `signoff`
command, which is its sign-off, and only SIGNOFF PASS signs the design off.
It checks the sources (lock, design, bench, coverage and mutants) and the
final layout of each grade. The project's own checks in `scripts/` cover
the Vt mix, the floorplan (port registers, synchronizers and spare islands),
the clock tree, the bus plan, the hold cells (on the inputs and in all),
the pin order, the worst-path record and the power record by unit, clock
network and hold stage.

## Releases

A release is named by the commit that was built and judged, and by the
commit that adds its documents. The repository keeps no tags. Only the
releases whose run gave SIGNOFF PASS under the release bars are signed off.

| release | built | documents | run | verdict |
|---|---|---|---|---|
| 1.0 | 5bcf21e | a307058 | r06 | SIGNOFF PASS, `--release` |
| 1.1 | ceb0d09 | 0998734 | r08 | SIGNOFF PASS, `--release` |
| 1.2 | 91b06ca | the commits after it, which add only documents | r10 | SIGNOFF PASS, `--release` |
| 1.3 | b695c5d | the commits after it, which add only documents | r12 | SIGNOFF PASS, `--release` |
| 2.0 | 5f6f028 | the commits after it, which add only documents | r16 | SIGNOFF PASS, `--release` |
| 2.1 | 1199e4e | the commits after it, which add only documents | r18 | SIGNOFF PASS, `--release` |
| 3.0 | 2d0b550 | the commits after it, which add only documents | r24 | SIGNOFF PASS, `--release` |
| 3.1 | 0686cce | the commits after it, which leave every file that the build reads as it was | r30 | SIGNOFF OPEN without `--release`: not signed off, the logic power goals missed |
| 3.2 | fc54437 | the commits after it, which change only the bus plan's entries and documents | r37, r38 | SIGNOFF OPEN with `--record` (r37), SIGNOFF FAIL with `--release` (r38): not signed off, the logic power goals missed |

Each release is rebuilt from its own commit or by the next release's
`make signoff`, and the release notes name the run that shows it.

## Open items

- Release 3.2 misses the release bars, and is not signed off, on the logic
  power goals (10% under release 3.0) alone: 25.63 mW against 24.5 mW at
  1.0 GHz and 30.76 mW against 29.5 mW at 1.2 GHz, 6.0% under release 3.0
  (SIGNOFF FAIL under `--release`, run r38). With the neutral delay stored in
  indexed entries, two thirds of the logic's power is still register clock
  pins, register data and the clock tree, with the pipeline groups' gates
  open in 97% of cycles at the full region rate (design plan, section
  Release 3.2). The rows stand in `tb/pending`. Release 3.1 missed the same
  goals with 26.96 mW and 32.36 mW (run r29).
- The clock stage holds the port registers to the 41 ps window before
  routing only; a routed layout outside it is caught by the sign-off's clock
  check, not by the flow (run r28).
- The synchronizers' MTBF rests on an assumed resolution constant, because
  the kit gives none for its flops (DR-46).
- Every timing, power and IR figure that rests on the SRAMs' typical-only
  views is an estimate, and the drop is static, with no current density
  check. At 1.2 GHz the memory path's part of the drop leaves about 2.8 mV of
  the 4 mV kept for what those views miss (DR-47).
- Five slices at 1.2 GHz carry the 18.75 regions a crossing of six at
  1.0 GHz only if the regionizer fills every slot across the crossings'
  edges; with whole regions kept inside a crossing five carry 15 and six
  13.5 (DR-44).
- The mutant check's default draw leaves three survivors at the release
  bars (run r38), none a clock gate: `ctl_rdata[29]` stuck at 0, bit 6 of a
  track link macro's address stuck at 1 and the reset term of the
  sequencer's minimum pT copy. A run without `--release` counts the clock
  gating bench too and notes 83.3% for the design's own bench alone, which
  it says binds at a release; the release run itself proves or sets aside
  the gate mutants that only that bench catches, redraws, and reads 90.0%
  (verification notes, Known weaknesses).
- A metal change changes 13 masks, because the detailed router leaves its M2
  to M4 guides, and a fix in a unit built 16 or 32 times or wider than about
  four bits in one place stays an all-layer change (DR-38).
- The abstract gives the L only on an `OVERLAP` layer, which the ASAP7
  technology LEF lacks, so the chip checks the regionizer's clearance itself.
  The chip-level trial has no power grid and no timing at the top.
- A minimum input delay from each neighbour's own clock-to-output would
  remove most of the input hold cells, and needs agreeing before the
  constraints change (integration notes, contract C3).
- Scan capture is not simulated, the SRAM wrappers' single-port assertion
  fires in RTL runs before reset reaches the memory enables, and the bus plan
  does not see long fan-outs inside one unit.

What each release changed, closed and left open, with the runs behind its
figures, is in the [release notes](doc/release_notes.rst).
