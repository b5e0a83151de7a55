r26: scan chains by clock leaf and hold repaired once on routed wires
=====================================================================

A working clone of the flow of commit 93ac9f7, laid out from run r24's
placement (the change starts at the clock tree stage) to the GDS, and then
the sign-off's ``power`` and ``slack`` checks at both grades
(``--only power,slack``).

Run r25 had traced 3,190 of release 3.0's 3,949 repair hold cells to scan
inputs. The placement stitched the chains along rows, so that neighbours in
a chain often hang on different leaves, whose arrivals at FF spread over
33 ps, while a hop within one leaf has the flop's clock-to-output and the
scan input's negative hold time in hand. After the tree the chains are now
stitched again leaf by leaf:

::

  scan: 8 chains of 9008 flops stitched again over 586 clock leaves, 585 hops between leaves, 13 buffers removed

The chains keep 1,126 flops each and grow from 17,935 um to 19,494 um of
hops in all. The other change is where hold is repaired. On global routes
the fast corner had read +0.4 ps where the routed wires read +9.6 ps on
the same netlist (run r24's route stage), so the global-route repair and
the 12 ps margins of the earlier repairs bought cells that the routed
layout did not need. Hold is now repaired on estimated wires only where it
fails, and the routed hold stage aims at 7 ps.

===========================================  =========  =========
figure                                       r24        r26
===========================================  =========  =========
hold cells, input pins                       377        377
hold cells, placement-stage repair           1,196      54
hold cells, global-route repair              1,224      0
hold cells, routed stage, func pass           1,102      643
hold cells, routed stage, shift pass          427        0
hold cells in all                            4,326      1,074
of them on scan inputs alone                 3,122      226
hold at FF, both modes (sign-off)            +11.2 ps   +9.8 ps
setup at SS at 0.833 ns (sign-off)           +61.4 ps   +61.6 ps
``power_mw`` at 1.0 GHz                      72.544 mW  72.435 mW
``power_mw`` at 1.2 GHz                      86.669 mW  86.538 mW
logic power at 1.0 GHz                       27.271 mW  27.163 mW
===========================================  =========  =========

The hold cells draw 0.141 mW against 0.361 mW, but the registers drew
0.09 mW more (12.576 against 12.483 mW), most of it from the longer scan
hops that the flops' outputs now drive, so the logic came down by 0.11 mW
(0.4%) at 1.0 GHz and 0.13 mW at 1.2 GHz. The routed hold stage's func
pass found +3.5 ps, inserted 643 cells and left +9.9 ps in the flow's
timer, and its shift pass found nothing under 7 ps. The sign-off read
+9.8 ps at FF in both modes.
