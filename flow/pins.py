#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

# Track grids of the platform, offset and pitch in um, by layer.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
DEPTH = 0.2  # how far a pin reaches into the die
CLEARANCE = 1.0  # kept free at the ends of an edge
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)", re.M)

# Edges in the order in which pins are laid along them, with the ports that each takes.
EDGE_PORTS = [
    ("west", ["clu_valid", "clu_first", "clu_region", "clu_data"]),
    ("floor", ["trk_valid", "trk_first", "trk_region", "trk_data"]),
    ("wall", ["clk", "ft_in"]),
    ("south_west", ["ft_out"]),
    ("south_east", ["cand_valid", "cand_region", "cand_last", "cand_data"]),
    ("north", ["rst_n", "test_mode", "scan_en", "scan_in", "ctl_req", "ctl_we", "ctl_addr", "ctl_wdata",
               "ctl_ack", "ctl_rdata", "scan_out"]),
]


def read_ports(netlist):
    with open(netlist) as verilog:
        text = verilog.read()
    header = text[: text.index(";", text.index("module"))]
    order = re.findall(r"[A-Za-z_][\w$]*", header)[2:]
    widths = {}
    for _, msb, lsb, name in PORT.findall(text):
        widths[name] = None if msb == "" else (int(msb), int(lsb))
    return [name for name in order if name in widths], widths


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if msb >= lsb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def edges(outline, halo):
    """Each edge: the fixed coordinate, the axis along it, the usable intervals and the inward direction."""
    width, height = outline["width_um"], outline["height_um"]
    notch_x, notch_y = outline["notch_x_um"], outline["notch_y_um"]
    margin = outline["margin_um"]
    west = [(margin + CLEARANCE, height - margin - CLEARANCE)]

    # M4 is the macros' obstruction layer, so no pin on a side edge lies in front of a macro flush with it.
    sizes = outline["macro_size"]
    for group, slots in outline["macro_slots"].items():
        size = sizes[group]
        for x, y, _ in slots:
            if abs(x - margin) < 1e-6:
                west = cut(west, y - halo, y + size[1] + halo)

    return {
        "west": ("x", 0.0, west, +1),
        "north": ("y", height, [(margin + CLEARANCE, notch_x - margin - CLEARANCE)], -1),
        "wall": ("x", notch_x, [(notch_y + margin, height - margin - CLEARANCE)], -1),
        "floor": ("y", notch_y, [(notch_x + margin, width - margin - CLEARANCE)], -1),
        "south_west": ("y", 0.0, [(margin + CLEARANCE, width / 4)], +1),
        "south_east": ("y", 0.0, [(width / 2, width - margin - CLEARANCE)], +1),
    }


def cut(intervals, low, high):
    kept = []
    for start, end in intervals:
        if end <= low or start >= high:
            kept.append((start, end))
            continue
        if start < low:
            kept.append((start, low))
        if end > high:
            kept.append((high, end))
    return kept


def spread(count, intervals, layer):
    """Even positions over the intervals, each on its own track of the layer."""
    offset, pitch = TRACKS[layer]
    total = sum(end - start for start, end in intervals)
    step = total / count
    if step < 2 * pitch:
        sys.exit(f"pins: {count} pins do not fit {total:.1f} um on {layer}")
    places = []
    for index in range(count):
        distance = (index + 0.5) * step
        for start, end in intervals:
            if distance <= end - start:
                position = start + distance
                break
            distance -= end - start
        track = round((position - offset) / pitch)
        places.append(round(offset + track * pitch, 3))
    if len(set(places)) != count:
        sys.exit(f"pins: two pins share a track on {layer}")
    return places


def main():
    parser = argparse.ArgumentParser(description="Write the pin placement by edge of the L.")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--horizontal-layer", required=True, help="for pins on the side edges")
    parser.add_argument("--vertical-layer", required=True, help="for pins on the edges that run east-west")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.outline) as record:
        outline = json.load(record)
    order, widths = read_ports(args.netlist)
    geometry = edges(outline, args.halo)

    placed = set()
    commands = []
    for edge, prefixes in EDGE_PORTS:
        names = []
        for prefix in prefixes:
            matched = [port for port in order if port == prefix or fnmatch.fnmatch(port, prefix + "*")]
            matched = [port for port in matched if port not in placed]
            if not matched:
                sys.exit(f"pins: no port for {prefix}")
            for port in matched:
                names += bits(port, widths[port])
                placed.add(port)
        axis, fixed, intervals, inward = geometry[edge]
        layer = args.horizontal_layer if axis == "x" else args.vertical_layer
        width = WIDTH[layer]
        depth_center = round(fixed + inward * DEPTH / 2, 3)
        for name, position in zip(names, spread(len(names), intervals, layer)):
            if axis == "x":
                location, size = (depth_center, position), (DEPTH, width)
            else:
                location, size = (position, depth_center), (width, DEPTH)
            commands.append(
                f"place_pin -pin_name {{{name}}} -layer {layer} "
                f"-location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{{size[0]:.3f} {size[1]:.3f}}}"
            )
        print(f"pins: {len(names):4d} on {edge:10s} {layer}, {', '.join(prefixes)}")

    missing = [port for port in order if port not in placed]
    if missing:
        sys.exit(f"pins: no edge for {', '.join(missing)}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(commands) + "\n")


if __name__ == "__main__":
    main()
