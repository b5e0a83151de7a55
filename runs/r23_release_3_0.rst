r23: release 3.0 signed off at both grades, with the record
===========================================================

A clean clone of commit 9c03724 in its own folder, ``make signoff
SIGNOFF_FLAGS=--record`` with an empty home: synthesis, the layout at
833 ps to GDS, the hand-off views, the whole sign-off at 1.0 GHz with its
own steps and the steps that read only the layout, in 3,258 s. The target
stopped the 1.2 GHz sign-off at once, since its design file had not been
built (the rule read ``GRADE_DESIGN`` before it was set, fixed in commit
eb4ed94). In the same clone ``make grade-design`` and the grade's steps
(the whole sign-off with ``--record``, the worst-path record, the drop by
parts and the spares' power) then ran on the same layout. Both runs wrote
their configuration's rows of ``runs/signoff.csv``.

::

  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --record
  PASS  slack        36 of 36 items passed, 328 s
  PASS  gatesim      24 of 24 items passed, 1143 s
  PASS  ir           2 of 2 items passed, 1251 s
  PASS  drc          3 of 3 items passed, 1264 s
  PASS  mutants      2 of 2 items passed, 1373 s
  SIGNOFF PASS bolster_pfl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff run -j 8 signoff/bolster_pfl_1200.toml --out build/signoff/bolster_pfl_1200 --record
  PASS  slack        36 of 36 items passed, 248 s
  PASS  bench        15 of 15 items passed, 816 s
  PASS  gatesim      24 of 24 items passed, 982 s
  PASS  ir           2 of 2 items passed, 1204 s
  PASS  mutants      2 of 2 items passed, 1348 s
  SIGNOFF PASS bolster_pfl_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  RESET X PASS: control outputs known and low from edge 5 to 96
  SCAN FLUSH PASS: 8 chains, 1262 edges at 100 MHz
  PASS: insertion delay, skew, macro lead and port registers within their bounds at both corners
  PASS: 36 long buses and 62 planned ones, every one with the planned stations and repeaters and on its planned layers, M7 or below
  hold count passed
  PASS: SLVT is 0.0% of the cells, at most 25%
  floorplan check passed
  REGIONS WRAP PASS: 17 regions, 20 reads, counter deposited below bit 29 and below the wrap

The layout is that of run r22 with the routed shift pass: the same setup and
hold at both corners, to the tenth of a ps.

Worst paths at 0.833 ns
-----------------------

From the worst-path record on the grade's parasitics (slack in ps)::

  share add loop (accumulator)           71.6  tiles[15].tile.link_delay[21]$_DFF_P_/QN -> tiles[15].tile.accumulator[19]$_DFF_P_/D
  pair unit squares                      65.8  tiles[2].tile.pairs[0].pair.eta_magnitude[1]$_DFF_P_/QN -> tiles[2].tile.pairs[0].pair.distance2[13]$_DFF_P_/D
  share divider                          66.9  columns[1].divider.divisor[127]$_DFF_P_/QN -> columns[1].divider.remainder[151]$_DFF_P_/D
  clu_* inputs                           61.4  clu_valid -> cluster_writer.input_gate.gate_cell_copy2/ENA
  request synchronizer                  660.2  control_port.request_sync.meta$_DFF_P_/QN -> control_port.request_sync.q$_DFF_P_/D
  whole design                           61.4  clu_valid -> cluster_writer.input_gate.gate_cell_copy2/ENA

Against release 2.1
-------------------

==========================================  ===============  ===============  ===============
figure                                      r17, 1.0 GHz     r23, 1.0 GHz     r23, 1.2 GHz
==========================================  ===============  ===============  ===============
setup at SS, ``func``                       +74.1 ps         +228.4 ps        +61.4 ps
setup at SS, ``shift``                      +307.0 ps        +413.6 ps        +246.6 ps
hold at FF, both modes                      +3.4 ps          +11.2 ps         +11.2 ps
port skew                                   32.5 ps          29.0 ps          29.0 ps
power                                       71.1 mW          72.5 mW          86.7 mW
memories                                    45.3 mW          45.3 mW          53.9 mW
leakage (block)                             2.08 mW          2.09 mW          2.09 mW
static drop, worst rail                     1.33%            1.34%            1.59%
SLVT                                        0%               0%               0%
placed cells                                not recorded     48,448           48,448
cell area                                   not recorded     7,275.3 um2      7,275.3 um2
latency, interval, feedthrough (cycles)     47, 8, 3         47, 8, 3         47, 8, 3
mutants, all and control                    90.0%, 100%      86.7%, 100%      86.7%, 100%
==========================================  ===============  ===============  ===============

The setup slack at 1.0 GHz is the 833 ps layout's, timed at the longer
period. The mutant check's default draw left four survivors (26 of 30); CI's
run of the same draw at commit 45ff869 left three, since one verdict that
the proof could not settle within its time limit depends on the machine's
load (verification notes, Coverage and mutants).

The default draw holds no mutant of the ``NEUTRAL_EN`` logic. The mutant
check alone with seeds 1 to 14 on the same RTL (commit 3e86e5d) drew two,
both in the read of ``CONTROL`` (a constant bit of the read data inverted,
and the read's case match stuck at 0), and the ``neutral_enable`` run
caught both. Those draws caught 93% to 100%, and 80% to 100% in control
logic; their 32 survivors are listed in the verification notes (section
Speed grade 1.2 GHz).

The layout picture is ``runs/r23_final.png``, drawn from this run's final
DEF at 0.12 um a pixel.

Not run: nothing of the sign-off command or of the own steps was left out,
but the grade's part ran as a second command in the same clone, not from
``make signoff``. The release run r24 runs the whole target clean.
