r13: release 2.0, the release 1.3 change in the sources and spare cells
=======================================================================

A clean checkout of commit 0ce7fda in its own folder, ``make signoff
SIGNOFF_FLAGS=--record`` with an empty home, in 1,986 s. The target
built release 2.0 from the RTL to the GDS and the hand-off views, ran the
whole sign-off command and then every own step on the final layout. The
sign-off run wrote the ``bolster_pfl`` rows of ``runs/signoff.csv``; the rows
of the release 1.3 change's configuration stay as r11 wrote them. The GDS has the digest 2c2ca785acdd, the same as a build of the same
sources in the working tree.

::

  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --record
  PASS  structure    7 of 7 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 160 s
  PASS  slack        36 of 36 items passed, 167 s
  PASS  crossings    5 of 5 items passed, 204 s
  PASS  constrained  19 of 19 items passed, 594 s
  PASS  rtl          7 of 7 items passed, 650 s
  PASS  gatesim      24 of 24 items passed, 802 s
  PASS  power        3 of 3 items passed, 866 s
  PASS  drc          3 of 3 items passed, 913 s
  PASS  mutants      2 of 2 items passed, 1002 s
  PASS  ir           2 of 2 items passed, 1018 s
  SIGNOFF PASS bolster_pfl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SCAN FLUSH PASS: 8 chains, 1262 edges at 100 MHz
  PASS: insertion delay, skew, macro lead and port registers within their bounds at both corners
  PASS: 34 long buses and 60 planned ones, every one with the planned stations and repeaters and on its planned layers, M7 or below
  REGIONS WRAP PASS: 17 regions, 20 reads, counter deposited below bit 29 and below the wrap
  spares 946: leakage 0.103 uW, total 0.103 uW; block leakage 2.080 mW, total 71.497 mW
  signoff: all steps passed

The lock check is not applicable in a checkout without the locked files
beside it; in the working tree ``signoff lock`` passes (0 of 36 locked files
missing or changed). The spares needed no entry in the sign-off
configuration: structure, equiv, rtl, constrained, crossings, gatesim and
power took them as they are. The hand-off LEF's pins are those of release
1.3 (its PIN blocks equal those of r12's hand-off LEF), and the pin table
equals the frozen one.

Sources
-------

``eco/rtl.patch`` and ``eco/tests.patch`` of release 1.3 were applied to the
sources with no fuzz, and the committed generator wrote the cases again: the
new ``link_pt_min`` case and the changed ``ID`` reads of ``control``,
``mixed_1`` and ``workload``. Every locked file then compared equal. The RTL
is release 1.3's; synthesis gives 38,013 cells, as for the change in r11.
Release 1.3 stays buildable: ``make synth final eco1-final`` in a fresh
checkout of b695c5d rebuilt release 1.2's GDS with the digest 5e8dd27ec1e7
and the change's GDS with the digest 7ee289c8b94e, those of r11 and r12.

Where the spares stand
----------------------

37 islands: 13 dense ones by the units of the design plan's table and 24 of
the lattice, 8 of them on the lattice's points and 16 added where a spot of
the core lay farther than 25 um from every island. The lattice loses most of
its points to the 13 dense islands' clearance and to the macros' keep-outs,
and the added islands stand by the macros, along the core's edges and in the
gaps between the dense islands. 809 spares and 137 tie cells, 946 cells in all,
111.2 um2 (1.64% of release 1.3's 6,784.4 um2). The floorplan check on the
final layout:

::

  spares       946 cells (137 tie cells) in 37 islands, 37 with every kind; 111.2 um2, 1.64% of 6784.4 um2 (bounds 1% to 3%)
               farthest of 43385 logic cells from a full island: 24.0 um of 30 (tiles[12].tile.pairs[0].pair._0579_, island l04)
               config_regs.*: 297 of 345 cells (86%) within reach of 1 dense island
               control_port.*: 123 of 126 cells (98%) within reach of 1 dense island
               sequencer.*: 658 of 843 cells (78%) within reach of 2 dense islands
               columns[*].divider.*: 4325 of 4847 cells (89%) within reach of 2 dense islands
               columns[*].column_sum.*: 3251 of 4033 cells (81%) within reach of 2 dense islands
               tiles[*].tile.accumulator*, tiles[*].tile.result*: 655 of 656 cells (100%) within reach of 2 dense islands
               assembly.*: 2323 of 3043 cells (76%) within reach of 3 dense islands
  scan chains  8 of 1125, 1126, 1125, 1126, 1126, 1125, 1126, 1126 flops
               outside the chains: 87 flops, 87 of them spares (spare_*)

Each island is a group of about 4 um, its cells FIXED before the first
global placement. The picture ``runs/r13_final.png`` frames them. The
spares draw 0.103 uW of leakage of the block's 2.080 mW at the sign-off's
power corner (``make spare-power``), and the clock tree check leaves out
their 124 tied clock pins.

What moved
----------

Placement, by the centroid of each unit's cells (spares, taps and fill left
out), against the final layout of r11:

==========================  ================  ================  =========
unit                        r11 (um)          r13 (um)          moved
==========================  ================  ================  =========
track tiles                 (74.5, 82.3)      (75.5, 83.3)      1.9
share dividers              (40.8, 36.8)      (42.0, 34.7)      3.2
column sums                 (109.9, 49.9)     (101.2, 50.7)     9.5
candidate assembly          (133.7, 22.0)     (133.9, 22.2)     0.4
cluster stage               (21.8, 69.0)      (22.2, 70.0)      1.3
sequencer                   (115.5, 49.5)     (114.7, 53.5)     4.8
feedthrough                 (56.2, 58.2)      (58.4, 38.2)      22.1
register map                (74.3, 121.4)     (82.8, 122.8)     9.9
control port                (78.5, 123.0)     (83.1, 124.2)     5.7
==========================  ================  ================  =========

The data flow keeps its places. The feedthrough's middle stage, whose
registers have no pin to hold them, moved south, and the register map moved
east along the north edge, where ``ctl_w`` and the port registers take sites.
The port registers stand where the release put them (worst 22.1 um of 27 at
``cand_data[70]``).

Routing: global routing left no overflow, with 4 gcell edges over the
capacity less the adjustment, all at the edges of the track assembly
memories (x = 121.4 and 153.9 um, y = 4 to 14 um). Wire length fell to
272,989 um from 275,733 um, since the change's cells are now placed with the
rest of the logic; the router left no violation on signal wires.

Worst paths
-----------

From ``make worst-paths`` on the sign-off run's parasitics:

::

  func SS setup
     slack  arrival   cells   wires  stages  start -> end, times in ps
      85.5   1068.2   841.9     3.6      19  tiles[13].tile.pairs[0].pair.phi_magnitude[7]$_DFF_P_ -> ...pair.distance2[18]$_DFF_P_
      87.0   1085.2   850.8     5.4      21  columns[1].divider.divisor[87]$_DFF_P_ -> columns[1].divider.remainder[115]$_DFF_P_
      88.3   1070.7   832.6     8.3      23  columns[0].divider.divisor[60]$_DFF_P_ -> columns[0].divider.remainder[97]$_DFF_P_
  func FF hold (shift FF the same)
       8.5    154.3    35.1     0.9       3  trk_valid -> track_writer.beat_valid$_SDFF_PP0_
       8.6    150.0    31.7     0.0       2  ft_in[117] -> feedthrough.data[253]$_DFF_P_
       8.8    154.6    36.7     0.1       1  tiles[14].tile.front[20]$_DFF_P_ -> tiles[12].tile.pt_copy[10]$_DFF_P_

The setup paths are the pair unit's squared distance and the divider's
remainder stages, almost all cell delay, as in every release. The holds are
the input bits that their one delay cell closes to its aim, and a tile's
copy of its neighbour's front register.

Against r11
-----------

==============================================  ======================  ======================
figure                                          r11 (release 1.3)       r13 (release 2.0)
==============================================  ======================  ======================
setup WNS, ``func`` at SS                        +56.6 ps                +85.5 ps
setup WNS, ``shift`` at SS                       +334.2 ps               +416.9 ps
setup TNS, both modes                            0                       0
hold, ``func`` at FF                             +7.6 ps                 +8.5 ps
hold, ``shift`` at FF                            +7.5 ps                 +8.5 ps
logic cells in the final layout                  43,258                  43,385
spare cells                                      none                    809 and 137 tie cells
cell area (logic)                                6,784.4 um2             6,786.6 um2
cell area (spares)                               none                    111.2 um2
utilization over the L (floorplan check)         48.50%, 50.69% with     48.98%, 51.25% with
                                                 repair cells            repair cells
wire length                                      275,733 um              272,989 um
power at the workload                            71.36 mW                71.50 mW (spares 0.1 uW)
static drop, VDD and VSS                         1.30%, 1.34%            1.30%, 1.34%
hold cells on the inputs, in the layout          422, 3,093              449, 3,255
port registers against the mean clock            31.4 ps                 40.3 ps
==============================================  ======================  ======================

r11's utilization was measured on its final DEF with the release 2.0
floorplan check, which counts the same way. The setup margin of the repairs
rose from 10 to 45 ps (below), which bought 28.9 ps of ``func`` slack for
a few dozen cells. The inputs carry 27 more hold cells: every ``trk`` and
``ft_in`` bit now has exactly one, and 36 ``clu`` bits two or three (14 had
two in r11). The port registers stand up to 40.3 ps from the mean at SS,
inside the 50 ps window; ``cluster_writer.beat_data[52]`` to ``[55]`` are
the farthest, 41 to 42 ps ahead.

Tried and not kept
------------------

All on the same sources, judged by the sign-off command's ``slack`` check
(``--only``) on the final layout, or by the floorplan check at placement.

=================================================  ======================================================
trial                                              result
=================================================  ======================================================
no spares, repair margin 10 ps                     ``func`` SS +42.5 ps, hold FF +4.2 ps (shift)
first islands, repair margin 10 ps                 +26.9 ps: a divider token launched 36 ps late behind
                                                   a hold buffer on its shared net, into a tile
                                                   accumulator
same islands, margin 30 ps                         +64.0 ps, hold FF +5.3 ps, 71.17 mW
same islands, margin 45 ps                         +73.9 ps, hold FF +6.2 ps, 71.16 mW, 68 more cells
                                                   than at 10 ps (kept: the margin)
lattice of 24 um without added islands             22 islands, 0.83%, a cell 66 um from an island
lattice of 20 um without added islands             26 islands, 1.08%, a cell 46 um from an island
=================================================  ======================================================

A margin of 10 ps let the ``func`` slack move between +27 and +43 ps with
the placement, more than the 15 ps that release 2.0 may give up against
release 1.3, so the repairs now aim at 45 ps. The lattice alone left holes
by the macros and along the core's edges, so islands are added where a spot
of the core lies farther than 25 um from every island. The review of the
plan's Spare cells section (design review, DR-24 to DR-35) then moved the
column sums' and the accumulators' islands to where those units stand, and
added a delay cell and a tie-high cell to every island, four selects and two
XORs to the dense ones.

Not checked here
----------------

* No change uses a spare in this release, so the rules for used spares are
  exercised only by the bad cases of ``own-checks-fail``.
* The chip-level trial's bad case with ``trk_valid`` moved under the block's
  obstructions now stops the router with no access point on that pin, where
  it reported violations on it before; the target accepts both findings.
