--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -132,8 +132,15 @@
   ``sum_j`` is 0. The share is the calorimeter energy per unit pt, with 8
   fraction bits.
 * ``diff_j = energy_j - sum_j`` (signed). The cluster gives a neutral
-  candidate when it is valid and ``diff_j > RESOLUTION``. Its
-  ``neutral_energy`` is ``diff_j``, and ``link_count`` is ``min(count_j, 7)``.
+  candidate when it is valid, ``diff_j > RESOLUTION`` and
+  ``CONTROL.NEUTRAL_EN`` is 1. Its ``neutral_energy`` is ``diff_j``, and
+  ``link_count`` is ``min(count_j, 7)``. While ``NEUTRAL_EN`` is 0 no cluster
+  of the region gives a neutral candidate: both neutral lanes' ``cand_valid``
+  bits stay low and their ``cand_data`` bits read 0, as for a cluster that
+  fails the test. Charged candidates, their ``calo_energy`` and every other
+  output do not depend on ``NEUTRAL_EN``, so with it at its reset value 1
+  every output is that of release 2.0 for every input apart from the ``ID``
+  value.
 
 For each track ``i``:
 
@@ -215,6 +222,7 @@
 last ``RADIUS2`` write that the region uses    written at ``F + 19``
 last ``RESOLUTION`` write that it uses         written at ``F + 25``
 last ``LINK_PT_MIN`` write that it uses        written at ``F + 10``
+last ``CONTROL`` write that it uses            written at ``F + 25``
 =============================================  ==============================
 
 A neighbour samples the last candidate at edge ``F + 54``, so the region
@@ -223,8 +231,8 @@
 8 cycles. No access ever waits, whatever slots are empty.
 
 A region uses one ``RADIUS2`` value for all of its 256
-pairs, one ``RESOLUTION`` value for all of its 16 clusters and one
-``LINK_PT_MIN`` value for all of its 16 tracks: the one held
+pairs, one ``RESOLUTION`` and one ``NEUTRAL_EN`` value for all of its 16
+clusters and one ``LINK_PT_MIN`` value for all of its 16 tracks: the one held
 after the last write at or before the edge in the table. A later
 write applies from the next region on. A write is written at edge ``s + 2``
 of its access (Control port), so a write whose access is performed at
@@ -299,13 +307,14 @@
 =======  ================  ======  ==========  ==============================================
 addr     name              access  reset       content
 =======  ================  ======  ==========  ==============================================
-0x0000   ``ID``            RO      0x50460202  [31:16] 0x5046, [15:8] version 2, [7:0] ``LINK_COLUMNS``
+0x0000   ``ID``            RO      0x50460302  [31:16] 0x5046, [15:8] version 3, [7:0] ``LINK_COLUMNS``
 0x0001   ``RADIUS2``       RW      0x00000400  [20:0] squared link radius, [31:21] read 0
 0x0002   ``RESOLUTION``    RW      0x00000010  [15:0] neutral resolution term, [31:16] read 0
 0x0003   ``STATUS``        W1C     0x00000002  [0] ``ALIGN_ERROR``, [1] ``RESET_SEEN``, writing 1 clears a bit
 0x0004   ``ALIGN_ERRORS``  RO      0x00000000  [15:0] slots with an alignment error, saturating at 0xFFFF
 0x0005   ``REGIONS``       RO      0x00000000  [31:0] accepted regions, wrapping
 0x0006   ``LINK_PT_MIN``   RW      0x00000000  [15:0] minimum track pt for linking, [31:16] read 0
+0x0007   ``CONTROL``       RW      0x00000001  [0] ``NEUTRAL_EN``, neutral candidates enabled, [31:1] read 0
 =======  ================  ======  ==========  ==============================================
 
 Where requests meet
@@ -327,6 +336,12 @@
      - the region keeps the value written at or before ``F + 10`` for all 16 tracks; the write applies from the next region on
    * - ``LINK_PT_MIN`` write and a reset
      - the reset returns ``LINK_PT_MIN`` to 0; a write that waited through the reset is performed after it, at ``max(s + 2, k + 4)``
+   * - ``CONTROL`` write performed at ``F + 25``, the edge at which the region's columns take ``NEUTRAL_EN``
+     - the region uses the value written, for all 16 clusters
+   * - ``CONTROL`` write performed at ``F + 26``
+     - the region keeps the value held before it; the write applies from the next region on
+   * - ``CONTROL`` write and a reset
+     - the reset returns ``NEUTRAL_EN`` to 1; a write that waited through the reset is performed after it, at ``max(s + 2, k + 4)``
    * - request during reset
      - waits and is performed after reset, at edge ``max(s + 2, k + 4)``
    * - acknowledged access when reset starts
