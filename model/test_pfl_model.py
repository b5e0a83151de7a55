import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pfl_model import (Cluster, Schedule, Track, distance2, link_region, pack_charged, pack_neutral,
                       simulate, ADDR_ALIGN_ERRORS, ADDR_CONTROL, ADDR_ID, ADDR_LINK_PT_MIN, ADDR_REGIONS,
                       ADDR_RESOLUTION, MODE_MASK, MODE_RANGE)

NULL_TRACK = Track()
NULL_CLUSTER = Cluster()


def padded(tracks, clusters):
    return (list(tracks) + [NULL_TRACK] * (16 - len(tracks)),
            list(clusters) + [NULL_CLUSTER] * (16 - len(clusters)))


def test_dphi_wraps():
    assert distance2(Track(1, 1, 0, 1020), Cluster(1, 1, 0, 3)) == 49
    assert distance2(Track(1, 1, 0, 0), Cluster(1, 1, 0, 1023)) == 1
    assert distance2(Track(1, 1, 0, 1023), Cluster(1, 1, 0, 0)) == 1
    assert distance2(Track(1, 1, 0, 512), Cluster(1, 1, 0, 0)) == 262144
    assert distance2(Track(1, 1, -512, 0), Cluster(1, 1, 511, 0)) == 1023 * 1023


def test_link_at_radius():
    tracks, clusters = padded([Track(1, 10, 0, 1020)], [Cluster(1, 100, 0, 3)])
    assert link_region(tracks, clusters, 49, 16).links[0][0] == 1
    assert link_region(tracks, clusters, 48, 16).links[0][0] == 0


def test_link_exactly_at_radius():
    # 992^2 + 449^2 = 961^2 + 512^2 = 1185665, the first with dphi wrapping from -575 to 449
    tracks, clusters = padded([Track(1, 4, 500, 3)], [Cluster(1, 65535, -492, 578), Cluster(1, 65535, -461, 515)])
    assert distance2(tracks[0], clusters[0]) == 1185665
    assert distance2(tracks[0], clusters[1]) == 1185665

    result = link_region(tracks, clusters, 1185665, 16)
    assert result.links[0][:2] == [1, 1]
    assert result.sums[:2] == [4, 4] and result.shares[:2] == [65535, 65535]
    assert result.calo[0] == 2047
    neutral = result.beats[0][1] >> 128 & (1 << 48) - 1
    assert neutral >> 32 == 65531 and neutral & 7 == 1

    result = link_region(tracks, clusters, 1185664, 16)
    assert result.links[0][:2] == [0, 0]
    assert result.sums[:2] == [0, 0] and result.calo[0] == 0
    neutral = result.beats[0][1] >> 128 & (1 << 48) - 1
    assert neutral >> 32 == 65535 and neutral & 7 == 0


def test_simple_share():
    tracks, clusters = padded([Track(1, 100, 0, 0, 7)], [Cluster(1, 300, 3, 4, 5)])
    result = link_region(tracks, clusters, 0x400, 16)
    assert result.sums[0] == 100
    assert result.shares[0] == 768
    assert result.calo[0] == 300
    assert result.diffs[0] == 200
    valid, data = result.beats[0]
    assert valid == 0b0101
    assert data & (1 << 64) - 1 == 100 << 48 | 7 << 18 | 300
    assert data >> 128 & (1 << 48) - 1 == 200 << 32 | 3 << 22 | 4 << 12 | 5 << 3 | 1


def test_saturated_share():
    tracks, clusters = padded([Track(1, 1, 0, 0)], [Cluster(1, 65535, 0, 0)])
    result = link_region(tracks, clusters, 0x400, 16)
    assert result.shares[0] == 65535
    assert result.calo[0] == 255
    assert result.diffs[0] == 65534


def test_column_without_link():
    tracks, clusters = padded([Track(1, 50, 0, 0)], [Cluster(1, 500, 0, 0), Cluster(1, 40, 0, 300, 9)])
    result = link_region(tracks, clusters, 0x400, 16)
    assert result.links[0] == [1] + [0] * 15
    assert result.shares[1] == 0 and result.counts[1] == 0
    assert result.neutral[1] == 1
    assert result.beats[0][1] >> 176 == pack_neutral(clusters[1], 40, 0)
    assert result.calo[0] == 500


def test_calo_saturation():
    tracks = [Track(1, 65535, 0, 0)] + [NULL_TRACK] * 15
    clusters = [Cluster(1, 65535, 0, 0)] * 16
    result = link_region(tracks, clusters, 0x1FFFFF, 16)
    assert result.shares[0] == 256
    assert result.accs[0] == 4096
    assert result.calo[0] == 262143

    tracks = [Track(1, 1, 0, 0)] * 16
    result = link_region(tracks, clusters, 0x1FFFFF, 16)
    assert result.shares[0] == 65535
    assert result.accs[0] == 1048560
    assert result.calo[0] == 4095

    tracks = [Track(1, 65535, 0, 0), Track(1, 1, 0, 0)] + [NULL_TRACK] * 14
    result = link_region(tracks, clusters, 0x1FFFFF, 16)
    assert result.sums[0] == 65536
    assert result.shares[0] == 255
    assert result.calo[0] == 262143 and result.calo[1] == 15
    assert result.beats[0][1] & 0x3FFFF == 262143


def test_null_records_never_link():
    tracks, clusters = padded([Track(0, 500, 0, 0, 1, 3)], [Cluster(1, 100, 0, 0)])
    result = link_region(tracks, clusters, 0x1FFFFF, 16)
    assert result.links[0][0] == 0
    assert result.beats[0][0] == 0b0100
    assert result.beats[0][1] & (1 << 128) - 1 == 0


def test_link_count_saturates():
    tracks = [Track(1, 1, 0, 0)] * 9 + [NULL_TRACK] * 7
    clusters = [Cluster(1, 1000, 0, 0)] + [NULL_CLUSTER] * 15
    result = link_region(tracks, clusters, 0, 16)
    assert result.counts[0] == 9
    assert result.beats[0][1] >> 128 & 7 == 7


def test_charged_packing():
    track = Track(1, 0xABCD, -1, 0x155, 0x2AA)
    assert pack_charged(track, 0x3FFFF) == 0xABCD << 48 | 0x3FF << 38 | 0x155 << 28 | 0x2AA << 18 | 0x3FFFF


def test_slot_rules():
    s = Schedule(end=400)
    s.rst.append((6, 1))
    tracks, clusters = padded([Track(1, 20, 0, 0)], [Cluster(1, 100, 0, 0)])
    start = 12
    s.pair(start, 7, tracks, clusters)                      # sets the grid, any tag
    s.pair(start + 8, 8, tracks, clusters)                  # in sequence
    s.pair(start + 24, 8, tracks, clusters)                 # repeated tag
    s.pair(start + 32, 3, tracks, clusters)                 # accepted after the error
    s.pair(start + 43, 4, tracks, clusters)                 # off the grid, two slots
    s.access(300, 0, ADDR_ALIGN_ERRORS)
    s.access(310, 0, ADDR_REGIONS)
    result = simulate(s)
    kinds = [(slot.start - start, slot.kind) for slot in result.slots[:7]]
    assert kinds == [(0, "region"), (8, "region"), (16, "empty"), (24, "error"), (32, "region"),
                     (40, "error"), (48, "error")]
    assert [o.edge for o in result.outputs if o.last] == [start + 53, start + 61, start + 85]
    assert (s.ctl[0].mode, s.ctl[0].lo, s.ctl[0].hi) == (MODE_RANGE, 3, 3)
    assert (s.ctl[1].mode, s.ctl[1].lo) == (MODE_MASK, 3)


def test_reset_drops_region():
    s = Schedule(end=300)
    s.rst.append((6, 1))
    tracks, clusters = padded([Track(1, 20, 0, 0)], [Cluster(1, 100, 0, 0)])
    s.pair(10, 1, tracks, clusters)
    s.reset(10 + 50 - 4, 10 + 60)                           # enters reset at F + 50
    s.pair(10 + 64 + 3, 9, tracks, clusters)                # first edge out of reset
    result = simulate(s)
    assert [o.edge - 10 for o in result.outputs][:4] == [46, 47, 48, 49]
    assert result.outputs[4].edge == 10 + 67 + 46


def test_link_pt_min_threshold():
    tracks, clusters = padded([Track(1, 100, 0, 0, 7), Track(1, 99, 0, 1, 8), Track(1, 300, 0, 2, 9)],
                              [Cluster(1, 1000, 0, 0, 5)])
    result = link_region(tracks, clusters, 0x400, 16, 100)
    assert [row[0] for row in result.links[:3]] == [1, 0, 1]
    assert result.sums[0] == 400 and result.counts[0] == 2
    assert result.accs[1] == 0 and result.calo[1] == 0
    assert result.beats[0][0] == 0b0111
    assert result.beats[0][1] >> 64 & (1 << 64) - 1 == pack_charged(tracks[1], 0)
    assert result.beats[0][1] >> 128 & 7 == 2

    everyone = link_region(tracks, clusters, 0x400, 16)
    assert everyone.beats == link_region(tracks, clusters, 0x400, 16, 0).beats
    assert everyone.counts[0] == 3
    assert link_region(tracks, clusters, 0x400, 16, 301).sums[0] == 0


def test_link_pt_min_register():
    s = Schedule(end=400)
    s.rst.append((6, 1))
    tracks, clusters = padded([Track(1, 20, 0, 0), Track(1, 40, 0, 0)], [Cluster(1, 500, 0, 0)])
    start = 12
    for region in range(3):
        s.pair(start + 8 * region, region, tracks, clusters)
    s.access(start + 10 - 2, 1, ADDR_LINK_PT_MIN, 0xFFFF0021)            # performed at F + 10
    s.access(start + 8 + 11 - 2, 1, ADDR_LINK_PT_MIN, 0x00000029)        # performed at F + 11 of the next
    s.access(200, 0, ADDR_LINK_PT_MIN)
    s.access(210, 0, ADDR_ID)
    result = simulate(s)
    assert [region.link_pt_min for *_, region in result.regions] == [0x21, 0x21, 0x29]
    assert [region.counts[0] for *_, region in result.regions] == [1, 1, 0]
    assert (s.ctl[2].mode, s.ctl[2].lo) == (MODE_MASK, 0x29)
    assert s.ctl[3].lo == 0x50460302

    s.reset(300, 306)
    s.access(320, 0, ADDR_LINK_PT_MIN)
    s.end = 500
    simulate(s)
    assert s.ctl[-1].lo == 0


def test_neutral_enable_off():
    tracks, clusters = padded([Track(1, 100, 0, 0, 7), Track(1, 30, 0, 300, 8)],
                              [Cluster(1, 300, 3, 4, 5), Cluster(1, 90, 0, 300, 6), Cluster(1, 500, 200, 0, 1)])
    enabled = link_region(tracks, clusters, 0x400, 16)
    disabled = link_region(tracks, clusters, 0x400, 16, 0, 0)
    assert enabled.neutral[:3] == [1, 1, 1] and disabled.neutral == [0] * 16
    assert [valid for valid, _ in enabled.beats[:2]] == [0b1111, 0b0100]
    assert [valid for valid, _ in disabled.beats[:2]] == [0b0011, 0b0000]
    for (_, on), (_, off) in zip(enabled.beats, disabled.beats):
        assert off >> 128 == 0
        assert off == on & (1 << 128) - 1
    assert disabled.calo == enabled.calo and disabled.sums == enabled.sums and disabled.diffs == enabled.diffs
    assert disabled.calo[:2] == [300, 90]
    assert link_region(tracks, clusters, 0x400, 16, 0, 1).beats == enabled.beats


def test_control_register():
    s = Schedule(end=600)
    s.rst.append((6, 1))
    tracks, clusters = padded([Track(1, 20, 0, 0)], [Cluster(1, 500, 0, 0), Cluster(1, 400, 100, 100)])
    start = 12
    for region in range(6):
        s.pair(start + 8 * region, region, tracks, clusters)
    s.access(8, 0, ADDR_CONTROL)
    s.access(start + 8 + 25 - 2, 1, ADDR_CONTROL, 0xFFFFFFFE)              # performed at F + 25
    s.access(start + 24 + 26 - 2, 1, ADDR_CONTROL, 0x00000003)             # performed at F + 26
    s.access(start + 8 * 5 + 25 - 2, 1, ADDR_RESOLUTION, 0)                # same edge, another register
    s.access(200, 0, ADDR_CONTROL)
    result = simulate(s)
    assert [region.neutral_en for *_, region in result.regions] == [1, 0, 0, 0, 1, 1]
    assert [region.beats[0][0] for *_, region in result.regions] == [0b1101, 0b0001, 0b0001, 0b0001, 0b1101,
                                                                      0b1101]
    assert [resolution for _, _, _, resolution, _ in result.regions] == [16] * 5 + [0]
    assert (s.ctl[0].mode, s.ctl[0].lo, s.ctl[0].hi) == (MODE_MASK, 1, 0xFFFFFFFF)
    assert s.ctl[-1].lo == 1

    # the reset returns NEUTRAL_EN to 1, and a write that waits through it is performed at k + 4
    s.access(210, 1, ADDR_CONTROL, 0)
    s.access(220, 0, ADDR_CONTROL)
    s.reset(240, 246)
    s.access(246, 0, ADDR_CONTROL)
    s.access(330, 1, ADDR_CONTROL, 0)
    s.reset(328, 334)
    s.pair(338, 9, tracks, clusters)
    s.pair(346, 10, tracks, clusters)
    s.access(346 + 25 - 2, 1, ADDR_CONTROL, 1)
    s.access(420, 0, ADDR_CONTROL)
    result = simulate(s)
    assert [read.lo for read in s.ctl if not read.write][-3:] == [0, 1, 1]
    assert [(start, region.neutral_en) for start, *_, region in result.regions][-2:] == [(338, 0), (346, 1)]
    assert result.regions[-2][4].beats[0][1] >> 128 == 0


def run_all():
    failed = 0
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return failed


if __name__ == "__main__":
    sys.exit(1 if run_all() else 0)
