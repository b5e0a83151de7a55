r18: release 2.1 signed off under the release bars
==================================================

A clean checkout of commit 1199e4e in its own folder, ``make signoff
SIGNOFF_FLAGS=--release`` with an empty home, in 4,309 s (CI ran beside it
for its first 13 minutes). The target rebuilt release 2.0, whose GDS matched
release 2.0's digest, and signed it off; then it built release 2.1 on that
database, wrote the hand-off views from the changed layout, proved the change
equal to the patched RTL, checked its frozen exceptions and signed it off with
every own step. Both sign-off runs passed under the release bars, and their
record checks found every figure within 2% of ``runs/signoff.csv``.

::

  echo "c4289f3bcb4d...  build/final/bolster_pfl.gds" | sha256sum --check --strict
  build/final/bolster_pfl.gds: OK
  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --release
  PASS  mutants      2 of 2 items passed, 1354 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  equivalence step (make rel21-equivalence): the changed netlist equivalent to the patched RTL, exit 0
  except_check: the 3 exceptions of signoff/bolster_pfl_rel21.toml are those that the change wrote
  signoff run -j 8 signoff/bolster_pfl_rel21.toml --out build/signoff/bolster_pfl_rel21 --release
  PASS  frozen       13 of 13 items passed, 252 s
  PASS  mutants      2 of 2 items passed, 1328 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl_rel21: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  RESET X PASS: control outputs known and low from edge 5 to 96
  SCAN FLUSH PASS: 8 chains, 1262 edges at 100 MHz
  PASS: 34 long buses and 60 planned ones, every one with the planned stations and repeaters and on its planned layers, M7 or below
  REGIONS WRAP PASS: 17 regions, 20 reads, counter deposited below bit 29 and below the wrap
  signoff: all steps passed

The lock check is not applicable in a checkout without the locked files
beside it; in the working tree ``signoff lock`` passes, with the main sources
at release 2.0.

The changed layout is the one of run r17: the same edit (68 pins, 19
spares, 55 nets routed again, 209 endpoints of the stage's list), the GDS
digest 442bebdbd184, and the same sign-off figures (``func`` setup at SS
+74.1 ps, ``shift`` +307.0 ps, hold at FF +3.4 ps; wire 272,786 um, power
71.11 mW, static drop 1.33%). The hand-off LEF's 856 pin blocks equal
release 2.0's (run r16), the spare table marks 19 spares as used by release
2.1, and the picture is r17's, byte for byte. Release 2.0's figures came out
as in r15 and r16 (``shift`` setup at SS +414.4 ps, hold +3.8 ps).
