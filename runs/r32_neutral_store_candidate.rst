r32: the candidate with the indexed neutral storage (stopped)
=============================================================

A clean clone of commit 9c4f4a0 (the indexed neutral storage of trial r31
and the chain heads' 45 ps), built with ``make signoff SIGNOFF_FLAGS=--record``.
It stopped after 922 s in the hand-off, before any sign-off, because the
chip-level trial failed in all three of its cases:

::

  delivered  detailed_route    2 violations after the last iteration
  delivered  detailed_route    violations: Lef58EolKeepOut x2 on trk_data[18]
  delivered  result            FAIL: 2 routing violations, 0 notch pins not joined
  chip-trial: failed: delivered overlap fenced

The trial routes the notch nets from the regionizer's stand-in to the
block's abstract. Its route to ``trk_data[18]`` ends against an
end-of-line keep-out at the pin, which this layout's wiring near the pin
brought into the abstract; runs r29 and r30, with the shift register,
passed the same trial. The layout itself reached the GDS: the chain heads
took 11 buffers (6 with 35 ps), and the recovery swapped 8,436 cells.

A second build with a route to that pin that the trial accepts did not fit
before the release, so the storage and the margin were taken back
(commits 8f792c2 and 63f5dd6), and release 3.1 is run r30's layout.
