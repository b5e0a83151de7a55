r25: power record of release 3.0
================================

``scripts/power_record.py`` (``make power-record``) read run r24's two
sign-off runs and its stage DEFs. Run r24 rebuilt release 3.0 at commit
2d0b550, with a GDS byte for byte run r23's, so these are release 3.0's
figures on the locked workload, as the sign-off's power step reads its
activity. The groups take each of the 355,229 instances once and add up to
``power_mw`` at both grades.

::

  sign-off power_mw                                    72.544 mW, the groups differ by -0.0000%
  PASS: 31 groups take each of the 355229 instances once and sum to within 1% of power_mw

Power by group (mW). The logic is everything but the 16 SRAMs.

=======================================  ========  ========
group                                    1.0 GHz   1.2 GHz
=======================================  ========  ========
``power_mw``                             72.544    86.669
``macro_power_mw`` (16 SRAMs)            45.273    53.936
logic (``power_mw - macro_power_mw``)    27.271    32.733
register clock pins (estimate)           7.533     9.044
registers less their clock pins          4.950     5.941
clock tree leaf buffers (585)            3.474     4.170
clock tree upper levels (53)             0.628     0.754
memory and port clock buffers (34)       0.419     0.503
clock gates (173)                        0.807     0.968
hold cells (4,326)                       0.361     0.433
other repair buffers (3,455)             2.447     2.938
``leakage_power_mw``                     2.088     2.088
=======================================  ========  ========

The register clock pins are each register's Liberty energy on its clock
pin times its clock transitions, taken out of the registers' internal
power. On the 379 registers whose other pins never toggle, the estimate
is 0.997 of their internal power. Clock pins, the tree and the gates
together draw 12.86 mW at 1.0 GHz, 47% of the logic.

Units (mW at 1.0 GHz, their clock pins included): pair array 8.771 (of it
the accumulator registers 0.384), column sums 2.373, dividers 2.357,
candidate assembly 1.838, region writers 1.381, feedthrough 0.775,
cluster stage 0.618, top-level cells with synthesis names 0.592, sequencer
0.300, control port 0.112, reset and synchronizers 0.019. The largest
registers by power are the column sums' neutral delay (760 flops,
1.343 mW), the pair units' squared distances (672, 1.305 mW) and their
eta and phi magnitudes (640, 1.779 mW).

Hold cells by the stage that inserted them:

=================================  ======  =========
stage                              cells   uW, 1 GHz
=================================  ======  =========
input pins                         377     77.8
placement-stage repair             1,196   83.3
global-route repair                1,224   104.1
routed hold stage, func pass       1,102   73.0
routed hold stage, shift pass      427     22.6
all                                4,326   360.8
=================================  ======  =========

Of the 3,949 hold cells other than the input pins' own, 3,122 drive only
scan inputs, 68 scan inputs and logic, and 739 data inputs (a trace of the
final netlist through the hold cells to their loads). Most of them served
scan hops between flops on different leaves of the tree.

Clock gates are open in 96.9% to 97.5% of cycles for every pipeline group
that carries the region's tracks and clusters (pair, accumulator and link
delay gates, the column sums' front and neutral gates, the dividers, the
assembly and the writers), in 74.5% for the feedthrough, in 12.4% for the
groups loaded once a region (the tiles' pT, front, hold and back
registers, the cluster entries, the resolution and the sequencer's queue)
and in 0.6% for the control port. Every SRAM is enabled in 96.6% of cycles
and written in 48.3%, so a gate on a memory's clock would save under 4% of
its power, and no memory is gated.

Leakage is 2.062 mW in the macros and 0.025 mW in the cells (LVT
0.021 mW, RVT 0.004 mW, SLVT none), so a threshold swap lowers leakage
by at most 1% of the figure. Spares draw 0.1 uW and taps nothing.
