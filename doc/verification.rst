Verification
============

The block is verified at its ports against a Python reference model, by a
self-checking testbench that was written from the interface note alone. The
model computes every output bit of every edge for a given stimulus: links,
sums, shares, energies, candidates, the slot grid and framing rules, the
register map and the port timing. The bench checks all of ``cand_*`` and
``ft_out`` at every edge once reset has acted, and the control handshake
against a hub model that runs on its own 2.7 ns clock.

The cases are written by ``model/make_cases.py`` into ``tests/cases/`` and
committed with it. CI runs the generator again and fails when a committed
case differs from what it writes. ``model/test_pfl_model.py`` holds
hand-computed values for the model itself (a wrapped dphi at 0 and 1023, a
saturated share, a column with no link, a pair exactly on the radius).

Bench runs
----------

The sign-off command builds the bench in Verilator and runs it once for each
entry below, at a 1 ns clock. All twelve runs take under half a second of
simulation together.

.. list-table::
   :header-rows: 1
   :widths: 18 62 10

   * - run
     - what it covers
     - edges
   * - ``workload``
     - full rate, 360 regions with all or 95% of objects valid and energies
       that differ between regions, feedthrough traffic; prints the
       figures for interval, link columns, latency and feedthrough (DR-2)
     - 2,981
   * - ``empty_slots``
     - three regions a crossing, each in the next free slot, and
       random gaps of 1 to 5 slots (DR-1, DR-2)
     - 2,654
   * - ``neighbours``
     - neighbouring regions of pT 5 and E 200 against pT 50 and E 20 with the
       largest radius, so every track links every cluster (DR-3)
     - 1,367
   * - ``config_race``
     - RADIUS2 and RESOLUTION written at every offset from 0 to 40 around a
       region, with distances and E - sum between the old and new values in
       the first and last clusters (DR-4)
     - 1,959
   * - ``align``
     - 18 kinds of alignment error between full-rate neighbours, recovery
       with any tag, the error counter after each (DR-1, DR-5, DR-12, DR-13)
     - 1,698
   * - ``control``
     - every register, reset values, writes of patterns, unmapped addresses
       and every address bit above the map, counters read at their counting
       edge, W1C against the hardware set, and ``rst_n`` asserted at every
       core cycle from before a request to after its acknowledge falls, for a
       read and a write (DR-6)
     - 5,356
   * - ``reset``
     - resets in mid-output, mid-frame and at all 8 slot phases, a frame pair
       and a request sampled at the first edge after release, neighbours
       restarting at a new phase (DR-7, DR-11)
     - 1,935
   * - ``arith``
     - dphi wrap, a column with no link, a track linked to all 16 clusters,
       share and calo energy saturation, sparse regions whose eighth beat has
       no valid lane, tag wrap, RESOLUTION at its edges (DR-14)
     - 2,167
   * - ``feedthrough``
     - bursts and gaps, the 3-cycle delay, data held while invalid, resets
     - 1,400
   * - ``mixed`` (seeds 1 and 2)
     - random mix of regions, gaps, errors, writes, reads and resets
     - 2,304 and 2,305
   * - ``boundary``
     - every pair exactly on the radius, with RADIUS2 equal to the squared
       distance and one less in turn, over 67 offsets that set every bit of
       both magnitudes and all sign combinations
     - 1,405

Minimum track pT
----------------

Release 1.3 gave the model the minimum and added a generated case,
``link_pt_min``, which the bench runs after ``config_race`` in the same run
(``+test=config_race +then=link_pt_min``, a reset of 7 edges between them),
so the bench keeps twelve runs. From release 2.0 these are the sources' own
model, bench and cases. Every earlier case's outputs are unchanged, and only
the ``ID`` reads in the inputs of ``workload``, ``mixed_1`` and ``control``
expect version 2. The new case covers:

* ``LINK_PT_MIN``'s reset value, read-back, bits [31:16] and ``ID``;
* ``pt`` equal to the minimum links and one less does not, at all 16 track
  positions, for 15 minimums from 1 to 0xFFFF;
* the minimum back at 0 with tracks of pT 0;
* a minimum above every pT at the largest radius (no links, every
  ``calo_energy`` 0, every valid cluster a neutral candidate above
  ``RESOLUTION``);
* writes performed at every offset from ``F + 2`` to ``F + 19``, and at
  ``F + 10`` and ``F + 11`` in both directions;
* random regions whose minimum is one of their own tracks' pT every second
  region;
* a reset while a region links, with a read that waits through it and is
  performed at ``k + 4``, and a write that waits through a reset and applies
  to the region sampled at ``k + 4``.

The generator checks the case itself: each region links as intended, and each
timed write lands in the region that the interface note gives. For release
1.3, ten faults planted in a copy of its RTL (``>`` for ``>=``, the minimum taken at
beat 1, no copy, reset value 1, bits [31:16] not zero, a decode of address
bits [2:0] only, no reset, write bit 0 dropped, the old ``ID``, a 15-bit
compare) each made the run fail. On that RTL the sign-off command's coverage
check gave 100% of lines (394) and branches (121) in runs r11 and r12, and
its mutant check 27 of 30 and 20 of 20 in control logic; release 2.0, on the
same RTL, gave the same figures in runs r13 and r15. The survivors are the two of
release 1.2 named below, and the reset term of the copy's select, which only
makes the copy known after reset: the copy is loaded at every region's beat
0 before it is used, so no output depends on it, which the mutant check could
not prove.

The ``REGIONS`` counter's wrap has a bench of its own, ``tb/regions_wrap_tb.sv``
(``make regions-wrap``, in CI and in ``make signoff``), run on the RTL. It
deposits the counter to 0x1FFFFFFC and to 0xFFFFFFFC through the
hierarchy, says so in its log, and then drives 8 regions across bit 29 and
across the wrap, reading ``REGIONS`` through the hub after each. In CI a copy
of the RTL whose read holds bit 29 at 0 must fail it with its own finding, so
the ``ctl_rdata[29]`` survivor is caught there. The sign-off command's
mutant check cannot take this bench as an extra bench, because its mutated
design is flat and has no name to deposit into, so the survivor stays in its
figures.

Neutral enable
--------------

Release 2.1 was a metal-only change whose model, bench and cases were
patches in ``eco/``, applied to a copy of the sources. From release 3.0 they
are the sources' own model, bench and cases, and CI runs them on the main
line. The model
gives ``CONTROL`` (reset 1, bit 0 kept), takes ``NEUTRAL_EN`` for each
region at ``F + 25`` with ``RESOLUTION``, drops every neutral candidate of a
region taken at 0, and reads ``ID`` as 0x50460302. Its unit tests cover
those rules, a write at ``F + 25`` and at ``F + 26``, and a write that waits
through a reset.

The new case, ``neutral_enable``, runs after ``boundary`` in the same run
(``+test=boundary +then=neutral_enable``), since the bench holds twelve
runs at most. It has about 2,170 edges, 133 regions and 147 accesses, and
covers:

* ``CONTROL``'s reset value, eight written patterns read back (bits [31:1]
  read 0), writes to every other register and to two unmapped addresses
  with ``CONTROL`` at 0 and at 1, and each of address bits 3 to 15 set on top
  of 0x0007 (reads return 0, writes change nothing);
* six blocks of regions at full rate with ``NEUTRAL_EN`` at 0 and back at 1,
  most with all 16 clusters passing the neutral test, so both neutral lanes
  are valid on every beat where it is 1, and every charged lane unchanged
  where it is 0;
* writes performed at every offset from ``F + 18`` to ``F + 33``, and at
  ``F + 25`` and ``F + 26`` in both directions;
* a new value for each of 16 regions, written exactly at ``F + 25``, with
  empty slots between some regions;
* a reset entering at ``F + 14`` of a region with ``NEUTRAL_EN`` at 0, with a
  read requested at ``k`` and performed at ``k + 4`` that returns 1, and the
  regions after it giving their neutral candidates;
* a write that waits through a reset, performed at ``k + 4``, applying to the
  region sampled there, and ``ID`` read at the end.

The ``control`` run of the bench now expects ``ID`` version 3, keeps
``CONTROL`` in its register copy, writes it to 0 and reads it back, reads 1
after its reset trials, and uses 0x0017 as its unmapped address. Since the
``control`` case writes random data to 0x0007, which was unmapped in release
2.0, its neutral lanes after that write change as the register says; the
other cases change only in their ``ID`` and 0x0007 reads.

Six faults planted in a copy of the model (``NEUTRAL_EN`` ignored, the value
taken at ``F + 26`` or at ``F + 24``, reset value 0, the old ``ID``, a 2-bit
register) each made the new run fail. In the sign-off of the change (run
r17) the bench check passed every run (one region every 8 cycles, latency
47, feedthrough 3), the coverage check gave 100% of lines and branches, and
the mutant check 90% and 100% in control logic, with the survivors of
release 2.0 named below. The default draw holds no mutant of the new logic,
so four more draws were run on the patched sources with the mutant check
alone (seeds 1 to 4, not recorded): they gave 97% to 100%, and 90% to 100%
in control, and the one mutant of the new logic among them (a constant bit
in the read of ``CONTROL``) was caught by the ``neutral_enable`` run. The
changed layout was proved equal to the patched RTL by the sign-off's
``equiv`` and ``rtl`` checks and by the project's own equivalence job, whose
copy of the netlist names the three spare flops as the registers that they
hold (run r17).

Speed grade 1.2 GHz
-------------------

The bench runs at both grades against the same model. The 1.0 GHz sign-off
runs it at ``+period_ns=1.0`` and the 1.2 GHz sign-off at
``+period_ns=0.833``, from a design file that only the clock's period and
the bench's time precision set apart (``make grade-design``). At the bench's
own precision of 1 ps the half period of 416.5 ps becomes 417 ps, so the
clock ran at 0.834 ns, and the ``control`` run's reset trials, which
predict the request's edge from the time, were 7 to 9 edges off by edge
6,478 (12 errors). The grade's bench therefore runs at a precision of
100 fs, and the sign-off's probe then reads the clock at 0.833 ns. Every run
passes at both grades with one region every 8 cycles at ``LINK_COLUMNS`` = 2
(rate 16), a latency of 47 cycles and a feedthrough of exactly 3 cycles. CI
runs the grade's bench with the sign-off command (``make
grade-source-signoff``).

Coverage and mutants are judged at 1.0 GHz, where the RTL's behaviour in
cycles is the same. The default draw of the mutant check holds no mutant of
the ``NEUTRAL_EN`` logic (the ``CONTROL`` register, its read, the two
per-region copies and the gate on the neutral test's pass bit), so we ran
the mutant check alone with seeds 1 to 14 on the release 3.0 sources (commit
3e86e5d, whose RTL is release 3.0's). Two of their 700 mutants fell in that
logic, both in the read of ``CONTROL`` (seed 3: a constant bit of the read
data inverted; seed 7: the read's case match stuck at 0), and the
``neutral_enable`` run caught both. The draws caught 93% to 100% of their
30 mutants and 80% to 100% of their 20 in control logic. Their 32 survivors
are these. None had a better test then, since the bench is locked. The
clock gating bench (section Coverage and mutants) is written to catch the
first two groups, and caught every such mutant of the draws that we ran
with it, but seeds 1 to 14 were not run again:

* clock gate enables held at 1, or their reset or test term held, in the
  pair units, the column sums' front stages, the dividers, the cluster
  stage's broadcast and entries, the sequencer's queue and the cluster
  writer's input gate (14 survivors). They only clock registers in cycles
  whose values nothing uses, which the mutant check could not prove within
  its time limit;
* the link busy count of the cluster stage (three), the neutral stage's busy
  count (four) and the dividers' stage tokens (two), which only keep those
  gates open longer;
* a feedthrough bit stuck at 0 (seed 2), a bit that the bench never sets
  (see Known weaknesses);
* a tile's front load term (seed 4), the cluster writer's write enable (seed
  6), the sequencer's start term, its restart term and its
  ``assembly_start`` reset, the track writer's first-phase tag select, a
  divider ``zero`` bit and one bit of a divider stage's subtraction (seeds
  8, 11, 12, 13 and 14), which the locked bench's runs do not catch. We have
  not worked out for each whether any input sequence shows it at the ports.


Coverage and mutants
--------------------

The sign-off command's coverage check gave 100% of lines and of branches on
the twelve runs in run r03, against a bar of 90%, and CI runs it on every
landing since RTL freeze. Its mutant check passed in the default draw with 28
of 30 caught (one further mutant proved equivalent, two set aside as changes
of a RAM's idle pins) and 20 of 20 in control logic, and in the draw with
seed 7 with 29 of 30 and 19 of 20. On the release 3.0 sources (run r23) the
default draw caught 26 of 30 and 20 of 20 in control logic, against bars of
85% and 70%. Its four survivors are the first two below, the reset term of
the sequencer's minimum pT copy (``load_beat == 0 || rst``), which only keeps
the copy known through reset, and the link busy count's enable of a tile's
link delay gate, which CI's run of the same draw caught: the verdict of a
mutant that the proof cannot settle within its time limit depends on the
machine's load. The survivors of earlier releases are:

* ``ctl_rdata[29]`` stuck at 0. No register returns bit 29 set before the
  REGIONS counter passes 2^29 regions, so no run of bounded length reaches it.
* Bit 6 of a track link macro's address stuck at 1. The link copy is read in
  the slot after it is written, so the upper address bits of that copy only
  spread the writes, and a stuck bit changes no output.
* An enable of one pair unit's clock gate stuck at 1 (seed 7). It only clocks
  registers in cycles whose values nothing uses. The mutant check could not
  prove that within its time limit.

Clock gating bench
~~~~~~~~~~~~~~~~~~

A clock gate's enable changes power, not outputs, so the port bench cannot
see a gate held open, and the mutant check proves only some such mutants
harmless within its time limit. ``tb/clock_gating_tb.sv`` checks every gated
clock against the design plan, section Clock gating. It binds a watcher into
each of the 183 ASAP7 gate cells (the 27 gate instances of the RTL with
their tiles, columns and entries) and replays the regions, resets and
control requests of a case, with random feedthrough traffic. From the first
reset on it checks at every edge that:

* each gate pulses at every edge of its windows and at no other edge;
* the neutral storage clocks exactly the entry after the last one written,
  on each edge of the neutral group's gate, and no entry otherwise;
* every gate runs in reset but the feedthrough stages, which stay shut, and
  the neutral storage, which clocks the entry of its cleared index;
* every gate runs while ``scan_en`` is raised for three edges at the end.

Regions and their ``F`` are taken from the case's expected last beats. A
frame pair that left no region is judged loosely: a refused pair may clock
the write stations on its eight beats, and a region cut by a reset may clock
any group until the reset.

The sign-off command takes it as an extra bench of its coverage and mutant
checks, with six runs (``workload``, ``empty_slots``, ``reset``, ``align``,
``mixed`` seed 1 and ``control``). They take about 0.75 s of simulation together,
and ``workload`` alone judges 221,912 gate edges that must run and 327,049
that must not. The watcher is bound into the kit's cell rather than naming
nets inside ``dut``, because the mutant check builds every bench on a
flattened netlist. A probe bench that named ``dut.tiles[0].tile.pair_clk``
passed the bench and coverage checks but stopped the mutant check:

.. code-block:: text

   error run: the bench does not build: %Error: tb/probe_hier_tb.sv:12:24: Can't find
   definition of 'tiles' in dotted scope/variable: 'dut.tiles'

The gate cells keep their names in that netlist, so the same bench runs on
the RTL and on every mutant. Built by hand with the sign-off command's
simulator line, a copy of the RTL with the pair units' gate enable held at 1
failed all six runs, first with ``pair units
(tiles[0].tile.pair_gate) clocked at edge 12, where its clock stops``. A
copy with entry 5 of the neutral storage always enabled failed all six with
``neutral storage of column 0: 2 entries clocked at edge 5`` and, outside
reset, ``entries[5].entry_gate) clocked at edge 12, where no entry takes a
result``.

We ran the mutant check alone before the bench (commit cf3a225) and with it,
each pair side by side on the same machine. The run folders are named in
the table.

=======  ==================  ==================  ==========================================
draw     before              with the bench      run folders, before and with the bench
=======  ==================  ==================  ==========================================
default  27 of 30, 20 of 20  27 of 30, 20 of 20  ``so_mut_before``, ``so_mut_after``
seed 7   30 of 30, 19 of 20  30 of 30, 20 of 20  ``so_mut_before_s7``, ``so_mut_after_s7``
seed 3   29 of 30, 19 of 20  30 of 30, 20 of 20  ``so_mut_before_s3``, ``so_mut_after_s3``
=======  ==================  ==================  ==========================================

The second figure of each pair is for control logic.

The new bench caught seven gate mutants that the port bench let through: in
the default draw the link busy count's term of a tile's link delay enable,
the assembly pipeline gate's first term and a divider gate's enable, all
stuck at 1, which the sign-off had set aside or proved before and replaced
by others. In seed 7 it caught the pair units' enable term (a survivor
before) and the control port's access term in its gate enable (proved
before), and in seed 3 the cluster writer's input gate enable (a survivor
before) and a divider stage token (set aside before). The counts move
little because most gate mutants had been replaced before. The survivor of
seed 3's control draw before, the column sums' front enable term stuck at 1,
was not drawn again once the token ahead of it was caught. The bench, run by
hand on that draw's mutated netlist with that mutant on, failed all six runs.

The three survivors left are those of the default draw, and none is a clock
gate:

* ``ctl_rdata[29]`` stuck at 0, for the reason given above;
* bit 6 of a track link macro's address stuck at 1, which changes no output;
* the reset term of the sequencer's minimum pT copy
  (``load_beat == 3'd0 || rst``) stuck at 0. The copy is loaded at every
  region's beat 0 before it is used, so the term only keeps it known through
  reset.

Other checks
------------

* The four-state reset run starts every register and memory unknown, holds
  ``rst_n`` low without traffic, and fails if ``ctl_ack``, ``ctl_rdata``,
  ``cand_*`` or ``ft_out[136]`` is unknown once reset has acted. A control
  port whose acknowledge ignores the reset, and feedthrough valid bits behind
  a gate that reset does not open, each made it fail.
* The saturation run (``make align-saturation``, in CI) sets the slot grid
  with one region and then puts a lone track or cluster frame on the grid in
  every slot, which costs exactly one count a slot. It reads
  ``ALIGN_ERRORS`` through the hub after 1,000 errors, at 0xFFFE and at
  0xFFFF. Then ``STATUS.ALIGN_ERROR`` is cleared and 600 more errors are
  driven, with reads of the counter while they are counted. The counter must
  read 0xFFFF throughout, ``STATUS.ALIGN_ERROR`` must be set again, and a
  region after them must still be accepted with its 8 beats and ``REGIONS``
  at 2. The run covers about 530,000 edges in under 10 seconds. A counter
  that wraps, one that stops at 0xFFFE and a status bit set only on a count
  each made it fail, and in CI a second run whose bench expects 0xFFFE must
  fail with its own finding.
* The scan flush shifts a pattern and a walking one through all 8 chains of
  the placed netlist at 100 MHz. A cut chain and a chain that skips two flops
  each made it fail.
* Equivalence of the placed netlist with the RTL is proved with scan held off
  in CI. The layout copies the clock gates of the port registers, and the
  proof joins each copy to its original first, once it has found the same
  enable, test enable and clock on both; a copy with another enable stops it
  (a bad case in CI). On the final layout the sign-off command's equiv, rtl
  and gatesim checks passed in runs r03 to r08, and again in r13 and r15 with the
  spare cells in the netlist: their inputs are tied low and their outputs
  open, and structure, equiv, rtl, constrained, crossings, gatesim and power
  passed with no entry for them in the sign-off configuration.

Indexed neutral storage
-----------------------

From release 3.2 the column sums store the neutral results in 19 indexed
entries instead of shifting them through the delay (design plan, section
Release 3.2). Its review ran the old and the new column side by side (50
runs of 50,000 edges at both column counts), the whole block old against new
with every output compared at every edge from a four-state power-up (50
runs, 55,791 regions, 2,533 resets), and a k-induction proof for two columns
that every read of a result written after the last reset is equal and that
the write index stays at 18 or below. No output differed, and a copy that
reads one entry too far back failed all three (design review, DR-52 to
DR-58). The proof for one column (27 entries) did not finish within its
limit, so a build with ``LINK_COLUMNS`` = 1 rests on the side-by-side
simulation alone. The block is built and judged with ``LINK_COLUMNS`` =
2.

The review ran on the storage of trial r31. The release changes it in three
places: the write index wraps from any value at 18 or above (DR-55), the
entries' gates lose their reset term (DR-56), and the read goes through a
decoded select that returns 0 for an index past the last entry. These were
run through the bench, the clock gating bench and the sign-off command's
checks of the release, not through the review's side-by-side runs or its
proof.

Known weaknesses
----------------

* The SRAM wrappers' assertion that a macro never sees a read and a write in
  one cycle fires in RTL runs that start from random register values, during
  the three edges before the reset reaches the memory enables. Runs from
  zero and the four-state run are not affected.
* The wrap of ``REGIONS`` is tested only from a deposited count, not by
  counting 2^32 regions.
* The saturation run uses lone frames alone. That every other kind of error
  counts once for each slot that it touches is left to the bench's ``align``
  run. It reads the counter 8 empty slots after the last error, later than
  the edge at which the interface note has it written.
* Scan capture is not simulated, only shift.
* The clock gating bench takes its regions from the expected outputs of the
  cases and judges refused and cut frame pairs loosely. The control port's
  gate is not judged at the edge before a reset, where an access may start
  and be dropped.
* The sign-off command counts an extra bench in its mutant check but not at a
  release. Without ``--release`` the default draw reads 27 of 30 and notes
  ``all: 83.3% by the design's own bench alone, which is what binds at a
  release``, since two gate mutants in it are caught by the clock gating
  bench alone (``so_mut_after``, and again at commit 006ed07). The release
  run r38 (``--release``) sets one of them aside and proves the other,
  redraws, and reads 27 of 30 (90.0%) and 20 of 20 in control logic by the
  design's own bench, over the bars of 85% and 70%. So the note's figure is
  not the release's, and the gate mutants that only the clock gating bench
  catches are not counted at a release.
* The bench drives a sequence number into ``ft_in[23:0]`` that never reaches
  4096, so bits 12 to 23 of the feedthrough stay 0, and a mutant that holds
  one of them at 0 survives (a draw with seed 2 on the release 2.1 copy).
