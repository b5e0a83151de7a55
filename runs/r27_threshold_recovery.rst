r27: regular threshold on data paths after the routed hold stage
================================================================

Run r26's layout with the recovery stage of commit 809df55 added before
the finish stage, then ``--only power,slack`` at both grades.

Before any change we measured what a threshold swap could give on
release 3.0's layout, with the sign-off's typical libraries, parasitics
and activity in OpenROAD's power report: every LVT cell off the clock tree
swapped to RVT (77,754 with the fillers) took the total from 72.544 to
72.042 mW, the clock tree's cells alone to 72.340 mW, and one size down on
1,218 buffers, inverters and flops to 72.400 mW, all with timing left
aside. The swap, which keeps footprint, pins and wires, was the larger
part, so the stage swaps by slack and leaves the sizes.

::

  recover: 18079 cells of the low threshold on data paths
  recover: step  80 ps,  6289 cells swapped, worst setup 25.9 ps
  recover: step  40 ps,  2149 cells swapped, worst setup 25.1 ps
  recover: step  20 ps,   137 cells swapped, worst setup 25.0 ps
  recover: step  10 ps,    22 cells swapped, worst setup 25.0 ps
  recovery: 8597 cells to the regular threshold, 8393 returned for setup, 0 for slew or load; worst setup 25.0 ps, target 25.0 ps

===========================================  =========  =========
figure                                       r26        r27
===========================================  =========  =========
setup at SS at 0.833 ns, flow's timer        +56.1 ps   +25.0 ps
setup at SS at 0.833 ns (sign-off)           +61.6 ps   +30.8 ps
setup at SS at 1.0 ns (sign-off)             +228.6 ps  +197.8 ps
hold at FF, both modes (sign-off)            +9.8 ps    +9.8 ps
LVT cells on data paths                      18,079     9,482
``power_mw`` at 1.0 GHz                      72.435 mW  72.235 mW
``power_mw`` at 1.2 GHz                      86.538 mW  86.299 mW
logic power at 1.0 GHz                       27.163 mW  26.963 mW
logic power at 1.2 GHz                       32.603 mW  32.364 mW
``leakage_power_mw``                         2.088 mW   2.080 mW
===========================================  =========  =========

The swap gained 0.20 mW at 1.0 GHz and 0.24 mW at 1.2 GHz, 40% of what
the unconstrained swap had shown, and the sign-off read setup 5.8 ps better
than the flow's timer. With r26 the logic is 1.1% under release 3.0 at
1.0 GHz (26.96 against 27.27 mW) and 1.1% at 1.2 GHz (32.36 against
32.73 mW).
