r17: release 2.1, the first metal-only change, on the release 2.0 database
==========================================================================

A working clone of commit 7bc5fb6, with the fixes that became commits
fc5ba8e to b240c3f, started from the release 2.0 build of run r16 (its
synthesis, placed and final databases, GDS digest c4289f3bcb4d) and ran the
change's stages on it: the patched copy and its synthesis, the mapping onto
spares, the edit and routing, the GDS and picture, the hand-off views, the
equivalence job and the own steps. The sign-off of the change ran with
``--record`` and wrote the ``bolster_pfl_rel21`` rows of
``runs/signoff.csv``, in 1,395 s. The changed layout's DEF and GDS came out
byte for byte the same when the stages ran again after the later fixes
(GDS digest 442bebdbd184).

::

  signoff run -j 8 signoff/bolster_pfl_rel21.toml --out build/signoff/bolster_pfl_rel21 --record
  PASS  frozen       13 of 13 items passed, 275 s
  PASS  equiv        6 of 6 items passed, 394 s
  PASS  bench        15 of 15 items passed, 396 s
  PASS  lvs          7 of 7 items passed, 421 s
  PASS  routing      6 of 6 items passed, 705 s
  PASS  gatesim      24 of 24 items passed, 1030 s
  PASS  ir           2 of 2 items passed, 1152 s
  PASS  rtl          7 of 7 items passed, 1250 s
  PASS  drc          3 of 3 items passed, 1327 s
  PASS  mutants      2 of 2 items passed, 1395 s
  PASS  goals        13 of 13 items passed, 0 s
  SIGNOFF PASS bolster_pfl_rel21: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  equivalence step (make rel21-equivalence): the changed netlist equivalent to the patched RTL, exit 0
  except_check: the 3 exceptions of signoff/bolster_pfl_rel21.toml are those that the change wrote
  RESET X PASS: control outputs known and low from edge 5 to 96
  SCAN FLUSH PASS: 8 chains, 1262 edges at 100 MHz
  PASS: insertion delay, skew, macro lead and port registers within their bounds at both corners
  PASS: 34 long buses and 60 planned ones, every one with the planned stations and repeaters and on its planned layers, M7 or below
  hold count passed
  PASS: SLVT is 0.0% of the cells, at most 25%
  REGIONS WRAP PASS: 17 regions, 20 reads, counter deposited below bit 29 and below the wrap
  spares 927: leakage 0.101 uW, total 0.101 uW; block leakage 2.081 mW, total 71.113 mW
  used spares 19: total 0.785 uW

The lock check is not applicable in a clone without the locked files beside
it. The record check had no row of the change to compare with.

What failed on the way: the first pass of the own steps ran the final
floorplan check against the flow's spare plan, which lists no used spare,
so it failed on the 19 spares as if they were free; the check now takes the
change's copy of the plan and passes (below). The equivalence job first ended
without a proof (INCONCLUSIVE, 15 minutes); its copy of the netlist now names
the three spare flops as the registers they hold, and it proves the change
in 3 minutes. A clean build of the release 2.1 commit is run r18.

The change
----------

Synthesis of the patched copy gave 37,940 cells against release 2.0's
37,931. ``scripts/spare_change.py`` simulated both netlists on 65,536
patterns and found 7 changed register inputs: ``ctl_rdata[0]`` and ``[8]``,
both columns' ``neutral_delay[19]`` (the ``pass`` bit) and the three new
registers. The recipe's 19 gates and flops give each of them the patched
design's logic on every pattern, from nine nets that the layout already
holds (address bits 0 to 2, the high address bits' OR ``_3401_``,
``!reg_read``, ``!reg_write``, the read case of ``0x0000``, ``rst[9]`` and
``ctl_wdata[0]``).

============  =====================================================  ======
island        spares used                                            count
============  =====================================================  ======
``ctl_w``     flop, nand2 x2, nor2 x2, aoi21, oai21, inv_x1 x2       9
``ctl_e``     nor2 x2, aoi21, inv_x1                                 4
``sum_w``     flop x2, inv_x1 x2                                     4
``acc_n``     mux2 (AO22) x2                                         2
============  =====================================================  ======

No island gave up its last spare of a kind, and no tie-high cell is used.
On the changed layout every island still holds every kind, and the farthest
logic cell stands 24.0 um from a full island (bound 30); the spares left are
927 cells, 108.8 um2 (1.60%).

Nets cut: the D pins of ``ctl_rdata[0]``, ``ctl_rdata[8]`` and both
``neutral_delay[19]`` left their nets, whose drivers keep their inputs and
feed the new gates. Nets joined: 19 new nets, the nine anchors, three clock
nets (the leaf of ``LINK_PT_MIN`` and both columns' resolution gates), three
``scan_en`` nets and three scan hops. The flops went into chains 0
(``CONTROL`` between ``LINK_PT_MIN`` bits 6 and 5, both on its leaf), 2
(copy 1 between column 1's resolution copies 12 and 11, both on its leaf)
and 5 (copy 0 between two tiles' link delay flops, on other leaves), so every
chain now has 1,126 flops. 68 pins moved in all.

Routing: 55 nets were routed again (the 41 nets of the change and 14 tie
nets that lost pins), in 2 s, with no marker on a signal wire. No net that
the edit did not touch changed its wires. The global router kept the
change's guides on M1 to M4, but the detailed router left them for M5 to
M7 on some nets (up to M7 on ``rel21_neutral_copy_0``). The layers that the
change altered are M1 to M7 and V1 to V6; V7, M8, V8, M9, V9 and Pad are
unchanged, as ``frozen`` checks.

==================  ======  ======
frozen figure       goal    r17
==================  ======  ======
``cells_added``     0       0
``cells_removed``   0       0
``cells_moved``     0       0
``cells_resized``   0       0
``nets_rerouted``   90      55
==================  ======  ======

The change's paths
------------------

Queried with OpenROAD on the changed DEF with the sign-off run's parasitics
and the constraints as it applied them (setup at SS, hold at FF; hold in
mode ``shift`` gave the same figures as in ``func``):

====================================================  ==========  ==========
end                                                   setup, SS   hold, FF
====================================================  ==========  ==========
``neutral_delay[19]``, column 1                       +133.0 ps   +68.3 ps
``neutral_delay[19]``, column 0                       +165.9 ps   +72.7 ps
``ctl_rdata[8]`` (``ID`` bit 8)                       +307.0 ps   +62.6 ps
``ctl_rdata[0]`` (read of ``CONTROL``)                +331.7 ps   +96.3 ps
``CONTROL`` D (``spare_ctl_w_flop_1``)                +573.7 ps   +42.6 ps
copies' D (``spare_sum_w_flop_0``, ``_1``)            +630.1 ps   +69.4 ps
``CONTROL`` ``SI``, and the ``SI`` after it           +810.1 ps   +33.7 ps
copy 1's ``SI``, and the ``SI`` after it              +797.3 ps   +38.2 ps
copy 0's ``SI``, from another leaf, and the ``SI``     +773.6 ps   +10.9 ps
after it
====================================================  ==========  ==========

Every new path keeps more than the plan's 40 ps of setup and the release's
5 ps of hold, with no delay cell. The change stage's own extraction gave
the same order within 13 ps (column 1's test +120.5 ps, copy 0's hop +11.4
ps). ``ctl_addr[12]`` to ``ctl_rdata[8]`` is now the worst path of mode
``shift`` and of the control port's group in ``func``, and the worst hold
stays on the ``ft_in`` bits.

What moved: 197 endpoints of release 2.0 moved by more than 2 ps on the
stage's extraction, the four changed ends among them;
``runs/r17_moved_endpoints.txt`` lists each with the routed nets on its data
and clock paths. 98 are registers beside the copies, on the two resolution
gates' clock nets, which each gained a flop (hold from 3.8 ps less to 26.8
ps more, setup up to 8 ps more, and up to 63.5 ps less on the scan hops that
the copies split). 58 are control port and register map inputs behind
``_3401_``, ``!reg_write`` and ``!reg_read``, which gained branches (setup up
to 14 ps less on this extraction for the ends that the change does not
drive, and up to 54 ps less on the sign-off's parasitics:
``config_regs.resolution[4]`` from +414.4 to +360.0 ps). 27 are on the
``LINK_PT_MIN`` clock leaf. Eight moved by 2.1 to 4.8 ps of setup with no
routed net on their paths, by coupling to a routed neighbour, and the reset
net ``rst[9]`` took 9.5 ps from one path. None is a path of the ``ft_in``
bits or the ``func`` worst path: ``func`` setup at SS stayed at +74.1 ps, and
the ``ft_in`` hold at FF moved from +3.8 to +3.4 ps, because the mean clock
arrival that the port budgets count from took in the three new flops.

Before and after
----------------

====================================  =================  =================
figure                                r15, release 2.0   r17, release 2.1
====================================  =================  =================
setup slack, ``func``, SS             +74.1 ps           +74.1 ps
setup slack, ``shift``, SS            +414.4 ps          +307.0 ps
hold slack, both modes, FF            +3.8 ps            +3.4 ps
logic cells, spares apart             43,698 and 946     43,717 and 927
cell area                             6,879.4 um2        6,879.4 um2
wire length                           272,068 um         272,786 um
power, workload                       71.11 mW           71.11 mW
static IR drop, worst rail            1.33%              1.33%
port skew at SS                       32.5 ps            32.5 ps
hold cells, inputs / layout           377 / 3,594        377 / 3,594
coverage, lines and branches          100%, 100%         100%, 100%
mutants caught, all / control         90.0%, 100%        90.0%, 100%
====================================  =================  =================

The LEF's 856 pin blocks equal release 2.0's. The hand-off spare table
marks the 19 used spares as ``release 2.1``. The picture
(``runs/r17_final.png``) frames each used spare and redraws the change's
nets on M8, and labels the macros by their short names.

Tried and not kept
------------------

- The first recipe took the constant 1 of ``ID`` bit 8 and of the read of
  ``CONTROL`` from island ``ctl_w``'s tie-high cell, in two AO22 spares. The
  sign-off's ``frozen`` check counted ``cells_added`` 1: in release 2.0 the
  tie-high cell has no pin on any net, and its netlist comparison leaves
  such a cell out (design review, DR-41). The recipe now ORs with a NOR2 and
  an inverter, and an AOI21 and an inverter.
- Global routing of the change's nets on M2 to M4 alone did not keep the
  detailed router below M5. Capping the detailed router at M4 made it route
  again 4,573 nets that the edit had not touched and leave 11,480 markers on
  signal wires; that run was dropped.
- Routing every edited net again whole and keeping the wires of the nets
  that only gained pins both gave 55 to 57 nets and the same layers; the
  stage keeps the wires of the latter.
- A first scan plan split a hop whose flop behind stood on another clock
  leaf, and gave copy 1 a chain that passes neither column's copies. The
  mapping now splits only direct hops and assigns the three flops together
  (DR-37).
