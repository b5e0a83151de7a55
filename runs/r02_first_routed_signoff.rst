r02: first routed pass and whole sign-off
=========================================

The RTL of commit d6bb849 taken through the clock tree, routing, the ECO
stage and the GDS merge, with the back-end stages as committed in 278a68c
except that the M7 straps still stood at a 21.6 um pitch. The whole sign-off
command then ran on the final DEF and GDS.

Result
------

The verdict was SIGNOFF FAIL on two checks. Every other check passed: lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.

::

  FAIL  ir      drop/VDD 3.6303 % (at most 3), 25.4 mV at banks[1].lanes[0].cluster_assembly.memory (69.73, 18.816)
                drop/VSS 3.9643 % (at most 3), 27.8 mV at banks[0].lanes[1].cluster_assembly.memory (75.81, 7.584)
  ERROR record  runs/signoff.csv has no row for bolster_pfl: run once with --record, and commit it

=====================================  =============================
figure                                 value
=====================================  =============================
setup slack, worst over modes/corners  +40.9 ps (func, SS)
hold slack, worst                      +7.7 ps (shift, FF)
hold slack, func at FF                 +13.6 ps
clock latency / skew / port skew       208 / 46 / 22 ps
clock slew at the registers            32 ps (limit 60)
cells placed                           44,131 (6,884 um2)
synthesized cells                      37,917
wire length                            263,403 um, 356,509 vias
router and DRC violations              0 and 0
power at the workload                  71.6 mW, of which macros 45.3 mW
static IR drop                         3.96% (VSS), 3.63% (VDD)
coverage                               100% of lines and branches
mutants                                28 of 30, 20 of 20 in control
=====================================  =============================

Diagnosis
---------

An earlier whole run on the layout before this one had also failed gatesim,
rtl, structure and hold in mode ``shift``:

* gatesim: the bench took the power-up reset as absent when a random start
  put the first clock edge at time 0, and expected feedthrough beats sampled
  before reset had acted. The bench was mended (commits 8cce593, d6bb849).
* rtl: the check paired the divider's stage flags with the wrong stages of
  the RTL's unpacked arrays. The arrays were made packed (e70f353).
* structure: ``ctl_wdata[31:21]`` and ``test_mode`` are read by nothing; both
  are listed under ``[[allow]]`` with their reasons.
* shift hold: the functional SDC cuts ``scan_in``, so nothing repaired the
  chain heads. A shift-mode hold pass was added to the clock tree stage.

The IR drop peaks at the cluster assembly memories on the south edge. The M7
straps stood at 21.6 um, so the current from M8 reached the M5 and M6 mesh
through few M6 to M7 via arrays, each carrying about 3.6 mA. Denser M5 straps
over the memories did not help (3.26% to 3.85% in trials). M7 straps at the
5.4 um pitch of M5 and M6 gave 2.66% on VDD and 2.49% on VSS in a trial, with
grid, routing, drc, lvs and slack still passing, so that pitch went into the
grid script.

The record check needs a row in ``runs/signoff.csv`` from a run with
``--record``, which the next whole run writes.
