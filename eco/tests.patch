--- a/design.json
+++ b/design.json
@@ -59,7 +59,7 @@
       "+test=feedthrough",
       "+test=mixed +seed=1",
       "+test=mixed +seed=2",
-      "+test=boundary"
+      "+test=boundary +then=neutral_enable"
     ]
   },
   "spec": "doc/interface.rst",
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -969,6 +969,166 @@
     return case
 
 
+# NEUTRAL_EN (release 2.1)
+NEUTRAL_RACE_OFFSETS = list(range(18, 34)) + [25, 26, 26, 25]
+
+
+def neutral_region(rng):
+    """Every cluster passes the neutral test and holds one linked track, so every lane of every beat is valid."""
+    return one_to_one_region(rng, [rng.randint(20, 3000) for _ in range(16)])
+
+
+def busy_region(rng):
+    """Random objects, all valid, so that neutral and charged lanes mix."""
+    return random_region(rng, valid_tracks=1.0, valid_clusters=1.0, spread=12)
+
+
+def neutral_enable_run():
+    case = Case("neutral_enable", 22, phase=6)
+    rng = case.rng
+    edge = case.control_free
+
+    def next_access(write, addr, wdata=0):
+        nonlocal edge
+        case.access(edge, write, addr, wdata)
+        edge += CONTROL_SPACING + rng.randint(0, 2)
+
+    def control_from(n, value):
+        """Performed between F + 18 and F + 25 of slot n: after the deciding edge of the region before it."""
+        case.access(case.slot(n) + m.CONTROL_EDGE - n % 8 - m.ACCESS_DELAY, 1, m.ADDR_CONTROL, value)
+
+    # reset value, read-back and unused bits
+    next_access(0, m.ADDR_CONTROL)
+    next_access(0, m.ADDR_ID)
+    for pattern in (0xFFFFFFFE, 0xFFFFFFFF, 0x00000000, 0x00000001, 0xA5A5A5A4, 0x5A5A5A5B, 0x80000000,
+                    0x7FFFFFFF):
+        next_access(1, m.ADDR_CONTROL, pattern)
+        next_access(0, m.ADDR_CONTROL)
+
+    # a CONTROL write leaves the other registers alone, and their writes leave CONTROL alone
+    next_access(1, m.ADDR_CONTROL, 0xFFFFFFFE)
+    for addr in (m.ADDR_ID, m.ADDR_RADIUS2, m.ADDR_RESOLUTION, m.ADDR_STATUS, m.ADDR_LINK_PT_MIN, 0x000F):
+        next_access(0, addr)
+    for enable in (0, 1):
+        next_access(1, m.ADDR_CONTROL, enable)
+        flip = 1 - enable
+        for addr, value in ((m.ADDR_ID, m.MASK32 ^ enable), (m.ADDR_RADIUS2, m.RADIUS2_RESET | flip),
+                            (m.ADDR_RESOLUTION, m.RESOLUTION_RESET | flip), (m.ADDR_STATUS, flip),
+                            (m.ADDR_REGIONS, m.MASK32 ^ enable), (m.ADDR_LINK_PT_MIN, flip),
+                            (0x000F, m.MASK32 ^ enable), (0x0017, m.MASK32 ^ enable)):
+            next_access(1, addr, value)
+            next_access(0, m.ADDR_CONTROL)
+
+    # every address bit above the map, with NEUTRAL_EN at 1 so that an alias reads as 1
+    for bit in range(3, 16):
+        next_access(0, m.ADDR_CONTROL | (1 << bit))
+        next_access(1, m.ADDR_CONTROL | (1 << bit), rng.getrandbits(32) & ~1)
+        next_access(0, m.ADDR_CONTROL)
+
+    # NEUTRAL_EN at 0 from one region on and back at 1 from a later one, at full rate
+    case.restart(edge + 40)
+    intended = {}
+    n = 0
+    for value, count in ((0, 6), (1, 3), (0, 1), (1, 2), (0, 4), (1, 2)):
+        control_from(n, value)
+        for k in range(count):
+            region = busy_region(rng) if k == 1 else neutral_region(rng)
+            intended[case.region(n, *region)] = value
+            n += 1
+
+    # writes performed at every offset from F + 18 to F + 33, then at F + 25 and F + 26 in both directions
+    n += 1
+    race = {}
+    for i, offset in enumerate(NEUTRAL_RACE_OFFSETS):
+        value = i % 2
+        case.access(case.slot(n) + offset - m.ACCESS_DELAY, 1, m.ADDR_CONTROL, value)
+        race[case.slot(n)] = (offset, value)
+        for _ in range(4):
+            case.region(n, *neutral_region(rng))
+            n += 1
+
+    # a new value for every region, written at its deciding edge, with some empty slots between
+    n += 1
+    for k in range(16):
+        value = k % 2
+        case.access(case.slot(n) + m.CONTROL_EDGE - m.ACCESS_DELAY, 1, m.ADDR_CONTROL, value)
+        region = busy_region(rng) if k % 5 == 4 else neutral_region(rng)
+        intended[case.region(n, *region)] = value
+        n += 1 + (k in (5, 6, 11))
+    n += 1
+
+    # a reset while a region links returns NEUTRAL_EN to 1, and a read that waits through it is performed
+    # at k + 4, the first edge out of reset
+    control_from(n, 0)
+    for _ in range(8):
+        intended[case.region(n, *neutral_region(rng))] = 0
+        n += 1
+    low = case.slot(n - 1) + 14 - m.RESET_ENTRY
+    high = low + 6
+    case.reset(low, high)
+    case.control_free = high
+    case.access(high, 0, m.ADDR_CONTROL)
+    case.restart(high + m.RESET_EXIT)
+    case.tag = rng.getrandbits(8)
+    n = 0
+    for _ in range(3):
+        intended[case.region(n, *neutral_region(rng))] = 1
+        n += 1
+
+    # a write that waits through a reset is performed at k + 4 and applies to the region sampled there
+    n += 10
+    for _ in range(3):
+        intended[case.region(n, *neutral_region(rng))] = 1
+        n += 1
+    low = case.slot(n - 1) + 20
+    high = low + 5
+    case.reset(low, high)
+    case.control_free = high - 1
+    case.access(high - 1, 1, m.ADDR_CONTROL, 0)
+    case.restart(high + m.RESET_EXIT)
+    case.tag = rng.getrandbits(8)
+    for n in (0, 1):
+        intended[case.region(n, *neutral_region(rng))] = 0
+    case.access(case.slot(0) + 30, 0, m.ADDR_CONTROL)
+    case.access(case.slot(3) + m.CONTROL_EDGE - m.ACCESS_DELAY, 1, m.ADDR_CONTROL, 1)
+    for n in range(3, 6):
+        intended[case.region(n, *neutral_region(rng))] = 1
+    case.access(case.slot(6) + 70, 0, m.ADDR_CONTROL)
+    case.access(case.control_free, 0, m.ADDR_ID)
+
+    # every region that leaves the block must take the value intended, and lose its neutral candidates alone
+    result = case.finish()
+    shown = {o.source - 7 for o in result.outputs}
+    used = {start: (radius2, resolution, region) for start, _, radius2, resolution, region in result.regions
+            if start in shown}
+    for start, value in intended.items():
+        if start not in shown:
+            assert any(0 < r.entry - start <= m.FIRST_OUTPUT + 7 for r in result.resets), \
+                f"region at {start} never leaves the block"
+        else:
+            assert used[start][2].neutral_en == value, f"region at {start} takes NEUTRAL_EN {1 - value}"
+    for first, (offset, value) in race.items():
+        for k in range(4):
+            start = first + m.SLOT * k
+            assert (used[start][2].neutral_en == value) == (offset <= m.SLOT * k + m.CONTROL_EDGE), \
+                f"write at F + {offset} seen by the region at F + {m.SLOT * k}"
+    disabled = 0
+    for start, (radius2, resolution, region) in used.items():
+        tracks = m.unpack_track_beats([case.schedule.trk[start + b].data for b in range(8)])
+        clusters = m.unpack_cluster_beats([case.schedule.clu[start + b].data for b in range(8)])
+        enabled = m.link_region(tracks, clusters, radius2, resolution, region.link_pt_min)
+        assert any(enabled.neutral) and any(region.calo), f"region at {start} shows too little"
+        if region.neutral_en:
+            assert region.beats == enabled.beats
+            continue
+        disabled += 1
+        assert not any(region.neutral)
+        assert [valid for valid, _ in region.beats] == [valid & 0x3 for valid, _ in enabled.beats]
+        assert [data for _, data in region.beats] == [data & (1 << 128) - 1 for _, data in enabled.beats]
+    assert disabled >= 40, f"only {disabled} regions with NEUTRAL_EN at 0"
+    return case
+
+
 RUNS = {
     "workload": workload,
     "empty_slots": empty_slots,
@@ -983,6 +1143,7 @@
     "mixed_2": lambda: mixed(2),
     "boundary": boundary,
     "link_pt_min": link_pt_min_run,
+    "neutral_enable": neutral_enable_run,
 }
 
 
--- a/model/pfl_model.py
+++ b/model/pfl_model.py
@@ -7,6 +7,7 @@
 RADIUS2_EDGE = 19             # last RADIUS2 write that a region uses
 RESOLUTION_EDGE = 25          # last RESOLUTION write that a region uses
 LINK_PT_MIN_EDGE = 10         # last LINK_PT_MIN write that a region uses
+CONTROL_EDGE = 25             # last CONTROL write that a region uses
 RESET_ENTRY = 4               # block enters reset at j + 4
 RESET_EXIT = 4                # first beat taken at k + 4
 ACCESS_DELAY = 2              # access performed at s + 2
@@ -21,14 +22,17 @@
 ADDR_ALIGN_ERRORS = 0x0004
 ADDR_REGIONS = 0x0005
 ADDR_LINK_PT_MIN = 0x0006
-ID_VALUE = 0x50460200 | LINK_COLUMNS
+ADDR_CONTROL = 0x0007
+ID_VALUE = 0x50460300 | LINK_COLUMNS
 RADIUS2_RESET = 0x400
 RESOLUTION_RESET = 0x10
 STATUS_RESET = 0x2
 LINK_PT_MIN_RESET = 0
+CONTROL_RESET = 0x1
 RADIUS2_MASK = (1 << 21) - 1
 RESOLUTION_MASK = 0xFFFF
 LINK_PT_MIN_MASK = 0xFFFF
+CONTROL_MASK = 0x1
 STATUS_ALIGN_ERROR = 0x1
 STATUS_RESET_SEEN = 0x2
 
@@ -118,9 +122,10 @@
     calo: list
     beats: list               # 8 of (cand_valid, cand_data)
     link_pt_min: int = 0
+    neutral_en: int = 1
 
 
-def link_region(tracks, clusters, radius2, resolution, link_pt_min=0):
+def link_region(tracks, clusters, radius2, resolution, link_pt_min=0, neutral_en=1):
     assert len(tracks) == 16 and len(clusters) == 16
     links = [[int(t.valid == 1 and c.valid == 1 and t.pt >= link_pt_min and distance2(t, c) <= radius2)
               for c in clusters] for t in tracks]
@@ -135,7 +140,7 @@
         counts.append(count)
         shares.append(share)
         diffs.append(diff)
-        neutral.append(int(cluster.valid == 1 and diff > resolution))
+        neutral.append(int(cluster.valid == 1 and diff > resolution and neutral_en == 1))
 
     accs, calo = [], []
     for i, track in enumerate(tracks):
@@ -156,7 +161,7 @@
                 valid |= 1 << (2 + lane)
                 data |= pack_neutral(clusters[i], diffs[i], min(counts[i], 7)) << (128 + 48 * lane)
         beats.append((valid, data))
-    return RegionResult(links, sums, counts, shares, diffs, neutral, accs, calo, beats, link_pt_min)
+    return RegionResult(links, sums, counts, shares, diffs, neutral, accs, calo, beats, link_pt_min, neutral_en)
 
 
 def pack_track_beats(tracks):
@@ -364,10 +369,12 @@
 
 
 class RegisterTimeline:
-    """RADIUS2, RESOLUTION and LINK_PT_MIN values, from exact writes and reset entries."""
+    """RADIUS2, RESOLUTION, LINK_PT_MIN and CONTROL values, from exact writes and reset entries."""
 
-    RESET = {ADDR_RADIUS2: RADIUS2_RESET, ADDR_RESOLUTION: RESOLUTION_RESET, ADDR_LINK_PT_MIN: LINK_PT_MIN_RESET}
-    MASK = {ADDR_RADIUS2: RADIUS2_MASK, ADDR_RESOLUTION: RESOLUTION_MASK, ADDR_LINK_PT_MIN: LINK_PT_MIN_MASK}
+    RESET = {ADDR_RADIUS2: RADIUS2_RESET, ADDR_RESOLUTION: RESOLUTION_RESET, ADDR_LINK_PT_MIN: LINK_PT_MIN_RESET,
+             ADDR_CONTROL: CONTROL_RESET}
+    MASK = {ADDR_RADIUS2: RADIUS2_MASK, ADDR_RESOLUTION: RESOLUTION_MASK, ADDR_LINK_PT_MIN: LINK_PT_MIN_MASK,
+            ADDR_CONTROL: CONTROL_MASK}
 
     def __init__(self, resets, writes):
         self.events = []
@@ -416,7 +423,7 @@
         if op.write and op.addr in (ADDR_RADIUS2, ADDR_RESOLUTION):
             assert window[0] == window[1], f"write at {op.edge} is held over a reset"
             writes.append((window[0], op.addr, op.wdata))
-        elif op.write and op.addr == ADDR_LINK_PT_MIN:
+        elif op.write and op.addr in (ADDR_LINK_PT_MIN, ADDR_CONTROL):
             # a write held over a reset is performed at max(s + 2, k + 4)
             writes.append((window[0], op.addr, op.wdata))
     timeline = RegisterTimeline(resets, writes)
@@ -430,9 +437,10 @@
         radius2 = timeline.value(ADDR_RADIUS2, start + RADIUS2_EDGE)
         resolution = timeline.value(ADDR_RESOLUTION, start + RESOLUTION_EDGE)
         link_pt_min = timeline.value(ADDR_LINK_PT_MIN, start + LINK_PT_MIN_EDGE)
+        neutral_en = timeline.value(ADDR_CONTROL, start + CONTROL_EDGE)
         tracks = unpack_track_beats([schedule.trk[start + b].data for b in range(8)])
         clusters = unpack_cluster_beats([schedule.clu[start + b].data for b in range(8)])
-        result = link_region(tracks, clusters, radius2, resolution, link_pt_min)
+        result = link_region(tracks, clusters, radius2, resolution, link_pt_min, neutral_en)
         regions.append((start, slot.tag, radius2, resolution, result))
         for b, (valid, data) in enumerate(result.beats):
             edge = start + FIRST_OUTPUT + b
@@ -530,7 +538,7 @@
     """(mode, lo, hi) for a read performed at edge, that is the value held before edge."""
     if addr == ADDR_ID:
         return MODE_MASK, ID_VALUE, MASK32
-    if addr in (ADDR_RADIUS2, ADDR_RESOLUTION, ADDR_LINK_PT_MIN):
+    if addr in (ADDR_RADIUS2, ADDR_RESOLUTION, ADDR_LINK_PT_MIN, ADDR_CONTROL):
         return MODE_MASK, timeline.value(addr, edge - 1), MASK32
     if addr == ADDR_STATUS:
         value, mask = status_value(schedule, resets, errors, edge)
--- a/model/test_pfl_model.py
+++ b/model/test_pfl_model.py
@@ -4,7 +4,8 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from pfl_model import (Cluster, Schedule, Track, distance2, link_region, pack_charged, pack_neutral,
-                       simulate, ADDR_ALIGN_ERRORS, ADDR_ID, ADDR_LINK_PT_MIN, ADDR_REGIONS, MODE_MASK, MODE_RANGE)
+                       simulate, ADDR_ALIGN_ERRORS, ADDR_CONTROL, ADDR_ID, ADDR_LINK_PT_MIN, ADDR_REGIONS,
+                       ADDR_RESOLUTION, MODE_MASK, MODE_RANGE)
 
 NULL_TRACK = Track()
 NULL_CLUSTER = Cluster()
@@ -188,7 +189,7 @@
     assert [region.link_pt_min for *_, region in result.regions] == [0x21, 0x21, 0x29]
     assert [region.counts[0] for *_, region in result.regions] == [1, 1, 0]
     assert (s.ctl[2].mode, s.ctl[2].lo) == (MODE_MASK, 0x29)
-    assert s.ctl[3].lo == 0x50460202
+    assert s.ctl[3].lo == 0x50460302
 
     s.reset(300, 306)
     s.access(320, 0, ADDR_LINK_PT_MIN)
@@ -197,6 +198,59 @@
     assert s.ctl[-1].lo == 0
 
 
+def test_neutral_enable_off():
+    tracks, clusters = padded([Track(1, 100, 0, 0, 7), Track(1, 30, 0, 300, 8)],
+                              [Cluster(1, 300, 3, 4, 5), Cluster(1, 90, 0, 300, 6), Cluster(1, 500, 200, 0, 1)])
+    enabled = link_region(tracks, clusters, 0x400, 16)
+    disabled = link_region(tracks, clusters, 0x400, 16, 0, 0)
+    assert enabled.neutral[:3] == [1, 1, 1] and disabled.neutral == [0] * 16
+    assert [valid for valid, _ in enabled.beats[:2]] == [0b1111, 0b0100]
+    assert [valid for valid, _ in disabled.beats[:2]] == [0b0011, 0b0000]
+    for (_, on), (_, off) in zip(enabled.beats, disabled.beats):
+        assert off >> 128 == 0
+        assert off == on & (1 << 128) - 1
+    assert disabled.calo == enabled.calo and disabled.sums == enabled.sums and disabled.diffs == enabled.diffs
+    assert disabled.calo[:2] == [300, 90]
+    assert link_region(tracks, clusters, 0x400, 16, 0, 1).beats == enabled.beats
+
+
+def test_control_register():
+    s = Schedule(end=600)
+    s.rst.append((6, 1))
+    tracks, clusters = padded([Track(1, 20, 0, 0)], [Cluster(1, 500, 0, 0), Cluster(1, 400, 100, 100)])
+    start = 12
+    for region in range(6):
+        s.pair(start + 8 * region, region, tracks, clusters)
+    s.access(8, 0, ADDR_CONTROL)
+    s.access(start + 8 + 25 - 2, 1, ADDR_CONTROL, 0xFFFFFFFE)              # performed at F + 25
+    s.access(start + 24 + 26 - 2, 1, ADDR_CONTROL, 0x00000003)             # performed at F + 26
+    s.access(start + 8 * 5 + 25 - 2, 1, ADDR_RESOLUTION, 0)                # same edge, another register
+    s.access(200, 0, ADDR_CONTROL)
+    result = simulate(s)
+    assert [region.neutral_en for *_, region in result.regions] == [1, 0, 0, 0, 1, 1]
+    assert [region.beats[0][0] for *_, region in result.regions] == [0b1101, 0b0001, 0b0001, 0b0001, 0b1101,
+                                                                      0b1101]
+    assert [resolution for _, _, _, resolution, _ in result.regions] == [16] * 5 + [0]
+    assert (s.ctl[0].mode, s.ctl[0].lo, s.ctl[0].hi) == (MODE_MASK, 1, 0xFFFFFFFF)
+    assert s.ctl[-1].lo == 1
+
+    # the reset returns NEUTRAL_EN to 1, and a write that waits through it is performed at k + 4
+    s.access(210, 1, ADDR_CONTROL, 0)
+    s.access(220, 0, ADDR_CONTROL)
+    s.reset(240, 246)
+    s.access(246, 0, ADDR_CONTROL)
+    s.access(330, 1, ADDR_CONTROL, 0)
+    s.reset(328, 334)
+    s.pair(338, 9, tracks, clusters)
+    s.pair(346, 10, tracks, clusters)
+    s.access(346 + 25 - 2, 1, ADDR_CONTROL, 1)
+    s.access(420, 0, ADDR_CONTROL)
+    result = simulate(s)
+    assert [read.lo for read in s.ctl if not read.write][-3:] == [0, 1, 1]
+    assert [(start, region.neutral_en) for start, *_, region in result.regions][-2:] == [(338, 0), (346, 1)]
+    assert result.regions[-2][4].beats[0][1] >> 128 == 0
+
+
 def run_all():
     failed = 0
     tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
--- a/tb/bolster_pfl_tb.sv
+++ b/tb/bolster_pfl_tb.sv
@@ -16,7 +16,7 @@
   localparam int FT_SLOTS = 4096;
   localparam int HUB_EDGES = 9000;
   localparam int MAX_REPORTS = 40;
-  localparam logic [31:0] ID_VALUE = 32'h50460202;
+  localparam logic [31:0] ID_VALUE = 32'h50460302;
 
   real   period_ns;
   string test_name;
@@ -544,7 +544,7 @@
   end
 
   // HUB PHASE OF THE CONTROL RUN
-  logic [31:0] shadow [7];
+  logic [31:0] shadow [8];
 
   function automatic void reset_shadow();
     shadow[0] = ID_VALUE;
@@ -554,10 +554,11 @@
     shadow[4] = 32'h0;
     shadow[5] = 32'h0;
     shadow[6] = 32'h0;
+    shadow[7] = 32'h1;
   endfunction
 
   function automatic logic [31:0] shadow_value(logic [15:0] address);
-    return address < 7 ? shadow[address[2:0]] : 32'h0;
+    return address < 8 ? shadow[address[2:0]] : 32'h0;
   endfunction
 
   function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
@@ -566,6 +567,7 @@
       16'h0002: shadow[2] = data & 32'h0000ffff;
       16'h0003: shadow[3] = shadow[3] & ~(data & 32'h3);
       16'h0006: shadow[6] = data & 32'h0000ffff;
+      16'h0007: shadow[7] = data & 32'h00000001;
       default: ;
     endcase
   endfunction
@@ -637,20 +639,20 @@
   endtask
 
   task automatic hub_phase();
-    logic [15:0] unmapped [6] = '{16'h0046, 16'h0007, 16'h0010, 16'h0201, 16'h8001, 16'hffff};
+    logic [15:0] unmapped [6] = '{16'h0046, 16'h0017, 16'h0010, 16'h0201, 16'h8001, 16'hffff};
     wait (driver_busy == 1'b0 && control_idle === 1'b1);
     hub_owns = 1'b1;
     pulse_reset(6);
 
     // every register and some empty addresses, through the hub
-    for (int a = 0; a < 7; a++)
+    for (int a = 0; a < 8; a++)
       hub_read(16'(a));
     foreach (unmapped[i])
       hub_read(unmapped[i]);
     for (int pass = 0; pass < 2; pass++) begin
-      for (int a = 0; a < 7; a++)
+      for (int a = 0; a < 8; a++)
         hub_write_register(16'(a), pass == 0 ? 32'hffffffff : 32'h5a5a5a5a ^ 32'(a));
-      for (int a = 0; a < 7; a++)
+      for (int a = 0; a < 8; a++)
         hub_read(16'(a));
     end
     foreach (unmapped[i])
@@ -658,6 +660,11 @@
     hub_read(16'h0001);
     hub_read(16'h0002);
     hub_read(16'h0006);
+    hub_read(16'h0007);
+
+    // NEUTRAL_EN cleared here comes back with the first reset trial
+    hub_write_register(16'h0007, 32'hfffffffe);
+    hub_read(16'h0007);
 
     // rst_n asserted at every core cycle around a read and a write, from before the request is sampled to
     // after the acknowledge has fallen
@@ -689,6 +696,7 @@
         hub_read(16'h0003);
         hub_write_register(16'h0003, 32'h3);
       end
+    hub_read(16'h0007);
     repeat (20) @(negedge clk);
   endtask
 
