Integration notes
=================

BOLSTER-PFL is delivered as a hard block for the correlator chip, which
places six copies. This note gives what the chip team needs to place, clock,
power and time it, and the contracts that each neighbour must keep. The ports
and their behaviour are in the interface note, and the figures here come from
run r05 unless another run is named.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
layout, and ``make signoff`` writes them on its way.

==============================  ===================================================
file                            content
==============================  ===================================================
``bolster_pfl.gds``             the final layout, cells kept as instances
``bolster_pfl.lef``             abstract with pins on M4 and M5, supply straps on M9
``bolster_pfl.v``               the final netlist, with scan chains
``bolster_pfl_ss.lib``          timing model at SS, 0.63 V, 100 C
``bolster_pfl_ff.lib``          timing model at FF
``bolster_pfl_ss.spef``         parasitics at the slow corner
``bolster_pfl_ff.spef``         parasitics at the fast corner
``bolster_pfl_func.sdc``        constraints of mode ``func`` at 1.0 GHz
``bolster_pfl_shift.sdc``       constraints of mode ``shift`` for the 1.0 GHz grade
``bolster_pfl_func_1200.sdc``   constraints of mode ``func`` at 1.2 GHz
``bolster_pfl_shift_1200.sdc``  constraints of mode ``shift`` for the 1.2 GHz grade
``bolster_pfl_pins.rst``        pin order along each edge with the neighbour of each pin, also as CSV
``bolster_pfl_spares.csv``      every spare cell: kind, cell, island, place, orientation, tie cells and tie-high loads
``chip_trial/``                 the chip-level placement and routing trial of the abstract
==============================  ===================================================

Each timing model is written in a session with only its own corner loaded,
from a copy of the constraints without ``set_driving_cell``, so the fast view
carries fast delays and no port driver is counted twice.

Registers and version
---------------------

Releases 1.3 and 2.0 read ``ID`` = 0x50460202 (version 2); release 2.0 has
release 1.3's RTL. Release 1.3 added ``LINK_PT_MIN`` at
word address 0x0006, RW, reset 0: tracks with a pT below it take no part in
linking and still give their charged candidates. At its reset value the block
behaves as release 1.2 (version 1) for every input, apart from ``ID``, so a
hub that never writes it needs no change. A region takes the value written at
``F + 10`` or earlier, ``RADIUS2`` at ``F + 19`` and ``RESOLUTION`` at
``F + 25`` (interface note, Timing at the ports), so a region can take one
of two settings written close together and not the other.

Releases 2.1 and 3.0 read ``ID`` = 0x50460302 (version 3). Release 2.1 added
``CONTROL`` at word address 0x0007 with ``NEUTRAL_EN`` in bit 0, reset 1:
while it is 0 every neutral candidate of a region is dropped. A region takes
the value held at ``F + 25``, as for ``RESOLUTION``. At its reset value the
block behaves as release 2.0 for every input, apart from ``ID``. Release 3.0
has release 2.1's register map. The full map is in the interface note,
section Registers.

Speed grades
------------

From release 3.0 one layout is judged at two grades: the
specification's 1.0 GHz and a 1.2 GHz grade. The function, the pins and the
abstract are the same at both, so the grade is chosen by the chip's clock
and the constraints that go with it.

=====================  =====================  =====================
                       1.0 GHz                1.2 GHz
=====================  =====================  =====================
period                 1,000 ps               833 ps
constraints            ``*_func.sdc``         ``*_func_1200.sdc``
region latency         47 cycles, 47.0 ns     47 cycles, 39.2 ns
region interval        8 cycles               8 cycles
feedthrough            3 cycles               3 cycles
crossing of 25 ns      25 cycles              30 cycles
power at the workload  71.0 mW                84.9 mW
worst static drop      1.34%                  1.59%
=====================  =====================  =====================

The block's power at the workload, by group (release 3.2, run r35, with
release 3.1's run r29 beside it; the units include their registers' clock
pins, and the SRAM figures rest on their typical-only views):

================================  ========  ========  ========  ========
group                             1.0 GHz   1.2 GHz   3.1,      3.1,
                                                      1.0 GHz   1.2 GHz
================================  ========  ========  ========  ========
pair array                        8.85 mW   10.62 mW  8.74 mW   10.49 mW
column sums                       1.22 mW   1.47 mW   2.39 mW   2.86 mW
dividers                          2.45 mW   2.94 mW   2.41 mW   2.89 mW
candidate assembly                1.91 mW   2.29 mW   1.83 mW   2.20 mW
region writers                    1.39 mW   1.67 mW   1.39 mW   1.66 mW
feedthrough                       0.77 mW   0.92 mW   0.77 mW   0.93 mW
cluster stage                     0.63 mW   0.76 mW   0.63 mW   0.75 mW
sequencer                         0.30 mW   0.36 mW   0.30 mW   0.36 mW
control port, reset               0.13 mW   0.15 mW   0.13 mW   0.16 mW
top-level logic                   0.59 mW   0.71 mW   0.59 mW   0.71 mW
clock tree and gates              5.04 mW   6.05 mW   5.33 mW   6.40 mW
repair buffers                    2.38 mW   2.86 mW   2.32 mW   2.78 mW
hold cells                        0.10 mW   0.12 mW   0.14 mW   0.17 mW
logic                             25.76 mW  30.92 mW  26.96 mW  32.36 mW
SRAMs (16)                        45.28 mW  53.94 mW  45.27 mW  53.94 mW
all                               71.04 mW  84.86 mW  72.24 mW  86.30 mW
================================  ========  ========  ========  ========

Of the logic, the register clock pins draw an estimated 6.9 mW at 1.0 GHz
(8.3 mW at 1.2 GHz). Leakage is 2.08 mW at the typical corner, 2.06 mW of
it in the SRAMs.

A chip that runs the block at 1.2 GHz must change the following:

* Clock the block at 833 ps and time it with the ``_1200`` constraints.
  The neighbours' budgets stay in ps (contract C3), so each neighbour must
  meet the same delays in a shorter cycle, and the port registers' window
  around the mean clock arrival narrows from 50 ps to 41 ps (5% of the
  period), which the block keeps.
* The control port's bounds are one functional period, 833 ps, on
  ``ctl_*`` and ``rst_n``. The hub's protocol is unchanged: an access is
  still performed at ``s + 2`` (interface note, Timing at the ports).
* A 25 ns crossing lasts 30 cycles, 3.75 slots of 8 cycles. Five slices
  offer the 18.75 slots a crossing that six offer at 1.0 GHz, and they
  carry that many regions only if the regionizer fills every slot, with
  slots running on across the crossings' edges (design review DR-44). With
  whole regions kept inside a crossing a slice takes 2.25 regions a
  crossing at 1.0 GHz and 3 at 1.2 GHz.
* The supply current rises with the clock (contract C7).
* Scan shift stays at 100 MHz.

The request and reset synchronizers' second stages keep +662.2 ps and
+640.1 ps of setup slack at SS at 1.2 GHz (+829.2 ps and +807.1 ps at
1.0 GHz, r35), the time that the first stage has to resolve. The kit gives
no resolution constant for its flops. With a window of 20 ps and a request
that toggles at 10 MHz, a constant of 15 ps gives an MTBF of about 10^6
years a slice at 1.2 GHz and 10^11 at 1.0 GHz, and a constant of 20 ps about
30 years and 10^5 years (design review DR-46). A chip that needs a bound must have the flops characterized.

Contracts
---------

Each neighbour must keep the contracts below. They are numbered so that the
chip's own notes can refer to them.

C1. Slot grid and framing
  A region is a frame of 8 beats at consecutive edges on both the track and
  the cluster stream, with equal tags. Frames start on a grid of 8-cycle
  slots. After any reset the grid is set by the first edge, at edge ``k + 4``
  of contract C5 or later, at which both streams start a frame with equal
  tags, and that pair sets the grid even when its slot has an alignment
  error, and is accepted whatever its tag when the slot is good. Slots
  with no valid beat on either stream are empty and free. At three regions a
  25-cycle crossing a neighbour sends each region in the next free slot, so
  the slots run on across the crossings' edges and one slot in 25 is empty.
  Tags rise by one from each accepted region to the next. A frame off the
  grid, a lone or short frame, a tag mismatch or a tag out of sequence is an
  alignment error: that slot emits nothing, counts once in ``ALIGN_ERRORS``
  and sets ``STATUS.ALIGN_ERROR``, and the next good pair is accepted
  whatever its tag. One bad frame therefore costs only the slots that it
  touches, one or two, and the grid stays where the reset set it. A
  neighbour that needs a new grid must reset the block.

C2. Feedthrough
  A beat of ``ft_in`` with bit 136 high, sampled at edge ``n``, changes
  ``ft_out`` at edge ``n + 2``, so the next slice samples it at edge
  ``n + 3``: exactly 3 cycles port to port, unread and unchanged. While
  ``ft_out[136]`` is low, ``ft_out[135:0]`` holds the last valid beat. A beat
  sampled while the block is in reset is dropped, and so is a beat sampled
  at ``j + 2`` or ``j + 3`` (contract C5). ``ft_out[136]`` is low
  in reset.

C3. Port budgets
  The budgets below count from the mean clock arrival at the block's
  registers, which the block's constraints name as the reference pin of
  every port delay. The minimum input delay is 0 ps at every input: the block
  closes hold against a neighbour whose output changes at the very clock
  edge. Every register on an input or output bit stands at its pin (within
  20 um, or the bound of ``flow/port_bounds.csv`` where a macro slot covers
  the edge). The port registers stand from 37.7 ps ahead of that mean to
  14.3 ps after it at SS, and from 22.2 ps ahead to 16.6 ps after at FF
  (r35, clock tree check; the sign-off's port skew is 37.6 ps at 1.0 GHz and
  at 1.2 GHz), inside the sign-off's window of 5% of the
  period (50 ps, 41 ps at 1.2 GHz); the input registers capture ahead of the
  mean. Each input bit closes hold with one delay cell at its pin, but 12
  cluster bits with two (r35, hold count); the inputs carry 388 hold cells
  in all, against 1,160 in release 1.0. From release 3.0 the cluster
  input clock gates' enables take a port buffer of their own beside
  ``clu_valid``'s delay cell. A
  chip that balances its tree to the block's clock pin
  meets the budgets as written. A neighbour's real minimum clock-to-output
  (about 20 ps at FF for a register) would remove most of the input cells,
  and both teams must agree it before the block's constraints change.

  =====================  ===========================  ==========================
  ports                  neighbour                    delay outside the block
  =====================  ===========================  ==========================
  ``trk_*``, ``ft_in``   regionizer, abutting         400 ps before the edge
  ``clu_*``              cluster source               500 ps before the edge
  ``cand_*``             downstream                   450 ps after the edge
  ``ft_out``             next slice                   500 ps after the edge
  ``ctl_*``, ``rst_n``   slow-control hub, own clock  one period bound, no hold
  =====================  ===========================  ==========================

C4. Clock insertion delay
  The clock pin sits on the notch wall at the inner corner. From the pin the
  registers see the clock at 199 to 257 ps (mean 238 ps) at the slow corner
  and at 118 to 164 ps (mean 143 ps) at the fast corner, midway between the
  early and late arrivals, and the SRAMs 44 to 64 ps (SS) and 23 to 41 ps
  (FF) before the registers that feed them (r35, clock tree check). The
  input registers are clocked ahead of the mean by branches of their own
  (contract C3). The chip's tree balances to the block's pin with these
  delays, which the timing models carry.

C5. Reset
  ``rst_n`` is asynchronous, active low, synchronized inside, and must be low
  at 4 edges or more. With ``j`` the first edge at which it is sampled low
  and ``k`` the first at which it is sampled high again, the block enters
  reset at edge ``j + 4`` and takes its first input beats at edge ``k + 4``.
  No port accepts a transfer while the block is in reset. A control request
  during reset waits and is performed at edge ``max(s + 2, k + 4)``. From
  power-up until the first reset has acted (edge ``j + 4``) every output,
  ``ctl_ack`` included, is undefined, and the hub raises no request before
  that edge.

C6. Scan
  8 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en``
  high at 100 MHz. The ASAP7 scan flops have only an inverted output, so a
  chain with an odd number of flops inverts. The test controller must
  expect these lengths and polarities (r35, scan flush on the final netlist
  of release 3.2; the spare flops are on no chain). From release 3.1 the
  chains are stitched again leaf by leaf after the clock tree, so their
  order differs from release 3.0's (``build/cts/scan_chains.txt``). From
  release 3.2 the 9,018 flops include the neutral storage's 10 write index
  bits: chains 3 and 7 have 1,128 flops and a true output, the other six
  1,127 flops and an inverted output (release 3.1: 1,126 flops and a true
  output on every chain).

  ``test_mode`` is not read inside the block. In functional mode ``scan_en``
  and ``test_mode`` are 0.

C7. IR share
  ``VDD`` and ``VSS`` reach the block on its M9 straps, which are its supply
  pins: 1.6 um wide, one pair every 21.6 um, VDD at x = 7.56 + 21.6 k um and
  VSS at x = 4.36 + 21.6 k um (k = 0 to 9), each running from the bottom of
  the core to y = 126.64 um west of the notch wall (x = 123.66 um) and to
  69.74 um east of it, as the abstract's pin shapes give them. The chip
  connects to every strap. At the workload the block draws 71.0 mW at
  1.0 GHz, about 101 mA on each rail, of which 16 memories draw 45.3 mW,
  and 84.9 mW at 1.2 GHz, about 121 mA, with 53.9 mW in the memories (r35).
  Fed over all its M9 straps, the block's own static drop is 1.34% (9.4 mV)
  on the worst rail at 1.0 GHz and 1.59% (11.1 mV) at 1.2 GHz (r35), within
  its own bar of 2% (a goal of the sign-off configuration), so the chip's
  grid may drop up to 1.0% of the supply to the block's straps within the
  specification's 3%.
  The figures rest on the SRAMs' typical-only views and are estimates; the
  design plan, section Power grid, gives the path of the drop.

C8. What the abstract leaves out
  The LEF macro keeps the bounding rectangle as its size, since LEF gives a
  macro as a rectangle. Its obstructions are clipped to the L and leave the
  notch free on every layer, and the L is given as two rectangles on the
  layer ``OVERLAP``, which the ASAP7 technology LEF does not define. No
  placer command honours the L, so the chip places the regionizer with
  overlap allowed and checks the clearance itself (section Chip-level
  trial). The timing models leave out exceptions with ``-to`` or
  ``-through``, so the chip's constraints must bound ``ctl_ack``,
  ``ctl_rdata`` and ``scan_out`` themselves, as the block's own constraints
  do. ``scan_en``, ``test_mode``, ``scan_in`` and ``ctl_wdata[31:21]`` have
  no arcs. The abstract carries no antenna figures.

  Each pin is reached on its own layer from outside the outline. From
  release 3.2 the block keeps, on that layer, the pin's track free for
  0.096 um beyond the pin's inner end and the tracks beside the pin free
  from the edge to the same depth, and joins each pin by a via from the
  layer above or below (design plan, section Pin access). The abstract's
  obstructions are cut back to that zone at every pin, so each pin shows
  0.072 um free on either side and 0.096 um beyond its inner end on its
  layer, the same on every layout. Up to release 3.1 the block's own wire
  that continued a pin on its layer was left out of the obstructions instead,
  which on one layout left a wire end 39 nm from ``trk_data[18]`` (run r33).

C9. Spare cells
  From release 2.0 the base layers hold 809 spare cells and 137
  tie cells in 37 islands (design plan, section Spare cells; run
  r15), so that a fix in the block can be made in metal and vias alone.
  ``bolster_pfl_spares.csv`` lists every spare with its kind, cell, island,
  place, orientation, the tie cell on its inputs and the island's nearest
  tie cells; every name starts with ``spare_``, and the final netlist and
  the GDS hold them as ordinary instances. Every spare input is tied low by
  a ``TIELOx1`` of its island (tie nets ``spare_ISLAND_lo_N``) but one, input
  B of the island's first NAND2, which the island's ``TIEHIx1`` drives (net
  ``spare_ISLAND_hi_N``). Every output is open, and the clocks of the spare
  flops and clock gates are tied low too, so the spares take no clock power
  and stand outside the clock tree and the scan chains. A chip-level change that uses spares takes each one
  off its tie net, joins its inputs and output to the logic in metal, and
  leaves the rest of the base layers as they are:

  * a spare flop's clock joins the nearest leaf net of the clock gate whose
    registers it joins (``clknet_*``), and the flop joins a scan chain
    (``SI`` from the chain, ``QN`` to the next ``SI``, ``SE`` from the
    nearest ``scan_en`` buffer); the ASAP7 scan flop gives only ``QN``, so a
    spare inverter restores the polarity where it matters;
  * a spare clock gate takes its clock from the net that feeds the gate that
    it splits and ``scan_en`` on its test pin;
  * a 2:1 select comes from an ``AO22x1`` with a spare inverter on the
    select, and a hold fix from the ``HB4xp67``; the island's ``TIEHIx1``
    gives a constant 1 on its ``spare_ISLAND_hi_N`` net;
  * the change lists the spares it uses under ``used`` in
    ``flow/spares.toml``, so the block's floorplan check holds them to the
    rules of logic and reports the spares still free.

  Every logic cell lies within 24.0 um (Manhattan) of an island that
  holds every kind, against a bound of 30 um (run r15).

  The tie-high's load keeps it in the netlist, so a block comparison that
  freezes the netlist's cells does not count it as added when a change
  joins a pin to its net. The spare table gives the load on the rows of
  the tie-high and of the NAND2 that it drives, in the columns
  ``tie_high_input`` (``spare_ISLAND_nand2_0/B``) and ``tie_high_net``. A
  NAND2 with its B on the tie-high is an inverter of A. A change should
  leave that B in place and take another NAND2 where it needs two inputs,
  since a tie-high left with no load drops out of the netlist and fails the
  block's floorplan check.

  Release 2.1 is the first revision made this way, on the release 2.0
  base layers (design plan, section Release 2.1 on spares). It uses 19
  spares, whose ``use`` column in ``bolster_pfl_spares.csv`` reads
  ``release 2.1``: three flops (``CONTROL`` and its two per-region copies),
  and NAND2, NOR2, AOI21, OAI21, AO22 and inverter spares in islands
  ``ctl_w``, ``ctl_e``, ``sum_w`` and ``acc_n``. The cells, their places,
  the fill, the pins and the clock tree's cells are those of release 2.0,
  so the revision changes the masks of M1 to M7 and V1 to V6 only, and
  M8, M9 and the vias above M7 are unchanged (run r17). A chip that takes release 2.1
  takes the new GDS, netlist, parasitics and timing views together, since
  the read data of ``ctl_rdata[0]`` and ``[8]`` and the neutral test pass
  through spares. The pin table is that of release 2.0. The tie-high
  spares of release 2.0 have no load, so a netlist comparison counts a used
  one as an added cell, and release 2.1 takes its constants from the logic
  instead.

Outline and pins
----------------

The die is an L: a 206.01 x 128.79 um bounding box with a notch at the
northeast corner from (123.66, 70.74) um. The neighbouring regionizer sits in
the notch, and its track and feedthrough outputs meet the pins on the notch
floor and the notch wall. The outline, the macro slots and every pin's edge,
order, position and layer are frozen data (``flow/frozen/``), and the
hand-off pin table is checked against them pin for pin.

========================  ====  ======  ==================================
edge                      pins  layer   neighbour
========================  ====  ======  ==================================
west                      102   M4      cluster source
notch floor               138   M5      track regionizer
notch wall                138   M4      track regionizer, chip clock
south, west end           137   M5      next slice
south, east half          237   M5      downstream
north of the west leg     102   M5      slow-control hub, test controller
========================  ====  ======  ==================================

Chip-level trial
----------------

``make handoff`` ends with a chip-level trial of the delivered abstract
(``make chip-trial``, report in ``build/handoff/chip_trial/chip_trial.rpt``).
A small top in OpenROAD reads the kit's technology and cell LEFs and the
delivered LEF, places the block at the origin and a stand-in for the
regionizer in the notch. The stand-in fills the notch less a 1.08 um gap and
has an output facing each of the 276 notch floor and wall pins, on the same
layer and track. The trial runs three ways: with the kit's technology LEF as
it is, with a copy that adds a layer of type ``OVERLAP``, and with that copy
and the L blocked for routing on M2 to M7 except a 0.2 um band along the
notch. It passes when every notch pin is routed to the stand-in with no
violation and the stand-in is clear of the L. A copy of the abstract with
``trk_valid`` moved under the block's obstructions, and a stand-in grown
0.96 um into the L, each fail it. The result on the layout of run r07:

* With the kit's technology LEF, OpenROAD warns ``undefined layer (OVERLAP)
  referenced`` and drops the L, so the abstract is the bounding rectangle.
  With the added layer it reads without a warning and keeps the L as two
  rectangles.
* ``place_macro`` compares bounding boxes only. It refuses the regionizer
  with ``MPL-0041 ... Found overlap with other macros: u_block`` in all three
  ways, with or without the ``OVERLAP`` layer, and places it only with
  ``-allow_overlap``. ``check_placement`` never compares two blocks, so it
  reports nothing for the notch, and nothing either for a regionizer grown
  into the L. The clearance is therefore checked by the trial's own script,
  against the ``OVERLAP`` rectangles and against the L of the block's DEF.
* Every notch floor pin (138 of 138) and notch wall pin (138 of 138) is
  routed to the stand-in with 0 violations after detailed routing. Without a
  fence, 8 of the 276 routes run up to 1.40 um into the L through gaps in
  the block's obstructions. With the L blocked, no route enters it.
* Global routing ends with ``GRT-0116`` (overflow 437 unfenced, 146
  fenced). The overflow sits in the gcells of the notch pins, which the
  block's edge obstructions leave without capacity, and the detailed routes
  there are clean.

The chip must therefore add a layer of type ``OVERLAP`` to its technology
LEF, place the regionizer with ``-allow_overlap`` or fixed in its floorplan,
check the clearance to the L with its own script, block the L for routing on
M2 to M7, and route globally with ``-allow_congestion``. OpenROAD cannot
place a child block from its DEF's L-shaped die area, so the DEF serves only
as the reference for that clearance check. The top has no power grid and
connects only the notch nets, and timing at the top was not run.
