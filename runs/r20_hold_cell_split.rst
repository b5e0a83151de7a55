r20: the 1.2 GHz layout with the clock gates off the port's hold cell
=====================================================================

A working clone of the r19 sources with the port hold cells driving only
the loads that need them (a load that keeps its hold margin without the cell
takes a port buffer of its own), the port registers' stop at 41 ps and the
routed hold pass aiming at 10 ps: commit 2d9663b, started from r19's placed
database. ``make final``, then the whole sign-off command with the grade's
configuration and the worst-path step. Its bench ran at the simulator's
1 ps precision, before the grade's design file gave it 100 fs.

::

  input hold cells: 2 bits give loads that need no cell a port buffer of their own
  PASS  slack        36 of 36 items passed, 303 s
  PASS  clocks       10 of 10 items passed, 1066 s
  PASS  power        3 of 3 items passed, 907 s
  PASS  ir           2 of 2 items passed, 1139 s
  PASS  drc          3 of 3 items passed, 1332 s
  ERROR coverage     1 of 2 items passed, 284 s
  OPEN  bench        14 of 15 items passed, 291 s
  OPEN  mutants      0 of 1 items passed, 644 s
  OPEN  gatesim      22 of 24 items passed, 1137 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL bolster_pfl_1200 (not signed off): 23 passed; failed: coverage, record; open: bench, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``clu_valid`` path to the cluster input clock gates went from -10.3 ps
to +59.9 ps, and the worst setup slack at SS was +59.7 ps, in the pair
units' squares. Coverage, bench, mutants and gate simulation failed on the
``control`` run alone: its reset trials predict edges from the time, and at
1 ps precision the bench's clock ran at 0.834 ns (12 errors, 7 to 9 edges off
by edge 6,478). The next commits ran the grade's bench at 100 fs. The record
check had no row of the grade yet.

========================================  ================  ================
figure at 1.2 GHz                         r19               r20
========================================  ================  ================
setup at SS, sign-off parasitics          -10.3 ps          +59.7 ps
``clu_valid`` to the clock gates          -10.3 ps          +59.9 ps
hold at FF, both modes                    +5.1 ps           +4.8 ps
port skew                                 not run           30.2 ps
power (``power_mw``)                      not run           86.5 mW
memories (``macro_power_mw``)             not run           53.9 mW
leakage                                   not run           2.09 mW
static drop, worst rail                   not run           1.59% (11.1 mV)
cell area                                 not run           7,316.9 um2
========================================  ================  ================

Hold at FF came out at +4.8 ps on ``ft_in[64]``, whose pin cell
(``HB3xp67``) had been chosen for 8 ps on the placement estimate: the
sign-off read the path 4.3 ps worse, and later repairs leave those nets
alone. The next run chose the pin cells for 12 ps (design review DR-43).
The routed hold pass, aiming at 10 ps, inserted 1,113 buffers for 15 ends
and reached +9.1 ps in the flow's own timer, since it cannot touch the
held port nets.
