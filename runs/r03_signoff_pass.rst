r03: densified M7 straps, whole sign-off passes
===============================================

The RTL of commit d6bb849 (frozen) with the back end of 278a68c, whose grid
script carries the M7 straps at 5.4 um, rebuilt from the floorplan to the GDS
and the hand-off views, then the whole sign-off command with ``--record``. The
figures are in ``runs/signoff.csv`` (commit 1d3cb93).

::

  PASS  ir           drop/VDD 2.6561 % (at most 3), 18.6 mV at banks[1].lanes[0].cluster_assembly.memory
                     drop/VSS 2.4879 % (at most 3), 17.4 mV at banks[0].lanes[1].cluster_assembly.memory
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed (28 of 30, 20 of 20 in control)
  SIGNOFF PASS bolster_pfl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after the grid change (r02 and r03):

=====================================  ==============  ==============
figure                                 r02             r03
=====================================  ==============  ==============
M7 strap pitch                         21.6 um         5.4 um
static IR drop, VDD / VSS              3.63% / 3.96%   2.66% / 2.49%
setup slack, worst                     +40.9 ps        +43.4 ps
hold slack, worst (shift, FF)          +7.7 ps         +6.4 ps
hold slack, func at FF                 +13.6 ps        +13.7 ps
clock latency / skew / port skew       208 / 46 / 22   209 / 43 / 16 ps
cells placed (area)                    44,131 (6,884)  44,103 (6,874 um2)
wire length                            263,403 um      265,780 um
power / macro power                    71.6 / 45.3 mW  71.6 / 45.3 mW
DRC, router violations                 0, 0            0, 0
sign-off verdict                       FAIL            PASS
=====================================  ==============  ==============

The denser M7 straps took about 2,400 um more signal wire and no timing. The
drop still peaks at the cluster assembly memories on the south edge, with
0.34 points to spare on VDD.

The project's own checks on the same layout:

* clock tree: registers at 186 to 229 ps (SS) and 110 to 142 ps (FF), skew
  over registers 43 ps (SS) and 32 ps (FF), SRAMs 45 to 56 ps ahead of their
  feeders at SS and 29 to 39 ps at FF, port registers within 17 ps of the
  mean. PASS.
* bus plan: 22 long buses, all on M7 or below. PASS. The table is
  ``doc/bus_plan.rst``.
* floorplan check on the placed DEF: PASS, after the check learned to follow
  clock inverters that placement repair put on a chain hop.

Every figure rests on the SRAMs' typical-only views and is an estimate. The
LEF abstract of the hand-off still obstructs the notch (see the integration
notes).
