diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=workload",
       "+test=empty_slots",
       "+test=neighbours",
-      "+test=config_race",
+      "+test=config_race +then=link_pt_min",
       "+test=align",
       "+test=control",
       "+test=reset",
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -793,6 +793,182 @@
     return case
 
 
+# LINK_PT_MIN (release 1.3)
+PT_MIN_VALUES = [1, 2, 3, 0x0080, 0x0100, 0x7FFF, 0x8000, 0x5555, 0xAAAA, 0x1234, 0xEDCB, 0x0F0F, 0xF0F0,
+                 0xFFFE, 0xFFFF]
+PT_MIN_PATTERNS = [0x5555, 0x3333, 0x0F0F, 0x00FF]
+PT_MIN_RACE = (1000, 3000)
+
+
+def one_to_one_region(rng, pts):
+    """Track i sits on cluster i alone, so its own link shows in its calo_energy and cluster i's link_count."""
+    tracks, clusters = [], []
+    for i, pt in enumerate(pts):
+        eta, phi = rng.randint(-400, 400), 64 * i + rng.randint(0, 8)
+        clusters.append(Cluster(1, min(65535, pt + rng.randint(17, 4000)), eta, phi, rng.getrandbits(9)))
+        tracks.append(Track(1, pt, eta + rng.randint(-20, 20), wrap_phi(phi + rng.randint(-20, 20)),
+                            rng.getrandbits(10), rng.getrandbits(17)))
+    return tracks, clusters
+
+
+def race_region(rng):
+    """Every pair linked at the largest radius, with most pt between the two race values."""
+    low, high = PT_MIN_RACE
+    tracks, clusters = random_region(rng, valid_tracks=1.0)
+    edges = [low - 1, low, high - 1, high]
+    tracks = [Track(1, edges[i] if i < 4 else rng.randint(low, high - 1), t.eta, t.phi, t.z0, t.qual)
+              for i, t in enumerate(tracks)]
+    rng.shuffle(tracks)
+    return tracks, clusters
+
+
+def link_pt_min_run():
+    case = Case("link_pt_min", 21, phase=3)
+    rng = case.rng
+    edge = case.control_free
+
+    def next_access(write, addr, wdata=0):
+        nonlocal edge
+        case.access(edge, write, addr, wdata)
+        edge += CONTROL_SPACING + rng.randint(0, 2)
+
+    def minimum_before(n, value):
+        """Performed at F - 4 of slot n, after the F + 10 of a region two slots earlier."""
+        case.access(case.slot(n) - 4 - m.ACCESS_DELAY, 1, m.ADDR_LINK_PT_MIN, value)
+
+    # reset value, read-back, unused bits and every address bit above the map
+    next_access(0, m.ADDR_ID)
+    next_access(0, m.ADDR_LINK_PT_MIN)
+    for pattern in [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0xFFFF0000] + [1 << b for b in range(16)]:
+        next_access(1, m.ADDR_LINK_PT_MIN, pattern)
+        next_access(0, m.ADDR_LINK_PT_MIN)
+    for addr, value in ((m.ADDR_RADIUS2, 0x1FFFFF), (m.ADDR_RESOLUTION, 0xFFFF), (m.ADDR_REGIONS, 0xFFFFFFFF),
+                        (0x0007, 0xFFFFFFFF)):
+        next_access(1, addr, value)
+        next_access(0, m.ADDR_LINK_PT_MIN)
+    next_access(1, m.ADDR_LINK_PT_MIN, 0x0000C3A5)
+    for addr in (m.ADDR_RADIUS2, m.ADDR_RESOLUTION, m.ADDR_REGIONS, 0x0007):
+        next_access(0, addr)
+    for bit in range(3, 16):
+        next_access(0, m.ADDR_LINK_PT_MIN | (1 << bit))
+        next_access(1, m.ADDR_LINK_PT_MIN | (1 << bit), rng.getrandbits(32))
+        next_access(0, m.ADDR_LINK_PT_MIN)
+    next_access(1, m.ADDR_RADIUS2, m.RADIUS2_RESET)
+    next_access(1, m.ADDR_RESOLUTION, m.RESOLUTION_RESET)
+
+    # pt equal to the minimum links and one less does not, at every track position: M - 1 in the
+    # pattern's tracks of one region and in the other tracks of the next
+    case.restart(edge + 40)
+    intended = {}
+    n = 0
+    for g, minimum in enumerate(PT_MIN_VALUES):
+        minimum_before(n, minimum)
+        pattern = PT_MIN_PATTERNS[g % len(PT_MIN_PATTERNS)] << g % 3 & 0xFFFF
+        for below in (pattern, ~pattern & 0xFFFF):
+            pts = [minimum - (below >> i & 1) for i in range(16)]
+            intended[case.region(n, *one_to_one_region(rng, pts))] = [int(not below >> i & 1) for i in range(16)]
+            n += 1
+        n += 1
+
+    # with the minimum back at 0 a track of pt 0 links as well
+    minimum_before(n, 0)
+    intended[case.region(n, *one_to_one_region(rng, [0, 1] * 8))] = [1] * 16
+    n += 4
+
+    # a minimum above every pt at the largest radius, then one above the largest pt of a region: no links
+    case.access(case.slot(n) - 12 - m.ACCESS_DELAY, 1, m.ADDR_RADIUS2, 0x1FFFFF)
+    minimum_before(n, 0xFFFF)
+    for _ in range(6):
+        tracks, clusters = random_region(rng)
+        tracks = [Track(t.valid, min(t.pt, 0xFFFE), t.eta, t.phi, t.z0, t.qual) for t in tracks]
+        intended[case.region(n, tracks, clusters)] = [0] * 16
+        n += 1
+    n += 1
+    tracks, clusters = random_region(rng)
+    minimum_before(n, max(t.pt for t in tracks if t.valid) + 1)
+    intended[case.region(n, tracks, clusters)] = [0] * 16
+    n += 2
+
+    # writes performed at every offset from F + 2 to F + 19, then at F + 10 and F + 11 in both directions
+    minimum_before(n, PT_MIN_RACE[0])
+    n += 1
+    race = {}
+    for i, offset in enumerate(list(range(2, 20)) + [10, 11, 11, 10]):
+        value = PT_MIN_RACE[(i + 1) % 2]
+        case.access(case.slot(n) + offset - m.ACCESS_DELAY, 1, m.ADDR_LINK_PT_MIN, value)
+        race[case.slot(n)] = (offset, value)
+        for _ in range(4):
+            case.region(n, *race_region(rng))
+            n += 1
+    n += 3
+
+    # random regions with the minimum taken from one of their own tracks every second region
+    case.access(case.slot(n) - 4 - m.ACCESS_DELAY, 1, m.ADDR_RADIUS2, m.RADIUS2_RESET)
+    for k in range(24):
+        tracks, clusters = random_region(rng, spread=12)
+        if k % 2 == 0:
+            pick = rng.choice([t.pt for t in tracks if t.valid] + [0])
+            case.access(case.slot(n) + m.LINK_PT_MIN_EDGE - m.ACCESS_DELAY, 1, m.ADDR_LINK_PT_MIN, pick)
+        case.region(n, tracks, clusters)
+        n += 1
+    n += 1
+
+    # a reset while a region links returns LINK_PT_MIN to 0, and a read that waits through it is performed at
+    # k + 4, the first edge out of reset
+    minimum_before(n, 0x2000)
+    for _ in range(4):
+        case.region(n, *one_to_one_region(rng, [rng.randint(0x0800, 0x1FFF) for _ in range(16)]))
+        n += 1
+    low = case.slot(n - 1) + 14 - m.RESET_ENTRY
+    high = low + 6
+    case.reset(low, high)
+    case.control_free = high
+    case.access(high, 0, m.ADDR_LINK_PT_MIN)
+    case.restart(high + m.RESET_EXIT)
+    case.tag = rng.getrandbits(8)
+    n = 0
+    for _ in range(3):
+        pts = [rng.randint(0x0800, 0x1FFF) for _ in range(16)]
+        intended[case.region(n, *one_to_one_region(rng, pts))] = [1] * 16
+        n += 1
+
+    # a write that waits through a reset is performed at k + 4 and applies to the region sampled there
+    n += 10
+    minimum_before(n, 0x0100)
+    for _ in range(3):
+        case.region(n, *one_to_one_region(rng, [rng.randint(0x0080, 0x01FF) for _ in range(16)]))
+        n += 1
+    low = case.slot(n - 1) + 20
+    high = low + 5
+    case.reset(low, high)
+    case.control_free = high - 1
+    case.access(high - 1, 1, m.ADDR_LINK_PT_MIN, 0x0200)
+    case.restart(high + m.RESET_EXIT)
+    case.tag = rng.getrandbits(8)
+    intended[case.region(0, *one_to_one_region(rng, [0x01FF, 0x0200] * 8))] = [0, 1] * 8
+    case.access(case.slot(0) + 30, 0, m.ADDR_LINK_PT_MIN)
+    case.access(case.slot(0) + 70, 0, m.ADDR_ID)
+
+    # every region must link as intended, and each race write must land where the interface note says
+    result = case.finish()
+    used = {start: region for start, _, _, _, region in result.regions}
+    assert set(intended) <= set(used)
+    for start, rows in intended.items():
+        region = used[start]
+        linked = [int(any(row)) for row in region.links]
+        assert linked == rows, f"region at {start} links {linked}, intended {rows}"
+        if not any(rows):
+            clusters = m.unpack_cluster_beats([case.schedule.clu[start + b].data for b in range(8)])
+            assert not any(region.calo)
+            assert region.neutral == [int(c.valid == 1 and c.energy > m.RESOLUTION_RESET) for c in clusters]
+    for first, (offset, value) in race.items():
+        for k in range(4):
+            start = first + m.SLOT * k
+            assert (used[start].link_pt_min == value) == (offset <= m.SLOT * k + m.LINK_PT_MIN_EDGE), \
+                f"write at F + {offset} seen by the region at F + {m.SLOT * k}"
+    return case
+
+
 RUNS = {
     "workload": workload,
     "empty_slots": empty_slots,
@@ -806,6 +982,7 @@
     "mixed_1": lambda: mixed(1),
     "mixed_2": lambda: mixed(2),
     "boundary": boundary,
+    "link_pt_min": link_pt_min_run,
 }
 
 
diff -ruN a/model/pfl_model.py b/model/pfl_model.py
--- a/model/pfl_model.py
+++ b/model/pfl_model.py
@@ -6,6 +6,7 @@
 FIRST_OUTPUT = 46             # first output beat changes at F + 46
 RADIUS2_EDGE = 19             # last RADIUS2 write that a region uses
 RESOLUTION_EDGE = 25          # last RESOLUTION write that a region uses
+LINK_PT_MIN_EDGE = 10         # last LINK_PT_MIN write that a region uses
 RESET_ENTRY = 4               # block enters reset at j + 4
 RESET_EXIT = 4                # first beat taken at k + 4
 ACCESS_DELAY = 2              # access performed at s + 2
@@ -19,12 +20,15 @@
 ADDR_STATUS = 0x0003
 ADDR_ALIGN_ERRORS = 0x0004
 ADDR_REGIONS = 0x0005
-ID_VALUE = 0x50460100 | LINK_COLUMNS
+ADDR_LINK_PT_MIN = 0x0006
+ID_VALUE = 0x50460200 | LINK_COLUMNS
 RADIUS2_RESET = 0x400
 RESOLUTION_RESET = 0x10
 STATUS_RESET = 0x2
+LINK_PT_MIN_RESET = 0
 RADIUS2_MASK = (1 << 21) - 1
 RESOLUTION_MASK = 0xFFFF
+LINK_PT_MIN_MASK = 0xFFFF
 STATUS_ALIGN_ERROR = 0x1
 STATUS_RESET_SEEN = 0x2
 
@@ -113,12 +117,13 @@
     accs: list
     calo: list
     beats: list               # 8 of (cand_valid, cand_data)
+    link_pt_min: int = 0
 
 
-def link_region(tracks, clusters, radius2, resolution):
+def link_region(tracks, clusters, radius2, resolution, link_pt_min=0):
     assert len(tracks) == 16 and len(clusters) == 16
-    links = [[int(t.valid == 1 and c.valid == 1 and distance2(t, c) <= radius2) for c in clusters]
-             for t in tracks]
+    links = [[int(t.valid == 1 and c.valid == 1 and t.pt >= link_pt_min and distance2(t, c) <= radius2)
+              for c in clusters] for t in tracks]
 
     sums, counts, shares, diffs, neutral = [], [], [], [], []
     for j, cluster in enumerate(clusters):
@@ -151,7 +156,7 @@
                 valid |= 1 << (2 + lane)
                 data |= pack_neutral(clusters[i], diffs[i], min(counts[i], 7)) << (128 + 48 * lane)
         beats.append((valid, data))
-    return RegionResult(links, sums, counts, shares, diffs, neutral, accs, calo, beats)
+    return RegionResult(links, sums, counts, shares, diffs, neutral, accs, calo, beats, link_pt_min)
 
 
 def pack_track_beats(tracks):
@@ -359,7 +364,10 @@
 
 
 class RegisterTimeline:
-    """RADIUS2 and RESOLUTION values, from exact writes and reset entries."""
+    """RADIUS2, RESOLUTION and LINK_PT_MIN values, from exact writes and reset entries."""
+
+    RESET = {ADDR_RADIUS2: RADIUS2_RESET, ADDR_RESOLUTION: RESOLUTION_RESET, ADDR_LINK_PT_MIN: LINK_PT_MIN_RESET}
+    MASK = {ADDR_RADIUS2: RADIUS2_MASK, ADDR_RESOLUTION: RESOLUTION_MASK, ADDR_LINK_PT_MIN: LINK_PT_MIN_MASK}
 
     def __init__(self, resets, writes):
         self.events = []
@@ -371,15 +379,14 @@
 
     def value(self, addr, edge):
         """Value held after edge."""
-        value = {ADDR_RADIUS2: RADIUS2_RESET, ADDR_RESOLUTION: RESOLUTION_RESET}[addr]
-        mask = {ADDR_RADIUS2: RADIUS2_MASK, ADDR_RESOLUTION: RESOLUTION_MASK}[addr]
+        value = self.RESET[addr]
         for when, kind, waddr, data in self.events:
             if when > edge:
                 break
             if kind == "reset":
-                value = {ADDR_RADIUS2: RADIUS2_RESET, ADDR_RESOLUTION: RESOLUTION_RESET}[addr]
+                value = self.RESET[addr]
             elif waddr == addr:
-                value = data & mask
+                value = data & self.MASK[addr]
         return value
 
 
@@ -409,6 +416,9 @@
         if op.write and op.addr in (ADDR_RADIUS2, ADDR_RESOLUTION):
             assert window[0] == window[1], f"write at {op.edge} is held over a reset"
             writes.append((window[0], op.addr, op.wdata))
+        elif op.write and op.addr == ADDR_LINK_PT_MIN:
+            # a write held over a reset is performed at max(s + 2, k + 4)
+            writes.append((window[0], op.addr, op.wdata))
     timeline = RegisterTimeline(resets, writes)
 
     regions = []
@@ -419,9 +429,10 @@
         start = slot.start
         radius2 = timeline.value(ADDR_RADIUS2, start + RADIUS2_EDGE)
         resolution = timeline.value(ADDR_RESOLUTION, start + RESOLUTION_EDGE)
+        link_pt_min = timeline.value(ADDR_LINK_PT_MIN, start + LINK_PT_MIN_EDGE)
         tracks = unpack_track_beats([schedule.trk[start + b].data for b in range(8)])
         clusters = unpack_cluster_beats([schedule.clu[start + b].data for b in range(8)])
-        result = link_region(tracks, clusters, radius2, resolution)
+        result = link_region(tracks, clusters, radius2, resolution, link_pt_min)
         regions.append((start, slot.tag, radius2, resolution, result))
         for b, (valid, data) in enumerate(result.beats):
             edge = start + FIRST_OUTPUT + b
@@ -519,7 +530,7 @@
     """(mode, lo, hi) for a read performed at edge, that is the value held before edge."""
     if addr == ADDR_ID:
         return MODE_MASK, ID_VALUE, MASK32
-    if addr in (ADDR_RADIUS2, ADDR_RESOLUTION):
+    if addr in (ADDR_RADIUS2, ADDR_RESOLUTION, ADDR_LINK_PT_MIN):
         return MODE_MASK, timeline.value(addr, edge - 1), MASK32
     if addr == ADDR_STATUS:
         value, mask = status_value(schedule, resets, errors, edge)
diff -ruN a/model/test_pfl_model.py b/model/test_pfl_model.py
--- a/model/test_pfl_model.py
+++ b/model/test_pfl_model.py
@@ -4,7 +4,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from pfl_model import (Cluster, Schedule, Track, distance2, link_region, pack_charged, pack_neutral,
-                       simulate, ADDR_ALIGN_ERRORS, ADDR_REGIONS, MODE_MASK, MODE_RANGE)
+                       simulate, ADDR_ALIGN_ERRORS, ADDR_ID, ADDR_LINK_PT_MIN, ADDR_REGIONS, MODE_MASK, MODE_RANGE)
 
 NULL_TRACK = Track()
 NULL_CLUSTER = Cluster()
@@ -156,6 +156,47 @@
     assert result.outputs[4].edge == 10 + 67 + 46
 
 
+def test_link_pt_min_threshold():
+    tracks, clusters = padded([Track(1, 100, 0, 0, 7), Track(1, 99, 0, 1, 8), Track(1, 300, 0, 2, 9)],
+                              [Cluster(1, 1000, 0, 0, 5)])
+    result = link_region(tracks, clusters, 0x400, 16, 100)
+    assert [row[0] for row in result.links[:3]] == [1, 0, 1]
+    assert result.sums[0] == 400 and result.counts[0] == 2
+    assert result.accs[1] == 0 and result.calo[1] == 0
+    assert result.beats[0][0] == 0b0111
+    assert result.beats[0][1] >> 64 & (1 << 64) - 1 == pack_charged(tracks[1], 0)
+    assert result.beats[0][1] >> 128 & 7 == 2
+
+    everyone = link_region(tracks, clusters, 0x400, 16)
+    assert everyone.beats == link_region(tracks, clusters, 0x400, 16, 0).beats
+    assert everyone.counts[0] == 3
+    assert link_region(tracks, clusters, 0x400, 16, 301).sums[0] == 0
+
+
+def test_link_pt_min_register():
+    s = Schedule(end=400)
+    s.rst.append((6, 1))
+    tracks, clusters = padded([Track(1, 20, 0, 0), Track(1, 40, 0, 0)], [Cluster(1, 500, 0, 0)])
+    start = 12
+    for region in range(3):
+        s.pair(start + 8 * region, region, tracks, clusters)
+    s.access(start + 10 - 2, 1, ADDR_LINK_PT_MIN, 0xFFFF0021)            # performed at F + 10
+    s.access(start + 8 + 11 - 2, 1, ADDR_LINK_PT_MIN, 0x00000029)        # performed at F + 11 of the next
+    s.access(200, 0, ADDR_LINK_PT_MIN)
+    s.access(210, 0, ADDR_ID)
+    result = simulate(s)
+    assert [region.link_pt_min for *_, region in result.regions] == [0x21, 0x21, 0x29]
+    assert [region.counts[0] for *_, region in result.regions] == [1, 1, 0]
+    assert (s.ctl[2].mode, s.ctl[2].lo) == (MODE_MASK, 0x29)
+    assert s.ctl[3].lo == 0x50460202
+
+    s.reset(300, 306)
+    s.access(320, 0, ADDR_LINK_PT_MIN)
+    s.end = 500
+    simulate(s)
+    assert s.ctl[-1].lo == 0
+
+
 def run_all():
     failed = 0
     tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
diff -ruN a/tb/bolster_pfl_tb.sv b/tb/bolster_pfl_tb.sv
--- a/tb/bolster_pfl_tb.sv
+++ b/tb/bolster_pfl_tb.sv
@@ -16,12 +16,13 @@
   localparam int FT_SLOTS = 4096;
   localparam int HUB_EDGES = 9000;
   localparam int MAX_REPORTS = 40;
-  localparam logic [31:0] ID_VALUE = 32'h50460102;
+  localparam logic [31:0] ID_VALUE = 32'h50460202;
 
   real   period_ns;
   string test_name;
   int    seed;
   string case_name;
+  string then_name;
 
   // PORTS
   logic         clk;
@@ -166,36 +167,75 @@
     return int'(word[287:264]);
   endfunction
 
+  // The cases lie beside the bench's own folder, so that a patched copy of the sources reads its own cases.
+  function automatic string case_path(string name, string side);
+    string path = `__FILE__;
+    int    cut = 0;
+    int    slashes = 0;
+    for (int i = path.len() - 1; i >= 0 && slashes < 2; i--)
+      if (path[i] == "/") begin
+        slashes++;
+        cut = i;
+      end
+    return $sformatf("%stests/cases/%s_%s.hex", slashes == 2 ? path.substr(0, cut) : "", name, side);
+  endfunction
+
+  // A case named by +then follows the first one after a reset of 7 edges, as at power-up, with its edges
+  // moved on by the first case's end edge.
   function automatic void load_cases();
-    int previous = 0;
+    string names [$];
+    int    in_from = 0;
+    int    out_from = 0;
+    int    offset = 0;
+    names.push_back(case_name);
+    if (then_name != "")
+      names.push_back(then_name);
     end_edge = -1;
     file_requests = 0;
-    $readmemh($sformatf("tests/cases/%s_in.hex", case_name), stimulus);
-    $readmemh($sformatf("tests/cases/%s_out.hex", case_name), expected);
-    for (int i = 0; i < WORDS && end_edge < 0; i++) begin
-      if (edge_of(stimulus[i]) < previous)
-        break;
-      previous = edge_of(stimulus[i]);
-      if (int'(stimulus[i][263:260]) == KIND_CONTROL)
-        file_requests++;
-      if (int'(stimulus[i][263:260]) == KIND_END)
-        end_edge = previous;
-    end
-    previous = 0;
-    for (int i = 0; i < WORDS; i++) begin
-      if (edge_of(expected[i]) == END_EDGE)
-        break;
-      if (edge_of(expected[i]) <= previous || i == WORDS - 1) begin
-        end_edge = -1;
-        break;
-      end
-      previous = edge_of(expected[i]);
-    end
-    if (end_edge < 0) begin
-      $display("ERROR the case files of %s are missing or out of order", case_name);
-      $display("BENCH FAIL no case files");
-      $finish;
+    foreach (names[k]) begin
+      int previous = offset;
+      int part_end = -1;
+      if (k > 0) begin
+        stimulus[in_from] = {24'(offset + 1), 4'(KIND_RESET), 260'h0};
+        in_from++;
+      end
+      // A word of ones is no record, so it stays where a file is missing.
+      stimulus[in_from] = '1;
+      $readmemh(case_path(names[k], "in"), stimulus, in_from);
+      $readmemh(case_path(names[k], "out"), expected, out_from);
+      for (int i = in_from; i < WORDS && part_end < 0; i++) begin
+        stimulus[i][287:264] = 24'(edge_of(stimulus[i]) + offset);
+        if (edge_of(stimulus[i]) < previous || int'(stimulus[i][263:260]) > KIND_CONTROL)
+          break;
+        previous = edge_of(stimulus[i]);
+        if (int'(stimulus[i][263:260]) == KIND_CONTROL)
+          file_requests++;
+        if (int'(stimulus[i][263:260]) == KIND_END) begin
+          part_end = previous;
+          in_from = i;
+        end
+      end
+      previous = offset;
+      for (int i = out_from; i < WORDS; i++) begin
+        if (edge_of(expected[i]) == END_EDGE) begin
+          out_from = i;
+          break;
+        end
+        expected[i][287:264] = 24'(edge_of(expected[i]) + offset);
+        if (edge_of(expected[i]) <= previous || i == WORDS - 1) begin
+          part_end = -1;
+          break;
+        end
+        previous = edge_of(expected[i]);
+      end
+      if (part_end < 0) begin
+        $display("ERROR the case files of %s are missing or out of order", names[k]);
+        $display("BENCH FAIL no case files");
+        $finish;
+      end
+      offset = part_end;
     end
+    end_edge = offset;
   endfunction
 
   // ERRORS
@@ -442,8 +482,9 @@
 
   // VERDICT
   function automatic void finish_run();
-    int count = last_edges.size();
-    int latency_max = 0;
+    int    count = last_edges.size();
+    int    latency_max = 0;
+    string run_label = then_name == "" ? case_name : {case_name, " and ", then_name};
     if (edge_of(expected[expected_next]) != END_EDGE)
       fail($sformatf("expected beats from edge %0d on never checked", edge_of(expected[expected_next])));
     if (test_name == "workload") begin
@@ -465,7 +506,7 @@
     if (test_name != "control" && control_accesses != file_requests)
       fail($sformatf("%0d of %0d control requests completed", control_accesses, file_requests));
     $display("run %s: %0d edges, %0d candidate beats, %0d regions, %0d control accesses, %0d feedthrough beats",
-             case_name, edge_no, beats_checked, count, control_accesses, ft_beats);
+             run_label, edge_no, beats_checked, count, control_accesses, ft_beats);
     if (errors + control_errors == 0)
       $display("BENCH PASS");
     else
@@ -503,7 +544,7 @@
   end
 
   // HUB PHASE OF THE CONTROL RUN
-  logic [31:0] shadow [6];
+  logic [31:0] shadow [7];
 
   function automatic void reset_shadow();
     shadow[0] = ID_VALUE;
@@ -512,10 +553,11 @@
     shadow[3] = 32'h2;
     shadow[4] = 32'h0;
     shadow[5] = 32'h0;
+    shadow[6] = 32'h0;
   endfunction
 
   function automatic logic [31:0] shadow_value(logic [15:0] address);
-    return address < 6 ? shadow[address[2:0]] : 32'h0;
+    return address < 7 ? shadow[address[2:0]] : 32'h0;
   endfunction
 
   function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
@@ -523,6 +565,7 @@
       16'h0001: shadow[1] = data & 32'h001fffff;
       16'h0002: shadow[2] = data & 32'h0000ffff;
       16'h0003: shadow[3] = shadow[3] & ~(data & 32'h3);
+      16'h0006: shadow[6] = data & 32'h0000ffff;
       default: ;
     endcase
   endfunction
@@ -594,26 +637,27 @@
   endtask
 
   task automatic hub_phase();
-    logic [15:0] unmapped [6] = '{16'h0006, 16'h0007, 16'h0010, 16'h0201, 16'h8001, 16'hffff};
+    logic [15:0] unmapped [6] = '{16'h0046, 16'h0007, 16'h0010, 16'h0201, 16'h8001, 16'hffff};
     wait (driver_busy == 1'b0 && control_idle === 1'b1);
     hub_owns = 1'b1;
     pulse_reset(6);
 
     // every register and some empty addresses, through the hub
-    for (int a = 0; a < 6; a++)
+    for (int a = 0; a < 7; a++)
       hub_read(16'(a));
     foreach (unmapped[i])
       hub_read(unmapped[i]);
     for (int pass = 0; pass < 2; pass++) begin
-      for (int a = 0; a < 6; a++)
+      for (int a = 0; a < 7; a++)
         hub_write_register(16'(a), pass == 0 ? 32'hffffffff : 32'h5a5a5a5a ^ 32'(a));
-      for (int a = 0; a < 6; a++)
+      for (int a = 0; a < 7; a++)
         hub_read(16'(a));
     end
     foreach (unmapped[i])
       hub_write_register(unmapped[i], 32'h3c3c0000 ^ 32'(i));
     hub_read(16'h0001);
     hub_read(16'h0002);
+    hub_read(16'h0006);
 
     // rst_n asserted at every core cycle around a read and a write, from before the request is sampled to
     // after the acknowledge has fallen
@@ -655,6 +699,8 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     case_name = test_name == "mixed" ? $sformatf("mixed_%0d", seed) : test_name;
 
     clk = 1'b0;
