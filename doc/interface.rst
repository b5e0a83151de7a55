BOLSTER-PFL interface
=====================

BOLSTER-PFL is one slice of the particle-flow linker. It takes one detector
region of 16 tracks and 16 hadronic clusters in 8 beats, links every track to
every cluster by distance, shares each cluster's energy among its linked tracks
in proportion to their pT, and emits 16 charged and up to 16 neutral
candidates in 8 beats. This note gives what is seen at the ports and registers.
The internal pipeline is in the design plan.

Everything below counts in rising edges of ``clk``. An input is *sampled at
edge n* when the block's input register takes it at that edge, so a testbench
drives it after edge n-1. An output *changes at edge n* when the block's output
register takes the new value at that edge, so a neighbour on the same clock
samples it at edge n+1. A register inside the block is *written at edge n*
when it takes the new value at that edge.

Ports
-----

=================  =====  ===  ====================  ===========================================
port               width  dir  edge                  role
=================  =====  ===  ====================  ===========================================
``clk``            1      in   notch wall            core clock, 1.0 GHz
``rst_n``          1      in   north, west leg       reset, active low, asynchronous
``trk_valid``      1      in   notch floor           track beat valid
``trk_first``      1      in   notch floor           first beat of a track frame
``trk_region``     8      in   notch floor           region tag
``trk_data``       128    in   notch floor           two track records, lane 0 in [63:0]
``clu_valid``      1      in   west                  cluster beat valid
``clu_first``      1      in   west                  first beat of a cluster frame
``clu_region``     8      in   west                  region tag
``clu_data``       92     in   west                  two cluster records, lane 0 in [45:0]
``ft_in``          137    in   notch wall            feedthrough stream, bit 136 is its valid
``ft_out``         137    out  south, west end       feedthrough stream, 3 cycles after ``ft_in``
``cand_valid``     4      out  south, east half      one bit a candidate lane
``cand_region``    8      out  south, east half      region tag of the output beat
``cand_last``      1      out  south, east half      eighth beat of a region
``cand_data``      224    out  south, east half      two charged and two neutral candidates
``ctl_req``        1      in   north, west leg       control request
``ctl_we``         1      in   north, west leg       write (1) or read (0)
``ctl_addr``       16     in   north, west leg       register address
``ctl_wdata``      32     in   north, west leg       write data
``ctl_ack``        1      out  north, west leg       control acknowledge
``ctl_rdata``      32     out  north, west leg       read data
``scan_en``        1      in   north, west leg       scan shift enable, 0 in functional mode
``test_mode``      1      in   north, west leg       test mode, 0 in functional mode
``scan_in``        8      in   north, west leg       scan chain inputs
``scan_out``       8      out  north, west leg       scan chain outputs
=================  =====  ===  ====================  ===========================================

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
ignored. ``scan_out`` is only defined in scan shift.

Records
-------

Track record (64 bits, one lane of ``trk_data``):

=========  =====  ==========================================================
bits       name   meaning
=========  =====  ==========================================================
[63]       valid  1 for a real track, 0 for a null record that pads the list
[62:47]    pt     transverse momentum, unsigned
[46:37]    eta    pseudorapidity, signed two's complement
[36:27]    phi    azimuth, unsigned, 1024 units a turn
[26:17]    z0     longitudinal impact parameter, passed to the candidate
[16:0]     qual   track quality, not used by the slice
=========  =====  ==========================================================

Cluster record (46 bits, one lane of ``clu_data``):

=========  ======  ==========================================================
bits       name    meaning
=========  ======  ==========================================================
[45]       valid   1 for a real cluster, 0 for a null record
[44:29]    energy  cluster energy, unsigned, same unit as pt
[28:19]    eta     signed two's complement
[18:9]     phi     unsigned, 1024 units a turn
[8:0]      shape   cluster shape word, passed to the neutral candidate
=========  ======  ==========================================================

Charged candidate (64 bits, ``cand_data[63:0]`` for lane 0 and
``cand_data[127:64]`` for lane 1):

=========  ===========  =====================================================
bits       name         meaning
=========  ===========  =====================================================
[63:48]    pt           the track's pt
[47:38]    eta          the track's eta
[37:28]    phi          the track's phi
[27:18]    z0           the track's z0
[17:0]     calo_energy  calorimeter energy given to the track, saturating
=========  ===========  =====================================================

Neutral candidate (48 bits, ``cand_data[175:128]`` for lane 0 and
``cand_data[223:176]`` for lane 1):

=========  ==============  ==================================================
bits       name            meaning
=========  ==============  ==================================================
[47:32]    neutral_energy  cluster energy less the linked tracks' pt
[31:22]    eta             the cluster's eta
[21:12]    phi             the cluster's phi
[11:3]     shape           the cluster's shape word
[2:0]      link_count      number of tracks linked, saturating at 7
=========  ==============  ==================================================

Linking and energy sharing
--------------------------

Track ``i`` (0 to 15) is lane ``i mod 2`` of track beat ``i div 2``, and
cluster ``j`` likewise. For every valid track ``i`` and valid cluster ``j``:

* ``deta = eta_i - eta_j``, exact (11 bits signed).
* ``dphi = (phi_i - phi_j) mod 1024``, read as a 10-bit signed number
  (-512 to 511), so that the azimuth wraps.
* ``dist2 = deta*deta + dphi*dphi`` (21 bits unsigned).
* ``link[i][j] = 1`` when ``dist2 <= RADIUS2`` and ``pt_i >= LINK_PT_MIN``.
  A null track or null cluster has no links, and neither has a track with
  ``pt_i < LINK_PT_MIN``: it adds nothing to any ``sum_j`` or ``count_j``, its
  ``acc_i`` is 0 and so is its ``calo_energy``, but it still gives its charged
  candidate. With ``LINK_PT_MIN`` at its reset value 0 every track takes part,
  and every output is that of release 1.2, which had no such register, for
  every input apart from the ``ID`` value.

For each cluster ``j``:

* ``sum_j`` is the sum of ``pt_i`` over the tracks linked to it (20 bits), and
  ``count_j`` their number.
* ``share_j = floor(energy_j * 256 / sum_j)``, limited to 65535, and 0 when
  ``sum_j`` is 0. The share is the calorimeter energy per unit pt, with 8
  fraction bits.
* ``diff_j = energy_j - sum_j`` (signed). The cluster gives a neutral
  candidate when it is valid, ``diff_j > RESOLUTION`` and
  ``CONTROL.NEUTRAL_EN`` is 1. Its ``neutral_energy`` is ``diff_j``, and
  ``link_count`` is ``min(count_j, 7)``. While ``NEUTRAL_EN`` is 0 no cluster
  of the region gives a neutral candidate: both neutral lanes' ``cand_valid``
  bits stay low and their ``cand_data`` bits read 0, as for a cluster that
  fails the test. Charged candidates, their ``calo_energy`` and every other
  output do not depend on ``NEUTRAL_EN``, so with it at its reset value 1
  every output is that of release 2.0 for every input apart from the ``ID``
  value.

For each track ``i``:

* ``acc_i`` is the sum of ``share_j`` over the clusters linked to it (20 bits,
  exact).
* ``calo_energy_i = floor(pt_i * acc_i / 256)``, limited to 262143.
* A valid track always gives a charged candidate, linked or not.

Slot grid and frames
--------------------

The block works on a grid of region slots of ``S = 16 / LINK_COLUMNS`` cycles
(``S`` = 8 as built). After a reset the grid is not yet set. The first edge at
which ``trk_valid``, ``trk_first``, ``clu_valid`` and ``clu_first`` are all
sampled high with ``trk_region`` equal to ``clu_region`` starts slot 0, and
slot ``n`` then starts ``n*S`` edges later until the next reset. Before that
edge every beat is ignored and nothing is counted. This lets the neighbours
restart their frames in their own phase after any reset of the block.

``*_first``, ``*_region`` and ``*_data`` are ignored on an edge at which
``*_valid`` is low. A frame is 8 beats sampled at consecutive edges from the first edge of a slot,
with ``*_valid`` high on all 8, ``*_first`` high on the first only, and one
tag on all 8. Each lane carries its own valid bit, so a region with fewer
objects is padded with null records.

A slot carries a region when both streams carry a good frame in it with equal
tags, and the other edges of the slot have ``*_valid`` low. A slot in which
neither stream has a valid beat is empty. At three regions a 25-cycle
crossing a neighbour sends each region in the next free slot, and one slot in
25 is empty. Every other slot has an alignment error: a frame off the grid, a
lone frame, a tag mismatch between the streams or inside a frame, a short
frame, a ``*_first`` inside a frame, a stray valid beat, or a tag out of
sequence.

Tags rise by one (modulo 256) from each accepted region to the next, whatever
empty slots lie between them. After a reset and after every alignment error
the sequence restarts: the next slot with a good pair of frames is accepted
whatever its tag. One bad frame therefore costs only the slots that it
touches, one or two.

A slot with an alignment error emits nothing. Its earlier beats may have been
written into the slot's own memory banks, but no other region's data is
touched. Each such slot adds one to ``ALIGN_ERRORS`` and sets
``STATUS.ALIGN_ERROR``, once a slot however many rules it breaks.

Candidate output
----------------

Every accepted region that no reset cuts gives exactly 8 output beats at
consecutive edges, in the order of the input beats. Output beat ``b`` carries tracks ``2b`` and
``2b+1`` as the charged lanes and clusters ``2b`` and ``2b+1`` as the neutral
lanes. On each of the 8 beats ``cand_region`` is the region's tag, and
``cand_last`` is high on the eighth beat alone, also when no lane of it is
valid.

=====================  ====================================================
signal                 value
=====================  ====================================================
``cand_valid[0]``      charged lane 0 (track ``2b``) is valid
``cand_valid[1]``      charged lane 1 (track ``2b+1``) is valid
``cand_valid[2]``      neutral lane 0 (cluster ``2b``) passed the neutral test
``cand_valid[3]``      neutral lane 1 (cluster ``2b+1``) passed the neutral test
=====================  ====================================================

A lane whose ``cand_valid`` bit is low carries zeros in ``cand_data``. On an
edge that carries no region's beat, ``cand_valid``, ``cand_region``,
``cand_last`` and ``cand_data`` are all zero.

Timing at the ports
-------------------

For a region whose first input beat is sampled at edge ``F`` (the first edge
of its slot):

=============================================  =======================  =======================
event                                          ``LINK_COLUMNS`` = 2     ``LINK_COLUMNS`` = 1
                                               (as built)
=============================================  =======================  =======================
last input beat sampled                        ``F + 7``                ``F + 7``
first output beat changes                      ``F + 46``               ``F + 62``
last output beat changes, ``cand_last`` high   ``F + 53``               ``F + 69``
last ``RADIUS2`` write that the region uses    written at ``F + 19``    written at ``F + 27``
last ``RESOLUTION`` write that it uses         written at ``F + 25``    written at ``F + 33``
last ``LINK_PT_MIN`` write that it uses        written at ``F + 10``    written at ``F + 18``
last ``CONTROL`` write that it uses            written at ``F + 25``    written at ``F + 33``
=============================================  =======================  =======================

A neighbour samples the last candidate at edge ``F + 54`` (``F + 70`` with
one column), so the region latency, from the last input beat to the last
candidate, is 47 cycles (63 with one column), within the limit of 64. At full
rate a region leaves every 8 cycles (16 with one column). No access ever
waits, whatever slots are empty.

A region uses one ``RADIUS2`` value for all of its 256
pairs, one ``RESOLUTION`` and one ``NEUTRAL_EN`` value for all of its 16
clusters and one ``LINK_PT_MIN`` value for all of its 16 tracks: the one held
after the last write at or before the edge in the table. A later
write applies from the next region on. A write is written at edge ``s + 2``
of its access (Control port), so a ``LINK_PT_MIN`` write whose access is
performed at ``F + 10`` (``F + 18`` with one column) applies to the region of
``F`` and one performed an edge later applies from the next region on.

Feedthrough
-----------

A beat of ``ft_in`` with bit 136 high, sampled at edge ``n``, passes three
register stages and changes ``ft_out`` at edge ``n+2``, so the next slice
samples it at edge ``n+3``: exactly 3 cycles port to port. The block neither
reads nor changes the beat. Each stage takes data only with a valid beat, so
while ``ft_out[136]`` is low, ``ft_out[135:0]`` keeps the data of the last
valid beat that left. A beat sampled while the block is in reset is dropped,
and so is a beat sampled at ``j + 2`` or ``j + 3`` (``j`` as under Reset).
``ft_out[136]`` is low in reset. After power-up, ``ft_out[135:0]`` is
undefined until the first valid beat leaves.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer
and two register stages that take the reset to every group, so the whole block
enters and leaves reset on one edge. ``rst_n`` must be low at 4 edges or more.

Let ``j`` be the first edge at which ``rst_n`` is sampled low, and ``k`` the
first edge at which it is sampled high again. Then:

* At edge ``j + 4`` the block enters reset: every region in flight is dropped,
  and from that edge ``cand_valid``, ``cand_last``, ``cand_region``, ``cand_data`` and
  ``ft_out[136]`` are zero, so a region being output ends there, without
  ``cand_last``.
* The block leaves reset so that the first input beat that is taken, on every
  stream, is the one sampled at edge ``k + 4``. A frame pair whose first beat
  is sampled there sets the slot grid, and is accepted when its slot is
  good. Earlier beats are ignored and not counted.
* The registers return to their reset values and ``STATUS.RESET_SEEN`` is set.
* A reset never cuts a control handshake. An acknowledged access keeps
  ``ctl_ack`` and ``ctl_rdata`` until ``ctl_req`` falls. A request that is not
  yet acknowledged waits, and is performed after the reset ends, at edge
  ``max(s + 2, k + 4)``, and acknowledged one edge later. A write acknowledged
  before the reset is lost to it, which ``STATUS.RESET_SEEN`` tells the hub.

From power-up until the first reset has acted (edge ``j + 4``) every output,
``ctl_ack`` included, is undefined, and the hub raises no request before that
edge.

Control port
------------

The control port is a four-phase handshake with the slow-control hub, which
runs on its own clock.

1. With ``ctl_req`` and ``ctl_ack`` low, the hub sets ``ctl_we``,
   ``ctl_addr`` and ``ctl_wdata`` and then raises ``ctl_req``. It keeps them
   stable until it lowers ``ctl_req``.
2. The block synchronizes ``ctl_req`` in two stages. Let ``s`` be the first
   edge at which ``ctl_req`` is sampled high. The block performs the access at
   edge ``s + 2``: a write is written into the register there, and a read takes
   the register's value from before that edge into ``ctl_rdata``. ``ctl_ack``
   changes to 1 at edge ``s + 3``, so ``ctl_rdata`` is stable a cycle before it.
3. The hub sees ``ctl_ack`` high and lowers ``ctl_req``.
4. Let ``t`` be the first edge at which ``ctl_req`` is sampled low. ``ctl_ack``
   and ``ctl_rdata`` change to zero at edge ``t + 2``. The hub waits for
   ``ctl_ack`` low before its next request.

``ctl_rdata`` is zero except from the edge at which a read is performed until
``ctl_ack`` falls. A write
to an address without a register, or to a read-only register, is
acknowledged and changes nothing. A read of such an address returns zero.

Registers
---------

Addresses are word addresses. Bits that the table does not name read 0.
``REGIONS``, ``ALIGN_ERRORS`` and ``STATUS.ALIGN_ERROR`` are written at edge
``F + S + 1`` of the slot that they count (``F + 9`` as built).

=======  ================  ======  ==========  ==============================================
addr     name              access  reset       content
=======  ================  ======  ==========  ==============================================
0x0000   ``ID``            RO      0x50460302  [31:16] 0x5046, [15:8] version 3, [7:0] ``LINK_COLUMNS``
0x0001   ``RADIUS2``       RW      0x00000400  [20:0] squared link radius, [31:21] read 0
0x0002   ``RESOLUTION``    RW      0x00000010  [15:0] neutral resolution term, [31:16] read 0
0x0003   ``STATUS``        W1C     0x00000002  [0] ``ALIGN_ERROR``, [1] ``RESET_SEEN``, writing 1 clears a bit
0x0004   ``ALIGN_ERRORS``  RO      0x00000000  [15:0] slots with an alignment error, saturating at 0xFFFF
0x0005   ``REGIONS``       RO      0x00000000  [31:0] accepted regions, wrapping
0x0006   ``LINK_PT_MIN``   RW      0x00000000  [15:0] minimum track pt for linking, [31:16] read 0
0x0007   ``CONTROL``       RW      0x00000001  [0] ``NEUTRAL_EN``, neutral candidates enabled, [31:1] read 0
=======  ================  ======  ==========  ==============================================

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - ``STATUS`` write of 1 at the edge where the hardware sets the same bit
     - the bit stays set, so no event is lost
   * - read of a counter at the edge where it counts
     - the read returns the value from before the edge
   * - ``RADIUS2`` or ``RESOLUTION`` write while a region is in the link phase
     - the region keeps one value throughout, as given under Timing at the ports
   * - ``LINK_PT_MIN`` write performed after the region's edge in the timing table, while its tracks enter the link phase
     - the region keeps the value written at or before that edge (``F + 10``, or ``F + 18`` with one column) for all 16 tracks; the write applies from the next region on
   * - ``LINK_PT_MIN`` write and a reset
     - the reset returns ``LINK_PT_MIN`` to 0; a write that waited through the reset is performed after it, at ``max(s + 2, k + 4)``
   * - ``CONTROL`` write performed at the region's edge in the timing table (``F + 25``, or ``F + 33`` with one column), at which its columns take ``NEUTRAL_EN``
     - the region uses the value written, for all 16 clusters
   * - ``CONTROL`` write performed one edge later (``F + 26``, or ``F + 34`` with one column)
     - the region keeps the value held before it; the write applies from the next region on
   * - ``CONTROL`` write and a reset
     - the reset returns ``NEUTRAL_EN`` to 1; a write that waited through the reset is performed after it, at ``max(s + 2, k + 4)``
   * - request during reset
     - waits and is performed after reset, at edge ``max(s + 2, k + 4)``
   * - acknowledged access when reset starts
     - ``ctl_ack`` and ``ctl_rdata`` held until ``ctl_req`` falls
   * - reset between a read's access and its acknowledge
     - ``ctl_rdata`` returns to zero with the reset, and the access is performed again after it
   * - ``STATUS`` write that waited through a reset
     - performed after the reset, so it can clear the ``RESET_SEEN`` bit that the reset set
   * - frame pair sampled at edge ``k + 4``
     - sets the slot grid, and is accepted when its slot is good
   * - frame pair that starts before ``k + 4``
     - ignored, not counted
