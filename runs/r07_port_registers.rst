r07: port registers at their pins, input registers clocked ahead
================================================================

Run r07 is a clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 5d7cc1d
in a fresh clone with an empty home folder. It took 1,830 s, gave SIGNOFF
PASS (27 checks passed, the rest not applicable) and passed every own step,
and it wrote ``runs/signoff.csv``. The frozen outline, macro slots and pins,
the RTL and the constraints are those of release 1.0.

.. image:: r07_final.png

Cause
-----

Release 1.0 (run r06) closed hold on the inputs with 1,160 hold buffers, up
to 5 a bit, and placed the input and output registers where the placer put
them, up to 153 um from their pins. Two things caused it.

* The placer pulled the port registers towards their logic, and one clock
  gate drove each input group along a whole edge, so the gate's tree and the
  wire from the pin added delay on both sides of the check.
* Every input's minimum delay is 0 ps at the reference register's early
  clock, while each input register captures on its own late clock, 5% above
  its arrival, plus 8 ps of uncertainty and its hold time. At FF that is a
  miss of 40 to 45 ps a bit at the mean arrival.

Fix
---

* The port registers, the output inverters and their clock gates are placed
  from the pin table before global placement and stay fixed. Each port clock
  gate is copied once for every run of 24 pins.
* The input gate copies leave the tree before it is built and are hung on
  branches of their own by query, so that the input registers stand about
  20 ps ahead of the mean at SS, inside the sign-off's 50 ps window. Each input
  bit then takes one delay cell at its pin (``HB4xp67`` or ``HB3xp67``),
  chosen by query to close both corners with 8 ps of margin.
* The track write station is hung 6 ps ahead of the track input registers.
* Hold repair may use the kit's delay cells, the engineering-change stage
  repairs hold up to its own target alone, and the macros tap the tree at its
  nearest pin.

Before and after
----------------

Hold cells are counted on the final DEF by ``make hold-count``, clock
arrivals by ``make worst-paths`` on the sign-off command's own parasitics and
applied constraints (midway between early and late, against the mean over
all 8,973 registers), distances by ``make floorplan-check-final``, and the
rest is the sign-off command's report.

=======================================================  ================  ================
figure                                                   r06 (1.0)         r07
=======================================================  ================  ================
hold cells on ``trk_*`` (most on one bit)                451 (5)           165 (4)
hold cells on ``clu_*`` (most on one bit)                475 (5)           117 (2)
hold cells on ``ft_in`` (most on one bit)                234 (3)           137 (1)
input bits with one hold cell, with two or more          73, 302           352, 25
hold cells behind the input registers                    0                 190
hold cells in the layout                                 4,334             3,181
``trk_*`` registers against the mean, FF and SS          -5.3, -6.9 ps     -10.9, -22.9 ps
``clu_*`` registers against the mean, FF and SS          +9.8, +7.2 ps     -12.4, -22.5 ps
``ft_in`` registers against the mean, FF and SS          +6.0, +7.2 ps     -10.5, -19.6 ps
``cand_*`` registers against the mean, FF and SS         +0.6, +3.8 ps     +6.7, +5.7 ps
``ft_out`` registers against the mean, FF and SS         +6.7, +9.8 ps     +4.6, +6.7 ps
mean register clock arrival, FF and SS                   125.7, 209.1 ps   144.4, 237.8 ps
farthest port register from the mean, SS                 16.2 ps           32.9 ps
worst port register distance, notch floor (bound)        39.8 um (20)      19.8 um (24)
worst port register distance, notch wall                 153.5 um          4.6 um
worst port register distance, south-east edge (bound)    90.9 um (20)      22.1 um (27)
worst port register distance, south-west edge            45.5 um           4.1 um
worst port register distance, west edge                  115.5 um          3.2 um
setup, ``func`` at SS and ``shift`` at SS                +43.4, +391.4 ps  +44.4, +393.7 ps
hold, ``func`` at FF and SS, ``shift`` at FF             +13.7, +37.1,     +7.5, +31.6,
                                                         +6.4 ps           +5.9 ps
placed cells, cell area                                  44,103,           43,116,
                                                         6,873.6 um2       6,755.1 um2
power on the sign-off workload (clock)                   71.63 mW (4.82)   71.32 mW (5.02)
static IR drop, VDD and VSS                              2.66%, 2.49%      2.64%, 2.49%
=======================================================  ================  ================

The worst hold path at FF from each input group (``make worst-paths``,
func, FF):

* ``trk_region[5]`` to ``track_writer.beat_tag[5]``, +8.0 ps: the input
  delay starts at the reference's early clock (132.8 ps), the port adds 4.5 ps
  and the ``HB3xp67`` cell 32.1 ps, against a late capture clock of 147.4 ps,
  8 ps of uncertainty and 6.0 ps of hold time.
* ``clu_data[65]`` to ``cluster_writer.beat_data[65]``, +10.8 ps, through
  one ``HB4xp67`` cell.
* ``ft_in[112]`` to ``feedthrough.data[248]``, +7.5 ps, through one
  ``HB3xp67`` cell. This is the block's worst ``func`` hold slack at FF.

What is not met
---------------

* The aim of one hold cell a bit is met on 352 of the 377 input bits. Ten
  ``trk_data`` bits (83 to 104) carry 3 or 4 cells, and 14 ``clu_data`` bits
  (52 to 71) and ``clu_first`` carry 2. At the tree stage the largest delay
  cell left each of them short of the margin, so they were left to hold
  repair, which added the rest. Their branches end on discrete taps of the
  tree, which the guard stops short of the wanted arrival, and ``clu_first``
  has no gate and stays on the tree.
* The zero-cell case would need the input registers about 36 ps ahead of the
  mean at FF and 60 ps at SS, beyond the 50 ps window.
* 190 hold cells now stand behind the input registers (179 on the copy into
  the cluster write station, 11 into the track write station), and the copy
  from the track write station into the second station carries 277 of the
  track link data bus's 413 repeaters (bus plan). The cluster write station
  stays on the tree because hanging it took the cluster link SRAMs' clock lead
  at FF from 32 to 36 ps (r07) to 10 to 15 ps, below the clock tree check's
  window of 18 to 54 ps;
  hanging the second stations as well (trial on the working tree, not
  recorded) brought the cells behind the inputs to 25 but failed the same
  check. In all, the layout carries 1,153 fewer hold cells than release 1.0,
  for 741 fewer on the inputs.
* The hold slack in ``func`` at FF fell from +13.7 ps to +7.5 ps, since the
  input bits' cells aim at 8 ps rather than at the 12 ps margin of hold
  repair, and the mean clock arrival rose by 19 ps at FF and 29 ps at SS with
  the gates at the pin edges.
