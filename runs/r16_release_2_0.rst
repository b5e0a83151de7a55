r16: release 2.0
================

A clean checkout of commit 5f6f028 in its own folder, ``make signoff
SIGNOFF_FLAGS=--release`` with an empty home, in 2,810 s (a CI run of the
same commit ran beside it for its first 13 minutes). The sign-off run ran
with the release bars, under which nothing may stand open, and every own
step after it passed. The GDS is byte for byte that of run r15
(c4289f3bcb4d), so the figures of the r15 record stand. Commit 5f6f028
differs from r15's 65fe704 by documents, ``runs/signoff.csv`` from r15, the
picture, and the run that the generated bus plan document names.

::

  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --release
  PASS  equiv        6 of 6 items passed, 124 s
  PASS  slack        36 of 36 items passed, 209 s
  PASS  power        3 of 3 items passed, 874 s
  PASS  gatesim      24 of 24 items passed, 941 s
  PASS  rtl          7 of 7 items passed, 948 s
  PASS  ir           2 of 2 items passed, 1097 s
  PASS  drc          3 of 3 items passed, 1127 s
  PASS  mutants      2 of 2 items passed, 1222 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: all steps passed

The lock check is not applicable in a checkout without the locked files
beside it; ``signoff lock`` in the working tree passes (0 of 36 locked files
missing or changed). The record check found all 18 recorded figures equal
to the rows that r15 wrote (it allows 2%, and 0.02 ns on a slack): ``func`` setup at SS +74.1 ps, hold at FF +3.8 ps
in both modes, 6,879.4 um2 of cells (6,768.2 of logic and 111.2 of spares),
272,068 um of wire and 71.11 mW.

The hand-off views, with ``bolster_pfl_spares.csv``, come from this layout;
the spare table and the LEF are byte for byte those of r15, and the
chip-level trial joined all 276 notch pins in all three cases. The own steps
gave r15's figures: the scan flush over 8 chains, the clock tree, the bus
plan (33 long buses, 59 planned), the hold count, the floorplan check on the
placed and the final layout, the ``REGIONS`` wrap bench and the spares'
0.103 uW. CI
(``.ci/run``) on a clean clone of 5f6f028 passed in 806 s.

The pins are those of release 1.3: a fresh checkout of b695c5d, with ``make
synth final eco1-final`` and its ``make handoff`` on the change's final
layout, rebuilt release 1.3's GDS with the digest 7ee289c8b94e, and the 856
PIN blocks of this run's LEF (854 signal pins and the two supplies) equal
those of that LEF.

The margins against release 1.3 hold: ``func`` setup at SS +74.1 ps against
+56.6 ps, hold at FF +3.8 ps against +7.6 ps (``func``) and +7.5 ps
(``shift``), within the 15 ps that the release may give up.
