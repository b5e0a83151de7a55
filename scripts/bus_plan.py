#!/usr/bin/env python3
"""List the long buses of the routed design with their register stations, layers and repeaters."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# A bus is the group of nets that carry the bits of one RTL signal vector, taken over every copy of its unit
# (tiles[*], columns[*], banks[*].lanes[*]). Each bit is followed from its source through buffers and
# inverters to the cells that use it. The source names the vector: a register vector (its instance name
# without the bit index), a macro's output pin vector or an input port vector. Where a bit leaves logic
# instead, synthesis kept no name for it, so the bits that leave one unit's logic for the same units form
# one bus, which is the vector that joins those units at the top. A register vector that feeds itself, as
# the feedthrough does, is split into its stages. A bus is long when one of its bits spans more than a
# third of the bounding box's width in x or of its height in y. The buses that the floorplan names are listed
# too, long or not. Scan chains ride on the register outputs to the next SI pin or to scan_out, and are left
# out, as are clocks and the scan enable.
LONG_FRACTION = 1 / 3
STATION_DEPTH = 24  # logic levels searched for the registers at either end
STATIONS_SHOWN = 6  # largest stations at each end in the document's table
SCAN_PINS = {"SI", "SE"}
TEST_PORTS = re.compile(r"^(scan_|test_mode)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNTHESIZED = re.compile(r"(^|\.)_\d+_$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REGISTER_NAME = re.compile(r"^(?P<vector>.+?)(?:\[(?P<bit>\d+)\])?\$_[A-Za-z0-9_]+_$")
PIN_NAME = re.compile(r"^(?P<vector>[^\[\]]+?)(?:\[(?P<bit>\d+)\])?$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Names that the floorplan uses for its buses.
PLAN_NAMES = [
    (r"^cluster_stage\.broadcast", "cluster broadcast"),
    (r"^cluster_stage\.radius_broadcast", "radius broadcast"),
    (r"^columns\[\*\]\.divider\.share", "share fan-back"),
    (r"^tiles\[\*\]\.tile(\.pt_copy| logic -> columns\[\*\]\.column_sum)", "pT bus"),
    (r"^banks\[\*\]\.lanes\[\*\]\.track_link\.memory/", "track read bus"),
    (r"^sequencer\.station_track", "track read bus, return station"),
    (r"^banks\[\*\]\.lanes\[\*\]\.cluster_link\.memory/", "cluster read bus"),
    (r"^banks\[\*\]\.lanes\[\*\]\.(track|cluster)_assembly\.memory/", "assembly read bus"),
    (r"^(port ft_in|feedthrough\.)", "feedthrough"),
    (r"^assembly\.cand_", "candidate output"),
    (r"^(track|cluster)_writer\.(link|assembly)_", "memory write bus"),
]


class Unparsed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
def read_lef(paths):
    layers = []
    vias = {}
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unparsed(f"cannot read {path}: {error.strerror}") from None
        block = None
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if master is None and block is None and words[0] == "LAYER" and len(words) == 2 and line.startswith("LAYER"):
                block = ("layer", words[1])
            elif master is None and block is None and words[0] == "VIA" and len(words) >= 2:
                block = ("via", words[1])
                vias[words[1]] = set()
            elif block and words[0] == "END" and words[1:2] == [block[1]]:
                block = None
            elif block and block[0] == "layer" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                if block[1] not in (name for name, _ in layers):
                    layers.append((block[1], words[1]))
            elif block and block[0] == "via" and words[0] == "LAYER":
                vias[block[1]].add(words[1])
            elif words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is not None and pin is None and words[0] == "CLASS":
                master["class"] = words[1]
            elif master is not None and pin is None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif pin is not None and words[0] == "END" and words[1:2] == [pin_name]:
                pin = None
            elif master is not None and pin is None and words[0] == "END" and words[1:2] == [master["name"]]:
                master = None
    return layers, vias, masters


# DEF
def statements(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise Unparsed(f"no {name} section")
    return match.group(1)


def read_def(path, layers, vias):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}") from None
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not area:
        raise Unparsed(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    corners = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    design["box"] = (min(xs), min(ys), max(xs), max(ys))

    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", statements(text, "VIAS") if re.search(r"^VIAS ", text, re.M) else "",
                             re.M):
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        vias[match.group(1)] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", match.group(2)))

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", statements(text, "COMPONENTS"), re.S | re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+) (-?\d+)\s*\) (\S+)", match.group(3))
        if not placed:
            continue
        components[unescape(match.group(1))] = (match.group(2), int(placed.group(1)) / dbu,
                                                int(placed.group(2)) / dbu, placed.group(3))
    design["components"] = components

    ports = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);", statements(text, "PINS"), re.S | re.M):
        body = match.group(2)
        if "+ SPECIAL" in body:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+) (-?\d+)\s*\)", body)
        if not direction or not placed:
            raise Unparsed(f"{path}: port {match.group(1)} has no direction or place")
        ports[unescape(match.group(1))] = (direction.group(1), int(placed.group(1)) / dbu, int(placed.group(2)) / dbu)
    design["ports"] = ports
    design["nets"] = read_nets(statements(text, "NETS"), dbu, {name for name, kind in layers if kind == "ROUTING"}, vias)
    return design


def read_nets(text, dbu, routing, vias):
    tokens = text.split()
    nets = []
    count = len(tokens)
    index = 0
    net = None

    def fail(message):
        name = net["name"] if net else "?"
        raise Unparsed(f"net {name}: {message}")

    while index < count:
        token = tokens[index]
        if token == "-":
            net = {"name": unescape(tokens[index + 1]), "use": "SIGNAL", "connections": [],
                   "length": collections.Counter(), "layers": set()}
            nets.append(net)
            index += 2
            while tokens[index] == "(":
                end = tokens.index(")", index)
                net["connections"].append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                index = end + 1
            continue
        if net is None:
            fail(f"unexpected {token!r}")
        if token == ";":
            net = None
            index += 1
        elif token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_wiring(tokens, index + 2, net, dbu, routing, vias, fail)
        elif token == "+" and tokens[index + 1] == "USE":
            net["use"] = tokens[index + 2]
            index += 3
        elif token == "+" and tokens[index + 1] in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "STYLE",
                                                      "ORIGINAL", "FREQUENCY", "XTALK"):
            index += 3
        elif token == "+" and tokens[index + 1] == "PROPERTY":
            index += 4
        else:
            fail(f"unexpected {token!r}")
    return nets


def read_wiring(tokens, index, net, dbu, routing, vias, fail):
    layer = tokens[index]
    if layer not in routing:
        fail(f"wire on unknown layer {layer}")
    net["layers"].add(layer)
    index += 1
    last = None
    while True:
        token = tokens[index]
        if token in (";", "+"):
            return index
        if token == "NEW":
            layer = tokens[index + 1]
            if layer not in routing:
                fail(f"wire on unknown layer {layer}")
            net["layers"].add(layer)
            last = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                fail("point without two coordinates")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                net["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in vias:
            reached = vias[token] & routing
            net["layers"] |= reached
            others = reached - {layer}
            if layer in reached and len(others) == 1:
                layer = others.pop()
            index += 1
            if tokens[index] in ORIENTATIONS:
                index += 1
        else:
            fail(f"cannot read {token!r} in its wiring")


# NETLIST
class Design:
    def __init__(self, masters, design):
        self.masters = masters
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.box = design["box"]
        self.kinds = {}
        self.driver = {}
        self.net_of = {}
        for number, net in enumerate(self.nets):
            for instance, pin in net["connections"]:
                self.net_of[(instance, pin)] = number
                if self.is_output(instance, pin):
                    if number in self.driver:
                        raise Unparsed(f"net {net['name']} has two drivers")
                    self.driver[number] = (instance, pin)

    def master(self, instance):
        name = self.components[instance][0]
        if name not in self.masters:
            raise Unparsed(f"no LEF view of {name}, the master of {instance}")
        return self.masters[name]

    def pin(self, instance, pin):
        found = self.master(instance)["pins"].get(pin)
        if found is None:
            raise Unparsed(f"{instance} has no pin {pin}")
        return found

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.ports[pin][0] == "INPUT"
        return self.pin(instance, pin)["direction"] == "OUTPUT"

    def kind(self, instance):
        if instance not in self.kinds:
            self.kinds[instance] = self.classify(instance)
        return self.kinds[instance]

    def classify(self, instance):
        if instance == "PIN":
            return "port"
        master = self.master(instance)
        if master["class"].startswith("BLOCK"):
            return "macro"
        if REPEATER.match(master["name"]):
            return "repeater"
        pins = master["pins"]
        if master["name"].startswith("TIE"):
            return "tie"
        if any(pin["use"] == "CLOCK" for pin in pins.values()):
            if any(name in ("Q", "QN") for name in pins):
                return "register"
            return "gate"
        return "logic"

    def place(self, instance, pin):
        if instance == "PIN":
            return self.ports[pin][1:]
        _, x, y, orientation = self.components[instance]
        master = self.master(instance)
        width, height = master["size"]
        rects = master["pins"].get(pin, {}).get("rects") if master["class"].startswith("BLOCK") else None
        if not rects:
            px, py = width / 2, height / 2
        else:
            px = sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects))
            py = sum(rect[1] + rect[3] for rect in rects) / (2 * len(rects))
        dx, dy = turn(px, py, width, height, orientation)
        return (x + dx, y + dy)

    def outputs(self, instance):
        return [pin for pin, view in self.master(instance)["pins"].items() if view["direction"] == "OUTPUT"]

    def inputs(self, instance):
        return [pin for pin, view in self.master(instance)["pins"].items()
                if view["direction"] == "INPUT" and view["use"] == "SIGNAL"]


def turn(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def unit(instance):
    if instance == "PIN":
        return "ports"
    parts = instance.split(".")
    for number, part in enumerate(parts[:-1]):
        if "[" not in part:
            return ".".join(parts[:number + 1])
    return "top"


def general(name):
    return re.sub(r"\[\d+\](?=\.)", "[*]", name)


# BIT TREES
def bit_tree(design, root, seen=None):
    """Nets, repeaters and end pins of one bit, with the branches that reach no end pin cut off."""
    seen = seen if seen is not None else {root}
    nets = [root]
    repeaters = []
    terminals = []
    for instance, pin in design.nets[root]["connections"]:
        if (instance, pin) == design.driver.get(root):
            continue
        kind = design.kind(instance)
        if kind == "port":
            if not TEST_PORTS.match(pin):
                terminals.append((instance, pin))
            continue
        view = design.pin(instance, pin)
        if view["use"] in ("CLOCK", "POWER", "GROUND") or (pin in SCAN_PINS and kind in ("register", "gate")):
            continue
        if kind != "repeater":
            terminals.append((instance, pin))
            continue
        for output in design.outputs(instance):
            following = design.net_of.get((instance, output))
            if following is None or following in seen:
                continue
            seen.add(following)
            branch_nets, branch_repeaters, branch_terminals = bit_tree(design, following, seen)
            if branch_terminals:
                nets += branch_nets
                repeaters += [instance] + branch_repeaters
                terminals += branch_terminals
    return nets, repeaters, terminals


def source_name(design, instance, pin):
    kind = design.kind(instance)
    if kind == "port":
        match = PIN_NAME.match(pin)
        return f"port {match['vector']}", match["bit"]
    if kind == "macro":
        match = PIN_NAME.match(pin)
        if not match:
            raise Unparsed(f"cannot read the pin vector of {instance}/{pin}")
        return f"{general(instance)}/{match['vector']}", match["bit"]
    if kind == "register":
        match = REGISTER_NAME.match(instance)
        if not match:
            raise Unparsed(f"cannot read the signal vector of register {instance}")
        return general(match["vector"]), match["bit"]
    return None, None


def collect_trees(design):
    width = design.box[2] - design.box[0]
    height = design.box[3] - design.box[1]
    limit = (width * LONG_FRACTION, height * LONG_FRACTION)
    trees = []
    for number, net in enumerate(design.nets):
        if net["use"] != "SIGNAL" or number not in design.driver:
            continue
        instance, pin = design.driver[number]
        kind = design.kind(instance)
        if kind in ("repeater", "tie", "gate") or (kind != "port" and design.pin(instance, pin)["use"] == "CLOCK"):
            continue
        if kind == "port" and TEST_PORTS.match(pin):
            continue
        nets, repeaters, terminals = bit_tree(design, number)
        if not terminals:
            continue
        points = [design.place(instance, pin)] + [design.place(*terminal) for terminal in terminals]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        trees.append({
            "driver": (instance, pin), "kind": kind, "nets": nets, "repeaters": repeaters, "terminals": terminals,
            "span": (max(xs) - min(xs), max(ys) - min(ys)),
        })
    return trees, limit


def register_stages(design, trees):
    """Stage of each register of a vector that feeds itself, counted from the vector's first register."""
    feeder = {}
    for tree in trees:
        instance, _ = tree["driver"]
        if tree["kind"] != "register":
            continue
        vector = source_name(design, instance, "")[0]
        for target, pin in tree["terminals"]:
            if target != "PIN" and design.kind(target) == "register" and pin == "D":
                match = REGISTER_NAME.match(target)
                if match and general(match["vector"]) == vector:
                    feeder[target] = instance
    stages = {}

    def stage(instance, seen=()):
        if instance not in stages:
            before = feeder.get(instance)
            seen += (instance,)
            stages[instance] = 1 if before is None or before in seen else stage(before, seen) + 1
        return stages[instance]

    for instance in feeder:
        stage(instance)
    return {instance: stage(instance) for instance in set(feeder) | set(feeder.values())}


def station_of(design, instance, stages):
    kind = design.kind(instance)
    if kind == "register":
        match = REGISTER_NAME.match(instance)
        if not match:
            raise Unparsed(f"cannot read the signal vector of register {instance}")
        name = general(match["vector"])
        return f"{name} stage {stages[instance]}" if instance in stages else name
    if kind == "macro":
        return f"{general(instance)} (macro)"
    return None


def group_trees(design, trees, stages):
    groups = collections.OrderedDict()
    for tree in trees:
        instance, pin = tree["driver"]
        name, bit = source_name(design, instance, pin)
        if tree["kind"] == "register":
            name = station_of(design, instance, stages)
        elif name is None:
            own = unit(instance)
            targets = {unit(target) for target, _ in tree["terminals"]} - {own}
            if not targets:
                continue
            name = f"{general(own)} logic -> " + ", ".join(sorted({general(target) for target in targets}))
        groups.setdefault(name, []).append(tree)
    return groups


# STATIONS
def cone(design, starts, forward, stages):
    """Registers, macros and ports within STATION_DEPTH logic levels of the given pins."""
    found = collections.defaultdict(set)
    seen = set()
    level = list(starts)
    for _ in range(STATION_DEPTH):
        following = []
        for instance, pin in level:
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            if instance == "PIN":
                found[f"port {PIN_NAME.match(pin)['vector']}"].add(pin)
                continue
            station = station_of(design, instance, stages)
            if station:
                found[station].add(instance)
                continue
            if design.kind(instance) in ("tie", "gate"):
                continue
            if forward:
                for output in design.outputs(instance):
                    number = design.net_of.get((instance, output))
                    if number is None:
                        continue
                    for target, target_pin in design.nets[number]["connections"]:
                        if (target, target_pin) != (instance, output) and not is_side_pin(design, target, target_pin):
                            following.append((target, target_pin))
            else:
                for input_pin in design.inputs(instance):
                    number = design.net_of.get((instance, input_pin))
                    if number is not None and number in design.driver:
                        following.append(design.driver[number])
        level = following
        if not level:
            break
    return found


def is_side_pin(design, instance, pin):
    if instance == "PIN":
        return bool(TEST_PORTS.match(pin))
    view = design.pin(instance, pin)
    return view["use"] != "SIGNAL" or (pin in SCAN_PINS and design.kind(instance) in ("register", "gate"))


def centre(design, members):
    points = [design.place(member, "") if member in design.components else design.place("PIN", member)
              for member in members]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (sum(xs) / len(xs), sum(ys) / len(ys), min(xs), max(xs), min(ys), max(ys))


def describe(design, name, group, stages, limit, top_layer_index, layer_order):
    bits = len(group)
    longest = max(group, key=lambda tree: max(tree["span"][0] / limit[0], tree["span"][1] / limit[1]))
    length = collections.Counter()
    layers = set()
    nets = set()
    repeaters = set()
    for tree in group:
        nets.update(tree["nets"])
        repeaters.update(tree["repeaters"])
    for number in nets:
        length.update(design.nets[number]["length"])
        layers |= design.nets[number]["layers"]
    buffers = sum(1 for repeater in repeaters if not design.master(repeater)["name"].startswith(("INV", "CKINV")))
    inserted = sum(1 for repeater in repeaters if not SYNTHESIZED.search(repeater))
    hold = sum(1 for repeater in repeaters if HOLD_BUFFER.match(repeater))
    high = sorted(layer for layer in layers if layer_order.index(layer) > top_layer_index)

    sources = [tree["driver"] for tree in group]
    if group[0]["kind"] == "logic":
        starts = []
        for instance, _ in sources:
            for pin in design.inputs(instance):
                number = design.net_of.get((instance, pin))
                if number in design.driver:
                    starts.append(design.driver[number])
        before = cone(design, starts, False, stages)
    else:
        before = {name: {instance if instance != "PIN" else pin for instance, pin in sources}}
    after = cone(design, [terminal for tree in group for terminal in tree["terminals"]], True, stages)
    stations = []
    for side, found in (("from", before), ("to", after)):
        for station, members in sorted(found.items(), key=lambda item: (-len(item[1]), item[0])):
            stations.append((side, station, len(members), centre(design, members)))

    plan = next((label for pattern, label in PLAN_NAMES if re.search(pattern, name)), "")
    return {
        "bus": name, "plan": plan, "bits": bits, "span": longest["span"], "wire": sum(length.values()),
        "length": length, "buffers": buffers, "inverters": len(repeaters) - buffers, "inserted": inserted, "hold": hold,
        "stations": stations, "high": high,
    }


# TABLES
def simple_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def literal(name):
    return f"``{name}``"


def write_rst(path, buses, signal_layers, box, limit):
    bus_rows = []
    for bus in buses:
        bus_rows.append([literal(bus["bus"]), bus["plan"] or "-", "yes" if bus["long"] else "no", bus["bits"],
                         f"{bus['span'][0]:.0f} x {bus['span'][1]:.0f}", f"{bus['wire']:.0f}"]
                        + [f"{bus['length'].get(layer, 0.0):.0f}" for layer in signal_layers]
                        + [bus["buffers"], bus["inverters"], bus["inserted"], bus["hold"]])
    station_rows = []
    for bus in buses:
        shown = collections.Counter()
        for side, station, count, (x, y, x_low, x_high, y_low, y_high) in bus["stations"]:
            shown[side] += 1
            if shown[side] > STATIONS_SHOWN:
                continue
            station_rows.append([literal(bus["bus"]), side, literal(station), count, f"{x:.1f}", f"{y:.1f}",
                                 f"{x_low:.0f} to {x_high:.0f}", f"{y_low:.0f} to {y_high:.0f}"])
    width = box[2] - box[0]
    height = box[3] - box[1]
    text = [
        "Long buses",
        "==========",
        "",
        f"The bounding box is {width:.1f} x {height:.1f} um, so a bus is long when one of its bits spans more",
        f"than {limit[0]:.1f} um in x or {limit[1]:.1f} um in y. The buses that the floorplan names are listed",
        "as well. Spans are those of the longest bit, and wire lengths in um add up every bit, repeaters",
        "included. Inserted repeaters are those that the flow added after synthesis, hold buffers among them.",
        "",
        simple_table(["bus", "plan", "long", "bits", "span (um)", "wire (um)"] + signal_layers
                     + ["buffers", "inverters", "inserted", "hold"], bus_rows),
        "",
        "Stations",
        "--------",
        "",
        f"The registers at either end of each bus, at most {STATIONS_SHOWN} at each end with the largest first, and",
        "their centre and extent in um. A macro or port stands where the bus starts or ends at one.",
        "",
        simple_table(["bus", "end", "station", "count", "x", "y", "x range", "y range"], station_rows),
        "",
    ]
    Path(path).write_text("\n".join(text))


def write_csv(path, buses, signal_layers):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bus", "plan", "long", "bits", "span_x_um", "span_y_um", "wire_um"]
                        + [f"{layer}_um" for layer in signal_layers]
                        + ["buffers", "inverters", "inserted", "hold", "stations"])
        for bus in buses:
            stations = "; ".join(f"{side} {station} x{count} at ({x:.1f}, {y:.1f})"
                                 for side, station, count, (x, y, *_) in bus["stations"])
            writer.writerow([bus["bus"], bus["plan"], int(bus["long"]), bus["bits"], f"{bus['span'][0]:.1f}", f"{bus['span'][1]:.1f}",
                             f"{bus['wire']:.1f}"] + [f"{bus['length'].get(layer, 0.0):.1f}" for layer in signal_layers]
                            + [bus["buffers"], bus["inverters"], bus["inserted"], bus["hold"], stations])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--max-layer", default="M7", help="highest routing layer for signals (default M7)")
    parser.add_argument("--rst", type=Path, help="table of the long buses for the documents")
    parser.add_argument("--csv", type=Path, help="the same figures as CSV")
    args = parser.parse_args()

    try:
        layers, vias, masters = read_lef(args.lef)
        layer_order = [name for name, kind in layers if kind == "ROUTING"]
        if args.max_layer not in layer_order:
            raise Unparsed(f"no routing layer {args.max_layer} in the LEF files")
        top = layer_order.index(args.max_layer)
        design = Design(masters, read_def(args.def_file, layers, vias))
        trees, limit = collect_trees(design)
        stages = register_stages(design, trees)
        groups = group_trees(design, trees, stages)
        buses = []
        for name, group in groups.items():
            long = any(tree["span"][0] > limit[0] or tree["span"][1] > limit[1] for tree in group)
            named = any(re.search(pattern, name) for pattern, _ in PLAN_NAMES)
            if len(group) > 1 and (long or named):
                buses.append(describe(design, name, group, stages, limit, top, layer_order) | {"long": long})
    except Unparsed as error:
        print(f"FAIL: {error}")
        return 1
    buses.sort(key=lambda bus: (not bus["long"], -max(bus["span"][0] / limit[0], bus["span"][1] / limit[1]), bus["bus"]))
    long_count = sum(bus["long"] for bus in buses)

    used = set()
    for bus in buses:
        used.update(layer for layer, value in bus["length"].items() if value > 0)
    signal_layers = [layer for layer in layer_order[:top + 1] if layer in used] or layer_order[:top + 1]
    print(f"box {design.box[2] - design.box[0]:.1f} x {design.box[3] - design.box[1]:.1f} um, long above "
          f"{limit[0]:.1f} um in x or {limit[1]:.1f} um in y, {len(trees)} bit trees, {long_count} long buses and "
          f"{len(buses) - long_count} shorter ones that the floorplan names")
    for bus in buses:
        layers_text = ", ".join(f"{layer} {bus['length'][layer]:.0f}" for layer in layer_order if bus["length"].get(layer))
        print(f"{bus['bus']}  [{bus['plan'] or '-'}{'' if bus['long'] else ', short'}]  {bus['bits']} bits, longest {bus['span'][0]:.0f} x "
              f"{bus['span'][1]:.0f} um, wire {bus['wire']:.0f} um ({layers_text}), {bus['buffers']} buffers, "
              f"{bus['inverters']} inverters, {bus['inserted']} inserted ({bus['hold']} for hold)")
        for side, station, count, (x, y, *_) in bus["stations"][:8]:
            print(f"    {side:<4} {station} x{count} at ({x:.1f}, {y:.1f})")
        if len(bus["stations"]) > 8:
            print(f"    and {len(bus['stations']) - 8} more stations")
    if args.rst:
        write_rst(args.rst, buses, signal_layers, design.box, limit)
    if args.csv:
        write_csv(args.csv, buses, signal_layers)

    failures = [f"{bus['bus']} has wire on {', '.join(bus['high'])}, above {args.max_layer}" for bus in buses if bus["high"]]
    if not long_count:
        failures.append("no long bus found")
    print()
    if failures:
        for item in failures:
            print(f"FAIL: {item}")
        return 1
    print(f"PASS: {long_count} long buses, and every listed bus on {args.max_layer} or below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
