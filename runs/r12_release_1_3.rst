r12: release 1.3
================

A clean checkout of commit b695c5d in its own folder, ``make signoff
SIGNOFF_FLAGS=--release`` with an empty home, in 2,808 s. Both sign-off runs
ran with the release bars, under which nothing may stand open, and every own
step after them passed. Release 1.2's GDS matched its digest
(5e8dd27ec1e7), and the change's GDS is byte for byte that of run r11
(7ee289c8b94e), so the figures of the r11 record stand. Commit b695c5d differs
from r11's 3641477 by documents, ``runs/signoff.csv`` from r11, the tools
note, and the bad case of a patch that no longer applies, which moved the
patch loop into a make function.

::

  make release-1-2-gds
  build/final/bolster_pfl.gds: OK
  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --release
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff run -j 8 signoff/bolster_pfl_eco1.toml --out build/signoff/bolster_pfl_eco1 --release
  PASS  slack        36 of 36 items passed, 144 s
  PASS  frozen       7 of 7 items passed, 157 s
  PASS  equiv        6 of 6 items passed, 512 s
  PASS  ir           2 of 2 items passed, 603 s
  PASS  drc          3 of 3 items passed, 797 s
  PASS  mutants      2 of 2 items passed, 867 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  eco1-steps: all passed
  signoff: all steps passed

The lock check is not applicable in a checkout without the locked files
beside it; ``signoff lock`` in the working tree passes. The goals check of the
change holds its four frozen figures to their targets and the drop to 2%
besides the specification's goals, and each record check found every main
figure within 2% of the rows that r11 wrote.

The hand-off views come from the changed layout. The pin table of the
delivered LEF was checked against the frozen table and is unchanged, the
timing views were written one corner a session, and the chip-level trial
joined all 276 notch pins to the stand-in with no routing violation in each
of its three cases. The equivalence job proved the change's final netlist
equal to the patched RTL, and the ``REGIONS`` wrap bench passed on both
releases' RTL.
