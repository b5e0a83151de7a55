#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib

import pin_order
import port_bounds
from port_bounds import read_lef_sizes

PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SEQUENTIAL = ("SDFH", "DFFHQN", "DFF", "SDF")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
INSERTED_BUFFERS = ("port_buffer_*", "hold*")
LOGIC_LEVELS = 2

# Port prefixes and the edge of the L that each must lie on.
PIN_EDGES = [
    ("clu_", "west"),
    ("trk_", "floor"),
    ("ft_in", "wall"),
    ("clk", "wall"),
    ("ft_out", "south"),
    ("cand_", "south"),
    ("ctl_", "north"),
    ("rst_n", "north"),
    ("scan_", "north"),
    ("test_mode", "north"),
]


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_spacers(paths):
    """Fill and decap masters (CLASS CORE SPACER)."""
    spacers = set()
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:3] == ["CLASS", "CORE", "SPACER"]:
                    spacers.add(name)
    return spacers


def read_lef_directions(paths):
    """{master: {pin: direction}} from the PIN blocks of the LEFs."""
    directions = {}
    name = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name, pin = words[1], None
                    directions[name] = {}
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif pin and words[:1] == ["DIRECTION"]:
                    directions[name][pin] = words[1].upper()
                elif pin and words == ["END", pin]:
                    pin = None
    return directions


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [item for item in re.split(r";\s*\n", match.group(1)) if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    points = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    design["rows"] = [
        (int(m[0]), int(m[1]), int(m[2]), int(m[3]))
        for m in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+)", text, re.M)
    ]
    row_step = re.search(r"^ROW \S+ \S+ \d+ \d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M)
    design["site"] = int(row_step.group(1)) if row_step else 0

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+) (-?\d+)\s*\) (\S+)", item)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "repair": "+ SOURCE TIMING" in item,
            "status": placed.group(1) if placed else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": ORIENTATION.get(placed.group(4)) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for item in section(text, "PINS"):
        name = re.match(r"\s*- (\S+)", item).group(1).replace("\\", "")
        if "USE POWER" in item or "USE GROUND" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+) (-?\d+)\s*\)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
        }
    design["pins"] = pins

    nets = {}
    clock_nets = set()
    for item in section(text, "NETS"):
        name = re.match(r"\s*- (\S+)", item).group(1).replace("\\", "")
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        if "+ USE CLOCK" in item:
            clock_nets.add(name)
    design["nets"] = nets
    design["clock_nets"] = clock_nets
    return design


def polygon_area(points):
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def l_edges(die):
    """Name the six edges of an L with its notch in the northeast."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    (left, notch_x, right), (bottom, notch_y, top) = xs, ys
    if (right, top) in die or (notch_x, notch_y) not in die:
        return None
    return {
        "west": ("x", left, bottom, top),
        "south": ("y", bottom, left, right),
        "east": ("x", right, bottom, notch_y),
        "floor": ("y", notch_y, notch_x, right),
        "wall": ("x", notch_x, notch_y, top),
        "north": ("y", top, left, notch_x),
    }


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_outline(design, settings, sizes, spacers, frozen, check):
    dbu = design["dbu"]
    die = design["die"]
    edges = l_edges(die)
    if not check.expect(edges, f"the die is not an L with its notch in the northeast: {die}"):
        return None
    width = edges["south"][3] - edges["south"][2]
    height = edges["west"][3] - edges["west"][2]
    notch_width = (edges["floor"][3] - edges["floor"][2]) / width
    notch_height = (edges["wall"][3] - edges["wall"][2]) / height
    aspect = float(settings["OUTLINE_ASPECT"])
    check.expect(abs(width / height - aspect) < 0.02, f"bounding box is {width / height:.3f}:1, not {aspect}:1")
    check.expect(abs(notch_width - float(settings["NOTCH_WIDTH"])) < 0.01, f"notch takes {notch_width:.3f} of the width")
    check.expect(abs(notch_height - float(settings["NOTCH_HEIGHT"])) < 0.01, f"notch takes {notch_height:.3f} of the height")

    # The die must be the frozen L to the database unit, and every row must start inside its core.
    frozen_die = sorted((round(x * dbu), round(y * dbu)) for x, y in frozen["die"])
    check.expect(sorted(die) == frozen_die, f"the die {sorted(die)} is not the frozen outline {frozen_die}")
    margin = round(frozen["margin_um"] * dbu)
    lowest = (min(x for x, _, _, _ in design["rows"]), min(y for _, y, _, _ in design["rows"]))
    check.expect(lowest == (margin, margin), f"the rows start at {lowest}, the frozen core at ({margin}, {margin})")

    # The core is the die inset by the margin: an L has five convex corners and one concave.
    perimeter = 2 * (width + height)
    core_area = (polygon_area(die) - perimeter * margin + 4 * margin * margin) / dbu / dbu

    # Cells that placement repair inserted (SOURCE TIMING) are reported apart. Fill in a routed DEF only
    # takes the sites that are left, so it is not counted.
    cells = macros = repair = 0.0
    for name, component in design["components"].items():
        if component["master"] in spacers:
            continue
        size = sizes.get(component["master"])
        if not check.expect(size, f"no LEF size for {component['master']}"):
            continue
        if component["master"] in (settings["TRACK_MACRO"], settings["CLUSTER_MACRO"]):
            macros += size[0] * size[1]
        elif component["repair"]:
            repair += size[0] * size[1]
        else:
            cells += size[0] * size[1]
    utilization = 100 * (cells + macros) / core_area
    ceiling = float(settings["UTILIZATION_CEILING"])
    check.expect(utilization <= ceiling, f"utilization {utilization:.2f}% is above the ceiling of {ceiling}%")
    print(f"outline      {width / dbu:.2f} x {height / dbu:.2f} um as frozen, L core {core_area:.0f} um2")
    print(f"utilization  {utilization:.2f}% (cells and taps {cells:.0f}, macros {macros:.0f} um2; "
          f"{settings['FREEZE_UTILIZATION']}% at RTL freeze, ceiling {ceiling}%)")
    print(f"             {100 * (cells + macros + repair) / core_area:.2f}% with the {repair:.0f} um2 that repair inserted")
    return edges


def check_macros(design, settings, sizes, edges, frozen, check):
    dbu = design["dbu"]
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    margin = round(frozen["margin_um"] * dbu)

    # Every memory sits in its frozen slot.
    memories = {
        name: component for name, component in design["components"].items()
        if component["master"] in (settings["TRACK_MACRO"], settings["CLUSTER_MACRO"])
    }
    slots = {slot["instance"]: slot for slot in frozen["macros"]}
    for name in sorted(set(memories) - set(slots)):
        check.expect(False, f"{name} has no frozen slot")
    for name, slot in sorted(slots.items()):
        component = memories.get(name)
        if not check.expect(component, f"the frozen slot of {name} is empty"):
            continue
        place = (component["master"], component["orient"], component["x"], component["y"])
        want = (slot["master"], slot["orientation"], round(slot["x_um"] * dbu), round(slot["y_um"] * dbu))
        check.expect(place == want, f"{name} is {place}, its frozen slot {want}")
    core_left = edges["west"][1] + margin
    core_bottom = edges["south"][1] + margin
    wall = edges["wall"][1] - margin
    floor = edges["floor"][1] - margin
    groups = {
        "cluster_link": (settings["CLUSTER_MACRO"], settings["MACRO_LINK_PATTERN"]),
        "track_link": (settings["TRACK_MACRO"], settings["MACRO_LINK_PATTERN"]),
        "track_assembly": (settings["TRACK_MACRO"], settings["MACRO_ASSEMBLY_PATTERN"]),
        "cluster_assembly": (settings["CLUSTER_MACRO"], settings["MACRO_ASSEMBLY_PATTERN"]),
    }
    row_height = round(sizes[settings["TAP_CELL_NAME"]][1] * dbu)
    boxes = []
    for group, (master, pattern) in groups.items():
        members = [
            (name, component)
            for name, component in design["components"].items()
            if component["master"] == master and fnmatch.fnmatchcase(name, pattern)
        ]
        if not check.expect(len(members) == 4, f"{group}: {len(members)} macros, expected 4"):
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        for name, component in members:
            check.expect(component["status"] == "FIXED", f"{name} is not fixed")
            halo = component["halo"]
            check.expect(
                halo is not None and halo[0] >= halo_x and halo[2] >= halo_x and halo[1] >= halo_y and halo[3] >= halo_y,
                f"{name} has halo {halo}, expected at least {halo_x} {halo_y}",
            )
            boxes.append((name, component["x"], component["y"], component["x"] + width, component["y"] + height))
        by_place = sorted(members, key=lambda item: (item[1]["y"], item[1]["x"]))
        orients = [component["orient"] for _, component in by_place]
        xs = [component["x"] for _, component in by_place]
        ys = [component["y"] for _, component in by_place]

        # Pins sit on the west side of an R0 macro, so MY turns them east.
        if group == "cluster_link":
            check.expect(orients == ["MY"] * 4, f"{group}: orientations {orients}, pins must face east")
            check.expect(set(xs) == {core_left}, f"{group}: not flush with the west edge")
        elif group == "track_assembly":
            by_x = [component for _, component in sorted(members, key=lambda item: item[1]["x"])]
            check.expect(
                [component["orient"] for component in by_x] == ["MY", "R0", "MY", "R0"],
                f"{group}: orientations {[component['orient'] for component in by_x]} west to east, pins must face each other in pairs",
            )
            check.expect(set(ys) == {core_bottom}, f"{group}: not flush with the south edge")
            check.expect(by_x[2]["x"] - by_x[1]["x"] == width, f"{group}: middle pair not back to back")
        else:
            check.expect(orients == ["R0", "MY", "R0", "MY"], f"{group}: orientations {orients}, pairs must stand back to back")
            check.expect(xs[1] - xs[0] == width and xs[3] - xs[2] == width, f"{group}: pairs not back to back")
            if group == "track_link":
                check.expect(xs[0] == wall, f"{group}: not against the neck")
                check.expect(floor - (ys[2] + height) <= halo_y, f"{group}: rows left under the notch floor")
            else:
                check.expect(ys[0] == core_bottom, f"{group}: not flush with the south edge")

    # Each macro lies in the core and overlaps no other.
    for index, (name, x1, y1, x2, y2) in enumerate(boxes):
        inside_foot = x1 >= core_left and x2 <= edges["east"][1] - margin and y1 >= core_bottom and y2 <= floor
        inside_leg = x1 >= core_left and x2 <= wall and y1 >= core_bottom and y2 <= edges["north"][1] - margin
        check.expect(inside_foot or inside_leg, f"{name} is not inside the core")
        for other, u1, v1, u2, v2 in boxes[index + 1:]:
            check.expect(x2 <= u1 or u2 <= x1 or y2 <= v1 or v2 <= y1, f"{name} overlaps {other}")

    # Keep-outs: no row within a macro's halo.
    for name, x1, y1, x2, y2 in boxes:
        for row_x, row_y, count, _ in design["rows"]:
            row_x2 = row_x + count * design["site"]
            if row_y < y2 + halo_y and row_y + row_height > y1 - halo_y and row_x < x2 + halo_x and row_x2 > x1 - halo_x:
                check.expect(False, f"a row at ({row_x}, {row_y}) enters the halo of {name}")
                break
    print(f"macros       {len(boxes)} placed, halos {halo_x / dbu} x {halo_y / dbu} um")


def check_pins(design, edges, def_file, frozen_pins, check):
    dbu = design["dbu"]
    tolerance = round(0.5 * dbu)
    width = edges["south"][3]
    placed = 0
    for name, pin in design["pins"].items():
        edge = next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)
        if not check.expect(edge, f"pin {name} has no edge in the table"):
            continue
        if not check.expect(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        check.expect(pin["layer"] in PIN_LAYERS, f"pin {name} is on {pin['layer']}")
        axis, fixed, start, end = edges[edge]
        along, across = (pin["y"], pin["x"]) if axis == "x" else (pin["x"], pin["y"])
        on_edge = abs(across - fixed) <= tolerance and start <= along <= end
        check.expect(on_edge, f"pin {name} at ({pin['x']}, {pin['y']}) is not on the {edge} edge")
        if name.startswith("ft_out"):
            check.expect(pin["x"] <= width / 3, f"pin {name} is not at the west end of the south edge")
        if name.startswith("cand_"):
            check.expect(pin["x"] >= width / 2, f"pin {name} is not on the east half of the south edge")
        if name == "clk":
            check.expect(pin["y"] - start <= 5 * dbu, f"clk is {(pin['y'] - start) / dbu:.1f} um from the inner corner")
        placed += 1

    # Edge, order, position, size and layer of every pin as the frozen table gives them.
    _, _, pins = pin_order.read_def(def_file)
    bits = {
        name: (name.split("[")[0], pin["direction"])
        for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")
    }
    rows, _, faults = pin_order.layout_rows(def_file, bits, {})
    for fault in faults + pin_order.compare(rows, pin_order.read_table(frozen_pins)):
        check.expect(False, fault)
    print(f"pins         {placed} signal pins on their edges, {len(rows)} compared with the frozen table")


def check_chains(design, settings, check, spare_plan=None):
    components = design["components"]
    nets = design["nets"]
    # Repair may resize a scan flop, so any drive of a twin's family counts.
    families = {re.sub(r"x\d+$", "", pair.split(":")[1]) for pair in settings["SCAN_TWINS"].split()}
    all_flops = {
        name for name, component in components.items()
        if re.sub(r"x\d+$", "", component["master"].split("_")[0]) in families
    }
    # Spare flops stay out of the chains: they are named apart, and a spare on a chain fails.
    used = set(spare_plan.get("used", [])) if spare_plan else set()
    spare_flops = {name for name in all_flops if name.startswith(settings["SPARE_PREFIX"]) and name not in used}
    flops = all_flops - spare_flops
    buffers = {name for name, component in components.items() if component["master"].startswith(("BUF", "HB", "INV", "CKINV"))}
    loads = {}
    drives = {}
    net_of = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            if instance != "PIN" and pin in ("QN", "Y"):
                drives[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def reached(net):
        """Loads of a net, looking through the buffers and inverter pairs that placement repair put on it."""
        found = []
        pending = [net]
        while pending:
            for instance, pin in loads.get(pending.pop(), ()):
                if instance in buffers and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    count = int(settings["SCAN_CHAINS"])
    seen = set()
    lengths = []
    for chain in range(count):
        ends = reached(net_of.get(("PIN", f"scan_in[{chain}]")))
        length = 0
        last = None
        while True:
            scan_inputs = [instance for instance, pin in ends if pin == "SI"]
            if not scan_inputs:
                break
            if not check.expect(len(scan_inputs) == 1, f"chain {chain} forks after {last}"):
                break
            last = scan_inputs[0]
            if not check.expect(last not in seen, f"chain {chain} meets {last} twice"):
                break
            seen.add(last)
            length += 1
            ends = reached(net_of.get((last, "QN")))
        check.expect(("PIN", f"scan_out[{chain}]") in ends, f"chain {chain} does not reach scan_out[{chain}]")
        check.expect(length > 0, f"chain {chain} holds no flop")
        if last:
            check.expect(
                not fnmatch.fnmatchcase(last, settings["SCAN_SYNC_FIRST_PATTERN"]),
                f"chain {chain} ends on the synchronizer stage {last}",
            )
        lengths.append(length)
    outside = sorted(flops - seen)
    check.expect(not outside, f"{len(outside)} scan flops that are no spares are on no chain, "
                 f"first {', '.join(outside[:3])}")
    check.expect(not spare_flops & seen, f"{len(spare_flops & seen)} spare flops are on a chain")
    check.expect(not seen - flops, f"{len(seen - flops)} chain members are no scan flops")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) <= 1.1 * min(lengths) + 2, f"chain lengths {lengths} are uneven")

    # Every scan enable reaches scan_en through buffers only.
    detached = 0
    for flop in flops:
        net = net_of.get((flop, "SE"))
        for _ in range(64):
            if net is None or ("PIN", "scan_en") in loads.get(net, ()):
                break
            driver = drives.get(net)
            net = net_of.get((driver[0], "A")) if driver and driver[0] in buffers else None
        if net is None:
            detached += 1
    check.expect(detached == 0, f"{detached} scan enables do not reach scan_en")
    print(f"scan chains  {len(lengths)} of {', '.join(str(length) for length in lengths)} flops")
    print(f"             outside the chains: {len(all_flops - seen)} flops, "
          f"{len(spare_flops - seen)} of them spares ({settings['SPARE_PREFIX']}*)")


def check_port_registers(design, settings, sizes, directions, def_file, frozen, bounds_file, report, check):
    components = design["components"]
    dbu = design["dbu"]
    reach = float(settings["PORT_REGISTER_REACH"])

    # The bounds table must be what its generator writes from the frozen data now.
    outline_file, frozen_pins = frozen
    expected = port_bounds.generate(
        outline_file, frozen_pins, sizes, reach, float(settings["PORT_REGISTER_STACKING"]),
        float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]),
    )
    with open(bounds_file) as text:
        check.expect(text.read() == expected,
                     f"{bounds_file} differs from what scripts/port_bounds.py writes now (make port-bounds)")
    bounds = port_bounds.read_bounds(bounds_file)
    edges = {row["pin"]: row["edge"] for row in pin_order.read_table(frozen_pins)}

    memories = (settings["TRACK_MACRO"], settings["CLUSTER_MACRO"])

    def master(instance):
        return components[instance]["master"]

    def pins_of(instance):
        pins = directions.get(master(instance))
        if not pins:
            raise ValueError(f"no LEF pin directions for {master(instance)}")
        return pins

    def is_register(instance):
        name = master(instance)
        if name.startswith("ICG"):
            return False
        return name.startswith(SEQUENTIAL) or "CLK" in directions.get(name, {})

    def is_buffer(instance):
        return master(instance).startswith(BUFFERS) or any(
            fnmatch.fnmatchcase(instance, pattern) for pattern in INSERTED_BUFFERS)

    # Drivers and loads of every net
    net_of = {}
    driver = {}
    loads = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            direction = pins_of(instance).get(pin)
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            elif direction == "INPUT":
                loads.setdefault(net, []).append((instance, pin))

    def capturing(net):
        """Registers whose D the net reaches through buffers and up to LOGIC_LEVELS other cells."""
        found = set()
        best = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            levels = best[current]
            for instance, pin in loads.get(current, ()):
                if is_register(instance):
                    if pin == "D":
                        found.add(instance)
                    continue
                if master(instance).startswith("ICG") or master(instance) in memories:
                    continue
                step = levels if is_buffer(instance) else levels + 1
                if step > LOGIC_LEVELS:
                    continue
                for output, direction in pins_of(instance).items():
                    following = net_of.get((instance, output))
                    if direction == "OUTPUT" and following and best.get(following, LOGIC_LEVELS + 1) > step:
                        best[following] = step
                        pending.append(following)
        return found

    def launching(net):
        """The register whose Q or QN reaches the net through buffers and inverters, or None."""
        for _ in range(64):
            instance, pin = driver.get(net, (None, None))
            if instance is None:
                return None
            if is_register(instance):
                return instance if pin in ("Q", "QN") else None
            if not (is_buffer(instance) or master(instance).startswith(INVERTERS)):
                return None
            inputs = [name for name, direction in pins_of(instance).items() if direction == "INPUT"]
            if len(inputs) != 1:
                return None
            net = net_of.get((instance, inputs[0]))
        return None

    def centre(instance):
        component = components[instance]
        if component["x"] is None:
            raise ValueError(f"{instance} is not placed")
        width, height = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return component["x"] + width * dbu / 2, component["y"] + height * dbu / 2

    # Port pins by their first shape's centre
    _, _, def_pins = pin_order.read_def(def_file)
    rows = []
    for name in sorted(def_pins):
        pin = def_pins[name]
        if not port_bounds.in_groups(name.split("[")[0]) or pin["use"] in ("POWER", "GROUND"):
            continue
        if not check.expect(pin["shapes"], f"port pin {name} has no placed shape"):
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        pin_x, pin_y = (x0 + x1) / 2, (y0 + y1) / 2
        net = net_of.get(("PIN", name))
        if pin["direction"] == "input":
            registers = sorted(capturing(net)) if net else []
        else:
            launched = launching(net) if net else None
            registers = [launched] if launched else []
        if not check.expect(registers, f"no register found for port {name}"):
            continue
        bound = bounds.get(name, reach)
        for register in registers:
            cell_x, cell_y = centre(register)
            distance = (abs(cell_x - pin_x) + abs(cell_y - pin_y)) / dbu
            rows.append((edges.get(name, "unknown"), name, pin["direction"], register, distance, bound))

    # Over the bound
    over = [row for row in rows if row[4] > row[5]]
    for edge, name, _, register, distance, bound in over:
        check.expect(False, f"port register {register} of {name} is {distance:.2f} um from its pin, "
                            f"bound {bound:g} um")

    # Worst per edge
    for edge in sorted({row[0] for row in rows}):
        worst = max((row for row in rows if row[0] == edge), key=lambda row: row[4])
        print(f"port regs    {edge}: worst {worst[4]:.2f} um of {worst[5]:g} at {worst[1]} ({worst[3]})")
    print(f"port regs    {len(rows)} registers on {len({row[1] for row in rows})} ports, "
          f"{len(over)} over their bound (reach {reach:g} um, {len(bounds)} pins bounded by {bounds_file})")

    if report:
        with open(report, "w") as out:
            out.write("edge\tport\tdirection\tregister\tdistance_um\tbound_um\n")
            for edge, name, direction, register, distance, bound in rows:
                out.write(f"{edge}\t{name}\t{direction}\t{register}\t{distance:.3f}\t{bound:g}\n")
    return {row[3] for row in rows}


def inside(polygon, x, y):
    """Point in a rectilinear polygon (even-odd rule)."""
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


# Sites kept free around a port register by the spare placement (flow/spare_sites.py)
PORT_KEEP_X_UM = 3.0
PORT_KEEP_Y_UM = 1.1


def check_spares(design, settings, sizes, spacers, frozen, plan_file, report, check, port_registers=()):
    """Spare islands: every kind in every island, tied inputs, open outputs, each tie-high on its one load,
    FIXED and of their kind's master, every logic cell within reach of an island, and the spares' area share
    within its bounds."""
    with open(plan_file, "rb") as text:
        plan = tomllib.load(text)
    dbu = design["dbu"]
    prefix = plan["prefix"]
    check.expect(prefix == settings["SPARE_PREFIX"], f"the plan's prefix {prefix} is not SPARE_PREFIX")
    kinds = {kind["kind"]: kind for kind in plan["kinds"]}
    name_pattern = re.compile(rf"^{re.escape(prefix)}(.+)_({'|'.join(list(kinds) + ['tie'])})_(\d+)$")
    components = design["components"]
    memories = (settings["TRACK_MACRO"], settings["CLUSTER_MACRO"])

    def centre(component):
        w, h = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        return component["x"] / dbu + w / 2, component["y"] / dbu + h / 2

    used = set(plan.get("used", []))
    for name in used:
        check.expect(name in components, f"used spare {name} is not in the layout")
    islands = {}
    area = 0.0
    for name, component in components.items():
        if not name.startswith(prefix) or name in used:
            continue
        match = name_pattern.match(name)
        if not check.expect(match, f"spare {name} does not follow the plan's names"):
            continue
        island, kind = match.group(1), match.group(2)
        master = plan["tie"] if kind == "tie" else kinds[kind]["master"]
        check.expect(component["master"] == master, f"spare {name} is a {component['master']}, not {master}")
        check.expect(component["status"] == "FIXED", f"spare {name} is {component['status']}, not FIXED")
        if component["master"] not in sizes or component["x"] is None:
            check.expect(False, f"spare {name} is not placed or has no LEF size")
            continue
        w, h = sizes[component["master"]]
        area += w * h
        entry = islands.setdefault(island, {"kinds": {}, "points": [], "names": []})
        entry["kinds"][kind] = entry["kinds"].get(kind, 0) + 1
        entry["points"].append(centre(component))
        entry["names"].append(name)
    if not check.expect(islands, f"no spare cell ({prefix}*) in the layout"):
        return

    # Inputs tied to the island's own tie cells, outputs open, and each tie-high on the one input that the
    # plan names: tie_hi_N drives load_pin of the load kind's spare N of its island and nothing else.
    tie_high = plan["tie_high"]
    load_label = f"{tie_high['load_kind']}_N/{tie_high['load_pin']}"
    ties = {}
    highs = {}
    terminals = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance.startswith(prefix):
                terminals.setdefault(instance, {})[pin] = net
                match = name_pattern.match(instance)
                if pin == "L":
                    ties[net] = instance
                elif pin == tie_high["output"] and match and match.group(2) == tie_high["kind"]:
                    highs[net] = instance
    untied = []
    driving = []
    idle = []
    astray = []
    loaded = 0
    for name in (n for entry in islands.values() for n in entry["names"]):
        island, kind, number = name_pattern.match(name).groups()
        pins = terminals.get(name, {})
        if kind == "tie":
            check.expect("L" in pins, f"tie cell {name} drives no net")
            continue
        if kind == tie_high["kind"]:
            net = pins.get(tie_high["output"])
            load = (f"{prefix}{island}_{tie_high['load_kind']}_{number}", tie_high["load_pin"])
            others = [terminal for terminal in design["nets"].get(net, []) if terminal != (name, tie_high["output"])]
            if not others:
                idle.append(name)
            elif others != [load]:
                astray.append(f"{name} to {', '.join('/'.join(terminal) for terminal in others[:3])}")
            else:
                loaded += 1
            driving += [f"{name}/{pin}" for pin in pins if pin != tie_high["output"]]
            continue
        for pin in kinds[kind]["inputs"]:
            net = pins.get(pin)
            if (kind, pin) == (tie_high["load_kind"], tie_high["load_pin"]) and \
                    highs.get(net) == f"{prefix}{island}_{tie_high['kind']}_{number}":
                continue
            tie = ties.get(net)
            if not tie or name_pattern.match(tie).group(1) != island:
                untied.append(f"{name}/{pin}")
        driving += [f"{name}/{pin}" for pin in pins if pin not in kinds[kind]["inputs"]]
    check.expect(not untied, f"{len(untied)} spare inputs are not tied by their island's tie cell: {untied[:3]}")
    check.expect(not driving, f"{len(driving)} spare outputs are connected: {driving[:3]}")
    check.expect(not idle, f"{len(idle)} tie-high spares drive nothing: {idle[:3]}")
    check.expect(not astray, f"{len(astray)} tie-high spares drive a pin other than their island's {load_label}: "
                 f"{astray[:3]}")
    fanout = {}
    for net, pins in design["nets"].items():
        if net in ties:
            fanout[net] = len(pins) - 1
    check.expect(max(fanout.values(), default=0) <= plan["tie_fanout"],
                 f"a spare tie cell drives {max(fanout.values(), default=0)} inputs, more than {plan['tie_fanout']}")

    # Clear of the port registers' keep-out, and no clock buffer inside an island's outline.
    def box(name):
        component = components[name]
        w, h = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        return component["x"] / dbu, component["y"] / dbu, component["x"] / dbu + w, component["y"] / dbu + h

    keepouts = []
    for register in port_registers:
        if register in components and components[register]["x"] is not None:
            x0, y0, x1, y1 = box(register)
            keepouts.append((x0 - PORT_KEEP_X_UM, y0 - PORT_KEEP_Y_UM, x1 + PORT_KEEP_X_UM, y1 + PORT_KEEP_Y_UM, register))
    crowded = {}
    for entry in islands.values():
        for name in entry["names"]:
            x0, y0, x1, y1 = box(name)
            for kx0, ky0, kx1, ky1, register in sorted(keepouts, key=lambda k: k[4]):
                if x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1:
                    crowded.setdefault(name, register)
    first = [f"{name} by {register}" for name, register in sorted(crowded.items())[:3]]
    check.expect(not crowded, f"{len(crowded)} spares stand in a port register's keep-out: {first}")
    clock_buffers = set()
    for net in design["clock_nets"]:
        for instance, pin in design["nets"][net]:
            if instance in components and pin == "Y" and components[instance]["master"].startswith(BUFFERS + INVERTERS):
                clock_buffers.add(instance)
    inside_islands = []
    nearest = (float("inf"), None, None)
    for island, entry in islands.items():
        boxes = [box(name) for name in entry["names"]]
        ix0, iy0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        ix1, iy1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        for buffer in clock_buffers:
            x, y = centre(components[buffer])
            if ix0 < x < ix1 and iy0 < y < iy1:
                inside_islands.append(f"{buffer} in {island}")
            distance = max(ix0 - x, 0, x - ix1) + max(iy0 - y, 0, y - iy1)
            if distance < nearest[0]:
                nearest = (distance, buffer, island)
    check.expect(not inside_islands, f"{len(inside_islands)} clock buffers stand inside an island: {inside_islands[:3]}")

    # Every kind in every island.
    full = []
    for island, entry in sorted(islands.items()):
        missing = [kind for kind in kinds if kind not in entry["kinds"]]
        if check.expect(not missing, f"island {island} holds no {', '.join(missing)}"):
            full.append(island)
        xs = [x for x, _ in entry["points"]]
        ys = [y for _, y in entry["points"]]
        entry["centre"] = (sum(xs) / len(xs), sum(ys) / len(ys))
        entry["spread"] = max(xs) - min(xs) + max(ys) - min(ys)

    # Reach from every logic cell (not a spare, tap, filler, decap or macro) to the nearest full island.
    # Before legalization, a cell may stand outside the core or on a macro: it is counted, not measured.
    core = [tuple(point) for point in frozen["core"]]
    macro_boxes = []
    for component in components.values():
        if component["master"] in memories and component["x"] is not None:
            w, h = sizes[component["master"]]
            if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
                w, h = h, w
            macro_boxes.append((component["x"] / dbu, component["y"] / dbu, component["x"] / dbu + w,
                                component["y"] / dbu + h))
    worst = (0.0, None, None)
    logic = 0
    outside_core = 0
    for name, component in components.items():
        master = component["master"]
        if ((name.startswith(prefix) and name not in used) or master in spacers or master in memories or master.startswith("TAPCELL")
                or component["x"] is None or master not in sizes):
            continue
        x, y = centre(component)
        if not inside(core, x, y) or any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macro_boxes):
            outside_core += 1
            continue
        logic += 1
        best = min(((abs(x - islands[i]["centre"][0]) + abs(y - islands[i]["centre"][1]), i) for i in full),
                   default=(float("inf"), None))
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    reach = float(plan["reach_um"])
    check.expect(worst[0] <= reach, f"logic cell {worst[1]} is {worst[0]:.1f} um from the nearest full island "
                 f"{worst[2]}, more than {reach:g}")
    # Share of each dense unit's cells within reach of its own dense islands.
    units = {}
    for island in plan["island"]:
        if island["name"] in islands:
            units.setdefault(tuple(island["cells"]), []).append(islands[island["name"]]["centre"])
        else:
            check.expect(False, f"dense island {island['name']} is not in the layout")
    unit_lines = []
    for patterns, centres in units.items():
        # Only * is a wildcard in a unit's names.
        matcher = re.compile("|".join(re.escape(pattern).replace("\\*", ".*") for pattern in patterns) + "$")
        near = total = 0
        for name, component in components.items():
            if name.startswith(prefix) or component["x"] is None or component["master"] not in sizes:
                continue
            if not matcher.match(name):
                continue
            total += 1
            x, y = centre(component)
            near += min(abs(x - cx) + abs(y - cy) for cx, cy in centres) <= reach
        label = ", ".join(patterns)
        if not check.expect(total, f"no cell matches the dense unit {label}"):
            continue
        unit_share = 100 * near / total
        check.expect(unit_share >= plan["unit_share_min_pct"], f"only {unit_share:.0f}% of the cells of {label} lie "
                     f"within {reach:g} um of its dense islands, less than {plan['unit_share_min_pct']}%")
        unit_lines.append(f"             {label}: {near} of {total} cells ({unit_share:.0f}%) within reach of "
                          f"{len(centres)} dense island{'s' if len(centres) > 1 else ''}")
    share = 100 * area / float(plan["area_base_um2"])
    check.expect(plan["area_min_pct"] <= share <= plan["area_max_pct"],
                 f"spare area {area:.1f} um2 is {share:.2f}% of {plan['area_base_um2']} um2, outside "
                 f"{plan['area_min_pct']}% to {plan['area_max_pct']}%")
    count = sum(len(entry["names"]) for entry in islands.values())
    tie_count = sum(entry["kinds"].get("tie", 0) for entry in islands.values())
    print(f"spares       {count} cells ({tie_count} tie cells) in {len(islands)} islands, {len(full)} with every kind; "
          f"{area:.1f} um2, {share:.2f}% of {plan['area_base_um2']} um2 (bounds {plan['area_min_pct']}% to "
          f"{plan['area_max_pct']}%)")
    print(f"             farthest of {logic} logic cells from a full island: {worst[0]:.1f} um of {reach:g} "
          f"({worst[1]}, island {worst[2]})" + (f"; {outside_core} cells outside the core or on a macro not measured"
                                                  if outside_core else ""))
    print(f"             tie-high spares: {loaded} drive their island's {load_label} alone, {len(idle)} drive nothing, "
          f"{len(astray)} drive another pin")
    for line in unit_lines:
        print(line)
    if clock_buffers:
        print(f"             nearest of {len(clock_buffers)} clock buffers to an island's outline: {nearest[0]:.1f} um "
              f"({nearest[1]}, island {nearest[2]}); {len(inside_islands)} inside one")
    print(f"             port register keep-outs ({PORT_KEEP_X_UM:g} um along the row, {PORT_KEEP_Y_UM:g} um across) "
          f"around {len(keepouts)} registers: {len(crowded)} spares inside")
    if used:
        print(f"             {len(used)} spares in use, held as logic: {', '.join(sorted(used))}")
    if report:
        with open(report, "w") as out:
            out.write("island\tcentre_x_um\tcentre_y_um\tspread_um\tcells\t" + "\t".join(list(kinds) + ["tie"]) + "\n")
            for island, entry in sorted(islands.items()):
                out.write("\t".join([island, f"{entry['centre'][0]:.2f}", f"{entry['centre'][1]:.2f}",
                                      f"{entry['spread']:.2f}", str(len(entry["names"]))]
                                     + [str(entry["kinds"].get(kind, 0)) for kind in list(kinds) + ["tie"]]) + "\n")


def check_synchronizers(design, settings, sizes, check):
    """The stages of each synchronizer stand within SYNCHRONIZER_REACH of each other."""
    dbu = design["dbu"]
    reach = float(settings["SYNCHRONIZER_REACH"])
    for synchronizer in settings["SYNCHRONIZERS"].split():
        stages = {}
        for name, component in design["components"].items():
            for stage in ("meta", "q"):
                if name.startswith(f"{synchronizer}.{stage}") and component["x"] is not None:
                    width, height = sizes[component["master"]]
                    stages[stage] = (component["x"] / dbu + width / 2, component["y"] / dbu + height / 2)
        if len(stages) != 2:
            check.expect(False, f"synchronizer {synchronizer} has stages {sorted(stages)}, not meta and q")
            continue
        (x0, y0), (x1, y1) = stages["meta"], stages["q"]
        distance = abs(x0 - x1) + abs(y0 - y1)
        check.expect(distance <= reach, f"synchronizer {synchronizer}: stages {distance:.1f} um apart, more than {reach:g}")
        print(f"synchronizer {synchronizer}: stages {distance:.1f} um apart")


def check_layers(settings, check):
    top = SIGNAL_LAYERS[-1]
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if variable in settings:
            check.expect(settings[variable] in SIGNAL_LAYERS, f"{variable} is {settings[variable]}, above {top}")
    check.expect("MAX_ROUTING_LAYER" in settings, "MAX_ROUTING_LAYER is not set")
    print(f"layers       signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--outline", help="frozen outline, by default the settings' FROZEN_OUTLINE")
    parser.add_argument("--pins", help="frozen pin table, by default the settings' FROZEN_PINS")
    parser.add_argument("--bounds", help="port register bounds, by default the settings' PORT_BOUNDS")
    parser.add_argument("--port-report", help="TSV of every port register with its distance and bound")
    parser.add_argument("--spares", help="spare plan, by default the settings' SPARE_PLAN")
    parser.add_argument("--spare-report", help="TSV of every spare island with its centre and kinds")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        with open(args.outline or settings["FROZEN_OUTLINE"]) as text:
            frozen = json.load(text)
        edges = check_outline(design, settings, sizes, read_lef_spacers(args.lef), frozen, check)
        if edges:
            check_macros(design, settings, sizes, edges, frozen, check)
            check_pins(design, edges, args.def_file, args.pins or settings["FROZEN_PINS"], check)
        with open(args.spares or settings["SPARE_PLAN"], "rb") as text:
            spare_plan = tomllib.load(text)
        check_chains(design, settings, check, spare_plan)
        frozen_files = (args.outline or settings["FROZEN_OUTLINE"], args.pins or settings["FROZEN_PINS"])
        port_registers = check_port_registers(design, settings, sizes, read_lef_directions(args.lef), args.def_file,
                                              frozen_files, args.bounds or settings["PORT_BOUNDS"], args.port_report,
                                              check)
        check_spares(design, settings, sizes, read_lef_spacers(args.lef), frozen, args.spares or settings["SPARE_PLAN"],
                     args.spare_report, check, port_registers)
        check_synchronizers(design, settings, sizes, check)
        check_layers(settings, check)
    except (OSError, KeyError, ValueError, AttributeError, tomllib.TOMLDecodeError) as error:
        check.failures.append(f"could not check: {error!r}")

    for failure in check.failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("failed" if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
