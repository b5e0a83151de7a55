# BOLSTER-PFL

BOLSTER-PFL is one slice of a level-1 trigger correlator's particle-flow
linker. Every 8 cycles it takes one detector region of 16 tracks and 16
hadronic clusters, links each track to each cluster within a programmable
radius in eta and phi, shares every cluster's energy among its linked tracks
in proportion to their pT, and emits 16 charged and up to 16 neutral
candidates. It also carries the regionizer's 137-bit stream to the next slice
in exactly 3 cycles. The block is built flat in ASAP7 on an L-shaped outline
with 16 SRAM macros, and one layout is signed off at the specification's
1.0 GHz and at a 1.2 GHz grade.

![routed layout](runs/r23_final.png)

The picture is the routed layout of release 3.0 from run r23, with the spare
cell islands framed (the notch at the northeast holds the neighbouring
regionizer; pins on the edges, the SRAMs labelled by memory, bank and lane;
the supply straps are hidden).

## Targets and results

Release 3.0 is signed off at both grades from one layout, built at 833 ps:
`signoff/bolster_pfl.toml` at 1.0 GHz and `signoff/bolster_pfl_1200.toml`
at 1.2 GHz, with every own check passing, in run r23 (which wrote both
configurations' rows of `runs/signoff.csv`) and in the clean `make signoff`
of commit 2d0b550 under the sign-off command's release bars, run r24, whose
GDS is byte for byte r23's. Figures that rest on the SRAMs' typical-only timing views are
estimates.

| target | required | 1.0 GHz | 1.2 GHz | run |
|---|---|---|---|---|
| clock, setup at SS (0.63 V, 100 C) with 5% OCV, modes `func` and `shift` | 1.0 ns or 0.833 ns, and 10 ns; +15 ps by the project's own goal at 0.833 ns | +228.4 ps (`func`), +413.6 ps (`shift`) | +61.4 ps (`func`), +246.6 ps (`shift`) | r23 |
| hold at FF and SS, both modes | no violation; +5 ps at FF by the project's own goal | +11.2 ps worst, at FF in both modes | +11.2 ps | r23 |
| port registers against the mean clock arrival | within 5% of the period (50 ps, 41 ps) at every corner | 29.0 ps (sign-off's port skew); -29.5 to +17.6 ps at SS | 29.0 ps (sign-off's port skew) | r23 |
| port registers at their pins | 20 um, or the listed bound in front of a macro | held by the floorplan check on the placed and the final layout | as 1.0 GHz | r23 |
| region rate (interval x columns) | 16 cycles at most | 8 x 2 = 16 | 8 x 2 = 16 | r23, bench `workload` |
| region latency, last input beat to last candidate | 64 cycles at most | 47 (47.0 ns) | 47 (39.2 ns) | r23, bench `workload` |
| feedthrough, port to port | exactly 3 cycles | 3 | 3 | r23, bench `workload` |
| static IR drop per rail | 3% at most; 2% by the project's own goal, which leaves the chip 1% | 1.34% worst rail (9.35 mV) | 1.59% worst rail (11.1 mV) | r23 |
| M7 tracks under the supply grid | at most half of r07's 25.6%, M6 no more than r07's 15.2% | M7 12.1%, M6 12.0% (M5 21.4%), the grid of release 2.0 | as 1.0 GHz | r23 (`make grid-share`) |
| macro power | 22.4 mW at least | 45.3 mW (kit views), 72.5 mW in all | 53.9 mW (kit views), 86.7 mW in all | r23 |
| SLVT share of cells | 25% at most | 0%, block leakage 2.09 mW | as 1.0 GHz | r23 (own check on the final netlist) |
| utilization over the L | 48% at RTL freeze, 52% ceiling | 48.05% at freeze; 49.33% at the floorplan, 50.19% in the final layout with the spares | as 1.0 GHz | r01, r23 |
| spare cells: reach | every logic cell within 30 um of an island with every kind | 24.0 um, 37 islands with all 14 kinds | as 1.0 GHz | r23 (floorplan check) |
| spare cells: area | 1% to 3% of release 1.3's cell area (6,784.4 um2) | 111.2 um2, 1.64% (809 spares and 137 tie cells) | as 1.0 GHz | r23 (floorplan check) |
| tie-high spares on a net | each drives a spare input that is safe tied high | 37 of 37, input B of each island's first NAND2 | as 1.0 GHz | r23 (floorplan check) |
| synchronizer stages together | within 5 um | 0.4 um (request), 0.3 um (reset) | as 1.0 GHz | r23 (floorplan check) |
| die area (bounding box), frozen at RTL freeze | 26,531 to 26,533 um2 | 26,532 um2, 206.01 x 128.79 um | as 1.0 GHz | r23 |
| cells | about 52,000 | 40,742 synthesized, 48,448 placed with the spares, taps and repair cells | as 1.0 GHz | r23 |
| coverage, lines and branches | 90% | 100%, 100% | judged at 1.0 GHz | r23 |
| mutants caught | 85%, 70% in control | 86.7%, 100% | judged at 1.0 GHz | r23 |
| DRC, LVS, routing | clean | 0 violations, LVS and routing pass | as 1.0 GHz | r23 |
| `ALIGN_ERRORS` saturation | holds at 0xFFFF | holds after 66,135 errors | as 1.0 GHz | own run, CI |
| `REGIONS` across bit 29 and the wrap | counts through both | counts through both from deposited values | as 1.0 GHz | r23, CI |

RTL freeze: the RTL was frozen at commit e70f353, the last change that a
report asked for. The RTL changes since are `LINK_PT_MIN`, which the
release 1.3 change request asked for (in the sources from commit abda7bc,
release 2.0), and `CONTROL.NEUTRAL_EN`, release 2.1's change, in the
sources from commit 36243ef (release 3.0). The 1.2 GHz grade's trial asked
for no RTL change, so the grade's RTL freeze is that commit's RTL. At its measured cell area (5,579 um2 of cells, 654 um2
added by scan, 99 um2 of taps and 3,434 um2 of macros), 48% utilization over
the L gave a core of 20,324 um2 in a 206.01 x 128.79 um bounding box
(26,532 um2), with the notch corner at (123.66, 70.74) um. That outline, the
16 macro slots and all 854 pins are frozen data in `flow/frozen/`, generated
by `make freeze` from the final layout of run r04. The floorplan reads them,
reports utilization against the freeze figure and fails above 52%, and the
floorplan check holds the placed and the final design to them.

## Releases

A release is named by the commit that was built and signed off, and by the
commit that adds its documents. The repository keeps no tags.

| release | built and signed off | documents | run |
|---|---|---|---|
| 1.0 | 5bcf21e | a307058 | r06 |
| 1.1 | ceb0d09 | 0998734 | r08 |
| 1.2 | 91b06ca | the commits after it, which add only documents | r10 |
| 1.3 | b695c5d | the commits after it, which add only documents | r12 |
| 2.0 | 5f6f028 | the commits after it, which add only documents | r16 |
| 2.1 | 1199e4e | the commits after it, which add only documents | r18 |
| 3.0 | 2d0b550 | the commits after it, which add only documents | r24 |

Release 1.0 stays buildable from its commit: `make final` of a fresh
checkout of 5bcf21e rebuilt its GDS byte for byte (see the r08 record), and
so did release 1.1 from a fresh checkout of ceb0d09 (see the r10 record).
Release 1.2 was rebuilt byte for byte by every `make signoff` of release
1.3, and a fresh checkout of b695c5d still builds release 1.3's GDS byte for
byte (see the r13 record). Release 2.0 is rebuilt byte for byte by every
`make signoff` of release 2.1, which checks its GDS digest before the change.
Release 2.1 stays buildable from its commit 1199e4e, whose `make signoff`
builds release 2.0 and the change on it (run r18).

## Release 3.0

Release 3.0 is an all-layer revision that adds a 1.2 GHz grade. Release
2.1's function enters the sources, and the block is laid out again on its
frozen outline, macro slots, pins and pin order, so the abstract stays a
drop-in. One layout, built at 833 ps, is signed off at 1.0 GHz and at
1.2 GHz. The design is in the design plan (section Speed grade 1.2 GHz),
its review in the design review (DR-43 to DR-51), the tests in the
verification notes (section Speed grade 1.2 GHz), the integration notes'
section Speed grades, and the runs r19 to r24.

Changed:

- The sources hold release 2.1's patched RTL, interface note, model, bench
  and cases, and `eco/` with its targets left the tree.
- The constraints take the functional period from `CLOCK_PERIOD_PS` (1000
  or 833 ps, nothing else), which each grade's configuration sets; both
  configurations include their locked limits and one shared body
  (`signoff/bolster_pfl_common.toml`). The grade's design file
  (`make grade-design`) sets the clock to 0.833 ns and the bench's time
  precision to 100 fs, so that its half period of 416.5 ps is exact.
- An input pin's hold cell drives only the loads that need it; the cluster
  input clock gates' enables take a port buffer of their own (r19: -10.3 ps
  on `clu_valid`, r20: +59.9 ps). Pin cells are chosen for 12 ps, and the
  port registers stop the clock stage beyond 41 ps.
- The routed hold stage runs a `func` and then a `shift` pass, and the
  flow's shift sessions read copies of the sequential views in which a clock
  gate passes its clock while its test enable is held at 1, so that they
  time the registers behind the gates (r22: shift hold +3.8 ps before,
  +11.2 ps after).
- Each synchronizer's cells are placed together at its first stage, and the
  floorplan check holds its stages within 5 um.
- Each island's tie-high spare drives input B of its first NAND2, so that a
  later metal change that uses it is not counted as an added cell; the spare
  table says which.
- The worst-path record gives the worst setup path of each stage group and
  both synchronizers' resolution slack; the bus plan holds the buses of the
  folded sources; the hand-off writes the constraints of both grades.

Closed in this release:

- Setup at SS at 0.833 ns keeps +61.4 ps on the sign-off's parasitics,
  against the project's goal of +15 ps, with no SLVT cell, and hold at FF
  keeps +11.2 ps in both modes, the `ft_in` bits included (release 2.1:
  +3.4 ps).
- No stage was added: latency stays 47 cycles, the interval 8 cycles and the
  feedthrough 3 cycles at both grades, and every unit and macro is at full
  size with `LINK_COLUMNS` = 2.
- Static drop at 1.2 GHz stays inside the project's 2% with the grid of
  release 2.0.
- The tie-high spares can now serve a frozen change (release 2.1's DR-41).

Open, none of them a missed target, so there is no `signoff/pending`:

- The kit gives no resolution constant for its flops, so the synchronizers'
  MTBF is an estimate with an assumed constant (DR-46).
- At 1.2 GHz the memory path's part of the drop leaves about 2.8 mV of the
  4 mV kept for what the memories' typical-only views miss (DR-47).
- Five slices replace six only if the regionizer fills every slot across the
  crossings' edges (DR-44).
- The mutant check's draws with seeds 1 to 14 held two mutants of the
  `NEUTRAL_EN` logic, both caught; they left survivors in other logic, most
  of them clock enables held at 1, which no test in the locked bench can
  tell from the design (verification notes and the r23 record).
- The routed hold stage inserts about 1,500 buffers to lift ends under
  10 ps in the flow's own timer.
- Everything left open by release 2.1 below stays open, but for the
  tie-high spares' loads and release 2.1's `ft_in` hold.

## Release 2.1

Release 2.1 is a metal-only change on the release 2.0 layout, the first
that uses its spare cells: `CONTROL` at 0x0007 with `NEUTRAL_EN` (reset 1),
which drops every neutral candidate of a region while it is 0, and `ID`
version 3 (0x50460302). At its commit 1199e4e the sources stayed at release
2.0, and `make signoff` built both. From release 3.0 the patches are part of
the sources, and the change's folder and targets below stand only at that
commit. The design is in the design plan (section Release 2.1
on spares), its review in the design review (DR-37 to DR-42), the tests in
the verification notes (section Neutral enable), and the runs in
`runs/r17_release_2_1_change.rst` and `runs/r18_release_2_1.rst` (the
release run).

Changed:

- `eco/` holds the change: the patches of the RTL, the interface note and the
  model, bench and cases (a new case, `neutral_enable`), the recipe of spare
  kinds (`eco/spare_change.toml`) and its bus plan entry. `make
  rel21-source` applies the patches to a copy, and CI runs its bench.
- `scripts/spare_change.py` finds the register inputs that the patched
  design changes, checks that the recipe gives their logic, finds the
  recipe's inputs among the layout's nets, picks the nearest free spares
  within reach and plans the new flops' scan hops. `flow/spare_change.tcl`
  edits the release 2.0 final database: 19 spares, 68 pins, no cell added,
  removed, moved or resized, and only the 55 nets that changed routed
  again. The stage stops if any other net's wires change, and lists every
  endpoint whose slack moved by more than 2 ps.
- The change's sign-off configuration (`signoff/bolster_pfl_rel21.toml`)
  freezes ports, pins, pin order, outline, base layers, clock tree and the
  layers above M7, with the three flops that join the clock tree as its only
  exceptions (written by the stage and checked by `make rel21-except-check`).
- The hand-off views come from the changed layout: the LEF's pin table is
  release 2.0's, the spare table marks the used spares, and the integration
  notes (C9) give the masks that the revision changes.

Closed in this release:

- Every target holds on the changed layout, with `func` setup at SS at
  +74.1 ps (as r15) and hold at FF at +3.4 ps on the `ft_in` bits (r15
  +3.8), within the 2 ps that the change may move them. The change's own
  paths keep at least +133.0 ps of setup and +10.9 ps of hold, with no delay
  cell.
- No island gave up its last spare of a kind: every island still holds
  every kind, within 24.0 um of every logic cell.
- The chains stay balanced (eight of 1,126 flops), the scan flush passes on
  the changed netlist, and the changed layout is proved equal to the
  patched RTL by the sign-off and by the own equivalence job.

Open, none of them a missed target, so there is no `signoff/pending`:

- The detailed router leaves the change's M2 to M4 guides, so the revision
  changes M1 to M7 and V1 to V6 (13 masks); capping it made it route again
  thousands of untouched nets.
- The tie-high spares cannot serve a frozen change as they stand: they have
  no pin on a net, and the sign-off counts a used one as an added cell
  (DR-41). A later base layout should give each a load.
- The control port's paths behind the address nets that the change joined
  lost up to 54 ps of setup (sign-off parasitics), and 197 endpoints moved by
  more than 2 ps in all (`runs/r17_moved_endpoints.txt`), none near the
  block's worst paths. `shift` setup at SS is now +307.0 ps, on the new read
  path of `ID` bit 8.
- A hold fix or the first use of a kind held once per island would empty
  that island of the kind, which the floorplan check fails (DR-38).
- Everything left open by release 2.0 below stays open, but for its items
  that release 2.1 closes: a change now uses spares, and the `ID` version
  changed in metal.

## Release 2.0

Release 2.0 is an all-layer revision: the release 1.3 change is part of the
sources, and the block is laid out again on its frozen outline, macro slots
and pins with spare cells in its base layers, so that the next functional
fix can be a metal-only change. Its figures come from run r15 and the
release run r16 (`runs/r15_release_2_0.rst`, `runs/r16_release_2_0.rst`);
the first layout with spares, run r13 (`runs/r13_release_2_0.rst`), holds
the trials and what moved against release 1.3, and was laid out again since
three clock buffers stood inside its islands. The design is in the design
plan (sections Minimum track pT and Spare cells) and the review of the spare
plan in the design review (DR-24 to DR-36).

Changed:

- The release 1.3 patches are applied to the RTL, model, bench and cases,
  which now equal the locked files; the RTL is release 1.3's, and `ID` reads
  0x50460202. The patches, the change's make stages and its sign-off
  configuration have left the main line.
- Spare cells: 37 islands of 14 kinds (two-input NAND and NOR, inverters and
  buffers in two drives, AOI21, OAI21, XOR2, an AO22 as a 2:1 select, a
  delay cell, the design's scan flop and clock gate, and a tie-high cell),
  13 dense islands by the register map, the control port, the sequencer,
  the dividers, the column sums, the accumulators and the assembly, and a
  lattice over the rest. `flow/spares.toml` holds the plan, and
  `flow/spare_sites.py` places the islands before global placement, FIXED
  and untouchable, with their inputs tied low (clocks too) and outputs open.
  The free sites inside each island are blocked until fill, so the clock
  tree and the repairs place no cell among the spares. The spare flops stay
  out of the scan chains.
- The floorplan check reports every island's kinds, the farthest logic cell
  from a full island, each dense unit's share within reach and the spares'
  area, and fails outside the plan's bounds, on a clock buffer inside an
  island and on a spare in a port register's keep-out; its bad cases run in
  CI.
- `make handoff` writes `bolster_pfl_spares.csv` (instance, kind, cell,
  island, place, tie cells), and the integration notes (C9) say how a
  chip-level change uses the spares. The picture frames the islands.
- Every cell count gives the spares apart: the final report, the Vt mix, the
  clock tree check (their tied clocks are left out) and the records.
  `make spare-power` gives their part of the power.
- The repairs aim at 45 ps of setup margin, where 10 ps let the `func` slack
  move between +27 and +43 ps with the placement.
- The bus plan has entries for the two buses that the new placement
  stretches past a third of the outline, and no longer the entry of the
  assembly's select gates that repair had remapped into the top module; the
  chip trial's moved-pin bad case accepts the router's stop on that pin.

Closed in this release:

- Spare cells in the base layers, within their bounds: 24.0 um of 30, 1.64%
  of the area.
- Every target of release 1.3 holds on the new layout, with `func` setup at
  SS at +74.1 ps (r11 +56.6) and hold at FF at +3.8 ps in both modes (r11
  +7.6 and +7.5), within the 15 ps that the release may give up.
- Every `trk`, `clu` and `ft_in` input bit now carries exactly one hold cell
  (377 in all, against 422 in r11).

Open, none of them a missed target, so there is no `signoff/pending`:

- Hold at FF is thinnest on `ft_in` bits (+3.8 ps, r11 +7.5 ps): the
  repairs gave each its one `HB3xp67` before detailed routing, and the
  routed clock leaves 3.8 ps over the need. A hold pass on the routed
  database, which would give those bits the larger delay cell, is left to
  the next layout.
- The port registers stand up to 32.5 ps from the mean clock arrival at SS
  (r11 31.4 ps), inside the 50 ps window.
- No change uses a spare yet, so the rules for used spares are tried only on
  the bad cases. A fix in a unit built 16 or 32 times, or a per-bit change
  wider than about four bits in one place, stays an all-layer change, and
  the ID's version cannot change in metal until the next RTL revision.
- Everything left open by releases 1.3, 1.2 and 1.1 below stays open. The
  sign-off mutant check's survivors are those of r11 (`ctl_rdata[29]`, which
  the wrap bench catches, the track link address bit and the copy select's
  reset term).

## Release 1.3

Release 1.3 added a programmable minimum track pT for linking, as an
engineering change on the release 1.2 database: the patches of the RTL and
of the model, bench and cases, and a scripted stage that brought the changed
logic into the routed release 1.2 layout with every cell of the start
locked. Its figures come from run r11 and the release run r12
(`runs/r11_release_1_3_change.rst`, `runs/r12_release_1_3.rst`); the review
of the change is in the design review (DR-15 to DR-23). Release 2.0 takes
the change into the sources, and the patches, the change's stages and its
sign-off configuration have left the main line; a fresh checkout of b695c5d
still builds the change's GDS byte for byte (see the r13 record).

Changed:

- `LINK_PT_MIN` at address 0x0006 (RW, reset 0, [15:0]): a track whose pT is
  below it has no links, adds nothing to any cluster's sum or count, and gets
  `calo_energy` 0, but still gives its charged candidate. A region takes the
  value written at `F + 10` or earlier. `ID` reads 0x50460202 (version 2).
  At the reset value every output is release 1.2's, `ID` aside.
- The minimum is applied at the track return station, where both banks' pT
  are compared before the bank select; a copy on the station's clock gate
  keeps the region's value for beats 1 to 7, and the register takes the
  control port's read data gate (design plan, section Minimum track pT).
- The frozen figures of the change: no cell moved, 272 added, 57 removed and
  575 nets routed again, against goals of 0, 450, 135 and 720.

Closed in this release:

- The `ctl_rdata[29]` survivor is caught by the wrap bench (and its bit-29
  mutant must fail it in CI), and the wrap of `REGIONS` is tested.

## Release 1.2

Release 1.2 redesigns the supply grid from its currents, so that the block's
static drop leaves the chip a third of the specification's 3%, and gives most
of M7 back to signals. The RTL, the constraints, the frozen outline, macro
slots and signal pins, the testbench and every target of release 1.1 are
unchanged. Its figures come from run r09 and the release run r10
(`runs/r09_power_grid.rst`, `runs/r10_release_1_2.rst`); the derivation is in
the design plan (section Power grid).

Changed:

- Each M8 strap (now 1.6 um every 5.4 um) stands over the M6 strap of its
  own net, so the current rises from M6 to M8 through the M7 landing at each
  crossing and never runs along M7, whose straps narrow from 0.544 um to
  0.16 um. M6 narrows from 0.288 um to 0.16 um, VDD and VSS half a pitch
  apart on M6 to M8.
- The memories, which draw 63% of the power on 13% of the area, get M5
  straps every 2.16 um, two cuts at each crossing with an M4 supply pin
  (three crossings a pin on a cluster memory, against one strap before), and
  their grid now reaches the end pins of abutting memories.
- The sign-off configuration bounds the drop at 2% by a goal on
  `ir_drop_pct` (the included limits keep the specification's 3%).
- `make ir-parts` splits the drop at the worst instance and the worst memory
  of each kind into the parts of the grid, with a drop map of each rail, and
  `make grid-share` counts the M5 to M7 tracks under the grid; both are steps
  of `make signoff`. `make grid-trial` builds another grid on a finished
  layout for both.
- The M9 straps, the block's supply pins, keep their places; contract C7 of
  the integration notes gives the block's drop, the chip's share, the straps
  and the current.
- The abstract also leaves out a pin's own wire where it jogs at the pin
  (within 1 um): with the new grid the wire into `trk_data[10]` jogs there,
  and the chip-level trial's router had found no access point on it.

Closed in this release:

- Static drop: 1.30% on VDD and 1.34% on VSS against 2.64% and 2.49% in
  release 1.1, within the 2% goal; the chip may now take 1.66% (at least
  1%) where it had 0.36%.
- M7 under power: 12.1% of the tracks (11.3% of their length) against 25.6%
  (23.7%); M6 12.0% against 15.2%.

Open, none of them a missed target, so there is no `signoff/pending`:

- M5 under power rose from 8.6% to 21.4% of the tracks (8.1% to 12.1% of
  their length), all of it over the memories.
- The largest part of the drop is now the M6 to M7 via arrays, four cuts at
  each crossing of two 0.16 um straps (2.7 to 3.0 mV at the cluster
  memories).
- The drop rests on the SRAMs' typical-only views, which give every memory
  2.83 mW whatever its size, and on a static analysis: no dynamic drop, no
  current density check (the kit gives no limits).
- Everything left open by release 1.1 below stays open.

## Release 1.1

Release 1.1 moves every port register to its pin and clocks the input
registers ahead of the port reference, so that the inputs close hold with a
delay cell at the pin in place of chains of hold buffers. The RTL, the
constraints, the frozen outline, macro slots and pins, and every target of
release 1.0 are unchanged. Its figures come from run r07 and the release run
r08 (`runs/r07_port_registers.rst`, `runs/r08_release_1_1.rst`).

Changed:

- The registers on every `trk_*`, `clu_*`, `ft_in`, `cand_*` and `ft_out`
  bit, their output inverters and their clock gates are placed from the pin
  table before global placement, and each port clock gate is copied once for
  every run of 24 pins. The floorplan check reports every port register's
  distance to its pin and fails above 20 um, or above the bound of the 213
  pins with a macro slot in front (`flow/port_bounds.csv`).
- The input gate copies get clock branches of their own, tapped from the tree
  by query, so that the input registers capture about 20 ps (SS) and 11 ps
  (FF) ahead of the mean arrival, inside the sign-off's 50 ps window. Each
  input bit then takes the one delay cell at its pin that closes hold at both
  corners, chosen by query. The derivation is in the design plan (section
  Port registers).
- The inputs carry 419 hold cells against 1,160, and the layout 3,181 against
  4,334 (`make hold-count`, a step of `make signoff`).
- The abstract leaves out the short obstructions that continued a pin's own
  wire, which kept the chip-level trial's router from a notch pin.

Closed in this release:

- Port registers at their pins: the worst distance is 22.1 um against its
  bound of 27 um, and 4.6 um on the notch wall, where release 1.0 had 153 um.
- The inputs' hold buffers: 352 of the 377 input bits carry exactly one delay
  cell, where release 1.0 put two to five on 302 bits.

Open, none of them a missed target, so there is no `signoff/pending`:

- 25 input bits carry 2 to 4 hold cells (ten `trk_data` bits, 14 `clu_data`
  bits and `clu_first`), because the guard that keeps the input registers
  inside the clock window stopped their branches short and the largest delay
  cell left them a few ps short. Zero cells would need the input registers
  about 60 ps ahead of the mean at SS, beyond the 50 ps window.
- 190 hold cells stand on the copies into the write stations behind the input
  registers, and 277 on the copy from the track write station into the
  second station, which the track write station's early clock moved there.
  The cluster write station stays on the main tree, since hanging it took the
  cluster link SRAMs' clock lead below its window.
- Hold in `func` at FF is +7.5 ps against +13.7 ps in release 1.0, since the
  input bits' cells aim at 8 ps, and the mean clock insertion rose to 238 ps
  at SS (from 209 ps) with the gates at the pin edges.
- The abstract gives the L only on a layer of type `OVERLAP`, which the
  ASAP7 technology LEF lacks, and no OpenROAD placer command honours it: the
  chip places the regionizer with overlap allowed and checks the clearance
  itself, as the chip-level trial does. The trial has no power grid and no
  timing at the top, and the abstract carries no antenna figures.
- A minimum input delay from each neighbour's own clock-to-output would
  remove most of the input cells; it needs agreeing before the constraints
  change (integration notes, contract C3).
- Mutant survivors: `ctl_rdata[29]` stuck at 0 and a track link macro's
  address bit 6 stuck at 1 (and, with seed 7, a pair clock gate's enable
  stuck at 1), each with its reason in the verification note.
- The wrap of `REGIONS` is not tested, scan capture is not simulated, and the
  SRAM wrappers' single-port assertion fires in RTL runs from random register
  values before reset reaches the memory enables.
- Every timing, power and IR figure that rests on the SRAMs' typical-only
  views is an estimate.
- The bus plan's repeater ceilings were written with the routed figures in
  view, and it does not see long fan-outs inside one unit.
- Cells come to 43,116 placed against the estimate of about 52,000. No logic
  was added to reach a size.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the design plan, the interface note (ports, records, timing, registers) and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the generator of the bench's cases |
| `tb/` | the self-checking testbench, the hub model, the four-state reset, saturation and scan flush benches and the macro models |
| `tests/cases/` | generated bench cases and bad inputs for the project's own checks |
| `constraints/` | SDC for modes `func` and `shift`, by clock and interface, with the functional period of each grade |
| `flow/` | the frozen outline, macro slots and pins, the spare cell plan (`spares.toml`), and the floorplan, power grid, scan, placement with the spare islands, clock tree, routing, ECO, finishing, hand-off and chip-trial stages |
| `scripts/` | the project's own checks (Vt mix, floorplan with port registers, synchronizers and spare islands, clock tree, bus plan and its plan, hold cells on the inputs, pin order, worst-path record with the stage groups), the supply grid's records (drop by parts with drop maps, tracks under the grid), the hand-off table of spare cells and the 1.2 GHz grade's design file |
| `signoff/` | the sign-off configurations of the two grades and the part that they share, and the locked limits (a pending list stands here while a target is missed) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | the runs table and a record of each run that decided something |

## Building and testing

The test command is `make ci`. It checks the model and the committed cases,
runs the sign-off command on the sources (lock, design, bench, coverage and
mutants), the four-state reset run, the `ALIGN_ERRORS` saturation run and its
bad case, the flow through global placement at the frozen outline with the
spare islands and the equivalence proof, the early sign-off check and the
floorplan check, the scan flush on the placed netlist, each own check
against its bad inputs, the `REGIONS` wrap bench with its bad case, and the
bench of the 1.2 GHz grade (the sign-off command's bench at 0.833 ns, with
the grade's design file, whose generator must stop on a file with two
clocks). It takes about 14 minutes (806 s at commit 2d0b550).
`.ci/run` installs what it needs, among it the distribution's numpy and
scipy, with which the grid's drop analysis solves its network.

`make signoff` builds the layout from the RTL to the GDS at the 1.2 GHz
grade's period (`CLOCK_PERIOD_PS`, 833 ps in `flow/flow.mk`), writes the
hand-off views (`build/handoff/`, with the chip-level trial of the abstract
and the spare cell table), and runs the whole sign-off command at both
grades. The steps that read a sign-off run (the worst-path record, the
grid's drop by parts and the spares' part of the power) run once for each
grade, and the steps that read only the layout once: the four-state reset
run, the scan flush, the clock tree, the bus plan against its hand-written
plan, the count of hold cells on the inputs, the Vt mix, the floorplan check
(port registers and spare islands) on the placed and the final layout, the
hand-off and chip-trial checks against their bad inputs, the tracks under
the grid (`make grid-share`) and the `REGIONS` wrap bench. The constraints
take the functional period from `CLOCK_PERIOD_PS` (1000 or 833 ps), which
each grade's configuration sets. It takes about 85 minutes (5,085 s in
r24), most of it in the two runs of the sign-off command.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS signs the design off. The synthesis, layout, simulation and
equivalence tools, the make include that runs them and their versions are
described in `tools/README.rst`. OpenROAD draws the layout picture, and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`)
provides the libraries, LEF views and macros.
