r24: release 3.0 signed off at both grades under the release bars
==================================================================

A clean checkout of commit 2d0b550 in its own folder, ``make signoff
SIGNOFF_FLAGS=--release`` with an empty home, in 5,085 s (CI ran beside it
for 13 minutes). The target built the layout once, wrote the hand-off views,
signed the layout off at 1.0 GHz and at 1.2 GHz with each grade's own steps,
and ran the steps that read only the layout. Both sign-off runs passed
under the release bars, with their goals (setup at SS of at least 15 ps at
1.2 GHz, hold at FF of at least 5 ps at both grades), and their record
checks found every figure within 2% of the rows that run r23 wrote. The GDS
is byte for byte that of r23 (digest 001579394cdb).

::

  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --release
  PASS  slack        36 of 36 items passed, 333 s
  PASS  gatesim      24 of 24 items passed, 1002 s
  PASS  drc          3 of 3 items passed, 1242 s
  PASS  mutants      2 of 2 items passed, 1312 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff run -j 8 signoff/bolster_pfl_1200.toml --out build/signoff/bolster_pfl_1200 --release
  PASS  slack        36 of 36 items passed, 350 s
  PASS  gatesim      24 of 24 items passed, 1072 s
  PASS  drc          3 of 3 items passed, 1260 s
  PASS  mutants      2 of 2 items passed, 1344 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  RESET X PASS: control outputs known and low from edge 5 to 96
  SCAN FLUSH PASS: 8 chains, 1262 edges at 100 MHz
  PASS: insertion delay, skew, macro lead and port registers within their bounds at both corners
  PASS: 36 long buses and 62 planned ones, every one with the planned stations and repeaters and on its planned layers, M7 or below
  hold count passed
  PASS: SLVT is 0.0% of the cells, at most 25%
  synchronizer control_port.request_sync: stages 0.4 um apart
  synchronizer reset_tree.synchronizer: stages 0.3 um apart
  floorplan check passed
  REGIONS WRAP PASS: 17 regions, 20 reads, counter deposited below bit 29 and below the wrap
  signoff: all steps passed

Setup, hold, power and drop are r23's: +228.4 ps and +61.4 ps of setup at
SS at 1.0 and 1.2 GHz, +11.2 ps of hold at FF in both modes, 72.5 mW and
86.7 mW, 1.34% and 1.59% of static drop. The mutant check's default draw
caught 27 of 30 here against 26 in r23, since the verdict of the link
delay gate's enable, which the proof cannot settle within its time limit,
depends on the machine's load.

The commits after 2d0b550 add only documents.
