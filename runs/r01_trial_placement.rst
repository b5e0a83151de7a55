r01: trial netlist through global placement
===========================================

The first full-size synthesis of the RTL at commit 3413a7b, laid out on the L
floorplan through timing-driven global placement, as ``make ci-flow`` runs it.

Synthesis
---------

Synthesis at the slow corner with registers kept and SLVT barred gave 37,917
cells (8,973 registers, 145 clock gates) and 5,579 um2 of cells, with 16
macros of 3,246 um2. The plan expected about 46,000 cells before scan. The
pair units came out smaller than their budget (14,112 cells for 32 against
22,000), since the squarer folds its partial products.

========================  =========  ========  ====================
unit                      instances  cells     cell area (um2)
========================  =========  ========  ====================
pair_unit                 32         14,112    1,879
track_tile                16         6,113     994
share_divider             2          4,911     661
column_sum                2          4,066     634
candidate_assembly        1          3,114     483
cluster_stage             1          1,160     266
region_writer             2          985       227
region_sequencer          1          711       115
feedthrough               1          687       132
top level and the rest               2,058     188
total                                37,917    5,579
========================  =========  ========  ====================

With ``LINK_COLUMNS`` = 1 the same synthesis gives about 25,900 cells. Two
columns come nearest the requirements' 52,000 cells, so ``LINK_COLUMNS`` stays
at 2. The Vt mix is 81.3% RVT, 18.7% LVT and no SLVT.

Floorplan and placement
-----------------------

================================  ==============================
figure                            value
================================  ==============================
bounding box                      206.01 x 128.79 um (1.6:1)
notch corner                      (123.66, 70.74) um
L core area                       20,324 um2
utilization over the L            48.05% (cells, scan, taps, macros)
scan chains                       8, of 1,121 or 1,122 flops
placement overflow                0.0986
worst setup slack                 +30.4 ps
total negative slack              0
================================  ==============================

The ten worst paths all lie inside the pair units' squares stage (a
magnitude register to ``distance2``), with about 800 ps of cell delay and
2 to 3 ps of wire over about 20 um. They are bound by logic, not by wire. Port
and macro paths have 245 ps or more to spare. Because the block met the
period at placement with ideal clocks, no RTL change was made for timing at
this stage.

Checked in the same run: equivalence of the placed netlist (scan held off)
with the RTL, and the early sign-off run on the placed DEF (lock, taps, sdc,
constrained and exceptions pass).

Not run: clock tree, routing, hold, extraction and the rest of sign-off.
