Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second round worked four more
cases through the framing rules and the output format. Each finding below is
a fault that was shown with a failing case. The plan and the interface note
were fixed as the table says, and the last column names the testbench run
(``+test=NAME``) or the flow step that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Assembly reads sat in a fixed window of banks chosen by tag parity.
       Legal frame spacings other than 8 (for example 8, 8, 9 for three
       regions in 25 cycles) put a same-parity write burst into that window,
       the read waited past the life of the result hold register, and tracks
       took the next region's energies.
     - Frames start on a slot grid of ``16 / LINK_COLUMNS`` cycles, and empty
       slots are allowed. Banks are chosen by slot parity and words by slot
       count, so the schedule is fixed and no access waits. An off-grid frame
       is an alignment error.
     - ``workload``, ``empty_slots``, ``align_errors``; the wrappers'
       assertion on read and write in one cycle
   * - DR-2
     - high
     - The assembly copies are written one station later (cycles 3 to 10), so
       at full rate slot s+4's last write met slot s's first assembly read at
       cycle 42.
     - The schedule is written from the delayed copy: assembly reads at 43 to
       50, last candidate at 54, latency 47, overwrite from 67.
     - ``workload`` with all 16 tracks valid and energies that differ between
       regions; the wrappers' assertion
   * - DR-3
     - high
     - Per-region values lived shorter than the pipeline: the front track
       register moved to region r+1 while r's last column sums still masked
       pT with it, r+1's link bits overwrote r's before r's shares came back,
       and the neutral results were needed 17 cycles after they were made.
     - A pT copy trails the front register, the link bits are delayed to meet
       their shares, and the neutral results are delayed to the assembly.
       About 1,800 flops, counted in the cell budget.
     - ``neighbours``: full rate, neighbouring regions that differ strongly,
       the largest radius so that every track links every cluster
   * - DR-4
     - medium
     - Radius and resolution were copied at the start of each link phase, but
       region r's last columns are compared after r+1's copy, so a write
       between two starts split a region between two radii.
     - Both values are copied when the region's first column reaches the stage
       that uses each. The interface note gives the last write that a region
       sees.
     - ``config_writes``: writes at every offset around a link phase, with
       distances and E - sum between the old and new values in the first and
       last columns
   * - DR-5
     - high
     - A frame with a repeated, skipped or mismatched tag wrote into banks
       addressed by its tag and overwrote a region in flight.
     - Tags and the pairing of the streams are checked, and addressing is by
       slot, so even an accepted frame lands only where no other region
       lives.
     - ``align_errors``: repeated, skipped and mismatched tags and a lone
       frame, neighbours bit-exact, the error counter rising by one each
   * - DR-6
     - medium
     - A core reset forced ``ctl_ack`` low while ``ctl_req`` was still high,
       leaving a 2 ns acknowledge that a slow hub may or may not see.
     - A reset never cuts a handshake. An acknowledged access keeps its
       acknowledge and read data until the request falls, a request not yet
       acknowledged waits for the end of reset, and ``STATUS.RESET_SEEN``
       records the reset.
     - ``control``: a hub model on its own clock with ``rst_n`` asserted at
       every core cycle from request to acknowledge release, for a read and a
       write
   * - DR-7
     - medium
     - Synchronous resets could not reach flops behind closed or unknown clock
       gates after power-up, and uneven reset stations would release the two
       writers on different edges.
     - Reset forces every clock gate open, and the synchronized reset reaches
       every group through the same number of stages. The release edge at the
       ports is stated once.
     - ``reset``: reset in mid-traffic, a frame pair and a control request in
       the first cycle after release; the four-state reset run; gate-level
       runs from random starts
   * - DR-8
     - medium
     - The plan's 60 um reach per stage made the 3-cycle feedthrough (about
       200 um) infeasible, and its port budgets were 40 to 200 ps too
       generous.
     - Reach taken from the kit's RC and slow Liberty (about 0.85 ps/um
       repeated, 200 ps for a 16-way broadcast over 110 um). Port budgets
       corrected to 480, 385, 350 and 300 ps.
     - Placed-database timing of the feedthrough, broadcasts and fan-back at
       the slow corner; the bus plan against the routed database
   * - DR-9
     - medium
     - The requirements' macro powers were to be added on top of the kit
       views, which already carry about 2.8 mW per macro, counting about
       67 mW instead of 22.4 mW.
     - The analysis uses the kit views, and a goal holds the total macro
       power at or above 22.4 mW.
     - The IR run at the workload's power, with ``macro_power_mw`` and
       ``ir_drop_pct`` on both rails
   * - DR-10
     - low
     - Four track link macros with pins on one edge make an 86 um column that
       does not fit the 59 um notch wall, and placed in the west leg they
       push the grid's density to about 50% while the foot sits near 20%.
     - The track link copy goes in the foot against the neck as two
       back-to-back pairs, and its read bus turns the inner corner through the
       return station.
     - The floorplan check in CI (macro places, keep-outs, pin sides); the
       global-placement density and overflow

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-11
     - high
     - The slot grid was started by the release of an asynchronous reset that
       the neighbours cannot see. A reset in mid-traffic released on an
       arbitrary cycle, every later frame fell off the grid, and nothing
       realigned the two sides.
     - After a reset the grid is set by the first edge at which both streams
       start a frame with equal tags.
     - ``reset``: neighbours restart their frames at an arbitrary phase after
       the reset
   * - DR-12
     - high
     - A short frame cannot be seen on its first beat. Checked only there, the
       slot stayed live and its missing beats were read from an older region.
     - All 8 beats are checked, and an error found late cancels the slot
       before its link load. Earlier beats may have been written into the
       slot's own banks, which no other region uses.
     - ``align_errors``: a track frame whose valid falls after beat 4
   * - DR-13
     - medium
     - The expected tag after an error or a reset was not defined. Compared
       with the last accepted tag, one lost frame rejected the next 255.
     - After a reset and after every alignment error, the next good pair is
       accepted whatever its tag, and the sequence restarts from it.
     - ``align_errors`` (recovery after each error), ``reset``
   * - DR-14
     - medium
     - ``cand_last`` was not defined when the region's last output beat has no
       valid lane, so a receiver could miss the end of a sparse region.
     - Every accepted region that no reset cuts gives exactly 8 output
       beats, ``cand_region`` on all 8 and ``cand_last`` on the eighth, with
       or without valid lanes.
     - ``arithmetic`` (regions with few objects), every run's beat-by-beat
       check

Release 1.3 change
------------------

The outline of the release 1.3 change (a programmable minimum track pT for
linking, brought into the release 1.2 layout as an engineering change) was
reviewed apart from its design, from the requirements, the plan and the
outline alone, by working concrete cases through it. The rows below are the
review's findings with their failing cases, and two found by our own runs
while the change was built (DR-22, DR-23). The last column names the
testbench run, the flow step or the sign-off check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-15
     - high
     - The copy's select was given as "station beat 0", which the plan does
       not define. Decoded one edge late, a write landing at ``F + 10``
       reaches beats 1 to 7 but not beat 0, so one region uses two values.
       Decoded one edge early, the take edge moves to ``F + 9``, and behind
       an empty slot the copy is never loaded.
     - The select is the beat number registered with the link read data
       (``load_beat``), which is 0 exactly at the station edge that takes beat
       0 (``F + 11``). That edge compares with ``LINK_PT_MIN`` itself and
       loads the copy, so an empty slot before the region changes nothing.
       The interface note gives ``F + 10`` as the last write that a region
       uses.
     - ``config_race`` then ``link_pt_min``: writes performed at every offset
       from ``F + 2`` to ``F + 19``, at ``F + 10`` and ``F + 11`` in both
       directions, at full rate and behind empty slots
   * - DR-16
     - high
     - The new register hangs on the control port's read data gate, whose
       leaves drive the ``ctl_rdata`` registers, and the change locks every
       cell, so nothing balances the new clock sinks. The review asked
       for a gate of the register map or a new one.
     - The register map has no clock gate (its registers load by enable on
       the ungated clock), and the read data gate opens at every write and
       in reset, so it serves. Each new flop joins the leaf of its gate's
       branch whose driver is nearest, after the flops are placed among that
       gate's registers. ``ctl_rdata`` has no port register window (only the
       ``trk``, ``clu``, ``ft`` and ``cand`` ports do).
     - sign-off ``clocks`` and ``slack`` on the changed layout; ``[frozen]``
       ``clock_tree`` with the 32 new flops as its only exception
   * - DR-17
     - medium
     - The changed registers were found by simulating both synthesized
       netlists; uniform random addresses hit ``0x0006`` once in 65,536
       patterns, so an end that differs only there could be missed. The
       claim that every output equals release 1.2's at the reset value was
       false for the ``ID`` read.
     - The patterns give each word a mode per block (random, mostly low,
       mostly high, or a small number), which meets every address decode;
       the final netlist is proved equal to the patched RTL, which would fail
       on a missed end. The interface note's claim now excepts ``ID``.
     - the equivalence proof of the changed layout's netlist against the
       patched RTL (run r11) and sign-off ``equiv`` on the changed layout
   * - DR-18
     - medium
     - A track that is null on the link side but valid on the assembly side
       is new. If the accumulator, the result hold or the share-sum select
       depended on the link-side valid, a track linked in one region and
       below the minimum in the next would keep a stale ``calo_energy``.
     - None needed: the accumulator starts from 0 at each region's first
       share and adds only shares whose link bit is set, and the hold and
       the select take it whatever the valid bit. The charged candidate comes
       from the track assembly copy, which the change leaves alone.
     - ``link_pt_min``: the minimum at one of a region's own track pts in
       every second region, and ``M - 1`` tracks in one region and the next
   * - DR-19
     - medium
     - The path from the write data into the new register was called the
       same as ``RADIUS2``'s; if it started at the pins, the new flops would
       become port registers.
     - ``LINK_PT_MIN`` loads from the same write data net as ``RADIUS2``
       (the pins behind their port buffers, held stable by the handshake),
       under the same ``qualified`` crossing entry. The ECO takes every
       input behind its port buffer.
     - sign-off ``crossings`` and ``electrical`` (port buffers) on the
       changed layout
   * - DR-20
     - low
     - The margin of the memory-to-station path rests on the memories'
       typical-only views, and the compare takes much of it.
     - The compare of both banks stands before the bank select (DR-22), and
       the worst paths through it are reported from the sign-off parasitics.
     - ``make worst-paths`` on the changed layout
   * - DR-21
     - low
     - The three registers are taken at different edges (``F + 10``,
       ``F + 19``, ``F + 25``), so a ``LINK_PT_MIN`` write followed within
       eight edges by a ``RADIUS2`` write can give a region the new radius
       with the old minimum.
     - The interface note's timing table gives each register's edge, so a
       region can take one of two settings written close together and not
       the other.
     - ``link_pt_min``: writes at each offset from ``F + 2`` to ``F + 19``
   * - DR-22
     - high
     - With the compare behind the bank select of the link read data, the
       path from ``load_bank`` through the select and the compare into the
       station's valid bits missed setup by 30.6 ps at placement (slow
       corner), and every cell of the start is locked.
     - Both banks' pT are compared with the minimum before the bank select,
       which then picks a compare result.
     - the change stage's timing after repair (release 1.3, run r11); sign-off
       ``slack``
   * - DR-23
     - medium
     - The first changed layout joined the new gates to the control port's
       pins ahead of their port buffers (20 inputs), which sign-off's
       ``electrical`` check failed.
     - The ECO reads every input behind its port buffer, as the release's
       own logic does.
     - sign-off ``electrical`` on the changed layout (run r11)

Release 2.0 spare cells
-----------------------

The plan's Spare cells section was reviewed apart from its design, from the
requirements, the plan and the section alone, by working concrete cases
through it. The rows below are the review's findings with their failing
cases, and one found by our own check on the first layout with spares
(DR-36). The last column names the check, the bad case or the run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-24
     - high
     - A change that uses a spare connects its output and takes its inputs
       off the tie cell, which the floorplan check fails; relaxed, the check
       would still count the used spare as free, so the next change would be
       shown coverage that no longer exists.
     - Spares that a change uses are listed under ``used`` in
       ``flow/spares.toml``. The check holds them to the rules of logic and
       leaves them out of their islands' kinds, the distance and the area.
     - ``own-checks-fail``: a plan with ``spare_l00_cgate_0`` and
       ``spare_l00_flop_0`` used must report island ``l00`` without a clock
       gate
   * - DR-25
     - high
     - The routed database and the GDS are rebuilt by make, not kept. A
       rebuild that places differently, or a change script that repairs,
       resizes or refills, changes the base layers under the new metal.
     - The change that uses spares signs off against the release 2.0 final
       layout with ``base_layers`` frozen (plan, Spare cells). Every stage
       runs with a pinned thread count, and the release run must give the
       record run's GDS byte for byte.
     - runs r13 and r14, and r15 and r16: the GDS digest of each
       ``--release`` run equals that of its ``--record`` run
   * - DR-26
     - medium
     - A 2:1 select on the 16 bits of one share needs 16 AO22, and an 8-bit
       tag compare 8 XOR2; the first plan gave a dense island two AO22 and
       one XOR2.
     - Dense islands hold four AO22 and two XOR2. The plan states that a per-
       bit change wider than about four bits in one place draws on several
       islands, and that a 16-bit select is an all-layer change.
     - floorplan check: kinds of every island (``spare_islands.txt``, runs
       r13 and r15)
   * - DR-27
     - medium
     - A one-term fix in ``track_tile`` is needed in all 16 tiles, one in
       ``pair_unit`` 32 times; the lattice gives about one island to each
       tile's area.
     - Stated as a limit in the plan: a fix in a unit built 16 or 32 times is
       an all-layer change.
     - the plan's list of what the spares cannot do (no test)
   * - DR-28
     - medium
     - A change that moves flops to the spare clock gate leaves its test pin
       tied low; in shift those flops stop and the chain breaks. The plan
       gave no clock source for it.
     - A used clock gate takes ``scan_en`` on its test pin and its clock from
       the net that feeds the gate that it splits (plan, Spare cells;
       integration notes, C9).
     - the change's own scan flush and hold at FF; nothing uses a spare in
       release 2.0
   * - DR-29
     - medium
     - A registered fix on a spare flop leaves a functional flop with no scan
       access, while the plan gives full scan.
     - A used spare flop must join a chain; the floorplan check fails a used
       spare flop that is on no chain.
     - ``own-checks-fail``: the used ``spare_l00_flop_0`` must be reported on
       no chain
   * - DR-30
     - medium
     - A metal-only release cannot change the ID register's version, which
       synthesis folds into the read multiplexer, and the islands held only
       tie-low cells, so no change could make a constant 1.
     - Every island holds a ``TIEHIx1``. Version bits from tie cells need an
       RTL change and are left to the next RTL revision (the RTL freeze
       holds).
     - floorplan check: ``tie_hi`` in every island (runs r13 and r15); the
       version bits stay open
   * - DR-31
     - medium
     - The dense targets were fixed numbers: the column sums' island stood 46
       um from most of their cells and the accumulators' 42 um, while the
       check, which measures every cell to any island, still passed.
     - Targets come from the units' cells in the first layout of the sources
       without spares: column sums west and east, accumulators south and
       north. The check reports the share of each dense unit's cells within
       30 um of its own islands and fails below 50%.
     - floorplan check on the placed and the final layout; ``own-checks-
       fail``: a share bound of 99% must fail
   * - DR-32
     - low
     - A spare 30 um away adds a gate and up to 60 um of route; the islands
       had no delay cell for a hold fix, only ``BUFx2`` (about 10 ps at FF).
     - Every island holds an ``HB4xp67`` (43 ps at FF). The plan gives the
       setup slack that a change needs (about 40 ps at SS) and points to the
       worst-path record for the slack by unit.
     - floorplan check: ``delay`` in every island (runs r13 and r15)
   * - DR-33
     - medium
     - Spare flops and clock gates with their clock on a tie net could read
       as unclocked registers, unconstrained endpoints or unmatched registers
       in the sign-off checks, and the plan did not say how each check treats
       them.
     - The plan states that the spares enter every check as they are, with no
       entry in the sign-off configuration. A spare input taken off its tie
       fails the floorplan check.
     - sign-off ``structure``, ``equiv``, ``rtl``, ``constrained``,
       ``crossings``, ``gatesim`` and ``power`` on the layout with spares
       (runs r13 and r15); ``own-checks-fail``: a spare flop's clock taken
       off its tie
   * - DR-34
     - low
     - The spares' area is counted against the 52% ceiling on the final
       layout, while the plan sets the ceiling for the netlist at the
       floorplan and expects about 55% after the tree and repairs.
     - As for every release, the ceiling counts the netlist's cells, taps,
       spares and macros on the placed and the final layout, and the cells
       that the tree and the repairs insert are reported apart.
     - floorplan check on the placed and the final layout (runs r13 and r15)
   * - DR-35
     - low
     - The area band was not shown to bind: with few lattice points the total
       could fall below 1%, and the check seemed to fail only above 3%.
     - The check fails outside the band on either side and reports the island
       count and the area.
     - floorplan check (runs r13 and r15); ``own-checks-fail``: an area base
       that puts
       the spares at 10% must fail
   * - DR-36
     - medium
     - On the first layout with spares (run r13) three clock tree buffers
       stood in gaps between an island's cells, where the legalizer had put
       them, although the plan keeps the islands clear of the leaf buffers.
     - The place stage blocks the free sites inside each island's outline
       until fill. The floorplan check fails on a clock buffer inside an
       island's outline and on a spare inside a port register's keep-out.
     - floorplan check on the final layout (it failed on r13's, passed on
       r15's); ``own-checks-fail``: a spare moved beside a port register

Release 2.1 on spares
---------------------

The plan's section Release 2.1 on spares was reviewed apart from its design,
from the requirements and the plan alone, by working concrete cases through
it: a ``CONTROL`` write at the deciding edge and the edge after it, reset in
mid-traffic and an access in the first cycle after it, the new flops' scan
hops at FF, an island that loses its last spare of a kind, new wires past the
``ft_in`` hold paths, and the section's estimates and equations. The write
timing, the reset, the next-state equation, the address decode, the read of
``CONTROL``, the ``ID`` bit, the neutral gating and the chain balance held.
The rows below are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-37
     - medium
     - A new flop N split the hop from A to B with A on N's clock leaf, but
       B could stand on another leaf, so the hop out of N could need 28 ps
       of hold at FF in shift. A hop closed by a hold cell would have left
       the cell on A to N and N to B bare. One chain passing both columns'
       resolution leaves would have had to take both copies (1,127 against
       1,125) or one copy would hop from another leaf.
     - The mapping splits only a direct hop (B's ``SI`` on A's ``QN``) and
       assigns the three flops to chains 0, 2 and 5, one each, so that the
       fewest hops leave a flop's own leaf. ``CONTROL`` stands between two
       ``LINK_PT_MIN`` flops and copy 1 between two of column 1's
       resolution copies, all on their leaves. No chain of the three passes
       column 0's copies, so copy 0 splits a hop of two tiles' link delay
       flops on another leaf: the leaf rule gives way to the balance.
     - sign-off ``slack`` (hold at FF in ``shift``) and the change's own
       hold figures (run r17); scan flush of the changed netlist
   * - DR-38
     - medium
     - Every island holds one delay cell and one tie-high cell, so a hold
       fix, or any kind used once in an island, empties that island of the
       kind. The floorplan check then fails on that island, and a lattice
       island that loses a kind leaves cells up to 18 um around it more than
       30 um from a full island.
     - Release 2.1 needs no delay cell and takes no island's last spare of a
       kind: the mapping prefers an island that keeps one, and it names any
       island that would lose its last. A reach rule by kind for the islands
       that a change has drawn on is left to the first change that must take
       a last spare.
     - floorplan check on the changed layout (run r17)
   * - DR-39
     - medium
     - Nothing bounded which untouched nets the router rips up: ten of them
       by the ``ft_in`` ports would still pass a count of 90, and a 2 ps
       move there would take the thinnest hold below the release's rule.
     - The change stage stops when any net that it did not edit has other
       wires than the start. It compares every endpoint's slack before and
       after the change on its own extraction, and lists each one that moved
       by more than 2 ps with the routed nets on its data and clock paths. A router run with every other net fixed is not
       available to the flow, so the M4 cap stays untried that way.
     - the change stage's report and endpoint list; sign-off ``frozen``
       (``nets_rerouted``) and ``slack`` against run r15 (run r17)
   * - DR-40
     - low
     - The section's budgets did not follow from the plan's own figures: 60
       um of wire alone takes about 51 ps at SS against the 40 ps rule, the
       ``NEUTRAL_EN`` inverter drives some 88 um and three loads, and the
       ``CONTROL`` and read data paths start at the same ports with the same
       gates, so 500 and 300 ps cannot both hold.
     - The section gives the timer's slacks on the changed layout for every
       new path and the drive of the long net, in place of the estimates.
     - the change stage's path list and sign-off ``electrical`` (run r17)
   * - DR-41
     - low
     - A tie-high spare has no pin on a net in the base layers, so the
       sign-off's netlist comparison counts it as an added cell once a change
       uses it, and no metal-only change can take a constant 1 from it. The
       Spare cells section also says that a metal-only release cannot change
       the ``ID`` version, which release 2.1 does.
     - Release 2.1 takes the version bit from the read case of ``0x0000``,
       and the section and the integration notes (C9) say why the tie-high
       cell is left. The next base layout should give each tie-high cell a
       load among the spares, so that it is on a net from the start. From
       release 3.0 each island's tie-high drives input B of its first NAND2
       spare (plan, Spare cells).
     - sign-off ``frozen`` (``cells_added`` 1 with the tie-high cell in the
       first trial, 0 in run r17); from release 3.0 the floorplan check,
       which fails a tie-high that drives nothing or another pin (two bad
       cases in ``make own-checks-fail``)
   * - DR-42
     - low
     - Each spare flop inverts its chain once, so chains 0, 2 and 5 change
       length and polarity, which the section did not state.
     - The scan flush takes every chain's length and polarity from the
       changed netlist and its chain record, and the run record gives them.
     - scan flush of the changed netlist (run r17)

Speed grade 1.2 GHz
-------------------

The plan's section Speed grade 1.2 GHz was reviewed apart from its design,
from the requirements and the plan alone, by working concrete cases through
it: the share add loop at SS with its worst operands, a new stage on a
broadcast and the cycle that pays for it, a region at the deciding edge,
a reset in mid-traffic, scan shift hold at FF, the feedthrough's three
cycles at 0.833 ns and the static drop at 1.2 GHz. The stage budget, the
broadcasts' wire, the deciding edges (fixed in cycles), the reset's four
edges to every group, the control port's one-period bounds, the
feedthrough's hops, the power arithmetic and the latency held. The rows
below are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-43
     - medium
     - The section left ``ft_in`` hold to the routed hold pass, but every
       input bit's nets are kept from later repairs once its pin cell is
       chosen. Chosen for 8 ps on the placement estimate, which reads 4 to
       5 ps better than the sign-off, a bit ends near +3 ps as in release
       2.1 (+3.4 ps); the layout of run r20 gave +4.8 ps at FF on
       ``ft_in[64]``.
     - The pin cell is chosen for 12 ps, and each bit is timed again with
       its cell after the clock gates' loads are split off. The plan's Hold
       paragraph says so.
     - sign-off hold at FF in ``func`` and ``shift``, and the worst-path
       record's hold from each input group (run r21 and the release runs)
   * - DR-44
     - medium
     - The five-slice figure counted slots as regions. With whole regions
       kept inside a 25 ns crossing a slice takes 2.25 regions a crossing at
       1.0 GHz and 3 at 1.2 GHz, so five slices carry 15 regions, not 18.75,
       and six carry 13.5 at 1.0 GHz.
     - The plan and the integration notes give 18.75 as the slots that five
       slices offer, and state that the regionizer must fill every slot,
       with slots running on across the crossings' edges, for five slices to
       carry that many regions.
     - bench ``workload`` at 0.833 ns (one region every 8 cycles over
       consecutive slots, rate 16)
   * - DR-45
     - medium
     - The section gave no cost for a stage had one been needed. A stage
       between the cluster broadcast and the accumulators moves the
       assembly reads onto the write of the slot six slots later in the
       same single-port bank, and moves the squared radius, resolution and
       ``NEUTRAL_EN`` copies against the groups that they serve (group 7
       compared with the next region's radius).
     - The section states the fallback: reads moved by a bank turn of 16
       cycles (latency 63, about 2,200 more flops) and the copies retimed,
       which moves the interface note's deciding edges. No stage was added.
     - bench ``workload`` and ``config_race`` at both grades, and the
       wrappers' assertion on a read and a write in one cycle
   * - DR-46
     - medium
     - The synchronizers' first stages lose 167 ps of resolution time at
       833 ps, and no MTBF figure stood at either grade. The second stage's
       setup slack at SS, which is the time left to resolve, was +625.1 ps
       for the request and +633.2 ps for the reset at 833 ps with the
       stages 33.5 and 18.5 um apart (run r21), and is +660.2 and +658.4 ps
       with them together (run r23; +827.2 and +825.4 ps at 1.0 GHz). The
       kit gives no resolution constant: with 20 ps of window, a request
       toggling at 10 MHz and a constant of 15 ps, the request's MTBF is
       about 10^6 years at 1.2 GHz (10^11 at 1.0 GHz), but at 20 ps it is
       about 30 years (10^5 at 1.0 GHz).
     - The figures and their assumptions are in the integration notes. The
       placer had put the second stages 33.5 um (request) and 18.5 um
       (reset) from the first; each synchronizer's cells now move to its
       first stage before legalization, and the floorplan check holds the
       stages within 5 um (0.4 and 0.3 um in runs r22 and r23). A third stage would
       move the performed access from ``s + 2`` to ``s + 3``, an interface
       change, so it is left to a release that has the flops' metastability
       data.
     - worst-path record (groups request and reset synchronizer), the
       floorplan check with its bad case (a second stage moved 30 um); the
       MTBF stays open until the kit's flops are characterized for it
   * - DR-47
     - medium
     - At 1.2 GHz the memory path's part of the drop at the worst cluster
       memory grows from 9.3 mV to about 11.2 mV, over the Power grid
       section's share of about 10 mV, which leaves 2.8 mV of the 4 mV kept
       for what the typical-only views miss. The estimate also scaled
       release 2.1's layout, not the 833 ps one.
     - Power and drop were measured on the 833 ps layout at 1.2 GHz: 86.5 mW
       and 1.59% (11.1 mV) on the worst rail in run r20, inside the
       project's 2%. The smaller reserve for the memories' views is
       accepted and stated in the section, since the grid is frozen with
       the outline and no view gives a better figure.
     - sign-off ``power`` and ``ir`` at 1.2 GHz, ``make ir-parts`` on that
       run (release runs)
   * - DR-48
     - medium
     - The RTL freeze rested on one layout that still missed (-10.3 ps),
       whose fix had not been laid out, with no FF hold, shift mode,
       1.0 GHz run or drop reported, and with the deepest groups at the
       slack that the repair's margin leaves, so one layout said little
       about the spread.
     - The fix was laid out twice (runs r20 and r21: +59.7 and +53.6 ps at
       SS, hold at FF +4.8 and +10.1 ps), r20 ran the whole sign-off at
       1.2 GHz, and the release runs judge both grades.
     - runs r20 and r21 and the release runs
   * - DR-49
     - low
     - The share add loop's worst operands as written (low bits all ones
       and full shares) give short carries, and the text left out the
       first-group clear on the loop and claimed that no stage could be
       taken without halving the rate.
     - The section names a long-carry case (0x70001 plus 0xFFFF), the
       clear, and a carry-save accumulator as the fallback that keeps rate
       and latency.
     - static timing of the loop at SS (worst-path record, group share add
       loop), which holds for every operand
   * - DR-50
     - low
     - The SLVT rule set no order against the hold pass and no bound on
       leakage. A swap gaining 25 ps at SS costs about 11 ps of hold at FF
       on every path that the cell starts, in both modes, which would take a
       +11 ps scan hop to about 0 if it came after the hold pass.
     - Swaps would come before the routed hold pass, with both modes timed
       again, and be bounded by leakage as well as by 25% of cells. None
       was needed.
     - the Vt mix check on the final netlist (0% SLVT), hold at FF in both
       modes, leakage in the sign-off's power figures
   * - DR-51
     - low
     - The SRAM path groups, the sequencer, 85 mW and 1.6% rest on the
       memories' typical-only views and were not marked as estimates. With
       SS delays 1.5 times the typical, the paths out of the memories lose
       about 75 ps.
     - The section marks them as estimates and gives the sensitivity.
     - none until SS views of the memories exist

Power recovery
--------------

The plan's section Power recovery was reviewed with its RTL change, the
column sums' neutral delay as indexed storage, from the requirements, the
plan and the changed RTL, by working concrete cases through it: a gated
register read on the cycle its gate opens, gaps of one cycle and idle gaps,
back-to-back regions, the first region after reset, resets of 4 and of 40
edges in mid-traffic, scan shift through the new gates, hold at FF after the
hold repair changes, and four-state values after reset. The review ran the
old and the new column side by side (50 runs of 50,000 edges, both column
counts), the whole block old against new with every output compared at
every edge from a four-state power-up (50 runs, 55,791 regions, 2,533
resets, and a directed sweep of reset lengths and positions), and a
k-induction proof for two columns that every read of a result written after
the last reset is equal and that the write index stays at 18 or below. No
output differed in any cycle, and a copy that reads one entry too far back
failed each of the three. The proof for one column did not finish in its
limit, so that build rests on simulation. The change was taken back before
release 3.1 (runs r31 and r32), so each row's fix is for the release that
takes it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-52
     - high
     - Trial r31 read hold at FF in ``shift`` at +3.6 ps on the head of
       chain 4 (``scan_in[4]``), under the goal of 5 ps, where the flow's
       timer read +11.7 ps. The chain heads' buffers are fixed at the clock
       tree stage, so the routed hold stage cannot make up a later gap, and
       the 8 ps gap is not explained, while runs r26 and r27 agreed within
       0.9 ps.
     - Build the candidate with the heads' 45 ps margin and run the whole
       sign-off at both grades, and find the cause of the gap before
       relying on the margin.
     - the whole sign-off's hold in ``shift`` at both grades (run r32
       stopped before it)
   * - DR-53
     - medium
     - The trial ran only the design, bench, power and slack checks. The
       scan flush through the 38 new gates, the four-state reset run, the
       floorplan and clock checks, equivalence, coverage, mutants, drop, DRC
       and LVS were not run on its layout. Its hold cells rose from 1,074 to
       1,576, about 190 of them on ``ft_out`` bits whose output hold the
       sign-off reads at +40.7 ps.
     - Take the change only through a whole ``make signoff``, and find why
       the routed hold stage pads those outputs.
     - the next release run
   * - DR-54
     - medium
     - ``scripts/bus_plan.toml`` names ``neutral_delay`` stages 1 to 3 as
       buses and stage 1 as a sink in five places, so the bus plan would fail
       on the new storage, and the tested result's fan-out to 19 entries and
       the read multiplexer have no entries.
     - Replace those entries with the storage's buses when the change is
       taken, and regenerate the document.
     - the bus plan check on the final layout
   * - DR-55
     - low
     - A scan load can leave the write index at 19 to 31. Writes then land
       in no entry until it counts up to 31 and wraps (13 output beats
       differed after a load of 19 in the review's run).
     - Wrap at 18 or above, which changes no output in any reachable state,
       and say that a reset must follow scan.
     - the review's scan-loaded index run
   * - DR-56
     - low
     - The reset term in the 19 entries' enables changes no output, at
       power-up either, and with the gate term it gives mutants that no test
       can kill.
     - Drop the reset term from the entries' enables, keep the gate term,
       which saves clock power, and list both as equivalent mutants.
     - the mutant check
   * - DR-57
     - low
     - The section gave the read positions as 10 to 18. With
       ``LINK_COLUMNS`` = 2 each column has one lane, which always reads
       position 18, the entry that the same edge writes. With one column
       there are 27 entries and positions 18 to 26.
     - The section says so.
     - the review's side-by-side runs of both column counts
   * - DR-58
     - low
     - The read path gains a 19 to 1 multiplexer before the wire to the
       assembly, and the worst-path record's column sum group no longer
       covers it.
     - Add a group for the neutral read to the worst-path record.
     - the worst-path record at 0.833 ns

Release 3.2 takes the storage with these fixes (design plan, section
Release 3.2):

* DR-52: the gap came from the port budgets' reference register, which the
  flow picked before any wires were read. Every stage after the tree now
  reads its constraints on its wires, and on r31's layout rebuilt so the
  flow reads the chain heads within 3 ps of the sign-off, which gave +7.1
  ps at FF in both modes (run r34). The release run gives the whole
  sign-off's hold in ``shift`` at both grades (run r37).
* DR-53: the same cause read the outputs 6.5 ps low in the flow, and the
  hold repair padded ends that already met its target. With the
  constraints read on the wires and the repair held to the ends under the
  target, the routed hold stage inserted 71 cells in place of 1,126 on
  r32's routed database and none on an output (run r34). The change is
  taken through a whole ``make signoff`` (run r37).
* DR-54: the bus plan names the storage's buses and sinks, and is checked
  on the final layout.
* DR-55: the write index wraps from any value at 18 or above.
* DR-56: the entries' gates have no reset term. The clock gating bench
  checks that exactly one entry is clocked on each edge of the neutral
  group.
* DR-57: the plan and the RTL's comment give the read positions for both
  column counts.
* DR-58: the worst-path record has a group for the neutral read.
