r28: a clock tree of regular-threshold buffers (not taken)
==========================================================

Run r25 gave the tree and its gates 5.33 mW at 1.0 GHz. Swapping the
release 3.0 tree's own LVT buffers and gates to RVT in OpenROAD's power
report, with timing left aside, took the total from 72.544 to 72.340 mW.
This trial built the tree from RVT buffers (root BUFx24, leaves BUFx4 to
BUFx12f, memory and port branches), with the setup margin of the
placement-stage repairs cut from 45 to 25 ps to spend fewer buffers, on
the flow of run r27 from run r24's placement, then ``--only power,slack``
at both grades.

::

  == after the tree
  register clock arrival, late at slow 255.3 to 325.4 ps (skew 70.2), early at fast 114.5 to 157.8 ps (skew 43.3)
  port registers at slow: 751, mean arrival 266.5 ps, farthest -42.5 ps at cluster_writer.beat_data[81]$_DFF_P_/CLK

=========================================  =========  =========
figure                                     r27        r28
=========================================  =========  =========
register arrival spread at FF, final       35.2 ps    37.3 ps
register arrival spread at SS, final       56.9 ps    73.0 ps
farthest port register at SS               -28.4 ps   -42.5 ps
hold cells in all                          1,074      2,128
hold at FF (sign-off)                      +9.8 ps    +8.7 ps
setup at SS at 0.833 ns (sign-off)         +30.8 ps   +26.0 ps
tree leaf buffers at 1.0 GHz               3.479 mW   3.659 mW
clock gates at 1.0 GHz                     0.808 mW   0.946 mW
tree and gates at 1.0 GHz                  5.331 mW   5.376 mW
hold cells at 1.0 GHz                      0.141 mW   0.267 mW
other repair buffers at 1.0 GHz            2.319 mW   2.165 mW
``power_mw`` at 1.0 GHz                    72.235 mW  72.414 mW
``power_mw`` at 1.2 GHz                    86.299 mW  86.514 mW
=========================================  =========  =========

The RVT tree drew more, not less. Its slower edges raised the internal
power of the leaf buffers and of the gates they drive, which the swap on a
fixed tree had not shown, and its wider spread doubled the hold cells and
put a port register 42.5 ps from the mean arrival at SS, outside the
1.2 GHz clock window of 41 ps, which the clock stage did not catch because
it checks the window before routing. The 25 ps margin saved 0.15 mW of
repair buffers. The tree stays in LVT with the 45 ps margin, and the trial
is not taken.
