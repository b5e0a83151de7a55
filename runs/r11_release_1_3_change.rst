r11: the release 1.3 change on the release 1.2 database
=======================================================

A clean checkout of commit 3641477 in its own folder, ``make signoff
SIGNOFF_FLAGS=--record`` with an empty home, in 2,716 s. The target rebuilt
release 1.2, whose GDS matched the digest of r09 and r10, and signed it off;
then it built the change on that database, wrote the hand-off views from the
changed layout and signed the change off with every own step. Both sign-off
runs wrote their rows of ``runs/signoff.csv``: the release 1.2 rows came out
as r09 wrote them, and the change's rows are new. The GDS of the change has
the digest 7ee289c8b94e, the same as a build of the same commits in the
working tree.

::

  make release-1-2-gds
  build/final/bolster_pfl.gds: OK
  signoff run -j 8 signoff/bolster_pfl.toml --out build/signoff/bolster_pfl --record
  SIGNOFF PASS bolster_pfl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff run -j 8 signoff/bolster_pfl_eco1.toml --out build/signoff/bolster_pfl_eco1 --record
  PASS  equiv        6 of 6 items passed, 181 s
  PASS  frozen       7 of 7 items passed, 190 s
          note: placement: frozen.except allows 57 changes
          note: clock_tree: frozen.except allows 32 changes
  PASS  bench        15 of 15 items passed, 235 s
  PASS  coverage     3 of 3 items passed, 300 s
  PASS  ir           2 of 2 items passed, 701 s
  PASS  drc          3 of 3 items passed, 821 s
  PASS  mutants      2 of 2 items passed, 872 s
  PASS  goals        12 of 12 items passed, 0 s
  SIGNOFF PASS bolster_pfl_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  eco1-steps: all passed
  signoff: all steps passed

The lock check is not applicable in a checkout without the locked files
beside it; in the working tree ``signoff run --only lock`` passes for both
configurations. The record check of the change had no row to compare with
before this run.

The change
----------

Synthesis of the patched copy with the release's script gave 38,013 cells
against 37,917. ``scripts/eco_cones.py`` compared the two netlists end by end:
2,192 ends differ in structure but not on 196,608 patterns, and 82 ends are
changed or new. They are the D and clock pins of the 32 new flops, the D pins
of ``ctl_rdata[15:0]`` (the read case at 0x0006, and bits 8 and 9 for ID
version 2) and of the station's two valid bits (``station_track[36]`` and
``[73]``). Their cones take 225 gates of the patched netlist; the rest of each
cone is nets that the layout holds with the same logic.

``flow/eco_change.tcl`` on the release 1.2 final database:

==============================================  ================================
step                                            result
==============================================  ================================
gates and flops of the patch                    225 and 32
register inputs moved to new logic              18
gates left without load and removed             57 (55 of the control read
                                                multiplexer, 2 of the station's
                                                valid bits)
scan                                            16 flops into chain 0 after
                                                ``config_regs.regions[18]``, 16
                                                into chain 3 after
                                                ``sequencer.station_track[25]``
placement of new cells                          97 moved over 12 rows, the
                                                farthest 32.4 um, no free site
                                                nearer
setup at SS after the edit (placement wires)    -325.0 ps, 2 ends
repair with new cells only                      7 buffers, 8 hold buffers,
                                                +28.0 ps
cells of the start resized or moved             0
nets routed again                               484 (575 in sign-off's count)
setup / hold after routing (own extraction)     +34.7 ps / +10.8 ps
==============================================  ================================

What moved and why: no cell of the start moved or changed size; every one was
locked through placement and repair. The 57 removed gates are those that the
new read multiplexer and the new valid logic left without load. The new flops
stand among the registers of their clock gates: ``LINK_PT_MIN`` at the
control port's read data registers, about 15 um from the leaf that clocks it,
and the copy by the station's clock gate.

Frozen figures against the targets, which were set from the review's
estimate at 1.5 times it:

====================  ======  ======
figure                target  r11
====================  ======  ======
``cells_moved``       0       0
``cells_added``       450     272
``cells_removed``     135     57
``nets_rerouted``     720     575
``cells_resized``     none    0
====================  ======  ======

The worst new paths (sign-off parasitics, slow corner for setup and fast for
hold, queried with OpenROAD on the final database):

============================================  =========  ========
end                                           setup      hold
============================================  =========  ========
station valid bits, from the reset group      +107.1 ps  +107.1 ps
  register through the copy's select and the
  compare
station valid bits, from ``LINK_PT_MIN``      +188.4 ps
``ctl_rdata``                                 +333.6 ps  +30.1 ps
``LINK_PT_MIN``                               +363.5 ps  +69.3 ps
the copy                                      +536.5 ps  +72.3 ps
============================================  =========  ========

The block's worst paths are those of release 1.2 (a pair unit's squares, the
assembly's products, the divider). In mode ``shift`` the worst setup path is
now the new read multiplexer's, from ``ctl_addr[12]`` into ``ctl_rdata[3]``
under the shift mode's port budget (+334.2 ps, against +391.0 ps on release
1.2's worst shift path).

Before and after
----------------

====================================  =================  =================
figure                                r09, release 1.2   r11, release 1.3
====================================  =================  =================
setup slack, func, SS                 +56.6 ps           +56.6 ps
setup slack, shift, SS                +391.0 ps          +334.2 ps
hold slack, func, FF                  +7.9 ps            +7.6 ps
hold slack, shift, FF                 +7.1 ps            +7.5 ps
cells (final layout)                  43,043             43,258
cell area                             6,752.4 um2        6,784.4 um2
wire length                           268,522 um         275,733 um
power, workload                       71.29 mW           71.36 mW
static IR drop, VDD / VSS             1.30% / 1.34%      1.30% / 1.34%
hold cells, inputs / layout           422 / 3,085        422 / 3,093
====================================  =================  =================

r11 rebuilt release 1.2 with r09's GDS and sign-off figures; the shift
setup of release 1.2, which the r09 record does not give, comes from r11's
sign-off of release 1.2. Wire length rose by 7,211 um: 5,299 um in the 272 new nets, most of it in
the minimum's 16 bits from the control port to the station and in the select
and compare nets of 55 to 75 um, and 2,137 um on the 291 existing nets that
gained or lost a pin. The clock nets grew by 12 um.

Own steps on the changed layout: the equivalence job (final netlist against
the patched RTL, EQUIVALENT), the REGIONS wrap bench on both releases' RTL,
the worst-path record, the four-state reset run on the patched RTL, the scan
flush of all 8 chains (chain 0 now 1,137 flops, inverted; chain 3 1,138,
true; the others unchanged), the clock tree, the bus plan (34 long buses and
58 planned ones, the change adding two entries), the hold cells, the Vt mix,
the floorplan check, the hand-off and chip-trial checks and the grid's
records all passed. The chip-level trial joined all 276 notch pins to the stand-in with no routing violation in each of its three cases, and the worst port registers stand 22.1 um from ``cand_data[70]`` (bound 27 um) and 19.8 um from ``trk_data[15]`` on the notch floor (bound 24 um), as in release 1.2.

Tried and not kept
------------------

- Comparing the netlists by structure alone (gate functions with drive and Vt
  ignored, buffers passed, inverter pairs cancelled, like inputs sorted) gave
  2,454 changed ends and 10,400 gates, since synthesis rebuilds unrelated
  arithmetic differently after a small change. Building the patched copy
  like the release's choices (the synthesis tool's option for that, with its
  module borders) still left 1,325, and would have changed the synthesis
  script. Simulation of both netlists keeps the release's script unchanged.
- Patterns with one bias per block for every bit (65,536 of them) found
  only 4 changed register inputs after a resynthesis, missing the 16 read
  data bits: the read case at 0x0006 needs all 16 address bits and a read,
  which they met too seldom. The patterns now give each word a mode per
  block (DR-17).
- The compare behind the bank select missed setup by 30.6 ps at placement,
  with every start cell locked (DR-22): both banks are now compared first.
- The first changed layout joined new gates to 20 control inputs ahead of
  their port buffers and failed sign-off's ``electrical`` check (DR-23).
- A first trial ran on a stale build folder that held release 1.1's layout;
  it was discarded, and ``make signoff`` now checks the release 1.2 digest
  before the change.
