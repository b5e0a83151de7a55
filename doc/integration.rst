Integration notes
=================

BOLSTER-PFL is delivered as a hard block for the correlator chip, which
places six copies. This note gives what the chip team needs to place, clock,
power and time it. The ports and their behaviour are in the interface note.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
layout.

=============================  ===================================================
file                           content
=============================  ===================================================
``bolster_pfl.gds``            the final layout, cells kept as instances
``bolster_pfl.lef``            abstract with pins on M4 and M5, supply straps on M9
``bolster_pfl.v``              the final netlist, with scan chains
``bolster_pfl_ss.lib``         timing model at SS, 0.63 V, 100 C
``bolster_pfl_ff.lib``         timing model at FF
``bolster_pfl_ss.spef``        parasitics at the slow corner
``bolster_pfl_ff.spef``        parasitics at the fast corner
``bolster_pfl_func.sdc``       constraints of mode ``func``
``bolster_pfl_shift.sdc``      constraints of mode ``shift``
``bolster_pfl_pins.rst``       pin order along each edge, also as CSV
=============================  ===================================================

Each timing model is written in a session with only its own corner loaded,
from a copy of the constraints without ``set_driving_cell``, so the fast view
carries fast delays and no port driver is counted twice. The model writer
leaves out exceptions with ``-to`` or ``-through``. The chip's constraints must
therefore bound ``ctl_ack``, ``ctl_rdata`` and ``scan_out`` themselves, as the
block's own SDC does. ``scan_en``, ``test_mode``, ``scan_in`` and
``ctl_wdata[31:21]`` have no arcs.

Outline and pins
----------------

The die is an L: a 206.01 x 128.79 um bounding box with a notch at the
northeast corner from (123.66, 70.74) um. The neighbouring regionizer sits in
the notch, and its track and feedthrough outputs meet the pins on the notch
floor and the notch wall. The pin order along each edge is generated from the
final DEF by ``scripts/pin_order.py``.

The macro in the delivered LEF keeps the bounding box as its size, since LEF
describes a macro by a rectangle, but its obstructions are clipped to the L
and leave the notch free on every layer. The L itself is given as two
rectangles on the layer ``OVERLAP``, so a chip placer that honours overlap
obstructions can put the regionizer in the notch and route to the pins on the
notch floor and wall. The chip's technology LEF must define a layer of type
``OVERLAP`` for this. The ASAP7 technology LEF has none. OpenROAD then reads
the macro with a warning about the undefined layer and drops the outline, and
the placer sees only the rectangle, so the chip must add the layer to its
technology LEF or place the block from its DEF.

Clock and reset
---------------

The clock pin sits on the notch wall at the inner corner. Inside the block
the registers see the clock about 210 ps after the pin at the slow corner and
about 125 ps at the fast corner, and the SRAMs about 50 ps earlier than the
registers that drive them. The chip's tree should balance to the block's pin
with these insertion delays, which the timing models carry.

``rst_n`` is asynchronous and is synchronized inside. The block enters and
leaves reset four edges after ``rst_n`` is sampled, as the interface note
gives.

Port timing
-----------

The block's constraints assume these budgets at the pins, counted from the
mean clock arrival at the port registers.

=====================  ===========================  ==========================
ports                  neighbour                    delay outside the block
=====================  ===========================  ==========================
``trk_*``, ``ft_in``   regionizer, abutting         400 ps before the edge
``clu_*``              cluster source               500 ps before the edge
``cand_*``             downstream                   450 ps after the edge
``ft_out``             next slice                   500 ps after the edge
``ctl_*``, ``rst_n``   slow-control hub, own clock  one period bound, no hold
=====================  ===========================  ==========================

Power
-----

``VDD`` and ``VSS`` reach the block on its M9 straps. The block's static IR
limit is 3% on each rail. The chip's own grid drop adds to the block's, so
the chip's budget for the block is what remains of its total after the
block's own figure in the run records.

Scan
----

The block has 8 scan chains of about 1,122 flops each, from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high at 100 MHz. The ASAP7 scan
flops have only an inverted output, so a chain inverts when its number of
flops is odd. ``test_mode`` is not used inside the block.
