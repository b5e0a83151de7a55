from dataclasses import dataclass, field

# SIZES AND TIMING
LINK_COLUMNS = 2
SLOT = 16 // LINK_COLUMNS
FIRST_OUTPUT = 46             # first output beat changes at F + 46
RADIUS2_EDGE = 19             # last RADIUS2 write that a region uses
RESOLUTION_EDGE = 25          # last RESOLUTION write that a region uses
LINK_PT_MIN_EDGE = 10         # last LINK_PT_MIN write that a region uses
CONTROL_EDGE = 25             # last CONTROL write that a region uses
RESET_ENTRY = 4               # block enters reset at j + 4
RESET_EXIT = 4                # first beat taken at k + 4
ACCESS_DELAY = 2              # access performed at s + 2
COUNT_WINDOW = 64             # a slot's count and status bit land at an edge in [F, F + 63]
DEFERRED_WINDOW = 64          # a request held over a reset is performed by exit + 64

# REGISTERS
ADDR_ID = 0x0000
ADDR_RADIUS2 = 0x0001
ADDR_RESOLUTION = 0x0002
ADDR_STATUS = 0x0003
ADDR_ALIGN_ERRORS = 0x0004
ADDR_REGIONS = 0x0005
ADDR_LINK_PT_MIN = 0x0006
ADDR_CONTROL = 0x0007
ID_VALUE = 0x50460300 | LINK_COLUMNS
RADIUS2_RESET = 0x400
RESOLUTION_RESET = 0x10
STATUS_RESET = 0x2
LINK_PT_MIN_RESET = 0
CONTROL_RESET = 0x1
RADIUS2_MASK = (1 << 21) - 1
RESOLUTION_MASK = 0xFFFF
LINK_PT_MIN_MASK = 0xFFFF
CONTROL_MASK = 0x1
STATUS_ALIGN_ERROR = 0x1
STATUS_RESET_SEEN = 0x2

# READ CHECK MODES
MODE_NONE = 0
MODE_MASK = 1
MODE_RANGE = 2
MODE_PROBE = 3
MODE_RACE = 4

MASK32 = 0xFFFFFFFF


def bits(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value = bits(value, width)
    return value - (1 << width) if value >> (width - 1) else value


# RECORDS
@dataclass(frozen=True)
class Track:
    valid: int = 0
    pt: int = 0
    eta: int = 0              # signed
    phi: int = 0
    z0: int = 0
    qual: int = 0

    def pack(self):
        return (bits(self.valid, 1) << 63 | bits(self.pt, 16) << 47 | bits(self.eta, 10) << 37
                | bits(self.phi, 10) << 27 | bits(self.z0, 10) << 17 | bits(self.qual, 17))

    @staticmethod
    def unpack(word):
        return Track(word >> 63 & 1, word >> 47 & 0xFFFF, signed(word >> 37, 10), word >> 27 & 0x3FF,
                     word >> 17 & 0x3FF, word & 0x1FFFF)


@dataclass(frozen=True)
class Cluster:
    valid: int = 0
    energy: int = 0
    eta: int = 0              # signed
    phi: int = 0
    shape: int = 0

    def pack(self):
        return (bits(self.valid, 1) << 45 | bits(self.energy, 16) << 29 | bits(self.eta, 10) << 19
                | bits(self.phi, 10) << 9 | bits(self.shape, 9))

    @staticmethod
    def unpack(word):
        return Cluster(word >> 45 & 1, word >> 29 & 0xFFFF, signed(word >> 19, 10), word >> 9 & 0x3FF,
                       word & 0x1FF)


def pack_charged(track, calo_energy):
    return (bits(track.pt, 16) << 48 | bits(track.eta, 10) << 38 | bits(track.phi, 10) << 28
            | bits(track.z0, 10) << 18 | bits(calo_energy, 18))


def pack_neutral(cluster, neutral_energy, link_count):
    return (bits(neutral_energy, 16) << 32 | bits(cluster.eta, 10) << 22 | bits(cluster.phi, 10) << 12
            | bits(cluster.shape, 9) << 3 | bits(link_count, 3))


# LINKING AND ENERGY SHARING
def distance2(track, cluster):
    deta = track.eta - cluster.eta
    dphi = signed(track.phi - cluster.phi, 10)
    return deta * deta + dphi * dphi


@dataclass
class RegionResult:
    links: list
    sums: list
    counts: list
    shares: list
    diffs: list
    neutral: list
    accs: list
    calo: list
    beats: list               # 8 of (cand_valid, cand_data)
    link_pt_min: int = 0
    neutral_en: int = 1


def link_region(tracks, clusters, radius2, resolution, link_pt_min=0, neutral_en=1):
    assert len(tracks) == 16 and len(clusters) == 16
    links = [[int(t.valid == 1 and c.valid == 1 and t.pt >= link_pt_min and distance2(t, c) <= radius2)
              for c in clusters] for t in tracks]

    sums, counts, shares, diffs, neutral = [], [], [], [], []
    for j, cluster in enumerate(clusters):
        total = sum(tracks[i].pt for i in range(16) if links[i][j])
        count = sum(links[i][j] for i in range(16))
        share = 0 if total == 0 else min(cluster.energy * 256 // total, 0xFFFF)
        diff = cluster.energy - total
        sums.append(total)
        counts.append(count)
        shares.append(share)
        diffs.append(diff)
        neutral.append(int(cluster.valid == 1 and diff > resolution and neutral_en == 1))

    accs, calo = [], []
    for i, track in enumerate(tracks):
        acc = sum(shares[j] for j in range(16) if links[i][j])
        accs.append(acc)
        calo.append(min(track.pt * acc // 256, 0x3FFFF))

    beats = []
    for b in range(8):
        valid = 0
        data = 0
        for lane in range(2):
            i = 2 * b + lane
            if tracks[i].valid:
                valid |= 1 << lane
                data |= pack_charged(tracks[i], calo[i]) << (64 * lane)
            if neutral[i]:
                valid |= 1 << (2 + lane)
                data |= pack_neutral(clusters[i], diffs[i], min(counts[i], 7)) << (128 + 48 * lane)
        beats.append((valid, data))
    return RegionResult(links, sums, counts, shares, diffs, neutral, accs, calo, beats, link_pt_min, neutral_en)


def pack_track_beats(tracks):
    return [tracks[2 * b].pack() | tracks[2 * b + 1].pack() << 64 for b in range(8)]


def pack_cluster_beats(clusters):
    return [clusters[2 * b].pack() | clusters[2 * b + 1].pack() << 46 for b in range(8)]


def unpack_track_beats(words):
    return [Track.unpack(words[i // 2] >> (64 * (i % 2)) & (1 << 64) - 1) for i in range(16)]


def unpack_cluster_beats(words):
    return [Cluster.unpack(words[i // 2] >> (46 * (i % 2)) & (1 << 46) - 1) for i in range(16)]


# PORT SCHEDULE
@dataclass
class Beat:
    valid: int
    first: int
    region: int
    data: int


@dataclass
class ControlOp:
    edge: int                 # s, the first edge at which ctl_req is sampled high
    write: int
    addr: int
    wdata: int = 0
    mode: int = None          # None: the model fills in the read check
    lo: int = 0
    hi: int = 0
    aux: int = 0


@dataclass
class Schedule:
    end: int = 0
    trk: dict = field(default_factory=dict)
    clu: dict = field(default_factory=dict)
    rst: list = field(default_factory=list)     # (edge, level): rst_n sampled at this edge and on
    ctl: list = field(default_factory=list)

    def put(self, stream, edge, beat):
        table = self.trk if stream == "trk" else self.clu
        assert edge not in table, f"{stream} beat at edge {edge} placed twice"
        table[edge] = beat

    def frame(self, stream, start, region, words, valid=None, first=None, tags=None):
        for b in range(8):
            v = 1 if valid is None else valid[b]
            f = (1 if b == 0 else 0) if first is None else first[b]
            t = region if tags is None else tags[b]
            self.put(stream, start + b, Beat(v, f, t & 0xFF, words[b] if v else 0))

    def pair(self, start, region, tracks, clusters):
        self.frame("trk", start, region, pack_track_beats(tracks))
        self.frame("clu", start, region, pack_cluster_beats(clusters))

    def reset(self, low_edge, high_edge):
        assert high_edge - low_edge >= 4, "rst_n must be low at 4 edges or more"
        self.rst.append((low_edge, 0))
        self.rst.append((high_edge, 1))

    def access(self, edge, write, addr, wdata=0, **check):
        op = ControlOp(edge, write, addr, wdata, **check)
        self.ctl.append(op)
        return op


# PORT-LEVEL SIMULATION
@dataclass
class Reset:
    low: int                  # j
    high: int                 # k

    @property
    def entry(self):
        return self.low + RESET_ENTRY

    @property
    def exit(self):
        return self.high + RESET_EXIT


@dataclass
class Slot:
    start: int
    kind: str                 # region, empty, error
    tag: int = None
    reason: str = ""


@dataclass
class OutputBeat:
    edge: int                 # edge at which the beat changes
    source: int               # edge at which the region's last input beat was sampled
    valid: int
    region: int
    last: int
    data: int


@dataclass
class Result:
    slots: list
    regions: list             # (F, tag, radius2, resolution, RegionResult)
    outputs: list
    resets: list
    ctl: list


def resets_of(schedule):
    """Reset pulses from the rst_n levels; rst_n is low from power-up."""
    level = 0
    low = 1
    pulses = []
    for edge, value in sorted(schedule.rst):
        if value == level:
            continue
        if value == 0:
            low = edge
        else:
            assert edge - low >= 4, f"rst_n low at {edge - low} edges only"
            pulses.append(Reset(low, edge))
        level = value
    assert level == 1, "the schedule must end out of reset"
    return pulses


def in_reset(resets, edge):
    return any(r.entry <= edge < r.exit for r in resets)


def good_frame(beats):
    if any(b is None or not b.valid for b in beats):
        return False
    if beats[0].first != 1 or any(b.first for b in beats[1:]):
        return False
    return all(b.region == beats[0].region for b in beats)


def slot_reason(trk, clu, expected_tag):
    if not good_frame(trk) and not good_frame(clu):
        return "bad frames"
    if not good_frame(trk):
        return "bad track frame"
    if not good_frame(clu):
        return "bad cluster frame"
    if trk[0].region != clu[0].region:
        return "tag mismatch"
    if expected_tag is not None and trk[0].region != expected_tag:
        return "tag out of sequence"
    return ""


def frame_slots(schedule, resets):
    """Grid, slot classes and tag sequence."""
    slots = []
    edge = resets[0].exit
    grid = None
    expected_tag = None
    while edge + SLOT - 1 <= schedule.end:
        if in_reset(resets, edge):
            grid = None
            expected_tag = None
            edge += 1
            continue

        if grid is None:
            t = schedule.trk.get(edge)
            c = schedule.clu.get(edge)
            if not (t and c and t.valid and t.first and c.valid and c.first and t.region == c.region):
                edge += 1
                continue
            grid = edge

        # a slot that a reset cuts leaves nothing behind
        span = range(edge, edge + SLOT)
        if any(in_reset(resets, e) for e in span):
            grid = None
            expected_tag = None
            edge += 1
            continue

        trk = [schedule.trk.get(e) for e in span]
        clu = [schedule.clu.get(e) for e in span]
        if not any(b and b.valid for b in trk + clu):
            slots.append(Slot(edge, "empty"))
        else:
            reason = slot_reason(trk, clu, expected_tag)
            if reason:
                slots.append(Slot(edge, "error", reason=reason))
                expected_tag = None
            else:
                tag = trk[0].region
                slots.append(Slot(edge, "region", tag))
                expected_tag = (tag + 1) & 0xFF
        edge += SLOT
    return slots


class RegisterTimeline:
    """RADIUS2, RESOLUTION, LINK_PT_MIN and CONTROL values, from exact writes and reset entries."""

    RESET = {ADDR_RADIUS2: RADIUS2_RESET, ADDR_RESOLUTION: RESOLUTION_RESET, ADDR_LINK_PT_MIN: LINK_PT_MIN_RESET,
             ADDR_CONTROL: CONTROL_RESET}
    MASK = {ADDR_RADIUS2: RADIUS2_MASK, ADDR_RESOLUTION: RESOLUTION_MASK, ADDR_LINK_PT_MIN: LINK_PT_MIN_MASK,
            ADDR_CONTROL: CONTROL_MASK}

    def __init__(self, resets, writes):
        self.events = []
        for r in resets:
            self.events.append((r.entry, "reset", None, None))
        for edge, addr, data in writes:
            self.events.append((edge, "write", addr, data))
        self.events.sort(key=lambda e: (e[0], e[1] != "reset"))

    def value(self, addr, edge):
        """Value held after edge."""
        value = self.RESET[addr]
        for when, kind, waddr, data in self.events:
            if when > edge:
                break
            if kind == "reset":
                value = self.RESET[addr]
            elif waddr == addr:
                value = data & self.MASK[addr]
        return value


def access_window(op, resets):
    """Edges at which a request may be performed: (first, last)."""
    due = op.edge + ACCESS_DELAY
    for r in resets:
        # held over a reset when the block is in reset at any edge from s to s + 2
        if r.entry <= due and op.edge < r.exit:
            start = max(r.exit, due)
            return start, start + DEFERRED_WINDOW
        # performed at j + 3 and acknowledged at j + 4: either outcome is read as legal
        if due == r.entry - 1:
            return None
    return due, due


def simulate(schedule):
    resets = resets_of(schedule)
    slots = frame_slots(schedule, resets)

    # register writes at exact edges
    writes = []
    for op in sorted(schedule.ctl, key=lambda o: o.edge):
        window = access_window(op, resets)
        assert window is not None, f"request at {op.edge} meets a reset entry at its acknowledge"
        if op.write and op.addr in (ADDR_RADIUS2, ADDR_RESOLUTION):
            assert window[0] == window[1], f"write at {op.edge} is held over a reset"
            writes.append((window[0], op.addr, op.wdata))
        elif op.write and op.addr in (ADDR_LINK_PT_MIN, ADDR_CONTROL):
            # a write held over a reset is performed at max(s + 2, k + 4)
            writes.append((window[0], op.addr, op.wdata))
    timeline = RegisterTimeline(resets, writes)

    regions = []
    outputs = []
    for slot in slots:
        if slot.kind != "region":
            continue
        start = slot.start
        radius2 = timeline.value(ADDR_RADIUS2, start + RADIUS2_EDGE)
        resolution = timeline.value(ADDR_RESOLUTION, start + RESOLUTION_EDGE)
        link_pt_min = timeline.value(ADDR_LINK_PT_MIN, start + LINK_PT_MIN_EDGE)
        neutral_en = timeline.value(ADDR_CONTROL, start + CONTROL_EDGE)
        tracks = unpack_track_beats([schedule.trk[start + b].data for b in range(8)])
        clusters = unpack_cluster_beats([schedule.clu[start + b].data for b in range(8)])
        result = link_region(tracks, clusters, radius2, resolution, link_pt_min, neutral_en)
        regions.append((start, slot.tag, radius2, resolution, result))
        for b, (valid, data) in enumerate(result.beats):
            edge = start + FIRST_OUTPUT + b
            if any(start < r.entry <= edge for r in resets):
                continue
            outputs.append(OutputBeat(edge, start + 7, valid, slot.tag, int(b == 7), data))
    outputs.sort(key=lambda o: o.edge)
    for a, b in zip(outputs, outputs[1:]):
        assert a.edge != b.edge, f"two regions meet at output edge {a.edge}"

    check_reads(schedule, resets, slots, timeline)
    return Result(slots, regions, outputs, resets, schedule.ctl)


# REGISTER READS
def counted(events, resets, edge):
    """(certain, possible) counts of events visible to a read at edge."""
    floor = 0
    for r in resets:
        if r.entry <= edge - 1:
            floor = r.exit
    certain = possible = 0
    for start in events:
        if start < floor:
            continue
        if start + COUNT_WINDOW - 1 <= edge - 1:
            certain += 1
        if start <= edge - 1:
            possible += 1
    return certain, possible


def status_value(schedule, resets, errors, edge):
    """(value, mask) of STATUS read at edge; unknown bits are left out of the mask."""
    last_reset = None
    for r in resets:
        if r.entry <= edge - 1:
            last_reset = r
    clears = []
    for op in schedule.ctl:
        window = access_window(op, resets)
        if op.write and op.addr == ADDR_STATUS and window and window[0] == window[1]:
            if window[0] <= edge - 1 and (last_reset is None or window[0] >= last_reset.exit):
                clears.append((window[0], op.wdata))

    value = STATUS_RESET if last_reset else 0
    known = STATUS_RESET_SEEN | STATUS_ALIGN_ERROR
    if last_reset is None:
        known = 0
    for when, data in sorted(clears):
        value &= ~(data & 0x3)
        known |= data & 0x3

    # ALIGN_ERROR is set at an edge X with F <= X <= F + 63, a clear at w loses to a set at w
    clear_edge = max([w for w, d in clears if d & 1] + [last_reset.entry if last_reset else 0])
    floor = last_reset.exit if last_reset else 0
    certain = possible = False
    for start in errors:
        if start < floor:
            continue
        low, high = start, start + COUNT_WINDOW - 1
        if low >= clear_edge and high <= edge - 1:
            certain = True
        if high >= clear_edge and low <= edge - 1:
            possible = True
    if certain:
        value |= 1
    elif possible:
        known &= ~1
    return value & known & MASK32, known | ~0x3 & MASK32


def check_reads(schedule, resets, slots, timeline):
    errors = [s.start for s in slots if s.kind == "error"]
    accepted = [s.start for s in slots if s.kind == "region"]
    for op in schedule.ctl:
        if op.write:
            if op.mode is None:
                op.mode = MODE_NONE
            continue
        window = access_window(op, resets)
        first, last = window
        readings = {read_value(schedule, resets, errors, accepted, timeline, op.addr, e)
                    for e in (first, last)}
        assert len(readings) == 1, f"read at {op.edge} has no single answer over its window"
        mode, lo, hi = readings.pop()
        if op.mode is None:
            op.mode, op.lo, op.hi = mode, lo, hi
        elif op.mode in (MODE_PROBE, MODE_RACE):
            assert mode == MODE_MASK
            op.lo, op.hi = lo, hi & ~1 & MASK32


def read_value(schedule, resets, errors, accepted, timeline, addr, edge):
    """(mode, lo, hi) for a read performed at edge, that is the value held before edge."""
    if addr == ADDR_ID:
        return MODE_MASK, ID_VALUE, MASK32
    if addr in (ADDR_RADIUS2, ADDR_RESOLUTION, ADDR_LINK_PT_MIN, ADDR_CONTROL):
        return MODE_MASK, timeline.value(addr, edge - 1), MASK32
    if addr == ADDR_STATUS:
        value, mask = status_value(schedule, resets, errors, edge)
        return MODE_MASK, value, mask
    if addr == ADDR_ALIGN_ERRORS:
        low, high = counted(errors, resets, edge)
        return MODE_RANGE, min(low, 0xFFFF), min(high, 0xFFFF)
    if addr == ADDR_REGIONS:
        low, high = counted(accepted, resets, edge)
        if low == high:
            return MODE_MASK, low & MASK32, MASK32
        return MODE_RANGE, low, high
    return MODE_MASK, 0, MASK32


# CASE FILES
WORD_HEX = 72
KIND_END = 0
KIND_BEATS = 1
KIND_RESET = 2
KIND_CONTROL = 3
END_EDGE = (1 << 24) - 1


def stimulus_words(schedule):
    words = []
    for edge in sorted(set(schedule.trk) | set(schedule.clu)):
        t = schedule.trk.get(edge) or Beat(0, 0, 0, 0)
        c = schedule.clu.get(edge) or Beat(0, 0, 0, 0)
        trk = t.valid << 137 | t.first << 136 | t.region << 128 | t.data
        clu = c.valid << 101 | c.first << 100 | c.region << 92 | c.data
        words.append((edge, 1, KIND_BEATS << 260 | trk << 102 | clu))
    for edge, level in schedule.rst:
        words.append((edge, 0, KIND_RESET << 260 | level))
    for op in schedule.ctl:
        payload = (op.write << 148 | op.addr << 132 | op.wdata << 100 | op.mode << 96
                   | (op.lo & MASK32) << 64 | (op.hi & MASK32) << 32 | op.aux)
        words.append((op.edge, 2, KIND_CONTROL << 260 | payload))
    words.sort(key=lambda w: (w[0], w[1]))
    body = [edge << 264 | payload for edge, _, payload in words]
    body.append(schedule.end << 264 | KIND_END << 260)
    return body


def expected_words(result):
    body = [o.edge << 264 | o.source << 240 | o.valid << 236 | o.region << 228 | o.last << 227 | o.data
            for o in result.outputs]
    body.append(END_EDGE << 264)
    return body


def write_hex(path, words, note):
    with open(path, "w") as handle:
        handle.write(f"// {note}\n")
        for word in words:
            handle.write(f"{word:0{WORD_HEX}x}\n")
