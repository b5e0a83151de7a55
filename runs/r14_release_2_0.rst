r14: release 2.0
================

A clean checkout of commit 8e6570a in its own folder, ``make signoff
SIGNOFF_FLAGS=--release`` with an empty home, in 1,575 s. The sign-off run
ran with the release bars, under which nothing may stand open, and every own
step after it passed. The GDS is byte for byte that of run r13
(2c2ca785acdd), so the figures of the r13 record stand. Commit 8e6570a
differs from r13's 0ce7fda by documents, ``runs/signoff.csv`` from r13, the
picture, and two changes that leave the layout as it was: the spare
placement takes its point-in-L test from the floorplan check, and a comment
on the setup margin names its record.

::

  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --release
  PASS  equiv        6 of 6 items passed, 150 s
  PASS  slack        36 of 36 items passed, 160 s
  PASS  ir           2 of 2 items passed, 530 s
  PASS  gatesim      24 of 24 items passed, 762 s
  PASS  drc          3 of 3 items passed, 780 s
  PASS  mutants      2 of 2 items passed, 844 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: all steps passed

The lock check is not applicable in a checkout without the locked files
beside it; ``signoff lock`` in the working tree passes, and ``signoff
validate`` reads the configuration. The record check found every main figure
within 2% of the rows that r13 wrote: ``func`` setup at SS +85.5 ps, hold at
FF +8.5 ps in both modes, 6,897.8 um2 of cells (6,786.6 of logic and 111.2 of
spares), 272,989 um of wire and 71.50 mW.

The hand-off views, with ``bolster_pfl_spares.csv``, come from this layout,
and the chip-level trial joined all 276 notch pins in all three cases. CI
(``.ci/run``) on a clean clone of 8e6570a passed in 473 s.

The margins against release 1.3 hold: ``func`` setup at SS +85.5 ps against
+56.6 ps, hold at FF +8.5 ps against +7.6 ps (``func``) and +7.5 ps
(``shift``).

Later: the floorplan check that release 2.0 then gained fails on this
layout, since three clock buffers stand inside spare islands (design review,
DR-36). Runs r15 and r16 lay release 2.0 out again and sign it off; this
layout is superseded.
