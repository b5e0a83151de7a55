r30: release 3.1
================

A clean clone of commit 0686cce, built with ``make signoff`` in 4,471 s.
Both configurations ended SIGNOFF OPEN with only the logic power goal open,
the record check comparing every main figure with run r29's rows of
``runs/signoff.csv``, and every own step passed:

::

  PASS  record       21 of 21 items passed, 0 s
  OPEN  goals        10 of 11 items passed, 0 s
  SIGNOFF OPEN bolster_pfl (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN bolster_pfl_1200 (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: all steps passed

The GDS is byte for byte run r29's (SHA-256 8dd112b23474...), so every
figure of the r29 record holds for this release: setup at SS +197.8 ps at
1.0 GHz and +30.8 ps at 1.2 GHz, hold at FF +9.8 ps in both modes,
72.235 and 86.299 mW with 26.963 and 32.364 mW of logic, 1,074 hold cells,
leakage 2.080 mW, drop 1.34% and 1.59%, mutants 90.0% and 100%, coverage
100% and 100%. The bus plan passed (35 long buses, 62 planned), and so did
the hold count, the power record at both grades, the final scan flush and
the hand-off checks with the LEF's 854 pins as frozen.

The lock check has no reference copy in a clone outside the project's own
checkout and reads N/A there; ``signoff lock`` in the checkout read LOCK
PASS with the two goal rows in ``tb/pending``.
