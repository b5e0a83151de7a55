r04: make signoff from a clean checkout
=======================================

A fresh clone of commit 1d3cb93, with an empty build folder and an empty HOME,
ran ``make signoff``: synthesis, every layout stage to the GDS, the hand-off
views, the whole sign-off command and the project's own checks on the final
layout. It took 18 minutes 16 seconds of wall time.

::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: insertion delay, skew, macro lead and port registers within their bounds at both corners
  PASS: 22 long buses, and every listed bus on M7 or below
  PASS: SLVT is 0.0% of the cells, at most 25%
  signoff: all steps passed

The four-state reset run, the scan flush on the final netlist, the floorplan
check and the hand-off checks against their bad inputs passed in the same
run. The GDS came out byte for byte equal to that of run r03, and the
figures equal r03's (setup +43.4 ps, hold +6.4 ps, IR 2.66%, 71.6 mW, die
26,532 um2), so the record check passed against ``runs/signoff.csv``.

The notch clipping of the abstract LEF landed after this commit, and was
checked by ``make handoff`` and ``make handoff-checks-fail`` on the r03 layout
only.
