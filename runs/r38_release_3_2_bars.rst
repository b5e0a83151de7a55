r38: release 3.2 at the release bars
====================================

A clean clone of commit 006ed07 built with
``make signoff SIGNOFF_FLAGS=--release`` in 2,139 s. The files that the
build reads are those of fc54437, release 3.2's build commit, but the bus
plan's entries, which only its own check reads. Both grades were SIGNOFF
FAIL on the logic power goals alone, since nothing may be open at the
release bars; the record check compared both configurations' 21 rows with
those of run r37 and passed:

::

  SIGNOFF FAIL bolster_pfl (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL bolster_pfl_1200 (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: failed: whole-signoff whole-signoff-1200

``lock`` is not applicable in a clone without the locked limits beside it;
``signoff lock`` is run in the working tree. Every own step passed, the bus
plan with the entries updated after fc54437:

::

  PASS: 34 long buses and 63 planned ones, every one with the planned stations and repeaters and on its planned layers, M7 or below

The chip-level trial passed its three cases and the pin check its 854 pins.
The GDS has the digest e79d5d87246a (r37 recorded none).

Goals at the release bars:

::

  fail logic_power_mw: 25.626 (at most 24.5)     [1.0 GHz]
  fail logic_power_mw: 30.759 (at most 29.5)     [1.2 GHz]

Mutant check at the release bars (1.0 GHz; the 1.2 GHz run gave the same),
which counts the design's own bench alone:

::

  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)
  all: set aside by rule, without proof, and redrawn: 4, 11
  survivors: 8 (ctl_rdata[29] stuck at 0), 12 (bit 6 of a track link
  macro's address stuck at 1), 17 (the reset term of the minimum pT copy)

Beside it the mutant check alone was run without ``--release`` on the same
commit (``signoff run ... --only mutants``, 4 jobs). It counts the clock
gating bench too, catches mutants 4 and 5 (the link busy count's term of a
tile's link delay enable and the assembly pipeline gate's first term, both
stuck at 1) with that bench alone, and notes the own bench's share of its
draw:

::

  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  note: all: 83.3% by the design's own bench alone, which is what binds at a release
  note: control: 95.0% by the design's own bench alone, which is what binds at a release

At the release bars mutant 4 is set aside by rule and mutant 5 proved
equivalent, and two mutants drawn in their place are caught by the own
bench, so the figure that binds at a release is 90.0%, not the note's
83.3%.

==============================================  ===========  ===========
figure                                          1.0 GHz      1.2 GHz
==============================================  ===========  ===========
setup at SS, ``func``                           +194.0 ps    +27.0 ps
hold at FF, both modes                          +8.5 ps      +8.5 ps
logic power                                     25.63 mW     30.76 mW
power in all                                    70.90 mW     84.70 mW
hold cells                                      645          645
mutants, control (own bench alone)              90%, 100%    90%, 100%
==============================================  ===========  ===========
