#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# PLATFORM GRID (um)
ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048  # macros sit on it so that their M4 pins meet the tracks
MACRO_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]/]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def count_masters(netlist):
    counts = {}
    with open(netlist) as verilog:
        for line in verilog:
            match = MACRO_LINE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master, twins):
    match = re.match(r"^(\w+?)_(ASAP7_75t_\w+)$", master)
    if not match or match.group(1) not in twins:
        return None
    return f"{twins[match.group(1)]}_{match.group(2)}"


def l_core_area(width, height, notch_x, notch_y, margin):
    return (width - 2 * margin) * (height - 2 * margin) - (width - notch_x) * (height - notch_y)


def tap_estimate(width, height, notch_x, notch_y, margin, distance, macro_rows):
    lower_rows = (notch_y - 2 * margin) / ROW
    upper_rows = (height - notch_y) / ROW
    # Taps stand a distance apart in every other row, staggered, and each row end takes one.
    per_lower = 2 + (width - 2 * margin) / (2 * distance)
    per_upper = 2 + (notch_x - 2 * margin) / (2 * distance)
    return int(lower_rows * per_lower + upper_rows * per_upper + 2 * macro_rows)


def outline_for(height, args):
    height = snap(height, ROW)
    width = snap(args.aspect * height, ROW)
    notch_x = snap((1 - args.notch_width) * width, ROW)
    notch_y = snap((1 - args.notch_height) * height, ROW)
    return width, height, notch_x, notch_y


def place_macros(width, height, notch_x, notch_y, args, track, cluster):
    """Return the macro slots as {group: [(x, y, orientation), ...]} in die coordinates."""
    margin = args.margin
    channel = args.channel
    track_w, track_h = track
    cluster_w, cluster_h = cluster
    cluster_pitch = snap(cluster_h, M4_PITCH, "up")
    track_pitch = snap(track_h, M4_PITCH, "up")
    core_left, core_bottom = margin, margin
    core_right, core_top = width - margin, height - margin
    floor, wall = notch_y - margin, notch_x - margin
    slots = {}

    # Cluster link copy: a column flush with the west edge, centred on the west leg, pins east.
    column_y = snap((core_bottom + core_top) / 2 - 2 * cluster_pitch, M4_PITCH)
    slots["cluster_link"] = [(core_left, column_y + i * cluster_pitch, "MY") for i in range(4)]

    # Track link copy: two back-to-back pairs under the notch floor, against the neck. It stands
    # on the middle pair of the track assembly copy, up to two halos above it, so that no strip of
    # a few rows is left between the two or under the floor.
    lowest = snap(core_bottom + track_h, M4_PITCH, "up")
    highest = snap(floor - track_h, M4_PITCH, "down") - track_pitch
    bottom_y = min(snap(core_bottom + track_h + 2 * args.halo, M4_PITCH, "up"), highest)
    if highest - bottom_y > args.halo:
        bottom_y = highest
    link = []
    for y in (bottom_y, bottom_y + track_pitch):
        link += [(wall, y, "R0"), (wall + track_w, y, "MY")]
    slots["track_link"] = link

    # Track assembly copy: a row on the south edge whose middle pair sits under the link copy,
    # with a channel on each side for the pins that face each other.
    west_x = wall - channel - track_w
    east_x = wall + 2 * track_w + channel
    slots["track_assembly"] = [
        (west_x, core_bottom, "MY"),
        (wall, core_bottom, "R0"),
        (wall + track_w, core_bottom, "MY"),
        (east_x, core_bottom, "R0"),
    ]

    # Cluster assembly copy: two back-to-back pairs on the south edge, west of the candidate pins.
    cluster_right = min(width / 2, west_x) - channel
    cluster_x = snap(cluster_right - 2 * cluster_w, SITE, "down")
    slots["cluster_assembly"] = [
        (cluster_x + dx, core_bottom + dy, orient)
        for dy in (0, cluster_pitch)
        for dx, orient in ((0, "R0"), (cluster_w, "MY"))
    ]

    problems = []
    if highest < lowest:
        problems.append(
            f"the foot is too short for the track copies: {floor - core_bottom:.2f} um of core height"
        )
    east_strip = core_right - (east_x + track_w)
    if 0 < east_strip < args.min_strip:
        problems.append(f"only {east_strip:.2f} um of rows east of the track assembly copy")
    if cluster_x < core_left + args.min_strip:
        problems.append("the cluster assembly copy does not fit west of the track assembly copy")
    return slots, problems


def main():
    parser = argparse.ArgumentParser(description="Size the L-shaped outline and its macro slots.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent of the L's core area")
    parser.add_argument("--aspect", type=float, required=True, help="bounding box width over height")
    parser.add_argument("--notch-width", type=float, required=True, help="fraction of the width")
    parser.add_argument("--notch-height", type=float, required=True, help="fraction of the height")
    parser.add_argument("--margin", type=float, required=True, help="die edge to core edge, um")
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--scan-twins", required=True, help="FLOP:TWIN pairs, Vt suffix left off")
    parser.add_argument("--track-macro", required=True)
    parser.add_argument("--cluster-macro", required=True)
    parser.add_argument("--channel", type=float, required=True, help="between macros whose pins face")
    parser.add_argument("--halo", type=float, required=True, help="rows kept off each macro side, um")
    parser.add_argument("--min-strip", type=float, default=8.0, help="narrowest row strip beside a macro")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    counts = count_masters(args.netlist)
    twins = dict(pair.split(":") for pair in args.scan_twins.split())

    unknown = sorted(master for master in counts if master not in sizes)
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(unknown)}")

    cell_area = macro_area = scan_area = 0.0
    flops = 0
    macros = {}
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += count * width * height
            macros[master] = count
            continue
        cell_area += count * width * height
        twin = scan_twin(master, twins)
        if twin:
            twin_width, twin_height = sizes[twin]
            scan_area += count * (twin_width * twin_height - width * height)
            flops += count

    if macros.get(args.track_macro) != 8 or macros.get(args.cluster_macro) != 8:
        sys.exit(f"outline: expected 8 of each memory macro, found {macros}")

    tap_width, tap_height = sizes[args.tap_cell]
    track = sizes[args.track_macro]
    cluster = sizes[args.cluster_macro]
    # Each macro group splits the rows beside it, and every new row end takes a tap.
    macro_rows = (2 * track[1] + 3 * track[1] + 2 * cluster[1]) / ROW

    # The taps depend on the outline, so solve for the height twice.
    target = args.utilization / 100
    fixed = cell_area + scan_area + macro_area
    taps = 0
    for _ in range(3):
        need = (fixed + taps * tap_width * tap_height) / target
        shape = args.aspect * (1 - args.notch_width * args.notch_height)
        linear = 2 * args.margin * (args.aspect + 1)
        constant = 4 * args.margin ** 2 - need
        height = (linear + math.sqrt(linear ** 2 - 4 * shape * constant)) / (2 * shape)
        width, height, notch_x, notch_y = outline_for(height, args)
        taps = tap_estimate(width, height, notch_x, notch_y, args.margin, args.tap_distance, macro_rows)

    # Take the row-grid height nearest the target.
    best = None
    for step in range(-3, 4):
        trial = outline_for(height + step * ROW, args)
        area = l_core_area(*trial, args.margin)
        trial_taps = tap_estimate(*trial, args.margin, args.tap_distance, macro_rows)
        used = fixed + trial_taps * tap_width * tap_height
        error = abs(used / area - target)
        if best is None or error < best[0]:
            best = (error, trial, area, trial_taps, used)
    _, (width, height, notch_x, notch_y), core_area, taps, used = best

    slots, problems = place_macros(width, height, notch_x, notch_y, args, track, cluster)
    if problems:
        sys.exit("outline: " + "; ".join(problems))

    margin = args.margin
    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    core = [
        (margin, margin),
        (width - margin, margin),
        (width - margin, notch_y - margin),
        (notch_x - margin, notch_y - margin),
        (notch_x - margin, height - margin),
        (margin, height - margin),
    ]
    record = {
        "die": die,
        "core": core,
        "width_um": width,
        "height_um": height,
        "notch_x_um": notch_x,
        "notch_y_um": notch_y,
        "margin_um": margin,
        "die_area_um2": round(width * height - (width - notch_x) * (height - notch_y), 2),
        "core_area_um2": round(core_area, 2),
        "cell_area_um2": round(cell_area, 2),
        "scan_area_um2": round(scan_area, 2),
        "flops": flops,
        "tap_estimate": taps,
        "tap_area_um2": round(taps * tap_width * tap_height, 2),
        "macro_area_um2": round(macro_area, 2),
        "utilization_pct": round(100 * used / core_area, 2),
        "target_pct": args.utilization,
        "macro_slots": slots,
        "macro_size": {
            "cluster_link": cluster,
            "track_link": track,
            "track_assembly": track,
            "cluster_assembly": cluster,
        },
        "channel_um": args.channel,
    }
    with open(args.json, "w") as out:
        json.dump(record, out, indent=2)

    flat = lambda points: " ".join(f"{x:.3f} {y:.3f}" for x, y in points)
    with open(args.tcl, "w") as out:
        out.write(f"set die_polygon {{{flat(die)}}}\n")
        out.write(f"set core_polygon {{{flat(core)}}}\n")
        out.write("set macro_slots [dict create]\n")
        for group, places in slots.items():
            items = " ".join(f"{{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in places)
            out.write(f"dict set macro_slots {group} {{{items}}}\n")

    print(f"outline: {width:.2f} x {height:.2f} um, notch corner at ({notch_x:.2f}, {notch_y:.2f})")
    print(
        f"outline: cells {cell_area:.0f} + scan {scan_area:.0f} + taps {taps * tap_width * tap_height:.0f} "
        f"+ macros {macro_area:.0f} um2 on {core_area:.0f} um2 of core, {100 * used / core_area:.2f}%"
    )


if __name__ == "__main__":
    main()
