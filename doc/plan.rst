BOLSTER-PFL design plan
=======================

BOLSTER-PFL is one slice of the level-1 trigger correlator's particle-flow
linker. Six slices sit on the chip. Each takes one detector region of 16
tracks and 16 hadronic clusters every 8 cycles, links every track to every
cluster whose squared distance in eta and phi lies within a programmable
radius, shares each cluster's energy among its linked tracks in proportion to
their pT, and emits 16 charged candidates and up to 16 neutral ones. The block
is built flat in ASAP7 at 1.0 GHz, with about 52,000 standard cells and 16
SRAM macros. The ports, records, arithmetic, framing rules, register map and
port timing are given in the interface note, which is the reference for
verification. This plan covers how the block does it.

Names
-----

=====================  ==========================================================
item                   name
=====================  ==========================================================
level and top module   ``bolster_pfl`` (flat, the only level)
clock                  ``clk``, 1.0 ns in mode ``func``, 10 ns in mode ``shift``
reset                  ``rst_n``, active low, asynchronous
sizing parameter       ``LINK_COLUMNS`` in ``bolster_pfl_pkg``, 2 as built, 1 allowed
=====================  ==========================================================

Rate and slots
--------------

A region has 16 cluster columns, and the link array takes ``LINK_COLUMNS`` of
them a cycle, so a slot lasts ``S = 16 / LINK_COLUMNS`` cycles. With two
columns a slot is 8 cycles, the same as an input frame, and a 25-cycle bunch
crossing holds three regions (24 cycles) with one cycle to spare. The
neighbours send each region in the next free slot, so the slots run on across
the crossings' edges and one slot in 25 is empty.

Every schedule inside the block is fixed relative to the slot in which a
region arrives, so no access ever waits and no region is ever stalled. This is
what makes the memory banking below safe for any pattern of empty slots
(design review DR-1).

Units
-----

=======================  ====================================================================
unit                     what it does
=======================  ====================================================================
``region_writer`` (2)    input registers, frame and tag checks on all 8 beats, writes both copies
``region_sequencer``     slot grid, region acceptance, per-slot state, read schedules, tag queue
``cluster_stage``        stages the cluster link reads and broadcasts two columns a cycle
``track_tile`` (16)      track registers, pT copy, pair units, delayed link bits, share accumulator
``pair_unit`` (32)       wrapped dphi, deta, the squares and the radius compare
``column_sum`` (2)       masked 16-input pT sum, link count, neutral test, delayed neutral results
``share_divider`` (2)    pipelined energy over sum, saturating 16-bit share
``candidate_assembly``   reads the assembly copies, two pT x share-sum multipliers, output register
``feedthrough``          three register stages for the 137-bit stream
``control_port``         request synchronizer and four-phase handshake
``config_regs``          register map, status and counters
``reset_tree``           reset synchronizer and its distribution, one stage a group
wrappers                 ``sram_track``, ``sram_cluster``, ``clock_gate``, ``sync_2ff``
=======================  ====================================================================

Pipeline
--------

The timeline below is for one region at full rate with ``LINK_COLUMNS`` = 2.

Edges count from ``F``, the edge that samples the region's first beat. ``b``
is the input or output beat (0 to 7), ``k`` the link read beat and ``g`` the
column group (0 to 7, two clusters each).

===============================================  ==========================
station                                          edge
===============================================  ==========================
input registers                                  ``F + b``
frame checks into the write station              ``F + 1 + b``
link copy written                                ``F + 2 + b``
second station, assembly copy written            ``F + 3 + b``
slot verdict (accepted or alignment error)       ``F + 8``
link copy read                                   ``F + 10 + k``
track return station, cluster staging entry      ``F + 11 + k``
tile back registers (tiles 0 to 13)              ``F + 12 + k``
front registers, first cluster broadcast         ``F + 19``
cluster broadcast of group ``g``                 ``F + 19 + g``
radius copy, radius broadcast register           ``F + 20``, ``F + 21``
pair unit: deltas, squares, link bit             ``F + 20 + g`` to ``F + 22 + g``
pT copy                                          ``F + 22``
column sum partials, sum and count               ``F + 23 + g``, ``F + 24 + g``
E - sum and first divider stage                  ``F + 25 + g``
resolution copy                                  ``F + 26``
neutral test                                     ``F + 27 + g``
divider stages 2 to 8                            ``F + 26 + g`` to ``F + 32 + g``
share fan-back                                   ``F + 33 + g``
link bits delayed to meet their shares           ``F + 23 + g`` to ``F + 33 + g``
accumulate                                       ``F + 34 + g`` (last at ``F + 41``)
result hold                                      ``F + 42``
assembly copy read                               ``F + 43 + b``
share-sum select, read-data register             ``F + 43 + b``, ``F + 44 + b``
products, end of the neutral delay               ``F + 45 + b``
output register                                  ``F + 46 + b``
===============================================  ==========================

The last candidate changes at ``F + 53`` and is sampled by the neighbour at
``F + 54``, 47 cycles after the last input beat. The accumulation ends two
cycles before the plan's first estimate, and the share sums wait one stage for
the assembly reads, which the bank schedule fixes at ``F + 43`` to ``F + 50``.
The neutral test stands one stage after E - sum, so that a RESOLUTION write at
``F + 25`` is still used. With one link column the same chain takes 63
cycles.

Every value that belongs to a region travels with that region's columns,
because the pipeline is deeper than a slot (design review DR-3). The pT used
by the column sums is a copy that trails the tile's front register by the
depth of the pair unit. The link bits are delayed in each tile until the
shares of their columns come back from the dividers. The neutral results are
delayed inside ``column_sum`` until the assembly reads them. The squared
radius and the resolution term are copied into the pipeline by a start strobe
that travels with column 0, so each region sees one value of each (DR-4).

Memories
--------

================  =====  ==========================================  ==============================
macro             count  arrangement                                 address
================  =====  ==========================================  ==============================
fakeram7_128x64   8      {link, assembly} x {even, odd slot} x lane  slot count [3:0], beat [2:0]
fakeram_32x46     8      {link, assembly} x {even, odd slot} x lane  slot count [1:0], beat [2:0]
================  =====  ==========================================  ==============================

Each macro is single-port with a registered read. The bank is chosen by the
parity of the slot and the word by the slot count and the beat, never by the
tag, so a region's data sit where no other region in flight writes (DR-5). A
slot's link-copy writes fall in cycles 2 to 9 and its assembly-copy writes in
cycles 3 to 10, one station later. The next slot writes the other bank. The
link copy is read in cycles 10 to 17 and the assembly copy in cycles 43 to 50,
both while only the other bank is written (DR-2). At full rate every macro is
busy in every cycle, and each wrapper asserts that its macro never sees a read
and a write in one cycle.

A cluster bank holds 4 slots of one parity, so slot ``s + 8`` overwrites slot
``s`` from cycle 66 (67 for the assembly copy), 16 cycles after the last read
at 50. A track bank holds 16 slots and is far from being overwritten in
flight.

The kit ships no simulation model for ``fakeram7_128x64``, and its model of
``fakeram_32x46`` ORs new data into the old word. The project keeps its own
models of both, with the pins of their LEF views. Both macros have only a
typical timing view, which is derated by 10%, so every figure that rests on
them is an estimate.

Sizes
-----

The cell estimate by unit with ``LINK_COLUMNS`` = 2 is about 46,000 before
scan and about 54,000 after scan, repair and the clock tree: pair units
22,000, tile registers and delays 4,500, staging 1,000, sums and neutral
delays 4,000, dividers 4,000, accumulators and holds 2,500, multipliers 2,000,
writers, sequencer and stations 3,500, assembly and output 1,000, feedthrough
500, control and reset 1,000. With one column it is about 30,000 cells. The
measured counts by unit are in the run records.

The macros take 8 x 16.72 x 21.6 um plus 8 x 6.08 x 11.2 um, about
3,430 um2. With about 7,600 um2 of cells, 48% utilization over the L gives a
core of about (7,600 + 3,430) / 0.48 = 23,000 um2. The notch removes
0.40 x 0.45 = 18% of the bounding box, so the box is about 23,000 / 0.82 =
28,000 um2, and at 1.6:1 it is about 212 x 132 um.

At RTL freeze the outline was sized once from the measured cell area (5,579
um2 of cells, 654 um2 added by scan, 99 um2 of taps and 3,434 um2 of macros)
to 48.05% over the L, which gave a 206.01 x 128.79 um bounding box with the
notch corner at (123.66, 70.74) um and a core 2.16 um inside the die. That
outline, the 16 macro slots with their orientations and every pin's edge,
order, position and layer are now frozen data that the floorplan reads, taken
from the final layout of run r04. A later netlist no longer moves them.
Utilization at the frozen outline is reported by the floorplan, which fails
above 52%. That ceiling takes 13% more cell area than at freeze, and with the
9% that the clock tree and repairs added up to routing in run r04, the routed
layout would stand near 55%.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a 1,000 ps cycle loses 30 ps of setup
uncertainty and 5% of derate on the data and clock paths, and a scan flop's
clock-to-output and setup take about 90 ps more. About 760 ps (RVT) to 800 ps
(LVT) of logic and wire remain for each stage. A repeated wire on M4 to M7
costs about 0.85 ps/um, so the 200 um feedthrough path takes about 170 ps and
a 16-way broadcast over 110 um of routed length about 200 ps with its tree.
Every broadcast (cluster columns, shares, the squared radius) and the track
read bus round the inner corner therefore gets a register stage of its own.

Port budgets count from the mean clock arrival at the registers. After the
input or output delay, uncertainty, derate, clock-to-output or setup and the
50 ps window that the port registers may stand from the mean, about 460 ps of
logic and wire remain for ``trk_*`` and ``ft_in``, 365 ps for ``clu_*``,
330 ps for ``cand_*`` and 280 ps for ``ft_out``. Every port register is
therefore placed at its pins, with nothing but a delay cell or a buffer
between (see Port registers below).

The feedthrough crosses about 200 um from the notch wall to the southwest
corner in exactly 3 cycles. Its first stage sits at the wall pins and its
last at the southwest corner pins, with the middle stage between, so the two
full cycles carry the crossing.

Floorplan
---------

The outline is an L: a 1.6:1 bounding box with a notch that removes the
northeast 40% of the width and 45% of the height. The regionizer of the
neighbouring slice sits in the notch.

* The 16 track tiles form a 4 x 4 grid in the west leg, with
  ``cluster_stage``, the column sums and the dividers at its centre, so every
  broadcast leaves the centre over at most about 110 um of routed length.
* The cluster link copy stands as a column on the west edge, pins facing
  east, next to the cluster input and the staging.
* The track link copy sits in the foot against the neck, under the notch
  floor, as two back-to-back pairs with pins facing west and east (DR-10). Its
  read bus turns the inner corner into the grid through the return station.
* The track assembly copy sits in the foot near the east end of the south
  edge, and the cluster assembly copy along the south edge west of the
  candidate pins, both next to ``candidate_assembly``.
* The control port, reset and test logic sit under the north edge of the west
  leg.
* Macros are placed flush with an edge or back to back, pins facing their
  logic, with halos, so that no row shorter than the tap rule is left beside
  them.

=====================  ==========================================
edge                   ports
=====================  ==========================================
west                   ``clu_*``
notch floor            ``trk_*``
notch wall             ``ft_in``, and ``clk`` at the inner corner
south, west end        ``ft_out``
south, east half       ``cand_*``
north of the west leg  ``ctl_*``, ``rst_n``, ``scan_*``, ``test_mode``
=====================  ==========================================

Signals route on M1 to M7. M8 and M9 carry only power. The grid is derived
in the next section.

Power grid
----------

The grid is sized from the currents of the sign-off workload and the kit's
resistances, with at most 2% of the 0.7 V supply (14 mV) of static drop on
each rail, so that the chip keeps at least 1% of the specification's 3%
(integration notes, contract C7). Figures are from run r07 (before) and run
r09 (this grid) unless a trial is named. ``make ir-parts`` splits the drop at
an instance into the parts of the grid on the path of its current, and ``make
grid-share`` counts the M5 to M7 tracks that the grid blocks, from the final
database; ``make grid-trial`` builds another grid on a finished layout for
both.

Currents. The workload draws 71.3 mW, 102 mA on each rail. The 16 memories
draw 45.3 mW of it, 2.83 mW (4.0 mA) each by the kit's typical-only views,
whatever their size. The requirements' figures are lower (2.0 mW for a track
memory, 0.8 mW for a cluster memory); the grid is sized on the views'
figure; at the requirements' figures a cluster memory would draw 28% of that
current and a track memory 71%. The logic's 26 mW spreads over about
16,900 um2, some 2.2 uA/um2. A cluster memory draws its 4 mA over 68 um2
(59 uA/um2, 27 times the logic) and a track memory over 361 um2
(11 uA/um2), through horizontal M4 pins 0.77 um apart.

Resistances. The kit's sheet resistances are 0.46 ohm a square on M5, 0.38
on M6 and 0.40 on M7 to M9; a cut is 11.8 ohm on V4 and V5, 8.2 on V6 and
V7, 6.3 on V8. A strap thus has 3.9 ohm/um at 0.12 um (M5), 2.1 at 0.216 um
(M5), 2.4 at 0.16 um (M6), 1.3 at 0.288 um (M6), 2.5 at 0.16 um (M7), 0.74
at 0.544 um (M7) and 0.25 at 1.6 um (M8, M9). The sign-off analysis holds
the whole of each M9 strap at the supply, so the drop is all below M9.

Where r07 lost its drop. At the worst instance, a cluster assembly memory,
VDD dropped 18.45 mV (2.64%): 7.6 mV between the memory's pins and M5, 1.2 mV
in the M5 to M6 vias, 3.5 mV along M6, 2.1 mV along M7 and 3.7 mV along M8,
each via array of V6 to V8 0.1 mV. The core's M5 straps, every 5.4 um, cross a
6.08 um wide memory once, so its 4 mA entered M5 through the one via array
on each of its 14 VDD pins under that strap. M8 at 21.6 um carried up to
4.1 mA along a strap, and M7 carried the current along its length between
the M6 crossings and the far M8 straps. The worst flip-flop dropped 6.96 mV,
2.79 mV of it in the rails.
VSS showed the same parts (17.41 mV, 2.49%).

Shares allowed. Of the 14 mV, the memory path may take about 10 mV and keep
4 mV for the workloads that the views do not show: 2 mV from the pins to M5,
2 mV from M5 to M6, 3 mV from M6 to M8, 2 mV along M8 and into M9. The logic
keeps its r07 rails (2.8 mV) and stacks.

The grid (``flow/pdn.tcl``):

==========  =============================  ======================================
layer       straps                         reason
==========  =============================  ======================================
M1, M2      rails, 0.018 um                the rows' own
M5 core     0.12 um, VDD and VSS side by   unchanged; a via stack from the rails
            side, every 5.4 um             at every crossing
M5 memory   0.216 um every 2.16 um over    two cuts at each crossing with an M4
            each memory                    pin: 3 crossings a pin on a cluster
                                           memory (8 on a track memory),
                                           against 1
M6          0.16 um, VDD and VSS 2.7 um    each under an M8 strap of its own
            apart, every 5.4 um            net; 0.16 um keeps the M6 tracks
                                           under power no more than before
M7          0.16 um, VDD and VSS 2.7 um    only the landing of the M6 to M8
            apart, every 5.4 um            stacks, which carries no current
                                           along its length
M8          1.6 um over each M6 strap,     the lateral path to M9, four times
            every 5.4 um                   as many straps as before
M9          1.6 um every 21.6 um           the block's pins, unchanged
==========  =============================  ======================================

Three choices would not be expected. M6 and M8 run the same way, so each M8
strap stands over the M6 strap of its own net and the current rises through
the M7 landing at every M7 crossing; M7 then carries no current along its
length (0.28 mA at most in any M7 segment in r09) and can be narrow. VDD and
VSS therefore stand half a pitch apart on M6, M7 and M8, not side by side. The
M7 offset puts a VDD strap over the middle of the cluster link column and
within 0.5 um of the middle of each cluster assembly memory. And the memory
grid keeps a margin of 0.01 um rather than the rows' halo: the memories of a
column abut, and with the halo the memory straps stopped 2.7 um inside each
abutting edge, leaving the end pins without a via (trial T2 below).

Result (r09): the worst drop is 9.13 mV (1.30%) on VDD and 9.35 mV (1.34%)
on VSS, both at cluster memories. Along the VDD path of the worst memory,
1.7 mV lies between its pins and M5, 0.6 mV along M5, 1.7 mV in the M5 to M6
vias, 1.0 mV along M6, 2.7 mV in the M6 to M7 vias, 0.4 mV in the M7 to M8
vias and 0.9 mV along M8. The part that limits it is now the M6 to M7 via
array: four cuts (2.05 ohm) at each crossing of two 0.16 um straps, about
1.6 mA at the most loaded one. The largest current in one M8 strap segment
is 1.8 mA on VDD (1.95 mA on VSS), against 4.1 mA on VDD before. The run
record of r09 lists the largest current in one segment and one via array of
every part, before and after.

Tracks under the grid, from the final database (a track is blocked where a
strap, widened by a wide strap's spacing and half a minimum wire, crosses it):

=====  ============================  ============================
layer  tracks blocked, r07 to r09    track length blocked
=====  ============================  ============================
M5     8.6% to 21.4%                 8.1% to 12.1%
M6     15.2% to 12.0%                14.8% to 11.7%
M7     25.6% to 12.1%                23.7% to 11.3%
=====  ============================  ============================

The M5 straps over the memories block more M5 tracks, but only over the
memories (the track length blocked rises by half as much).

Trials on the r07 layout with its power (``make grid-trial``), worst drop on
VDD and VSS:

=====  ===========================================================  ============  ==========================
trial  grid                                                         drop          not kept because
=====  ===========================================================  ============  ==========================
T1     M6 0.288 um and M8 over it, M7 0.16 um, no memory straps     2.19%, 2.01%  above 2%: 7.4 mV from the
                                                                                  cluster memory's pins to M5
T2     T1 with M5 memory straps 0.12 um every 1.08 um, rows' halo   1.81%, 1.23%  straps cut short at
                                                                                  abutting memories
T3     T2 with M9 every 10.8 um                                     2.00%, 1.22%  no gain; M8 took 0.4 mV
T4     T2 with a 0.01 um margin, M7 over the memories' middles      0.82%, 0.92%  M6 tracks 16.6%, above
                                                                                  the 15.2% of r07
T5     T4 with M6 0.16 um                                           1.25%, 1.32%  M5 tracks 27.6%
T6     T4 with M5 memory straps 0.216 um every 2.16 um              0.83%, 0.90%  M6 tracks 16.6%
T7     T5 with the memory straps of T6 (kept)                       1.30%, 1.34%
=====  ===========================================================  ============  ==========================

Clocks and test
---------------

The clock enters at the inner corner of the L, about 40 um from its centroid,
which keeps the tree's longest branch short. Every pipeline group has a clock
gate (the ASAP7 ``ICGx1`` cell behind ``clock_gate``, ``ICGx4`` for the
copies of the port registers' gates) whose test pin takes ``scan_en``. The macros need 50 ps of hold on every input at every corner, so
they are clocked about 60 ps ahead of the registers that drive them rather
than given hold buffers on about 1,000 pins; their 218 ps read access absorbs
the offset. Port registers stay within the clock check's window of the mean
arrival.

Clock gating
~~~~~~~~~~~~

A group's gate passes the clock only at the edges where the group takes a
region's data, an input beat or a control access. The table gives these
edges for one region accepted at ``F``, counted as in section Pipeline,
with ``LINK_COLUMNS`` = 2. A gate runs at every edge of its windows and stops
at every other edge, outside reset and scan shift. With several regions in
flight a gate runs in the union of their windows, so at full rate the groups
from the link load on rarely stop.

===============================  ============================  =====  ====================================
group                            gate                          count  clock runs at
===============================  ============================  =====  ====================================
input registers                  ``input_gate``                2      each edge that samples a valid beat
                                                                      of its stream (``F + b``)
write station                    ``station_gate`` (writers)    2      ``F + 1 + b``
second station                   ``second_gate``               2      ``F + 2 + b``
region queue                     ``queue_gate``                1      ``F + 8``
link load slot                   ``load_slot_gate``            1      ``F + 9``
track return station             ``station_gate`` (sequencer)  1      ``F + 11 + k``
cluster staging entry of beat k  ``entry_gate`` (staging)      8      ``F + 11 + k``
tile back registers, beat i      ``back_gate``                 14     ``F + 12 + i`` (tiles 2i and 2i + 1)
tile front registers             ``front_gate`` (tiles)        16     ``F + 19``
cluster broadcast                ``broadcast_gate``            1      ``F + 19`` to ``F + 26``
radius copy                      ``radius_copy_gate``          1      ``F + 20``
radius broadcast register        ``radius_broadcast_gate``     1      ``F + 21``
pair units                       ``pair_gate``                 16     ``F + 20`` to ``F + 29``
pT copy                          ``pt_gate``                   16     ``F + 22``
column sum stages                ``front_gate`` (sums)         2      ``F + 20`` to ``F + 33``
link delay                       ``link_delay_gate``           16     ``F + 23`` to ``F + 40``
dividers                         ``divider_gate``              2      ``F + 25`` to ``F + 40``
resolution copy                  ``resolution_gate``           2      ``F + 26``
neutral group                    ``neutral_gate``              2      ``F + 27`` to ``F + 52``
neutral storage entries          ``entry_gate`` (sums)         38     one entry at each edge of the
                                                                      neutral group, see below
accumulators                     ``accumulator_gate``          16     ``F + 34`` to ``F + 41``
result hold                      ``hold_gate``                 16     ``F + 42``
assembly read                    ``read_gate``                 1      ``F + 42``
assembly pipeline                ``pipeline_gate``             1      ``F + 43`` to ``F + 52``
output register                  ``output_gate``               1      ``F + 46`` to ``F + 54``
feedthrough stage s (1 to 3)     ``gate`` (feedthrough)        3      ``T + s - 1`` for a valid beat
                                                                      sampled at ``T`` that no reset
                                                                      drops
control read data, register map  ``data_gate``                 1      from the edge that performs an
                                                                      access to the edge at which
                                                                      ``ctl_ack`` falls
===============================  ============================  =====  ====================================

The column sum stages carry the cluster energy from the broadcast, so they
start at ``F + 20`` with the pair units. Two groups are held open by busy
counts rather than by the region's tokens. The link delay runs for 11 edges
after the last column group leaves the pair units, so that the last link
bits reach the accumulators. The neutral group runs for 18 edges
(``NEUTRAL_SPAN``) after the last group's result is stored, so that its
write index keeps stepping until the assembly has read the region's last
result at ``F + 52``. The output register's last edge, ``F + 54``, clears
the output. The control port's gate opens one edge before ``ctl_ack``
rises, at the access itself, and also clocks the register map's writable
registers. An access that a reset meets before its acknowledge opens the
gate at its access edge and is performed again after the reset.

A frame pair that is refused clocks the input registers on its valid beats
and the write and second stations on the beats that passed the frame checks
before the failure, and no later group. A region that a reset cuts runs its
windows up to the reset.

Each column's neutral results are kept in 19 entries. On each edge at which
the neutral group's gate runs, exactly one entry is clocked, the entry after
the last one written, with the write index stepping from 18 back to 0. No
entry is clocked at any other edge.

Reset opens every gate from the fourth edge after ``rst_n`` is first sampled
low to the third edge after it is sampled high again (section Reset), so that
gated flops see it. Two kinds of gate are the exception. The feedthrough
stages stay shut, so a beat dropped by the reset never reaches the data bits.
The neutral storage clocks only the entry of the write index, which the
reset clears, so entry 0 is clocked from the second edge of the reset on.
While ``scan_en`` is high every gate runs at every edge, whatever its enable.

Port registers
--------------

Every register that captures an input bit or drives an output bit stands at
its pin. Before global placement these registers, the inverters between an
output register and its pin and their clock gates take the free sites nearest
their pins and stay fixed for the rest of the flow. Where a macro slot covers
the edge in front of a pin, the register takes the nearest site beside the
macro, and the pin's bound is listed in ``flow/port_bounds.csv``: the
distance to the nearest free core plus 5 um for the rows that fill up first.
Each port clock gate is copied so that one copy serves at most 24 neighbouring
pins, because a single gate along a whole edge put up to 58 ps of tree behind
it.

The input budgets count from the mean arrival with a minimum input delay of
0 ps, so the hold check of an input register at FF compares:

* data: the reference register's early clock, 5% below the mean arrival of
  about 140 ps, plus the port's own 2 to 4 ps;
* required: the input register's late clock, 5% above its own arrival, plus
  8 ps of uncertainty and a hold time of about 5 ps behind a gate copy (15 ps
  behind one gate for the whole edge).

With the input register at the mean, a bit misses hold by 40 to 45 ps at FF.
Closing that by the clock alone would take the input registers about 36 ps
ahead of the mean at FF, about 60 ps at SS, beyond the 50 ps window that the
sign-off allows registers on port paths. We therefore split it.

* The input gate copies leave the clock net before the tree is built and each
  gets a branch of its own, a buffer that taps the tree where the timer's
  arrival brings its registers' hold slack closest to the aim, but no more than
  ``PORT_CLOCK_GUARD`` (20 ps) ahead of the mean at SS in the flow's estimate.
  The input groups stand 20 to 23 ps ahead of the mean at SS and 10 to 12 ps
  at FF on average, the farthest register 33 ps at SS (run r07).
* Each input bit then takes the one delay cell at its pin (``HB4xp67``,
  43 ps at FF and 94 ps at SS, or the next smaller one that suffices) that
  closes hold with 8 ps of margin at both corners, and later repairs leave its
  nets alone. A bit that even the largest cell leaves short is left to hold
  repair.
* The five input registers without a gate (the valid and first bits) stay on
  the tree, because a branch to one register routes up to 20 ps faster than
  its estimate and took them outside the window.
* A register copied directly from an input register loses the hold margin
  that the input register gave up. The track write station's gate is hung
  like the input gates, 6 ps ahead of the track input registers. The cluster
  write station stays on the tree, because the cluster link SRAMs take their
  60 ps clock lead from it, and with the station hung that lead fell below its
  window at FF.

The output registers stay on the tree, about 5 to 7 ps after the mean at both
corners (run r07), where output hold needs their clock-to-output and the
output budgets keep over 300 ps of setup slack.

Full scan uses 8 chains of muxed scan flops, stitched by location after the
first global placement and stitched again leaf by leaf once the clock tree
stands (section Power recovery), so that a scan hop rarely crosses leaves.
The ASAP7 scan flops have only an inverted output, so the chains invert. Mode ``shift`` holds ``scan_en`` high and shifts at
100 MHz.

Pin access
----------

The chip's router reaches each pin on the pin's own layer from outside the
outline (M4 on the west edge and the notch wall, M5 on the others), and its
wire can end anywhere on the pin. The end-of-line keep-out of that end
reaches 0.048 um ahead and 0.024 um to either side, which is more than the
0.024 um spacing to the next track, and the grown and merged shapes of an
abstract count as wide metal, which keeps 0.072 um. On the pin's layer we
therefore keep the pin's track free for ``PIN_ACCESS_DEPTH`` beyond the
pin's inner end and the track on either side free from the edge to the same
depth. The depth is the keep-out's 0.048 um plus the corner spacing of
0.040 um, rounded up to two tracks (0.096 um). The route stage obstructs
these tracks for every pin of the frozen pin table before global routing,
so the block's net joins each pin by a via from the layer above or below,
and the finish stage removes the obstructions again.

The hand-off checks the final DEF against this (``scripts/pin_clearance.py``):
no metal from the pin's track to the near edge of the second track on either
side, from the edge to 0.096 um beyond the pin, and only the pin's own net
on the pin itself. The abstract's obstructions are then cut back to that
zone at every pin. The chip thus sees the same access at each pin, whatever
the wiring inside does: the pin, with 0.072 um free on either side and
0.096 um beyond its inner end.

The obstructed tracks lie within 0.3 um of the edge, inside the 2.16 um
margin that holds no cells, so they cost routing tracks at the pin rows
only.

============  =====  ====  ==============  ===============  ===========
edge          layer  pins  tracks between  tracks along     taken
                           pins            the pins' span
============  =====  ====  ==============  ===============  ===========
west          M4     102   14 or more      2,538            204 (8%)
notch wall    M4     138   7 to 8          1,092            276 (25%)
notch floor   M5     138   11 to 12        1,594            276 (17%)
north         M5     102   23 to 24        2,421            204 (8%)
south, west   M5     137   7 to 8          1,001            274 (27%)
south, east   M5     237   8 to 9          2,072            474 (23%)
============  =====  ====  ==============  ===============  ===========

Until release 3.1 the block's router joined each pin on its layer as it
found best, and the abstract's merged shapes near a pin followed that
wiring. On one layout (run r32) the abstract merged three pins' wires into
a thin slab under the notch floor, and the clean-up that left a pin's own
wire out of the obstructions took the slab away and left a wire end 39 nm
from ``trk_data[18]``, so the chip-level trial failed (run r33).

Reset
-----

``rst_n`` passes a two-stage synchronizer of ordinary flops, then one shared
register stage and one stage for each group, so every group enters and leaves
reset on the same edge (DR-7). Every other reset is synchronous, and a reset
opens the clock gates as section Clock gating gives. The exact edges at the
ports are in the interface note.

Control
-------

The hub's request is synchronized in two stages. Address, direction and data
are stable by the protocol once the synchronized request is high, so they are
sampled then without synchronizers of their own. The access is performed one
cycle before the acknowledge rises. A core reset never cuts a handshake
(DR-6), and a write that meets a hardware update of the same status bit loses
to it.

Minimum track pT
----------------

``LINK_PT_MIN`` (interface note, Registers; added in release 1.3): a track
whose pT is below it takes no part in linking.

Where the minimum is applied
  At the track return station, the one register stage between the track
  link copy and the tiles (``F + 11 + k`` for beat ``k``). A track below the
  minimum enters the tiles as a null track, so no pair unit links it, its
  linked pT is masked, its accumulator sums no share, and its result is 0.
  The charged candidate comes from the track assembly copy, which the
  minimum leaves alone. Both banks' pT are compared before the bank select,
  because the select arrives late (DR-22).

How the value gets there
  ``LINK_PT_MIN`` stands in the register map at the control port, at the
  north edge of the west leg, and is written at ``s + 2`` like every other
  register. Its 16 flops take the control port's read data clock gate, which
  opens at every access and in reset. The station takes it directly for beat
  0 of a region (``F + 11``), and a 16-flop copy on the station's clock gate
  loads it on the same edge for beats 1 to 7, so a region uses one value:
  the one written at ``F + 10`` or earlier. At full rate the next region's
  beat 0 is at ``F + 19``, one edge after the last use of the copy. The
  value crosses from the north edge of the west leg to the sequencer by the
  track link memories, so the bus plan has an entry for it (no station, M2
  to M7).

Cells and timing
  32 scan flops (the register and its copy), four 16-bit compares, the copy's
  select, the read case at ``0x0006`` and ID version 2. The new paths are
  single-cycle: the link read data through the compare into the station's
  valid bits, ``LINK_PT_MIN`` through the select and the compare, the
  register into the copy, and the read multiplexer into ``ctl_rdata``. No
  timing exception is added.

History
  Release 1.3 took this as an engineering change on the routed release 1.2
  database (its commit, named in the README's releases table, still builds
  it). From release 2.0 it is part of the sources, and the block is laid out
  with it from synthesis on.

Spare cells
-----------

From release 2.0 the base layers hold spare cells, so that a small
functional fix after tape-out needs new masks for some metal and via layers
only: the change connects spares that already stand in the rows. The spares
are laid out with the block, before global placement, and nothing else in
the flow uses them.

What a change is likely to need
  * The release 1.3 change, counted by kind in its synthesized cones (run
    r11): 225 gates and 32 flops; 55 inverters, 64 AO32 and 54 OA332 (the
    compare and the read multiplexer), 13 OAI21, 10 OR2, 8 OR3, 5 OA331, 4
    AO21, 4 OA22, 3 AND3, 2 NAND2 and one each of OA21, OA222 and AO33. A
    change of that size (a new register, its copy and four 16-bit compares)
    is an all-layer change; spares cannot hold it.
  * A fix in the control port or the sequencer: a missing qualifier on a
    write or load enable, a wrong read case or a frame check term. One to
    six two-input gates and inverters, sometimes a 2:1 select, and one or
    two flops when the fix must be registered.
  * A gated term in the normalization (the column sums and share dividers),
    the accumulators or the candidate assembly: a bit or a few bits forced
    or held by a new condition, one AND-OR level a bit (NAND or NOR and an
    inverter, or an AOI/OAI), or a 2:1 select a bit, 4 to 16 gates in one
    place.
  * A timing fix on a path that a change lengthens: a buffer or an inverter
    pair, in two drives.

Kinds
  All spares are RVT, the design's default flavour, so they add little
  leakage. The flop is ``SDFHx1``, the kind that every register of the
  design becomes at the scan swap, and the clock gate ``ICGx1``, the kind
  behind ``clock_gate``. The kit has no multiplexer cell; a 2:1 select is an
  ``AO22x1`` with one spare inverter for the select. ``XOR2x2`` is the XOR
  that synthesis uses most. AND, OR and the wider AND-OR gates of the
  release 1.3 cones are built from NAND, NOR, AOI21 and OAI21 with
  inverters. The ``HB4xp67`` delay cell closes a hold miss that a change
  brings, as it does at the input pins, and the ``TIEHIx1`` gives a change
  a constant 1, which the tie-low cells cannot.

  ==========  =======================  =======  =====  =========================================
  kind        cell                     lattice  dense  for
  ==========  =======================  =======  =====  =========================================
  ``inv_x1``  ``INVx1_ASAP7_75t_R``    2        4      polarity, the select of a mux, AND and OR
  ``inv_x3``  ``INVx3_ASAP7_75t_R``    1        1      a stronger inverter
  ``buf_x2``  ``BUFx2_ASAP7_75t_R``    1        1      a repeater
  ``buf_x4``  ``BUFx4_ASAP7_75t_R``    1        1      a longer or wider net
  ``nand2``   ``NAND2x1_ASAP7_75t_R``  2        3      AND terms, enables
  ``nor2``    ``NOR2x1_ASAP7_75t_R``   2        3      OR terms, clears
  ``aoi21``   ``AOI21x1_ASAP7_75t_R``  1        2      AND-OR in one level
  ``oai21``   ``OAI21x1_ASAP7_75t_R``  1        2      OR-AND in one level
  ``xor2``    ``XOR2x2_ASAP7_75t_R``   1        2      a compare or parity bit
  ``mux2``    ``AO22x1_ASAP7_75t_R``   1        4      a 2:1 select
  ``delay``   ``HB4xp67_ASAP7_75t_R``  1        1      a hold fix (43 ps at FF)
  ``flop``    ``SDFHx1_ASAP7_75t_R``   2        3      a registered fix or a pipeline stage
  ``cgate``   ``ICGx1_ASAP7_75t_R``    1        1      a new or split clock enable
  ``tie_hi``  ``TIEHIx1_ASAP7_75t_R``  1        1      a constant 1 (a revision bit)
  ==========  =======================  =======  =====  =========================================

  Each island's inputs are tied low by its own ``TIELOx1_ASAP7_75t_R``
  cells, at most 16 inputs to a tie cell, and every output is left open. A
  tied-low NAND or NOR has a constant output and draws no crowbar current.
  The spares enter every sign-off check as what they are (cells of the
  final netlist with constant inputs and open outputs), and the sign-off
  configuration needs no entry for them.

  Every island's tie-high drives exactly one spare input, input B of the
  island's first NAND2 (``tie_hi_N`` drives ``nand2_N``, net
  ``spare_ISLAND_hi_N``), as the ``tie_high`` entry of the plan names it. A
  cell with no pin on a net is not in the netlist, so a change that took its
  constant 1 from an unloaded tie-high was counted as adding a cell by the
  sign-off's frozen netlist comparison (DR-41). We chose input B of the
  NAND because its A stays tied low. The output then stays 1 as before, the
  pull-down stack stays open and no input switches. The NAND is not lost to
  a change either, since with B left on the tie-high it is an inverter of A.

  A change that needs a constant 1 joins its pin to the island's
  ``spare_ISLAND_hi_N`` net. A change that needs a two-input NAND takes the
  island's other NAND2 spares first. If it takes ``nand2_N`` off the
  tie-high, the tie-high drives nothing and drops out of the netlist, and
  the floorplan check fails on it.

  The spare flop's clock is tied low like its other inputs. It then takes no
  clock power and stays out of the clock tree, whose builder would otherwise
  treat it as a sink and place leaf buffers for it. A change that uses it
  joins its clock to the nearest leaf net of the right clock gate (integration
  notes, C9). The spare clock gate's clock is tied low the same way.

Where the islands stand
  An island is a compact group of every kind, about 4 um across. Dense
  islands stand where changes are likeliest, by the units that the list
  above names; a lattice covers the rest of the core. The targets are in
  die coordinates, taken from where the units' cells stood in the first
  layout of the release 2.0 sources, without spares. The sums and the
  dividers do not stand at the grid centre: the dividers fill the southwest
  of the west leg, and the column sums split between the west leg and the
  south leg east of the track link memories. Up to release 3.1 the
  accumulators stood south of the pair array at about (86, 37), with
  islands ``acc_s`` at (88, 30) and ``acc_n`` at (82, 50). With the indexed
  neutral storage the column sums no longer reach east to the assembly, and
  the placer puts the accumulators and link delays of half of the tiles on
  each side of the track link memories, about (100, 46) and (170, 45). Only
  27% of their cells then stood within reach of the old islands, under the
  plan's 50%, so release 3.2 moves the two islands there.

  =========  ===========  ===================================================================
  island     target (um)  unit
  =========  ===========  ===================================================================
  ``ctl_w``  (70, 116)    register map (config_regs), west half
  ``ctl_e``  (94, 116)    control port and its read multiplexer
  ``seq_n``  (113, 54)    region sequencer: station valid bits and the minimum pT copy
  ``seq_s``  (113, 38)    region sequencer: queue and restart
  ``div_w``  (36, 30)     normalization: share dividers, west
  ``div_e``  (54, 44)     normalization: share dividers, east
  ``sum_w``  (60, 62)     normalization: column sums, west
  ``sum_e``  (184, 30)    normalization: column sums, east of the track link memories
  ``acc_w``  (100, 46)    accumulators: the tiles' share sums and result holds, west of the
                          track link memories (from release 3.2)
  ``acc_e``  (168, 50)    accumulators: the tiles' share sums and result holds, east of the
                          track link memories (from release 3.2)
  ``asm_w``  (98, 30)     candidate assembly: cluster candidates and selects
  ``asm_c``  (161, 14)    candidate assembly: track products, between the assembly memories
  ``asm_e``  (172, 34)    candidate assembly: high products and results
  =========  ===========  ===================================================================

  The lattice has rows every 24 um from the core's southwest corner (plus
  10 um), islands every 48 um along a row, and alternate rows offset by 24
  um, so that in open rows every spot lies within 24 um (Manhattan) of an
  island. A lattice point inside a macro's keep-out or within 14 um of a
  dense island is left out, and one within 6 um of the core's edge is moved
  inward. Then, while a spot of the core outside the keep-outs (taken every
  2 um) lies farther than 25 um from every island, an island is added at the
  farthest spot. The 5 um between that and the 30 um bound cover an island's
  own size and the distance from a target to the sites that its cells take.

  ``flow/spares.toml`` holds this table, the kinds and the lattice, and
  ``flow/spare_sites.py`` places the islands from it at the place stage,
  after the port registers and before the first global placement: each
  island's cells take the free sites nearest its target, widest first, away
  from the macros' keep-outs and from the port registers (3 um along the
  row, about two rows above and below), so no island stands in the port
  register rows at the pins. The cells are FIXED and marked untouchable, and
  so are the tie nets, so that no repair, resizing, buffering or
  legalization moves or uses them. The free sites between an island's cells
  are blocked for other cells until fill, so the clock tree's leaf buffers
  and repair cells are legalized around the islands, never among their
  cells; the finishing stage removes those blockages before it fills the
  rows. Every script finds them by the prefix
  ``spare_`` (instances ``spare_ISLAND_KIND_N``, tie nets
  ``spare_ISLAND_lo_N`` and ``spare_ISLAND_hi_N``).

Bounds
  * Every logic cell within 30 um (Manhattan, cell centre to island centre)
    of an island that holds every kind.
  * Spare cell area, tie cells included, between 1% and 3% of release 1.3's
    standard-cell area (6,784.4 um2, run r11).
  * At least half of each dense unit's cells within 30 um of its own dense
    islands.
  * Utilization over the L, spares included, under the floorplan's ceiling
    of 52%. As for every release, the ceiling counts the netlist's cells,
    the taps, the spares and the macros; the cells that the tree and the
    repairs insert are reported apart, with the figure that includes them.

  The floorplan check (``make floorplan-check``, on the placed and the final
  layout) reports the distance, the kinds of each island and the area share,
  and fails outside these bounds, on an island that lacks a kind, on a
  spare that is not FIXED, not of its kind's cell, not tied by its island's
  tie cells or has a connected output, on a tie-high that drives nothing or
  drives any pin but its own ``nand2_N`` B, on a tie cell with more than 16
  inputs, on a spare inside a port register's keep-out, and on a clock
  buffer inside an island's outline.

What a change does with them
  Release 2.1 is the first change that uses spares (section Release 2.1 on
  spares). A change lists the spares that it uses under ``used`` in
  ``flow/spares.toml``, or in its own copy of the plan. The floorplan check
  then holds them to the rules of logic and leaves them out of their
  islands, so the distance and the kinds that it reports are those of the
  spares still free. A used flop must join a scan chain (its ``SI`` from the
  chain, ``QN`` to the next ``SI``, ``SE`` from ``scan_en``), and a used
  clock gate takes ``scan_en`` on its test pin and its clock from the net
  that feeds the gate that it splits, as every clock gate of the design
  does. The change keeps the base layers: its sign-off compares it with the
  release 2.0 final layout with ``base_layers`` frozen, and the release's
  GDS digest (runs r13 and r14, r15 and r16) shows that a clean build gives
  the layout again.

What the spares cannot do
  * A per-bit change wider than about four bits in one place draws on more
    than one island: a dense island holds four 2:1 selects, two XORs and
    three NANDs and NORs. A 16-bit select is an all-layer change.
  * A fix in a unit that is built 16 or 32 times (the track tiles and the
    pair units, over half of the cells) needs a term in every copy. The
    lattice holds about one island for each tile's area, so such a fix is
    an all-layer change too.
  * The ID register's version is a constant folded into the read
    multiplexer by synthesis. A metal-only release sets a version bit by
    ORing the read case of ``0x0000`` into that bit's read data, as release
    2.1 does. The island's tie-high net can also give such a change its
    constant 1. In the release 2.0 layout the tie-highs had no load, so
    release 2.1 could not use them (design review DR-41).
  * A spare adds a gate and up to 60 um of route to a path. At SS that is
    about 40 ps, so a change fits on paths with that much setup slack; the
    worst-path record of the release gives the slack by unit.

Scan
  Spare flops stay out of the 8 chains. The stitcher skips the prefix, and
  the floorplan check names the spares as the only flops outside a chain
  (a flop outside a chain that is no spare fails it, as does a spare on a
  chain).

Counts
  Spares are not part of the planned size. Every cell count of the flow's
  reports, the README and the run records gives the logic's cells and the
  spares apart.

Release 2.1 on spares
---------------------

Release 2.1 is the first metal-only change: the ``CONTROL`` register at
``0x0007`` with ``NEUTRAL_EN`` (reset 1), and ``ID`` version 3, built from
the spare cells of the release 2.0 layout. Cells, places and fill stay as
release 2.0 placed them. At release 2.1 the change's RTL, bench, model,
cases and interface note were patches in ``eco/``, and
``eco/spare_change.toml`` listed the change's gates and flops as spare
kinds. Release 3.0 takes the patched sources as its own, so this section
describes the layout of commit 1199e4e.

Where ``NEUTRAL_EN`` is held and copied
  * ``CONTROL`` is a spare flop of island ``ctl_w``, on the clock leaf of
    ``LINK_PT_MIN`` (the control port's read data gate, which opens at every
    access and in reset). Its next state is ``reset | write_7 & wdata[0] |
    !write_7 & NEUTRAL_EN``, an AOI21 and an OAI21 on the flop's inverted
    output, so it needs no select and no inverter. Reset is the control
    group's reset (``rst[9]``), synchronous like every register's.
  * ``write_7`` and ``read_7`` come from the start of the access (the nets
    that already carry ``!reg_write`` and ``!reg_read``), the address bits
    behind their port buffers, and the net that is 1 when any of
    ``ctl_addr[15:3]`` is set: two NAND2 and three NOR2.
  * Each link column takes its own copy on its resolution gate, beside
    ``resolution_copy``: two spare flops of island ``sum_w``, fed by one
    inverter at the register (about 60 um of wire from ``ctl_w``). A region
    therefore uses the value held at ``F + 25``, as for ``RESOLUTION``.
  * The copy gates the neutral test where its result enters the neutral
    delay (``neutral_delay`` entry 0, the ``pass`` bit): an AO22 of island
    ``acc_n`` with one pair tied low forms ``pass & copy``. The old ``pass``
    gate keeps its inputs and loses this load. With ``pass`` low the
    assembly drops the candidate and zeroes its data, as for a failed test.

How the ``ID`` bit is made
  ``ID`` goes from ``0x50460202`` to ``0x50460302``: bit 8 becomes 1 at a
  read of ``0x0000``. The layout holds the read case of ``0x0000`` as a net
  (``reg_read`` with all 16 address bits low), so the bit's read data is the
  old input of ``ctl_rdata[8]`` ORed with it, a NOR2 and an inverter. The
  read of ``CONTROL`` is ORed into ``ctl_rdata[0]`` the same way, by an AOI21
  and an inverter. A first trial took the constant 1 from the island's
  tie-high cell (an AO22 with two pins on it); the sign-off's netlist
  comparison counts that cell as added, since in release 2.0 it has no pin
  on any net, so the change uses the read case alone.

Spares
  Each gate takes the free spare of its kind nearest its target, within 30
  um, from an island that keeps another spare of that kind where one stands
  within reach. Release 2.1 uses 19 spares and no tie-high cell. No island
  loses its last spare of a kind, so every island still holds every kind.

  =================================  =======  ========  ======================================
  logic                              kind     island    spare
  =================================  =======  ========  ======================================
  ``CONTROL`` register               flop     ctl_w     ``spare_ctl_w_flop_1``
  column 0 and 1 copies              flop     sum_w     ``spare_sum_w_flop_1``, ``_flop_0``
  address bits 0 and 1, bit 2        nand2    ctl_w     ``spare_ctl_w_nand2_0``, ``_nand2_1``
  address 7 low bits, ``write_7``    nor2     ctl_w     ``spare_ctl_w_nor2_2``, ``_nor2_0``
  ``read_7``, ID bit 8               nor2     ctl_e     ``spare_ctl_e_nor2_2``, ``_nor2_0``
  next state of ``CONTROL``          aoi21    ctl_w     ``spare_ctl_w_aoi21_0``
  next state of ``CONTROL``          oai21    ctl_w     ``spare_ctl_w_oai21_0``
  ``NEUTRAL_EN``, read bit 0         inv_x1   ctl_w     ``spare_ctl_w_inv_x1_3``, ``_inv_x1_1``
  read bit 0                         aoi21    ctl_e     ``spare_ctl_e_aoi21_1``
  ID bit 8                           inv_x1   ctl_e     ``spare_ctl_e_inv_x1_1``
  copies' outputs                    inv_x1   sum_w     ``spare_sum_w_inv_x1_2``, ``_inv_x1_1``
  ``pass`` of column 0 and 1         mux2     acc_n     ``spare_acc_n_mux2_3``, ``_mux2_0``
  =================================  =======  ========  ======================================

Nets cut and joined
  * Cut: the D pins of ``ctl_rdata[0]``, ``ctl_rdata[8]`` and both columns'
    ``neutral_delay[19]`` leave their nets, which keep their drivers and feed
    the new gates instead. The used spares' inputs leave their tie nets.
  * Joined: nine nets of the layout feed the new gates (address bits 0 to
    2, the high address bits, ``!reg_read``, ``!reg_write``, the read case of
    ``0x0000``, ``rst[9]``, ``ctl_wdata[0]``), and 19 new nets join the
    spares.
  * Clock and scan: each new flop joins the clock leaf of the register beside
    it and, where it joins its chain, the ``scan_en`` net and the scan path of
    the flop ahead. Chains 0, 2 and 5 had 1,125 flops and the others 1,126,
    so each of the three takes one flop and all eight end at 1,126, with the
    three chains' polarity turned. Only a direct hop is split, so no hold
    cell of a chain is displaced, and the flops go to the chains that leave
    the fewest hops off their own leaf: ``CONTROL`` between ``LINK_PT_MIN``
    bits 6 and 5 (chain 0), copy 1 between two of column 1's resolution
    copies (chain 2), and copy 0 between two tiles' link delay flops (chain
    5), which passes neither column's copies. Balance wins over the leaf.
  * Routing: a net that lost a pin is routed again whole, and a net that only
    gained pins keeps its wires and gains a branch. We estimate 60 nets
    routed again (the 40 edited nets and about 20 tie nets), so the goal is
    90. The stage stops if the router changes the wires of any net that the
    edit did not touch, and lists every endpoint whose slack moved by more
    than 2 ps, with the routed nets on its paths.

Budgets of the new paths
  The release's bars for the change's own paths are 40 ps of setup slack at
  SS and 5 ps of hold at FF. On the changed layout (the change stage's own
  extraction, run r17; the sign-off's figures are in the run record):

  ========================================  ===========  ==========
  path end                                  setup at SS  hold at FF
  ========================================  ===========  ==========
  ``neutral_delay[19]``, column 1 (column   +120.5 ps    +71.6 ps
  0: +154.7 and +75.2 ps)
  ``ctl_rdata[8]``, from ``ctl_addr``       +293.6 ps    +63.6 ps
  ``ctl_rdata[0]``, from ``ctl_addr``       +323.9 ps    +88.4 ps
  ``CONTROL``, from ``rst[9]``              +568.7 ps    +43.7 ps
  the copies, from ``CONTROL``              +629.7 ps    +69.3 ps
  scan hops into and out of the new flops   +767.8 ps    +11.4 ps
  ========================================  ===========  ==========

  The neutral test is the tightest: the AO22 and its wires took 61 ps of
  column 1's +181.4 ps. The ``NEUTRAL_EN`` inverter drives about 90 um and three
  loads, within the sign-off's slew and load limits. The thinnest hold is
  the hop into copy 0 from a tiles' link delay flop on another leaf, so no
  delay cell is needed.

Layers
  The global router keeps the change's nets on M2 to M4 (M1 for pin access),
  but the detailed router leaves those guides where a branch needs it, up to
  M7, and capping it at M4 made it route again thousands of nets that the
  change does not touch. The change therefore costs the masks of M1 to M7 and
  V1 to V6. M8 and M9 and the vias above M7, which carry only the supply,
  stay as they are.

Speed grade 1.2 GHz
-------------------

Release 3.0 adds a 1.2 GHz grade of the slice. A 25 ns crossing then lasts
30 cycles, 3.75 of the 8-cycle slots, against 3.125 at 1.0 GHz, so five
slices offer the 18.75 slots a crossing that six offer at 1.0 GHz. They
carry that many regions only if the regionizer fills every slot, with slots
running on across the crossings' edges. With whole regions kept inside a
crossing a slice takes 2.25 regions a crossing at 1.0 GHz and 3 at 1.2 GHz,
and five slices carry 15, against 13.5 for six at 1.0 GHz (integration
notes, Speed grades).

One layout is built at 833 ps and judged twice:
``signoff/bolster_pfl.toml`` at the specification's 1.0 GHz and
``signoff/bolster_pfl_1200.toml`` with ``func`` at 0.833 ns. The outline,
the 16 macro slots, every pin and the pin order stay frozen, and the
function is release 2.1's, with ``ID`` at 0x50460302. The constraints are
one set with the period as a variable (``CLOCK_PERIOD_PS``), and the
neighbours' port budgets stay in ps.

Stage budget
  At SS a 833 ps cycle loses 30 ps of setup uncertainty and 5% of derate on
  the data and clock paths, and a scan flop's clock-to-output and setup take
  about 90 ps more than a plain flop's. About 600 ps (RVT) to 640 ps (LVT)
  of logic and wire remain for each stage, 160 ps less than at 1.0 GHz. The
  deepest stages at 1.0 GHz used up to about 680 ps of cells at placement
  (the pair unit's squares and sum), so we expected the first misses there
  and in the share divider's stages, with the setup repair's 45 ps margin
  taking up the rest.

Share add loop
  Each track's accumulator adds the shares of both link columns to its sum
  in one cycle, once for each column group (``F + 34 + g``): the sum, or 0
  in the region's first group, plus ``share[0] & link[0]`` plus
  ``share[1] & link[1]``, on 20 bits. The link AND gates sit on the share
  inputs, and the first-group clear on the loop itself. The sum is the next
  cycle's operand, so the loop as written must close in one cycle of
  600 ps. A long carry needs operands such as an accumulator of 0x70001
  (reachable after eight groups) and one share of 0xFFFF, for which the
  carry runs from bit 1 into bit 19, and static timing covers every such
  operand. Were it to miss, a carry-save accumulator (about 320 more flops)
  with the final add in the result hold's cycle would keep the rate and the
  latency.

Feedthrough
  The three stages stay where they are: the first at the notch wall's pins,
  the last at the southwest corner's pins and the middle one between. Each
  of the two inner cycles carries about 100 um of repeated wire (about
  85 ps), far inside 600 ps, so the crossing keeps exactly 3 cycles.

Port budgets
  After the neighbours' delays in ps, uncertainty, derate, clock-to-output
  or setup and the window that port registers may stand from the mean
  arrival, about 290 ps of logic and wire remain for ``trk_*`` and
  ``ft_in``, 200 ps for ``clu_*``, 165 ps for ``cand_*`` and 115 ps for
  ``ft_out``, each 167 ps less than at 1.0 GHz. A port register's clock
  window in the clock check shrinks from 50 ps to 5% of 833 ps, 41 ps, which
  the clock stage now enforces.

Latency
  No stage was added (see the trial below), so every edge of the Pipeline
  table stands.

  =====================  =============  ==============  ============
  grade                  cycles         time            bound
  =====================  =============  ==============  ============
  1.0 GHz                47             47.0 ns         64 cycles
  1.2 GHz                47             39.2 ns         64 cycles
  =====================  =============  ==============  ============

  The region interval stays 8 cycles with ``LINK_COLUMNS`` = 2 (rate 16),
  and the feedthrough 3 cycles, at both grades.

SLVT
  Synthesis keeps SLVT barred, and the repairs may not use it, unless a
  path group misses after placement and routing changes have been tried.
  A swap to SLVT gains setup at SS and costs hold at FF on every path that
  the cell starts, in both modes, so swaps would come before the routed hold
  pass, with both modes timed again after them, and would be bounded by
  leakage as well as by the project's own check of 25% of cells. Release
  2.1 used none, and its block leakage at the sign-off's corner was 2.08 mW
  (run r17). Release 3.0 uses none either, with 2.09 mW of block leakage
  (run r23).

Power and static drop
  Dynamic power scales with the clock. Release 2.1 drew 71.1 mW at 1.0 GHz
  with 45.3 mW in the memories and 2.1 mW of leakage, so we expect about
  85 mW at 1.2 GHz (the memories' typical-only views scale with their access
  rate). The static drop grows with the current, from 1.33% to about 1.6%
  on the worst rail, inside the project's 2%, so the supply grid stays as it
  is. At the worst cluster memory the memory path's part grows from 9.3 mV
  to about 11.2 mV, over the Power grid section's share of about 10 mV, so
  the 4 mV kept there for what the typical-only views miss falls to about
  2.8 mV. Every figure that rests on the memories' typical-only views is an
  estimate: with SS delays about 1.5 times the typical, the paths out of
  the memories would lose about 75 ps of their +233 ps. Run r23 measured
  86.7 mW at 1.2 GHz, 53.9 mW of it in the memories, and a worst drop of
  1.59% (11.1 mV, VSS; VDD 1.55%), against 72.5 mW and 1.34% at 1.0 GHz.

The trial
  The first trial laid release 2.1's RTL out at 833 ps on the frozen
  floorplan with scan flops, clock gates, OCV and uncertainty in (run r19).
  At placement its worst setup slack at SS was -1.3 ps, in the pair units'
  squares (``distance2``, 664 ps of cells, and all ten worst paths there), well
  within the 5% (-42 ps) that the grade allows before routing. Routed and
  timed on the sign-off's parasitics, one group missed and every other kept
  at least +59.8 ps:

  ==============================  ===========  =====================================  ==========================
  path group                      slack at SS  cause                                  decision
  ==============================  ===========  =====================================  ==========================
  ``clu_valid`` to the cluster    -10.3 ps     the port's hold cell (82 ps) before    the hold cell drives only
  input clock gates' enables                   the gates, whose clock arrives 110 ps  the registers that need
                                               ahead of the mean                      it; the gates get a port
                                                                                      buffer of their own
  pair unit squares               +59.8 ps     logic depth                            none
  share divider                   +60.9 ps     logic depth                            none
  candidate assembly              +61.9 ps     logic depth                            none
  share add loop                  +63.9 ps     logic depth (single-cycle loop)        none
  column sum                      +92.7 ps     logic depth                            none
  ``trk_*``, ``ft_in`` inputs     +103.1 ps,   wire from the pin                      none
                                  +106.5 ps
  sequencer                       +122.3 ps    macro access                           none
  ``ft_out``, ``cand_*`` outputs  +141.4 ps,   wire to the pin                        none
                                  +146.5 ps
  SRAM inputs and outputs         +242.8 ps,   macro access                           none
                                  +233.3 ps
  ==============================  ===========  =====================================  ==========================

  An extra stage on ``clu_valid`` would have moved every cluster input
  register's clock enable by a cycle and the cluster data with it, for a
  miss that the hold cell alone caused: the gates' hold at FF is met
  without it, since their clock arrives early. No group asked for SLVT.

  A stage anywhere from the cluster broadcast (``F + 19``) to the
  accumulators would not be a plain insertion. It moves the assembly reads
  to ``F + 44`` to ``F + 51``, onto the write of the slot six slots later in
  the same single-port bank, and it moves every per-region copy (the squared
  radius at ``F + 21``, the resolution and ``NEUTRAL_EN`` copies) against the
  groups that they serve. Such a stage would need the reads moved by a whole
  bank turn of 16 cycles (latency 63 of the 64 allowed, about 2,200 more
  flops) and the copies retimed, which moves the deciding edges that the
  interface note states.

  The layouts after the trial (runs r20 to r23, with the spare plan's
  tie-high loads, the port hold margin and the synchronizers below added in
  turn) gave +59.7, +53.6, +62.7 and +61.4 ps of setup at SS on the
  sign-off's parasitics, so the spread of placement and routing stays well
  inside the goal of +15 ps.

  The grade's RTL freeze is release 2.1's RTL as the sources hold it (commit
  36243ef), and any later RTL change needs a reason from a report, a review
  or a failing test.

Synchronizers
  The request and reset synchronizers' first stages have 167 ps less to
  resolve at 833 ps. Each synchronizer's cells are placed together at its
  first stage, and the floorplan check holds its two stages within 5 um,
  so that the first stage keeps the cycle but the second's setup: +660 ps
  at SS at 833 ps (run r23). The kit gives no resolution constant, so the
  MTBF is an estimate (design review DR-46, integration notes).

Hold
  Hold at FF must keep +5 ps on every path after routing in both modes, the
  ``ft_in`` bits included (release 2.1: +3.4 ps). The delay cell at an input
  pin is chosen at the clock tree stage, and later repairs leave its nets
  alone, so the routed hold pass cannot raise those bits. The sign-off's
  extraction read them 4 to 5 ps worse than the placement estimate that
  picks the cell, so the cell is now chosen for 12 ps (5 ps plus that
  difference plus 2 ps), and each bit is timed again with its cell after the
  load split for the clock gates. The routed hold pass (the ECO stage)
  repaired every other end under 10 ps in release 3.0 (7 ps from release
  3.1, section Power recovery), first under the ``func`` constraints and
  then under the ``shift`` constraints. The kit's clock gates pass no
  edge in the timer while their test enable is held at 1, so the flow's
  shift sessions read copies of the sequential views without that
  condition, and see the scan hops and chain heads behind the gates (run
  r22: +3.8 ps at FF in ``shift`` before, +11.2 ps after). Run r23 kept
  +11.2 ps at FF in both modes.

Power recovery
--------------

Release 3.1 takes back logic power at both grades on the same function,
outline, macro slots, pins and pin order as release 3.0. The goals are the
logic power (``power_mw - macro_power_mw``) at least 10% under release
3.0's, at most 24.5 mW at 1.0 GHz and 29.5 mW at 1.2 GHz, leakage within
2.09 mW, at most half of release 3.0's hold cells with hold at FF at least
+5 ps in both modes, and setup at SS at 0.833 ns at least +15 ps, all on
the sign-off's figures.

Where the power goes
  The power record of release 3.0 (run r25) splits the logic's 27.27 mW at
  1.0 GHz (32.73 mW at 1.2 GHz) as follows.

  =========================================  ========  ========
  part                                       1.0 GHz   1.2 GHz
  =========================================  ========  ========
  register clock pins (estimate)             7.53      9.04
  registers' data, outputs and leakage       4.95      5.94
  clock tree and its 173 gates               5.33      6.40
  repair buffers of placement and timing     2.45      2.94
  hold cells (4,326)                         0.36      0.43
  other logic                                6.65      7.98
  =========================================  ========  ========

  The clock gates of every group that carries the region's tracks and
  clusters are open in 97% of cycles, those of the groups loaded once a
  region in 12.4%, and the SRAMs are enabled in 96.6% of cycles. At the
  full region rate the registers are clocked because their data is used,
  so neither a memory's clock gate nor more register gating has cycles to
  take. A gate on a memory's clock would take at most the 3.4% of cycles
  without an access, about 1.5 mW of the memories' 45.3 mW, which the logic
  goal does not count, so no memory is gated. Leakage in the
  cells is 0.025 mW of the 2.09 mW, so the threshold matters for its
  dynamic part only.

Measures
  Each was weighed on the record before a change, and tried in a run of its
  own (runs r26 to r28 and r31). Savings are at 1.0 GHz and 1.2 GHz.

  .. list-table::
     :header-rows: 1

     * - measure
       - expected
       - measured
       - decision
     * - scan chains stitched by clock leaf, hold repaired once on routed
         wires to 7 ps
       - most of the 3,190 scan hold cells, about 0.3 mW
       - 3,949 to 697 repair hold cells, 0.11 and 0.13 mW
       - taken (run r26)
     * - data-path LVT cells to RVT by slack after the hold stage
       - at most 0.50 mW (every cell swapped)
       - 0.20 and 0.24 mW, setup +30.8 ps at 0.833 ns
       - taken (run r27)
     * - RVT clock tree, setup margin 25 ps
       - at most 0.20 mW
       - 0.18 mW more, a port register 42.5 ps off
       - not taken (run r28)
     * - one size down on buffers and flops
       - at most 0.14 mW
       - not run
       - not taken, too small for the rerouting that it needs
     * - neutral delay as indexed storage (column sums)
       - about 1.2 mW
       - 1.68 and 2.02 mW (trial r31)
       - not in this release: its candidate failed the chip-level trial
         (run r32)

Hold at its cause
  Of release 3.0's 3,949 repair hold cells, 3,190 drove scan inputs. The
  placement stitches the chains along rows, so neighbours in a chain often
  hang on different leaves of the tree, whose arrivals at FF spread over
  33 ps, while a hop within a leaf has the flop's clock-to-output (about
  20 ps at FF) and the scan input's negative hold time (about -6 ps) in
  hand. Once the tree stands, the chains are stitched again: the flops of
  each leaf net follow each other (nearest first), the leaves follow a
  snake of 20 um bands by their centres, and the snake is cut into eight
  chains of 1,126 flops, none ending on a synchronizer's first stage. Only
  the 585 hops between leaves can still need a cell. The hops add 1,560 um
  of scan wire (17,935 to 19,494 um), which the flops' outputs drive, and
  cost about 0.09 mW at 1.0 GHz.

  The placement-stage repairs padded every end to 12 ps on estimated wires,
  and the global-route repair did so again on an estimate that read hold at
  FF 9 ps worse than the routed wires (run r24: +0.4 against +9.6 ps on the
  same netlist). Hold is now repaired on estimated wires only where it
  fails, not on global routes, and the routed hold stage pads to 7 ps on
  the flow's extraction. The sign-off's hold at FF read 0.9 ps under the
  flow's extraction in run r23 and 0.1 ps under it in run r26 (+9.8 against
  +9.9 ps), so 7 ps keeps the goal of 5 ps. The input pins' cells (377,
  chosen for 12 ps at the clock tree stage) stay as they were.

Threshold recovery
  After the routed hold stage, LVT cells off the clock tree take their RVT
  twins, which share footprint, pins and wires, so no net is routed again.
  The cells are taken in rounds by the setup slack at SS at 833 ps of
  their own paths (80, 40, 20 and 10 ps over the target), and every path
  that falls under the target gives the low threshold back to the round's
  cells on it. The target is 25 ps in the flow's timer, which the sign-off
  read 5.8 ps better (run r27: +30.8 ps), against the goal of 15 ps. The
  slower cells only add to hold, and the clock tree and its gates keep
  their cells, so the skew that hold was repaired for stays. A driver that
  breaks a slew or load limit would go back too (none did).

The clock tree
  The tree's own LVT cells swapped to RVT on release 3.0's layout showed
  0.20 mW with timing left aside, but a tree built of RVT buffers (run r28)
  had slower edges, whose internal power at the leaves and gates took back
  more than the buffers saved, and a spread at SS of 73 ps against 57 ps,
  which doubled the hold cells and put a port register outside the 41 ps
  window. The leaves keep 24 sinks and 40 um, since fewer, larger buffers
  draw about the same internal power for the same load.

The RTL
  The largest register group by power is the column sums' neutral delay
  (760 flops, 1.34 mW at 1.0 GHz, run r25), a shift register of 19
  positions of 20 bits in each column, which moves every result one
  position on every edge of its gate (``neutral_gate``, open in 97.5% of
  cycles). With ``LINK_COLUMNS`` = 2 each column has one lane, which reads
  position 18 (with one column, ``p = NEUTRAL_SPAN - lane - neutral_beat``,
  18 to 26 of 27). The change tried was 19 entries, each behind a
  clock gate of its own, and a write index that steps on every edge of
  ``neutral_gate``, from 0 to 18 and back to 0, and is cleared by reset.
  On each such edge the tested result goes into the entry of the index, so
  that position ``p`` of the shift register is always the entry written
  ``p + 1`` gated edges before, and a lane reads entry
  ``(index - 1 - p) mod 19``. The gate's enable, the results and the
  positions are unchanged, so every read that the assembly makes returns
  the value that the shift register gave, whenever the gate opens or
  closes. The entries differ from the shift register only in what they
  hold from before a reset, when reset writes every entry at once: the
  assembly reads them only while its product token is valid, and its
  output clears on every other edge, so no output changes in any cycle.

  The entries' gates are open in 5.4% of cycles. In trial r31 the logic
  drew 25.28 mW at 1.0 GHz and 30.34 mW at 1.2 GHz (7.3% under release
  3.0), setup at SS at 0.833 ns was +29.5 ps, and hold at FF +7.1 ps in
  ``func`` but +3.6 ps in ``shift`` at a chain head, which the flow had
  read at +11.7 ps, so its candidate gave the chain heads 45 ps in place of
  35 ps at the clock tree stage. That candidate's release build (run r32)
  stopped in the hand-off's chip-level trial, whose top-level route to
  ``trk_data[18]`` left two end-of-line keep-out markers at the block's pin
  in all three of its cases, and no second build fitted before the release.
  Release 3.1 therefore keeps the shift register, and the change, with its
  review (design review, DR-52 to DR-58), the chain heads' margin and a route to
  ``trk_data[18]`` that the trial accepts, is left for the next release.
  Every unit and macro stays at full size, with ``LINK_COLUMNS`` = 2. No
  other register group holds data that no output uses at the workload's
  rate.

Outcome
  With the measures taken, the logic draws 1.1% less at both grades (run
  r30), and with the indexed neutral storage it would draw 7.3% less (trial
  r31), so the logic power goals are not met. They stand in
  ``tb/pending``, the project's one list of open items, with their best
  figures and this cause. Most of the logic's power is register clock pins,
  register data and the tree at gates open in 97% of cycles, which only
  fewer registers or fewer toggles per region would lower. The hold cells
  fall to a quarter, leakage to 2.08 mW, and every other figure of release
  3.0 holds.

Release 3.2
-----------

Release 3.2 takes the column sums' indexed neutral storage at both grades,
on release 3.1's function, outline, macro slots, pins and pin order, and
keeps every pin reachable from the chip on any layout. The goals of release
3.1 stand: logic power at most 24.5 mW at 1.0 GHz and 29.5 mW at 1.2 GHz,
hold at FF at least +5 ps in both modes with at most 2,163 hold cells,
setup at SS at 0.833 ns at least +15 ps, and leakage at most 2.09 mW.

Neutral storage
  Each column keeps its neutral results in 19 entries, each behind a clock
  gate of its own, written in turn on each edge of the neutral group's gate,
  as trial r31 had them (section Power recovery). Against the trial the
  write index wraps from any value at 18 or above, so that a scan load
  cannot leave it past the entries (DR-55); reset must still follow scan.
  The entries' gates have no reset term, so an entry keeps what it held
  until it is written, which no output reads (DR-56). Each lane reads
  through a decoded select, which returns 0 for an index past the last
  entry. With ``LINK_COLUMNS`` = 2 each column's one lane reads position 18,
  the entry that the same edge overwrites, and with one column the lanes
  read positions 18 to 26 of 27 (DR-57). The worst-path record has a group
  for the read (DR-58) and the bus plan entries for the storage's buses
  (DR-54). Section Clock gating gives the gates' rules, which a bench of its
  own checks edge by edge.

Pin access
  Section Pin access keeps every pin's access clear of the block's own
  metal and cuts the abstract to the same clear zone at every pin (run
  r33).

Port budgets on the wires
  Every stage after the tree reads its constraints again once its wires are
  in, so that the port budgets count from the register that the sign-off
  takes, and the routed hold stage repairs only the ends under its target
  (run r34), now 10 ps, since the flow's extraction reads short paths up to
  3 ps above the sign-off's (run r36). This closed the chain heads' gap between the flow and the
  sign-off (DR-52) and the padding of output bits that met hold (DR-53).

Outcome
  Run r35 (the record run of the release build) gives:

  ========================================  =========  =========  =========
  figure                                    goal       1.0 GHz    1.2 GHz
  ========================================  =========  =========  =========
  logic power (``power_mw - macro``)        24.5 mW,   25.76 mW   30.92 mW
                                            29.5 mW
  setup at SS, ``func``                     +15 ps at  +196.9 ps  +29.9 ps
                                            0.833 ns
  hold at FF, both modes                    +5 ps      +5.5 ps    +5.5 ps
  hold cells                                2,163      610        610
  leakage                                   2.09 mW    2.08 mW    2.08 mW
  ========================================  =========  =========  =========

  The logic draws 5.5% less than in release 3.0 at both grades (release
  3.1: 1.1%), and the goals are missed by 1.26 and 1.42 mW. The column sums
  fell from 2.39 to 1.22 mW and the clock tree and gates from 5.33 to
  5.04 mW at 1.0 GHz. Trial r31 had reached 25.28 mW on another placement;
  this layout's tree has 18 more leaf buffers and 0.26 mW more tree and
  gate power than the trial's, and its register clock pins draw 0.15 mW
  more. The rest of the logic is as in release 3.1: the register clock pins
  (6.9 mW), the registers' data (4.6 mW) and the tree, with the gates of
  the pipeline groups open in 97% of cycles on the full-rate workload. The
  goals stay open in ``tb/pending`` with these figures.
