Release notes
=============

BOLSTER-PFL is released as a hard block, named by the commit that was built
and judged and by the commit that adds its documents (README, section
Releases). Each release below gives what it changed, what it closed and what
it left open, with the run records that back its figures. Figures that rest
on the SRAMs' typical-only timing views are estimates.

Release 3.2
-----------

Release 3.2 is an all-layer revision for power, on release 3.1's function,
outline, macro slots, pins and pin order, so the abstract stays a drop-in.
It takes the column sums' indexed neutral storage into the sources, keeps
every pin reachable from the chip on any layout, and reads the port budgets
on the wires. One layout, built at 833 ps, is judged at 1.0 GHz and at
1.2 GHz. The design is in the design plan (sections Release 3.2, Pin access
and Clock gating), the storage's review in the design review (DR-52 to
DR-58) and the clock gating bench in the verification notes.

The figures come from the release run r37 (``runs/r37_release_3_2.rst``),
the clean ``make signoff`` of commit fc54437 with ``--record``, which wrote
both configurations' rows of ``runs/signoff.csv``. Run r38
(``runs/r38_release_3_2_bars.rst``), the clean ``make signoff`` of commit
006ed07 with ``--release``, judged the same build at the release bars:
SIGNOFF FAIL at both grades on the logic power goals alone, so release 3.2
is not signed off. Runs r33 to r36 give the
pin access diagnosis, the port budgets' reference register, the candidate
and the routed hold stage's target (``runs/r33_pin_access.rst``,
``runs/r34_port_budget_reference.rst``,
``runs/r35_release_3_2_candidate.rst`` and ``runs/r36_hold_target.rst``).

Changed:

- The column sums store their neutral results in 19 indexed entries, each
  behind a clock gate of its own, in place of the 19-stage delay. The write
  index wraps from any value at 18 or above, the entries' gates have no
  reset term, and each lane reads through a decoded select.
- The route stage keeps each pin's track and the tracks beside it clear of
  the block's metal on the pin's layer to 0.096 um beyond the pin, and the
  block joins each pin by a via. The hand-off checks the final DEF for it
  (``scripts/pin_clearance.py``) and cuts the abstract's obstructions back
  to each pin's zone, in place of leaving the pins' own wires out.
- Every stage after the tree reads its constraints again once its wires
  are in, so the port budgets count from the register that the sign-off
  takes, and the routed hold stage repairs only the ends under its target,
  which rises from 7 to 10 ps, since the flow's extraction reads short
  paths up to 3 ps above the sign-off's (run r36).
- A clock gating bench checks every gated clock edge by edge against the
  plan's rules, as an extra bench of the sign-off's coverage and mutant
  checks.
- The worst-path record has a group for the neutral read, the bus plan
  plans the storage's buses, and the accumulators' spare islands stand on
  both sides of the track link memories, where the accumulators now are.

Closed:

- The chip-level trial's failure at ``trk_data[18]`` (run r32): its cause
  was the abstract's clean-up, and the pins' zones make the abstract the
  same at every pin (run r33).
- DR-52 and DR-53: the chain heads' gap and the padding of output bits had
  one cause, the port budgets' reference register picked before any wires
  (run r34).
- Clock enables held at 1 are caught by the clock gating bench in the
  mutant check's draws (verification notes).

Open:

- The logic power goals, in ``tb/pending``, with the figures of run r37;
  they fail the release bars (run r38), so release 3.2 is not signed off.
- At the release bars the mutant check counts the design's own bench alone
  and reads 90.0% (27 of 30) and 100% in control logic (run r38), over its
  bars. A run without ``--release`` notes 83.3% for the own bench alone in
  the same draw, since two gate mutants in it are caught by the clock gating
  bench alone; the release run sets them aside or proves them and redraws.
  Releases 1.0 to 3.0 were judged with ``--release`` (runs r06 to r24,
  SIGNOFF PASS); releases 3.1 and 3.2 were judged without it (runs r30 and
  r37, SIGNOFF OPEN), and release 3.2 also with it (run r38, SIGNOFF FAIL).
- A one-column build of the storage rests on simulation, since its proof
  did not finish.
- The flow reads output hold about 14 ps below the sign-off, the clock
  tree stage's own repairs read their constraints before the wires, and
  the flow's extraction of the chain heads' long wires differs from the
  sign-off's by up to 3 ps (run r34).
- Release 3.1's other open items stay.

Release 3.1
-----------

Release 3.1 is an all-layer revision for power, on release 3.0's function,
outline, macro slots, pins and pin order, so the abstract stays a drop-in.
One layout, built at 833 ps, is judged at 1.0 GHz and at 1.2 GHz. The
design is in the design plan (section Power recovery). The RTL is release
3.0's: the indexed neutral storage that trial r31 measured was taken back
after its candidate failed the chip-level trial (run r32).

The figures come from run r29 (``runs/r29_release_3_1.rst``), which wrote
both configurations' rows of ``runs/signoff.csv``, and from the release run
r30 (``runs/r30_release_3_1.rst``), the clean ``make signoff`` of commit
0686cce, whose GDS is byte for byte r29's. Both gave SIGNOFF OPEN with the
logic power goals open, so release 3.1 is not signed off. Runs r25 to r28,
r31 and r32 give release 3.0's power record and the measures
(``runs/r25_power_record_3_0.rst``, ``runs/r26_hold_at_cause.rst``,
``runs/r27_threshold_recovery.rst``, ``runs/r28_rvt_clock_tree.rst``,
``runs/r31_neutral_store_trial.rst`` and
``runs/r32_neutral_store_candidate.rst``).

Changed:

- A power record of each sign-off run (``make power-record``, at both
  grades in ``make signoff``) gives power by unit, clock network, hold
  stage, threshold and pipeline group, each gate group's open share and
  each memory's access duty, and fails unless its groups take every
  instance once and add up to the sign-off's power.
- Once the clock tree stands, the scan chains are stitched again leaf by
  leaf, so that a scan hop rarely crosses leaves. Hold is repaired on
  estimated wires only where it fails, not on global routes, and the routed
  hold stage aims at 7 ps. The hold cells fall from 4,326 to 1,074, and the
  hold count bars more than 2,163.
- After the routed hold stage, LVT cells on data paths take their RVT
  twins where setup at SS at 833 ps keeps 25 ps in the flow's timer (8,597
  cells).
- The sign-off configurations hold goals on the logic power
  (``power_mw - macro_power_mw``, at most 24.5 and 29.5 mW) and on leakage
  (at most 2.09 mW).
- The README is short, and each release's lists are in these notes.

Closed:

- The routed hold stage's buffers: the layout holds 1,074 hold cells, a
  quarter of release 3.0's, with hold at FF +9.8 ps in both modes.

Open:

- The logic power goals, in ``tb/pending``: 26.96 mW against 24.5 mW at
  1.0 GHz and 32.36 mW against 29.5 mW at 1.2 GHz, 1.1% under release 3.0.
  Two thirds of the logic's power is register clock pins, register data
  and the tree, with the clock gates open in 97% of cycles on the
  full-rate workload. The column sums' neutral delay as indexed storage
  saved 1.68 mW at 1.0 GHz and 2.02 mW at 1.2 GHz in trial r31 (7.3% in
  all), and is the largest measure left. Its candidate stopped in the
  chip-level trial on two end-of-line keep-out markers at ``trk_data[18]``
  (run r32), and it needs the chain heads' 45 ps margin too.
- The clock stage holds the port registers to the 41 ps window before
  routing only (run r28).
- Release 3.0's other open items stay.

Release 3.0
-----------

Release 3.0 is an all-layer revision that adds a 1.2 GHz grade. Release
2.1's function enters the sources, and the block is laid out again on its
frozen outline, macro slots, pins and pin order, so the abstract stays a
drop-in. One layout, built at 833 ps, is signed off at 1.0 GHz and at
1.2 GHz. The design is in the design plan (section Speed grade 1.2 GHz),
its review in the design review (DR-43 to DR-51), the tests in the
verification notes (section Speed grade 1.2 GHz) and the integration notes'
section Speed grades.

The figures come from run r23 (``runs/r23_release_3_0.rst``), which wrote
both configurations' rows of ``runs/signoff.csv``, and from the release run
r24 (``runs/r24_release_3_0.rst``), the clean ``make signoff`` of commit
2d0b550 under the sign-off command's release bars, whose GDS is byte for
byte r23's. The runs that led to the layout are r19 to r22
(``runs/r19_trial_1200.rst``, ``runs/r20_hold_cell_split.rst``,
``runs/r21_tie_high_loads.rst`` and ``runs/r22_synchronizers_shift_hold.rst``).

Changed:

- The sources hold release 2.1's patched RTL, interface note, model, bench
  and cases, and ``eco/`` with its targets left the tree.
- The constraints take the functional period from ``CLOCK_PERIOD_PS`` (1000
  or 833 ps, nothing else), which each grade's configuration sets. Both
  configurations include their locked limits and one common body
  (``signoff/bolster_pfl_common.toml``). The grade's design file
  (``make grade-design``) sets the clock to 0.833 ns and the bench's time
  precision to 100 fs, so that its half period of 416.5 ps is exact.
- An input pin's hold cell drives only the loads that need it, and the
  cluster input clock gates' enables take a port buffer of their own (r19:
  -10.3 ps on ``clu_valid``, r20: +59.9 ps). Pin cells are chosen for 12 ps,
  and the port registers stop the clock stage beyond 41 ps.
- The routed hold stage runs a ``func`` and then a ``shift`` pass, and the
  flow's shift sessions read copies of the sequential views in which a clock
  gate passes its clock while its test enable is held at 1, so that they
  time the registers behind the gates (r22: shift hold +3.8 ps before,
  +11.2 ps after).
- Each synchronizer's cells are placed together at its first stage, and the
  floorplan check holds its stages within 5 um.
- Each island's tie-high spare drives input B of its first NAND2, so that a
  later metal change that uses it is not counted as an added cell. The spare
  table says which.
- The worst-path record gives the worst setup path of each stage group and
  both synchronizers' resolution slack. The bus plan holds the buses of the
  folded sources, and the hand-off writes the constraints of both grades.

Closed in this release:

- Setup at SS at 0.833 ns keeps +61.4 ps on the sign-off's parasitics,
  against the project's goal of +15 ps, with no SLVT cell, and hold at FF
  keeps +11.2 ps in both modes, the ``ft_in`` bits included (release 2.1:
  +3.4 ps).
- No stage was added. Latency stays 47 cycles, the interval 8 cycles and the
  feedthrough 3 cycles at both grades, and every unit and macro is at full
  size with ``LINK_COLUMNS`` = 2.
- Static drop at 1.2 GHz stays inside the project's 2% with the grid of
  release 2.0.
- The tie-high spares can now serve a frozen change (release 2.1's DR-41).

Open, none of them a missed target, so there is no ``signoff/pending``:

- The kit gives no resolution constant for its flops, so the synchronizers'
  MTBF is an estimate with an assumed constant (DR-46).
- At 1.2 GHz the memory path's part of the drop leaves about 2.8 mV of the
  4 mV kept for what the memories' typical-only views miss (DR-47).
- Five slices replace six only if the regionizer fills every slot across the
  crossings' edges (DR-44).
- The mutant check's draws with seeds 1 to 14 held two mutants of the
  ``NEUTRAL_EN`` logic, both caught. They left survivors in other logic, most
  of them clock enables held at 1, which no test in the locked bench can
  tell from the design (verification notes and the r23 record).
- The routed hold stage inserts about 1,500 buffers to lift ends under
  10 ps in the flow's own timer.
- Everything left open by release 2.1 below stays open, but for the
  tie-high spares' loads and release 2.1's ``ft_in`` hold.

Release 2.1
-----------

Release 2.1 is a metal-only change on the release 2.0 layout, the first
that uses its spare cells. It adds ``CONTROL`` at 0x0007 with ``NEUTRAL_EN``
(reset 1), which drops every neutral candidate of a region while it is 0,
and ``ID`` version 3 (0x50460302). At its commit 1199e4e the sources stayed
at release 2.0, and ``make signoff`` built both, so release 2.1 stays
buildable from that commit (run r18). From release 3.0 the patches are part
of the sources, and the change's folder and targets below stand only at
that commit. The design is in the design plan (section Release 2.1 on
spares), its review in the design review (DR-37 to DR-42) and the tests in
the verification notes (section Neutral enable). The runs are in
``runs/r17_release_2_1_change.rst`` and ``runs/r18_release_2_1.rst`` (the
release run).

Changed:

- ``eco/`` holds the change, with the patches of the RTL, the interface note
  and the model, bench and cases (a new case, ``neutral_enable``), the recipe
  of spare kinds (``eco/spare_change.toml``) and its bus plan entry.
  ``make rel21-source`` applies the patches to a copy, and CI runs its bench.
- ``scripts/spare_change.py`` finds the register inputs that the patched
  design changes, checks that the recipe gives their logic, finds the
  recipe's inputs among the layout's nets, picks the nearest free spares
  within reach and plans the new flops' scan hops. ``flow/spare_change.tcl``
  edits the release 2.0 final database with 19 spares and 68 pins. No cell
  is added, removed, moved or resized, and only the 55 nets that changed are
  routed again. The stage stops if any other net's wires change, and lists
  every endpoint whose slack moved by more than 2 ps.
- The change's sign-off configuration (``signoff/bolster_pfl_rel21.toml``)
  freezes ports, pins, pin order, outline, base layers, clock tree and the
  layers above M7, with the three flops that join the clock tree as its only
  exceptions (written by the stage and checked by ``make rel21-except-check``).
- The hand-off views come from the changed layout. The LEF's pin table is
  release 2.0's, the spare table marks the used spares, and the integration
  notes (C9) give the masks that the revision changes.

Closed in this release:

- Every target holds on the changed layout, with ``func`` setup at SS at
  +74.1 ps (as r15) and hold at FF at +3.4 ps on the ``ft_in`` bits (r15
  +3.8), within the 2 ps that the change may move them. The change's own
  paths keep at least +133.0 ps of setup and +10.9 ps of hold, with no delay
  cell.
- No island gave up its last spare of a kind. Every island still holds
  every kind, within 24.0 um of every logic cell.
- The chains stay balanced (eight of 1,126 flops), the scan flush passes on
  the changed netlist, and the changed layout is proved equal to the
  patched RTL by the sign-off and by the own equivalence job.

Open, none of them a missed target, so there is no ``signoff/pending``:

- The detailed router leaves the change's M2 to M4 guides, so the revision
  changes M1 to M7 and V1 to V6 (13 masks). Capping it made it route again
  thousands of untouched nets.
- The tie-high spares cannot serve a frozen change as they stand, because
  they have no pin on a net and the sign-off counts a used one as an added
  cell (DR-41). A later base layout should give each a load.
- The control port's paths behind the address nets that the change joined
  lost up to 54 ps of setup (sign-off parasitics), and 197 endpoints moved by
  more than 2 ps in all (``runs/r17_moved_endpoints.txt``), none near the
  block's worst paths. ``shift`` setup at SS is now +307.0 ps, on the new
  read path of ``ID`` bit 8.
- A hold fix or the first use of a kind held once per island would empty
  that island of the kind, which the floorplan check fails (DR-38).
- Everything left open by release 2.0 below stays open, but for its items
  that release 2.1 closes (a change now uses spares, and the ``ID`` version
  changed in metal).

Release 2.0
-----------

Release 2.0 is an all-layer revision. The release 1.3 change is part of the
sources, and the block is laid out again on its frozen outline, macro slots
and pins with spare cells in its base layers, so that the next functional
fix can be a metal-only change. Its figures come from run r15 and the
release run r16 (``runs/r15_release_2_0.rst``, ``runs/r16_release_2_0.rst``).
The first layout with spares, run r13 (``runs/r13_release_2_0.rst``), holds
the trials and what moved against release 1.3, and was laid out again since
three clock buffers stood inside its islands. The design is in the design
plan (sections Minimum track pT and Spare cells) and the review of the spare
plan in the design review (DR-24 to DR-36). Release 2.0 is rebuilt byte for
byte by every ``make signoff`` of release 2.1, which checks its GDS digest
before the change.

Changed:

- The release 1.3 patches are applied to the RTL, model, bench and cases,
  which now equal the locked files. The RTL is release 1.3's, and ``ID``
  reads 0x50460202. The patches, the change's make stages and its sign-off
  configuration have left the main line.
- Spare cells are placed in 37 islands of 14 kinds (two-input NAND and NOR,
  inverters and buffers in two drives, AOI21, OAI21, XOR2, an AO22 as a 2:1
  select, a delay cell, the design's scan flop and clock gate, and a
  tie-high cell). There are 13 dense islands by the register map, the
  control port, the sequencer, the dividers, the column sums, the
  accumulators and the assembly, and a lattice over the rest.
  ``flow/spares.toml`` holds the plan, and ``flow/spare_sites.py`` places the
  islands before global placement, FIXED and untouchable, with their inputs
  tied low (clocks too) and outputs open. The free sites inside each island
  are blocked until fill, so the clock tree and the repairs place no cell
  among the spares. The spare flops stay out of the scan chains.
- The floorplan check reports every island's kinds, the farthest logic cell
  from a full island, each dense unit's share within reach and the spares'
  area. It fails outside the plan's bounds, on a clock buffer inside an
  island and on a spare in a port register's keep-out, and its bad cases run
  in CI.
- ``make handoff`` writes ``bolster_pfl_spares.csv`` (instance, kind, cell,
  island, place, tie cells), and the integration notes (C9) say how a
  chip-level change uses the spares. The picture frames the islands.
- Every cell count gives the spares apart, in the final report, the Vt mix,
  the clock tree check (their tied clocks are left out) and the records.
  ``make spare-power`` gives their part of the power.
- The repairs aim at 45 ps of setup margin, where 10 ps let the ``func``
  slack move between +27 and +43 ps with the placement.
- The bus plan has entries for the two buses that the new placement
  stretches past a third of the outline, and no longer the entry of the
  assembly's select gates that repair had remapped into the top module. The
  chip trial's moved-pin bad case accepts the router's stop on that pin.

Closed in this release:

- Spare cells are in the base layers, within their bounds (24.0 um of 30,
  1.64% of the area).
- Every target of release 1.3 holds on the new layout, with ``func`` setup at
  SS at +74.1 ps (r11 +56.6) and hold at FF at +3.8 ps in both modes (r11
  +7.6 and +7.5), within the 15 ps that the release may give up.
- Every ``trk``, ``clu`` and ``ft_in`` input bit now carries exactly one hold
  cell (377 in all, against 422 in r11).

Open, none of them a missed target, so there is no ``signoff/pending``:

- Hold at FF is thinnest on ``ft_in`` bits (+3.8 ps, r11 +7.5 ps). The
  repairs gave each its one ``HB3xp67`` before detailed routing, and the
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
  sign-off mutant check's survivors are those of r11 (``ctl_rdata[29]``,
  which the wrap bench catches, the track link address bit and the copy
  select's reset term).

Release 1.3
-----------

Release 1.3 added a programmable minimum track pT for linking, as an
engineering change on the release 1.2 database. It consisted of the patches
of the RTL and of the model, bench and cases, and a scripted stage that
brought the changed logic into the routed release 1.2 layout with every cell
of the start locked. Its figures come from run r11 and the release run r12
(``runs/r11_release_1_3_change.rst``, ``runs/r12_release_1_3.rst``), and the
review of the change is in the design review (DR-15 to DR-23). Release 2.0
takes the change into the sources, and the patches, the change's stages and
its sign-off configuration have left the main line. A fresh checkout of
b695c5d still builds the change's GDS byte for byte (see the r13 record).

Changed:

- ``LINK_PT_MIN`` is at address 0x0006 (RW, reset 0, [15:0]). A track whose
  pT is below it has no links, adds nothing to any cluster's sum or count,
  and gets ``calo_energy`` 0, but still gives its charged candidate. A region
  takes the value written at ``F + 10`` or earlier. ``ID`` reads 0x50460202
  (version 2). At the reset value every output is release 1.2's, ``ID``
  aside.
- The minimum is applied at the track return station, where both banks' pT
  are compared before the bank select. A copy on the station's clock gate
  keeps the region's value for beats 1 to 7, and the register takes the
  control port's read data gate (design plan, section Minimum track pT).
- The frozen figures of the change are no cell moved, 272 added, 57 removed
  and 575 nets routed again, against goals of 0, 450, 135 and 720.

Closed in this release:

- The ``ctl_rdata[29]`` survivor is caught by the wrap bench (and its bit-29
  mutant must fail it in CI), and the wrap of ``REGIONS`` is tested.

Release 1.2
-----------

Release 1.2 redesigns the supply grid from its currents, so that the block's
static drop leaves the chip a third of the specification's 3%, and gives most
of M7 back to signals. The RTL, the constraints, the frozen outline, macro
slots and signal pins, the testbench and every target of release 1.1 are
unchanged. Its figures come from run r09 and the release run r10
(``runs/r09_power_grid.rst``, ``runs/r10_release_1_2.rst``), and the
derivation is in the design plan (section Power grid). Release 1.2 was
rebuilt byte for byte by every ``make signoff`` of release 1.3.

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
  ``ir_drop_pct`` (the included limits keep the specification's 3%).
- ``make ir-parts`` splits the drop at the worst instance and the worst
  memory of each kind into the parts of the grid, with a drop map of each
  rail, and ``make grid-share`` counts the M5 to M7 tracks under the grid.
  Both are steps of ``make signoff``. ``make grid-trial`` builds another grid
  on a finished layout for both.
- The M9 straps, the block's supply pins, keep their places. Contract C7 of
  the integration notes gives the block's drop, the chip's share, the straps
  and the current.
- The abstract also leaves out a pin's own wire where it jogs at the pin
  (within 1 um). With the new grid the wire into ``trk_data[10]`` jogs there,
  and the chip-level trial's router had found no access point on it.

Closed in this release:

- Static drop is 1.30% on VDD and 1.34% on VSS against 2.64% and 2.49% in
  release 1.1, within the 2% goal. The chip may now take 1.66% (at least
  1%) where it had 0.36%.
- M7 under power is 12.1% of the tracks (11.3% of their length) against
  25.6% (23.7%), and M6 12.0% against 15.2%.

Open, none of them a missed target, so there is no ``signoff/pending``:

- M5 under power rose from 8.6% to 21.4% of the tracks (8.1% to 12.1% of
  their length), all of it over the memories.
- The largest part of the drop is now the M6 to M7 via arrays, four cuts at
  each crossing of two 0.16 um straps (2.7 to 3.0 mV at the cluster
  memories).
- The drop rests on the SRAMs' typical-only views, which give every memory
  2.83 mW whatever its size, and on a static analysis. There is no dynamic
  drop and no current density check (the kit gives no limits).
- Everything left open by release 1.1 below stays open.

Release 1.1
-----------

Release 1.1 moves every port register to its pin and clocks the input
registers ahead of the port reference, so that the inputs close hold with a
delay cell at the pin in place of chains of hold buffers. The RTL, the
constraints, the frozen outline, macro slots and pins, and every target of
release 1.0 are unchanged. Its figures come from run r07 and the release run
r08 (``runs/r07_port_registers.rst``, ``runs/r08_release_1_1.rst``). A fresh
checkout of ceb0d09 rebuilt its GDS byte for byte (see the r10 record).

Changed:

- The registers on every ``trk_*``, ``clu_*``, ``ft_in``, ``cand_*`` and
  ``ft_out`` bit, their output inverters and their clock gates are placed
  from the pin table before global placement, and each port clock gate is
  copied once for every run of 24 pins. The floorplan check reports every
  port register's distance to its pin and fails above 20 um, or above the
  bound of the 213 pins with a macro slot in front
  (``flow/port_bounds.csv``).
- The input gate copies get clock branches of their own, tapped from the tree
  by query, so that the input registers capture about 20 ps (SS) and 11 ps
  (FF) ahead of the mean arrival, inside the sign-off's 50 ps window. Each
  input bit then takes the one delay cell at its pin that closes hold at both
  corners, chosen by query. The derivation is in the design plan (section
  Port registers).
- The inputs carry 419 hold cells against 1,160, and the layout 3,181 against
  4,334 (``make hold-count``, a step of ``make signoff``).
- The abstract leaves out the short obstructions that continued a pin's own
  wire, which kept the chip-level trial's router from a notch pin.

Closed in this release:

- Port registers are at their pins. The worst distance is 22.1 um against
  its bound of 27 um, and 4.6 um on the notch wall, where release 1.0 had
  153 um.
- Of the 377 input bits, 352 carry exactly one delay cell for hold, where
  release 1.0 put two to five hold buffers on 302 bits.

Open, none of them a missed target, so there is no ``signoff/pending``:

- 25 input bits carry 2 to 4 hold cells (ten ``trk_data`` bits, 14
  ``clu_data`` bits and ``clu_first``), because the guard that keeps the
  input registers inside the clock window stopped their branches short and
  the largest delay cell left them a few ps short. Zero cells would need the
  input registers about 60 ps ahead of the mean at SS, beyond the 50 ps
  window.
- 190 hold cells stand on the copies into the write stations behind the input
  registers, and 277 on the copy from the track write station into the
  second station, which the track write station's early clock moved there.
  The cluster write station stays on the main tree, since hanging it took the
  cluster link SRAMs' clock lead below its window.
- Hold in ``func`` at FF is +7.5 ps against +13.7 ps in release 1.0, since
  the input bits' cells aim at 8 ps, and the mean clock insertion rose to
  238 ps at SS (from 209 ps) with the gates at the pin edges.
- The abstract gives the L only on a layer of type ``OVERLAP``, which the
  ASAP7 technology LEF lacks, and no OpenROAD placer command honours it. The
  chip places the regionizer with overlap allowed and checks the clearance
  itself, as the chip-level trial does. The trial has no power grid and no
  timing at the top, and the abstract carries no antenna figures.
- A minimum input delay from each neighbour's own clock-to-output would
  remove most of the input cells. It needs agreeing before the constraints
  change (integration notes, contract C3).
- The mutant survivors are ``ctl_rdata[29]`` stuck at 0 and a track link
  macro's address bit 6 stuck at 1 (and, with seed 7, a pair clock gate's
  enable stuck at 1), each with its reason in the verification notes.
- The wrap of ``REGIONS`` is not tested, scan capture is not simulated, and
  the SRAM wrappers' single-port assertion fires in RTL runs from random
  register values before reset reaches the memory enables.
- Every timing, power and IR figure that rests on the SRAMs' typical-only
  views is an estimate.
- The bus plan's repeater ceilings were written with the routed figures in
  view, and it does not see long fan-outs inside one unit.
- Cells come to 43,116 placed against the estimate of about 52,000. No logic
  was added to reach a size.

Release 1.0
-----------

Release 1.0 is the first release, signed off at 1.0 GHz on the frozen
outline and built at commit 5bcf21e with its documents in a307058. The release
run r06 (``runs/r06_release_1_0.rst``), a clean ``make signoff`` of 5bcf21e
under the sign-off command's release bars, gave SIGNOFF PASS and passed every
own step. Its GDS is byte for byte that of runs r03 to r05, so the figures
are theirs. The runs that led to it are r01 to r05
(``runs/r01_trial_placement.rst``, ``runs/r02_first_routed_signoff.rst``,
``runs/r03_signoff_pass.rst``, ``runs/r04_clean_make_signoff.rst`` and
``runs/r05_frozen_outline.rst``). ``make final`` of a fresh checkout of
5bcf21e rebuilt its GDS byte for byte (see the r08 record).

==========================================  =====================================
figure                                      r06
==========================================  =====================================
setup slack, worst (func, SS)               +43.4 ps
hold slack, worst (shift, FF / func, FF)    +6.4 ps / +13.7 ps
static IR drop, VDD / VSS                   2.66% / 2.49%
power / macro power                         71.6 / 45.3 mW
cells synthesized / placed                  37,917 / 44,103
mutants caught, all / control               93.3% / 100%
==========================================  =====================================

Release 1.0 left the port registers away from their pins and the inputs with
chains of hold buffers, which release 1.1 closes. Release 1.1's list of open
items holds the rest of what release 1.0 left open.
