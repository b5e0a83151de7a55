r08: release 1.1
================

A clean checkout of commit ceb0d09 in its own folder, ``make signoff
SIGNOFF_FLAGS=--release`` with an empty home, in 31 minutes 21 seconds. The sign-off
command ran with its release bars, under which nothing may stand open, and
every own step after it passed. The GDS is byte for byte that of run r07, so
the figures of the r07 record stand. Commit ceb0d09 differs from r07's
5d7cc1d by documents, ``runs/signoff.csv`` from r07, and two changes that
share code (one procedure hangs the macro and port clock buffers, one reader
takes the LEF sizes). An earlier start of this run on commit 05247c5 was
stopped after 10 minutes for those two changes.

::

  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --release
  PASS  slack        36 of 36 items passed, 151 s
  PASS  drc          3 of 3 items passed, 894 s
  PASS  mutants      2 of 2 items passed, 941 s
  PASS  ir           2 of 2 items passed, 946 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bolster_pfl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: all steps passed

The lock check is not applicable in a checkout without the locked files
beside it, and the record check found every main figure within 2% of
``runs/signoff.csv``, which run r07 wrote.

==========================================  =====================================
figure                                      r08 (as r07)
==========================================  =====================================
setup slack, worst (func, SS)               +44.4 ps
hold slack, worst (shift, FF / func, FF)    +5.9 ps / +7.5 ps
port registers from the mean, SS / FF       32.9 ps / 20.7 ps (window 50 ps)
static IR drop, VDD / VSS                   2.64% / 2.49%
power / macro power                         71.3 / 45.3 mW
die                                         206.01 x 128.79 um, 26,532 um2
cells synthesized / placed                  37,917 / 43,116
DRC, router violations                      0, 0
coverage, lines / branches                  100% / 100%
mutants caught, all / control               93.3% / 100%
region latency, interval, feedthrough       47, 8, 3 cycles
==========================================  =====================================

Own steps on the final layout: the worst-path record, the four-state reset
run, the scan flush of all 8 chains, the clock tree, the bus plan (33 long
buses and 56 planned ones held to their plan), the count of hold cells on the
inputs (419, at most 4 a bit), the Vt mix (0% SLVT), the floorplan check on
the placed and the final layout (751 port registers, none over its bound),
and the hand-off and chip-trial checks against their bad inputs all passed.
The chip-level trial routed all 276 notch pins to the stand-in with no
violation in each of its three ways.

Views that ``make handoff`` wrote (first 12 hex digits of each SHA-256):

=========================  ===========  ============
file                       bytes        SHA-256
=========================  ===========  ============
``bolster_pfl.gds``        73,832,912   518d97c45182
``bolster_pfl.lef``        1,661,886    ae87f608d694
``bolster_pfl.v``          9,388,326    2af502f4532d
``bolster_pfl_ss.lib``     2,072,794    10bf79d44e47
``bolster_pfl_ff.lib``     2,143,076    0d2f1dcd201c
``bolster_pfl_ss.spef``    41,031,153   554276700df0
``bolster_pfl_ff.spef``    41,031,244   c560ee5d2f72
``bolster_pfl_func.sdc``   379,485      82f7a6634b09
``bolster_pfl_shift.sdc``  378,862      b80f32b9070a
``bolster_pfl_pins.rst``   62,084       cd25f5b2b279
``bolster_pfl_pins.csv``   71,979       97b9b33150b3
=========================  ===========  ============

Release 1.0 stays buildable from its commit: ``make final`` of a fresh
checkout of 5bcf21e rebuilt the GDS of run r06 byte for byte. CI
(``.ci/run``) on a clean clone of ceb0d09 passed in 424 s. Every figure that
rests on the SRAMs' typical-only views is an estimate. What stays open is
listed in the README under Release 1.1.
