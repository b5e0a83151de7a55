r15: release 2.0, islands kept clear of the clock tree
======================================================

A clean checkout of commit 65fe704 in its own folder, ``make signoff
SIGNOFF_FLAGS=--record`` with an empty home, in 2,859 s (CI runs of the same
commit ran beside it for part of that time). The target built release 2.0
from the RTL to the GDS and the hand-off views, ran the whole sign-off
command and then every own step on the final layout. The sign-off run wrote
``runs/signoff.csv``. The GDS has the digest c4289f3bcb4d.

::

  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --record
  PASS  structure    7 of 7 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  slack        36 of 36 items passed, 276 s
  PASS  lvs          7 of 7 items passed, 360 s
  PASS  constrained  19 of 19 items passed, 898 s
  PASS  power        3 of 3 items passed, 1026 s
  PASS  rtl          7 of 7 items passed, 1057 s
  PASS  gatesim      24 of 24 items passed, 1195 s
  PASS  ir           2 of 2 items passed, 1196 s
  PASS  drc          3 of 3 items passed, 1284 s
  PASS  mutants      2 of 2 items passed, 1355 s
  SIGNOFF PASS bolster_pfl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  RESET X PASS: control outputs known and low from edge 5 to 96
  SCAN FLUSH PASS: 8 chains, 1262 edges at 100 MHz
  PASS: insertion delay, skew, macro lead and port registers within their bounds at both corners
  PASS: 33 long buses and 59 planned ones, every one with the planned stations and repeaters and on its planned layers, M7 or below
  PASS: SLVT is 0.0% of the cells, at most 25%
  REGIONS WRAP PASS: 17 regions, 20 reads, counter deposited below bit 29 and below the wrap
  spares 946: leakage 0.103 uW, total 0.103 uW; block leakage 2.081 mW, total 71.111 mW
  signoff: all steps passed

The lock check is not applicable in a checkout without the locked files
beside it; in the working tree ``signoff lock`` passes. The spares still need
no entry in the sign-off configuration.

Why the layout was made again
-----------------------------

The plan keeps the spare islands clear of the clock tree's leaf buffers. On
the layout of r13 (and r14, the same GDS) the legalizer had put three clock
buffers into free sites between an island's cells; the islands' own cells
stood where the plan put them, and no figure of the sign-off moved, but the
islands were not as planned. The place stage now blocks the free sites
inside each island's outline until the finishing stage, which removes the
blockages before it fills the rows, and the floorplan check fails on a clock
buffer inside an island's outline (design review, DR-36). The same stage
fails on a spare inside a port register's keep-out. The clock buffer check
failed on r13's final DEF (three buffers); both checks pass on this one:

::

  spares       946 cells (137 tie cells) in 37 islands, 37 with every kind; 111.2 um2, 1.64% of 6784.4 um2 (bounds 1% to 3%)
               farthest of 43698 logic cells from a full island: 24.0 um of 30 (tiles[12].tile.pairs[0].pair._0682_, island l04)
               config_regs.*: 291 of 349 cells (83%) within reach of 1 dense island
               control_port.*: 123 of 126 cells (98%) within reach of 1 dense island
               sequencer.*: 662 of 843 cells (79%) within reach of 2 dense islands
               columns[*].divider.*: 4452 of 4905 cells (91%) within reach of 2 dense islands
               columns[*].column_sum.*: 3311 of 4044 cells (82%) within reach of 2 dense islands
               tiles[*].tile.accumulator*, tiles[*].tile.result*: 651 of 656 cells (99%) within reach of 2 dense islands
               assembly.*: 2333 of 3102 cells (75%) within reach of 3 dense islands
               nearest of 571 clock buffers to an island's outline: 0.1 um (clkbuf_leaf_2_tiles_7__tile__123_, island ctl_w); 0 inside one
               port register keep-outs (3 um along the row, 1.1 um across) around 751 registers: 0 spares inside
  scan chains  8 of 1125, 1126, 1125, 1126, 1126, 1125, 1126, 1126 flops
               outside the chains: 87 flops, 87 of them spares (spare_*)

The islands, their kinds and places are those of r13; the picture
``runs/r15_final.png`` frames them.

What moved
----------

Placement, by the centroid of each unit's cells (spares, taps and fill left
out), from r13's final layout (as its record gives it) to this one: track
tiles (75.3, 83.3) um, dividers (41.8, 35.0), column sums (100.6, 51.0),
assembly (134.5, 22.3), cluster stage (22.1, 69.7), sequencer (115.8, 53.0),
feedthrough (57.9, 38.7), register map (85.2, 122.6) and control port
(85.1, 124.0). No unit moved more than 2.4 um (the register map, east along
the north edge).

Routing: global routing left no overflow, with 8 gcell edges over the
capacity less the adjustment (4 in r13), all at the edges of the track
assembly memories (x = 121.4 to 123.1 and 153.9 um, y = 6 to 16 um), where
r13 had its own. Wire length is 272,068 um, 921 um less than r13's; the
router left no violation on signal wires. The bus plan changed by one entry:
the entry for the assembly's select logic into the top module named gates
that timing repair had remapped under the top module's names; on this layout
the repairs remapped none there, so no such group is routed and the entry
was dropped (``doc/bus_plan.rst`` is generated from this run).

Worst paths
-----------

From ``make worst-paths`` on the sign-off run's parasitics:

::

  func SS setup
     slack  arrival   cells   wires  stages  start -> end, times in ps
      74.1   1138.6   863.7     4.1      22  tiles[1].tile.pairs[0].pair.phi_magnitude[7]$_DFF_P_ -> ...pair.distance2[20]$_DFF_P_
      77.7   1124.5   848.6     3.7      21  tiles[2].tile.pairs[1].pair.eta_magnitude[1]$_DFF_P_ -> ...pair.distance2[20]$_DFF_P_
  shift SS setup
     414.4    551.5   543.7     7.8       9  ctl_addr[12] -> config_regs.resolution[4]$_DFFE_PP_
  func FF hold (shift FF the same)
       3.8    161.4    31.6     0.0       2  ft_in[42] -> feedthrough.data[178]$_DFF_P_
       4.1    161.6    31.8     0.0       2  ft_in[26] -> feedthrough.data[162]$_DFF_P_
       5.6    156.4    26.7     0.0       2  trk_region[2] -> track_writer.beat_tag[2]$_DFF_P_
      10.2    161.0    31.3     0.0       2  clu_data[62] -> cluster_writer.beat_data[62]$_DFF_P_

The setup paths are the pair unit's squared distance, almost all cell delay,
as in every release. The hold paths are ``ft_in`` bits: the input's delay
counts from the reference clock at 129.7 ps (FF), the first feedthrough
stage captures at 143.7 ps, and with 8 ps of uncertainty and 6 ps of hold
time a bit needs 27.9 ps, against the 30.5 ps of its one ``HB3xp67``. The
flow's repairs gave each bit its cell with a 12 ps margin before detailed
routing, when the registers' early clock at FF spread over 121.5 to
154.8 ps (global route) against 108.5 to 138.5 ps once routed, so the
margin is thinner at sign-off (the flow's own final figure is +1.9 ps). It stays within 15 ps of
release 1.3's (+7.6 and +7.5 ps). The next layout's fix is a hold pass on
the routed database with the sign-off's parasitics, which would give these
bits an ``HB4xp67`` (43 ps at FF) in place of the ``HB3xp67``.

Against r11 and r13
-------------------

==============================================  =================  =================  =================
figure                                          r11 (release 1.3)  r13                r15
==============================================  =================  =================  =================
setup WNS, ``func`` at SS                       +56.6 ps           +85.5 ps           +74.1 ps
setup WNS, ``shift`` at SS                      +334.2 ps          +416.9 ps          +414.4 ps
setup TNS, both modes                           0                  0                  0
hold, ``func`` at FF                            +7.6 ps            +8.5 ps            +3.8 ps
hold, ``shift`` at FF                           +7.5 ps            +8.5 ps            +3.8 ps
logic cells in the final layout                 43,258             43,385             43,698
spare cells                                     none               809 and 137 ties   809 and 137 ties
cell area (logic)                               6,784.4 um2        6,786.6 um2        6,768.2 um2
cell area (spares)                              none               111.2 um2          111.2 um2
utilization over the L, with repair cells       48.50%, 50.69%     48.98%, 51.25%     48.99%, 51.16%
wire length                                     275,733 um         272,989 um         272,068 um
power at the workload                           71.36 mW           71.50 mW           71.11 mW
spares' power                                   none               0.103 uW           0.103 uW
static drop, VDD and VSS                        1.30%, 1.34%       1.30%, 1.34%       1.30%, 1.33%
hold cells on the inputs, in the layout         422, 3,093         449, 3,255         377, 3,594
port registers against the mean clock (SS)      31.4 ps            40.3 ps            32.5 ps
==============================================  =================  =================  =================

Every ``trk``, ``clu`` and ``ft_in`` bit now carries exactly one hold cell
(``make hold-count``); in r13, 36 ``clu`` bits had two or three. The layout
holds 339 more hold cells in all than r13's. The port registers
stand up to 34.1 ps ahead of the mean arrival at SS by the clock tree check
(``feedthrough.data[261]``), and the sign-off's port skew is 32.5 ps,
inside the 50 ps window. The ``func`` setup slack is 11.4 ps below r13's
and 17.5 ps above r11's; the pair unit's path is the same class of path.

Other figures of this run: coverage 100% of lines and branches, mutants
90.0% and 100% in control (the survivors of r11: ``ctl_rdata[29]``, which
the wrap bench catches, the track link address bit 6 and the copy select's
reset term), the bench's latency 47, rate 8 x 2 = 16 and feedthrough 3,
SLVT 0% (LVT 28.5%), M7 tracks under the grid 12.1%, M6 12.0%, port
registers at their pins worst 22.06 um of 27 at ``cand_data[70]``, and 0 DRC
violations. The hand-off views, with ``bolster_pfl_spares.csv`` (809
spares), come from this layout, and the chip-level trial joined all 276
notch pins in all three cases.

Tried and not kept
------------------

Nothing new was tried on this layout; the trials of the spares and the
repair margin are in the r13 record. r13's layout itself is not kept, since
it fails the floorplan check above.

Not checked here
----------------

* The floorplan check's rule against a clock buffer inside an island was
  seen to fail on r13's final layout only. CI runs the floorplan check and
  its bad cases on the placed layout, which has no clock tree yet, so no
  bad case of that rule runs there.
* As in r13, no change uses a spare, so the rules for used spares are
  exercised only by the bad cases of ``own-checks-fail``.
