r22: synchronizers together and the routed hold pass in both modes
===================================================================

A working clone of commit 3e86e5d, which places each synchronizer's cells
at its first stage, built from synthesis with ``make place``, the
floorplan check, ``make own-checks-fail`` (with the new synchronizer case)
and ``make final``, then the grade's timing groups and the worst-path step.
The stages ended 0.4 um (request) and 0.3 um (reset) apart.

::

  synchronizer control_port.request_sync: stages 0.4 um apart
  synchronizer reset_tree.synchronizer: stages 0.3 um apart
  floorplan check passed
  PASS  slack        36 of 36 items passed, 234 s

Setup at SS was +62.7 ps and hold at FF +10.7 ps in ``func``, but +3.8 ps in
``shift``, on ``scan_in[4]`` into ``tiles[9].tile.link_delay[11]``, a flop
behind its tile's clock gate. The flow's scan hold step had added no buffer
there: the kit's clock gates pass no edge in the timer while their test
enable is held at 1, so its shift session saw no register behind a gate.
The scan hold step and a new shift pass of the routed hold stage now read
copies of the sequential views without that condition. Run again from this
run's routed database (the shift pass alone new, commit 9c03724), the shift
pass found the flow's hold at FF at +3.4 ps, inserted 427 buffers for the
ends under 10 ps and left +12.1 ps, and the sign-off read:

====================================  ==========  ==========
figure at 1.2 GHz                     r22         r22, shift
                                                  pass added
====================================  ==========  ==========
setup at SS                           +62.7 ps    +61.4 ps
hold at FF, ``func``                  +10.7 ps    +11.2 ps
hold at FF, ``shift``                 +3.8 ps     +11.2 ps
request synchronizer at SS            +660.2 ps   not run
====================================  ==========  ==========

The bus plan with the entries for the folded sources' buses passed on this
layout, and so did the hold count and the final floorplan check.
