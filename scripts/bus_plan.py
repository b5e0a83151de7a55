#!/usr/bin/env python3
"""Hold the long buses of the routed design to the bus plan: stations, layers and repeaters."""

import argparse
import collections
import csv
import re
import sys
import tomllib
from pathlib import Path

# A bus is the group of nets that carry the bits of one RTL signal vector, taken over every copy of its unit
# (tiles[*], columns[*], banks[*].lanes[*]). Each bit is followed from its source through buffers and
# inverters to the cells that use it. The source names the vector: a register vector (its instance name
# without the bit index), a macro's output pin vector or an input port vector. Where a bit leaves logic
# instead, synthesis kept no name for it, so the bits that leave one unit's logic for the same units form
# one bus, which is the vector that joins those units at the top. A register vector that feeds itself, as
# the feedthrough does, is split into its stages. A signal of one bit (a bank select, an enable, a reset)
# is a bus of one bit. A bus is long when one of its bits spans more than a third of the bounding box's
# width in x or of its height in y. Scan chains ride on the register outputs to the next SI pin or to
# scan_out, and are left out, as are the scan enable, the clock nets and the supply.
#
# The plan names the sinks of each bus: registers, macros, clock gates or ports. The stations between the
# bus and a sink are the fewest register stages that any bit passes on its way there, each within
# STATION_DEPTH logic levels of the last, so a bus with n stations to a sink has n + 1 legs of one cycle
# each. The planned repeaters are those that the flow inserted after synthesis, hold buffers among them, and
# leave out synthesis's own buffers and inverters, such as those behind the flops' inverted outputs.
LONG_FRACTION = 1 / 3
STATION_DEPTH = 24  # logic levels searched for the registers at either end
STATION_SEARCH = 2  # register stages searched beyond the planned stations
STATIONS_SHOWN = 6  # largest stations at each end in the document's table
SCAN_PINS = {"SI", "SE"}
TEST_PORTS = re.compile(r"^(scan_|test_mode)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNTHESIZED = re.compile(r"(^|\.)_\d+_$")
HOLD_BUFFER = re.compile(r"^(port_)?hold\d+$")
REGISTER_NAME = re.compile(r"^(?P<vector>.+?)(?:\[(?P<bit>\d+)\])?\$_[A-Za-z0-9_]+_$")
# A spare flop that a change uses keeps its spare's name, which is a vector of one bit.
SPARE_REGISTER = re.compile(r"^(?P<vector>spare_\w+_flop_\d+)(?P<bit>)$")
PIN_NAME = re.compile(r"^(?P<vector>[^\[\]]+?)(?:\[(?P<bit>\d+)\])?$")
LAYER_RANGE = re.compile(r"^(?P<low>M\d+)-(?P<high>M\d+)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLAN_KEYS = {"bus", "floorplan", "sinks", "stations", "reason", "layers", "repeaters", "repeater_reason"}
PLAN_OPTIONAL = {"floorplan"}
NOT_BUSES = {"CLOCK", "POWER", "GROUND"}  # net uses left to the clock tree and the power grid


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
        match = (REGISTER_NAME.match(instance) or SPARE_REGISTER.match(instance))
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
        if net["use"] in NOT_BUSES or number not in design.driver:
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
                match = (REGISTER_NAME.match(target) or SPARE_REGISTER.match(target))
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
        match = (REGISTER_NAME.match(instance) or SPARE_REGISTER.match(instance))
        if not match:
            raise Unparsed(f"cannot read the signal vector of register {instance}")
        name = general(match["vector"])
        return f"{name} stage {stages[instance]}" if instance in stages else name
    if kind == "macro":
        return f"{general(instance)} (macro)"
    if kind == "gate":
        return f"{general(instance)} (clock gate)"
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
    """Registers, macros, clock gates and ports within STATION_DEPTH logic levels of the given pins."""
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
            if design.kind(instance) == "tie":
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


def loads(design, instance):
    pins = []
    for output in design.outputs(instance):
        number = design.net_of.get((instance, output))
        if number is None:
            continue
        pins += [(target, pin) for target, pin in design.nets[number]["connections"]
                 if (target, pin) != (instance, output) and not is_side_pin(design, target, pin)]
    return pins


def drivers(design, members):
    pins = []
    for member in members:
        if member not in design.components:
            number = design.net_of.get(("PIN", member))
            if number in design.driver:
                pins.append(design.driver[number])
            continue
        for pin in design.inputs(member):
            if pin in SCAN_PINS:
                continue
            number = design.net_of.get((member, pin))
            if number in design.driver:
                pins.append(design.driver[number])
    return pins


def stations_to(design, group, sinks, stages, limit):
    """Fewest register stages between the bus and each sink, with the stations on one such path."""
    starts = [terminal for tree in group for terminal in tree["terminals"]]
    levels = []
    expanded = []
    reached = {}
    done = set()
    while starts and len(levels) <= limit:
        found = cone(design, starts, True, stages)
        levels.append(found)
        for sink in sinks:
            if sink in found and sink not in reached:
                reached[sink] = len(levels) - 1
        if len(reached) == len(sinks):
            break
        following = {member for members in found.values() for member in members
                     if member in design.components and design.kind(member) == "register"} - done
        done |= following
        expanded.append(following)
        starts = [pin for member in sorted(following) for pin in loads(design, member)]
    return {sink: (reached[sink], trace(design, levels, expanded, sink, reached[sink], stages))
            if sink in reached else (None, []) for sink in sinks}


def trace(design, levels, expanded, sink, depth, stages):
    """Walk back from the sink, taking at each stage the station with most registers on the path."""
    members = levels[depth][sink]
    path = []
    for level in range(depth - 1, -1, -1):
        before = cone(design, drivers(design, members), False, stages)
        shared = {station: found & expanded[level] for station, found in before.items()}
        candidates = [station for station in shared if shared[station]]
        if not candidates:
            break
        station = max(candidates, key=lambda name: (len(shared[name]), name))
        members = shared[station]
        path.append(station)
    return path[::-1]


def centre(design, members):
    points = [design.place(member, "") if member in design.components else design.place("PIN", member)
              for member in members]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (sum(xs) / len(xs), sum(ys) / len(ys), min(xs), max(xs), min(ys), max(ys))


def describe(design, name, group, stages, limit, entry):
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
    ends = []
    for side, found in (("from", before), ("to", after)):
        for station, members in sorted(found.items(), key=lambda item: (-len(item[1]), item[0])):
            ends.append((side, station, len(members), centre(design, members)))

    reach = {}
    if entry:
        reach = stations_to(design, group, entry["sinks"], stages, entry["stations"] + STATION_SEARCH)
    return {
        "bus": name, "plan": entry, "bits": bits, "span": longest["span"], "wire": sum(length.values()),
        "length": length, "layers": layers, "buffers": buffers, "inverters": len(repeaters) - buffers,
        "inserted": inserted, "hold": hold, "ends": ends, "reach": reach,
    }


# PLAN
def read_plan(path, layer_order):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise Unparsed(f"{path}: {error}") from None
    entries = data.get("bus")
    if set(data) != {"bus"} or not isinstance(entries, list) or not entries:
        raise Unparsed(f"{path}: the plan must be a list of [[bus]] tables and nothing else")
    plan = {}
    for number, entry in enumerate(entries, 1):
        if not isinstance(entry, dict):
            raise Unparsed(f"{path}: bus entry {number} is not a table")
        problems = []
        if set(entry) - PLAN_KEYS:
            problems.append(f"unknown keys {', '.join(sorted(set(entry) - PLAN_KEYS))}")
        if PLAN_KEYS - PLAN_OPTIONAL - set(entry):
            problems.append(f"missing keys {', '.join(sorted(PLAN_KEYS - PLAN_OPTIONAL - set(entry)))}")
        if problems:
            raise Unparsed(f"{path}: bus entry {number}: {'; '.join(problems)}")
        name = entry["bus"]
        if not isinstance(name, str) or not name:
            raise Unparsed(f"{path}: bus entry {number} has no bus name")
        where = f"{path}: bus {name}"
        if name in plan:
            raise Unparsed(f"{where} is planned twice")
        for key in ("floorplan", "reason", "repeater_reason"):
            if key in entry and (not isinstance(entry[key], str) or not entry[key].strip()):
                raise Unparsed(f"{where}: {key} must be a text")
        sinks = entry["sinks"]
        if not isinstance(sinks, list) or not sinks or not all(isinstance(sink, str) and sink for sink in sinks):
            raise Unparsed(f"{where}: sinks must be a list of station names")
        stations = entry["stations"]
        if not isinstance(stations, int) or isinstance(stations, bool) or stations < 0:
            raise Unparsed(f"{where}: stations must be a whole number")
        match = LAYER_RANGE.match(entry["layers"]) if isinstance(entry["layers"], str) else None
        if not match or match["low"] not in layer_order or match["high"] not in layer_order \
                or layer_order.index(match["low"]) > layer_order.index(match["high"]):
            raise Unparsed(f"{where}: layers must be a range of routing layers such as M2-M7")
        repeaters = entry["repeaters"]
        if isinstance(repeaters, int) and not isinstance(repeaters, bool):
            repeaters = [0, repeaters]
        if not isinstance(repeaters, list) or len(repeaters) != 2 \
                or not all(isinstance(value, int) and not isinstance(value, bool) for value in repeaters) \
                or not 0 <= repeaters[0] <= repeaters[1]:
            raise Unparsed(f"{where}: repeaters must be a ceiling or a range [low, high]")
        plan[name] = {
            "floorplan": entry.get("floorplan", ""), "sinks": sinks, "stations": stations, "reason": entry["reason"],
            "layers": entry["layers"], "top": match["high"], "repeaters": tuple(repeaters),
            "repeater_reason": entry["repeater_reason"],
        }
    return plan


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def findings(bus, layer_order, max_layer, limit):
    name = bus["bus"]
    entry = bus["plan"]
    failures = []
    ceiling = layer_order.index(max_layer)
    above = [layer for layer in layer_order if layer in bus["layers"] and layer_order.index(layer) > ceiling]
    if above:
        failures.append(f"{name} has wire on {', '.join(above)}, above {max_layer}")
    if entry is None:
        if bus["long"]:
            failures.append(f"{name} spans {bus['span'][0]:.0f} x {bus['span'][1]:.0f} um, more than {limit[0]:.1f} um "
                            f"in x or {limit[1]:.1f} um in y, and has no plan entry")
        return failures
    top = layer_order.index(entry["top"])
    over = [layer for layer in layer_order if layer in bus["layers"] and layer_order.index(layer) > top]
    if over and not above:
        failures.append(f"{name} has wire on {', '.join(over)}, above its planned {entry['layers']}")
    for sink, (count, _) in bus["reach"].items():
        if count is None:
            failures.append(f"{name} reaches {sink} through no path of {entry['stations'] + STATION_SEARCH} "
                            f"stations or fewer, the plan has {entry['stations']}")
        elif count != entry["stations"]:
            failures.append(f"{name} reaches {sink} through {plural(count, 'station')}, "
                            f"the plan has {entry['stations']}")
    low, high = entry["repeaters"]
    if not low <= bus["inserted"] <= high:
        allowed = f"at most {high}" if low == 0 else f"{low} to {high}"
        failures.append(f"{name} has {plural(bus['inserted'], 'inserted repeater')}, the plan allows {allowed}")
    return failures


# TABLES
def literal(name):
    return f"``{name}``"


def planned_repeaters(entry):
    low, high = entry["repeaters"]
    return f"at most {high}" if low == 0 else f"{low} to {high}"


def routed_layers(bus, layer_order):
    used = [layer for layer in layer_order if bus["length"].get(layer, 0.0) > 0]
    return f"{used[0]}-{used[-1]}" if used else "none"


def routed_stations(bus, quote):
    """Stations found to each sink: one figure when every sink agrees, else one line a sink."""
    reach = bus["reach"]
    if not reach:
        return "-"
    texts = {}
    for sink, (count, path) in reach.items():
        if count is None:
            texts[sink] = "none found"
        else:
            texts[sink] = str(count) + (" via " + ", ".join(quote(station) for station in path) if path else "")
    if len(set(texts.values())) == 1:
        return next(iter(texts.values()))
    return "; ".join(f"{text} to {quote(sink)}" for sink, text in texts.items())


def simple_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def list_table(headings, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def write_rst(path, buses, layer_order, box, limit, source):
    plan_rows = []
    for bus in buses:
        entry = bus["plan"]
        hold = f" ({bus['hold']} hold)" if bus["hold"] else ""
        plan_rows.append([
            literal(bus["bus"]), entry["floorplan"] if entry and entry["floorplan"] else "-",
            "yes" if bus["long"] else "no", bus["bits"], f"{bus['span'][0]:.0f} x {bus['span'][1]:.0f}",
            f"{bus['wire']:.0f}",
            entry["stations"] if entry else "-", routed_stations(bus, literal),
            entry["layers"] if entry else "-", routed_layers(bus, layer_order),
            planned_repeaters(entry) if entry else "-", f"{bus['inserted']}{hold}",
            entry["reason"] if entry else "-", entry["repeater_reason"] if entry else "-",
        ])
    end_rows = []
    for bus in buses:
        shown = collections.Counter()
        for side, station, count, (x, y, x_low, x_high, y_low, y_high) in bus["ends"]:
            shown[side] += 1
            if shown[side] > STATIONS_SHOWN:
                continue
            end_rows.append([literal(bus["bus"]), side, literal(station), count, f"{x:.1f}", f"{y:.1f}",
                             f"{x_low:.0f} to {x_high:.0f}", f"{y_low:.0f} to {y_high:.0f}"])
    width = box[2] - box[0]
    height = box[3] - box[1]
    text = [
        f".. Generated by scripts/bus_plan.py (make bus-plan) from {source}. Do not edit.",
        "",
        "Bus plan",
        "========",
        "",
        "Every long bus of the block and every bus that the floorplan names is planned by hand with its",
        "stations, layers and repeaters and the reasons for them, and the plan is held to the routed",
        f"database. The bounding box is {width:.1f} x {height:.1f} um, so a bus is long when one of its bits",
        f"spans more than {limit[0]:.1f} um in x or {limit[1]:.1f} um in y.",
        "",
        "A bus carries the bits of one RTL vector over every copy of its unit, from a register vector, a",
        "macro's outputs or an input port, or from one unit's logic to the units it feeds where synthesis",
        "kept no name. A signal of one bit, such as a bank select, a status strobe or the shared reset, is a",
        "bus of one bit and is planned in the same way. Clock nets are planned by the clock tree, not here,",
        "and the supply belongs to the power grid.",
        "",
        "The plan names the sinks where each bus ends. Its stations are the fewest register stages that a",
        "bit passes between the bus and each sink, so a bus without a station is one leg of one cycle, and",
        "the routed column names the stations found on such a path. Spans are those of the longest bit, and",
        "wire lengths add up every bit. Repeaters are those that the flow inserted after synthesis, hold",
        "buffers among them. A bus fails on a wire or via above its planned top layer or above M7.",
        "",
        list_table(["bus", "floorplan", "long", "bits", "span (um)", "wire (um)", "stations, plan",
                    "stations, routed", "layers, plan", "layers, routed", "repeaters, plan", "repeaters, routed",
                    "reason", "repeater reason"], plan_rows),
        "",
        "Bus ends",
        "--------",
        "",
        f"The registers, macros, clock gates and ports at either end of each bus, at most {STATIONS_SHOWN} at",
        "each end with the largest first, and their centre and extent in um.",
        "",
        simple_table(["bus", "side", "end", "count", "x", "y", "x range", "y range"], end_rows),
        "",
    ]
    Path(path).write_text("\n".join(text))


def write_csv(path, buses, signal_layers):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bus", "floorplan", "long", "bits", "span_x_um", "span_y_um", "wire_um"]
                        + [f"{layer}_um" for layer in signal_layers]
                        + ["buffers", "inverters", "inserted", "hold", "planned_stations", "routed_stations",
                           "planned_layers", "planned_repeaters", "ends"])
        for bus in buses:
            entry = bus["plan"]
            ends = "; ".join(f"{side} {station} x{count} at ({x:.1f}, {y:.1f})"
                             for side, station, count, (x, y, *_) in bus["ends"])
            writer.writerow([bus["bus"], entry["floorplan"] if entry else "", int(bus["long"]), bus["bits"],
                             f"{bus['span'][0]:.1f}", f"{bus['span'][1]:.1f}", f"{bus['wire']:.1f}"]
                            + [f"{bus['length'].get(layer, 0.0):.1f}" for layer in signal_layers]
                            + [bus["buffers"], bus["inverters"], bus["inserted"], bus["hold"],
                               entry["stations"] if entry else "", routed_stations(bus, str),
                               entry["layers"] if entry else "", planned_repeaters(entry) if entry else "", ends])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--plan", type=Path, action="append", required=True,
                        help="bus plan (TOML); a later plan adds entries and may not repeat a bus")
    parser.add_argument("--max-layer", default="M7", help="highest routing layer for signals (default M7)")
    parser.add_argument("--run", help="run whose final DEF this is, for the document's header")
    parser.add_argument("--rst", type=Path, help="plan and routed buses for the documents")
    parser.add_argument("--csv", type=Path, help="the same figures as CSV")
    args = parser.parse_args()

    # READ
    try:
        layers, vias, masters = read_lef(args.lef)
        layer_order = [name for name, kind in layers if kind == "ROUTING"]
        if args.max_layer not in layer_order:
            raise Unparsed(f"no routing layer {args.max_layer} in the LEF files")
        top = layer_order.index(args.max_layer)
        plan = {}
        for path in args.plan:
            more = read_plan(path, layer_order)
            for name in more:
                if name in plan:
                    raise Unparsed(f"{path}: bus {name} is planned in an earlier plan too")
            plan.update(more)
        design = Design(masters, read_def(args.def_file, layers, vias))
        trees, limit = collect_trees(design)
        stages = register_stages(design, trees)
        groups = group_trees(design, trees, stages)

        # MEASURE
        buses = []
        for name, group in groups.items():
            long = any(tree["span"][0] > limit[0] or tree["span"][1] > limit[1] for tree in group)
            if long or name in plan:
                buses.append(describe(design, name, group, stages, limit, plan.get(name)) | {"long": long})
    except Unparsed as error:
        print(f"FAIL: {error}")
        return 1
    buses.sort(key=lambda bus: (not bus["long"], -max(bus["span"][0] / limit[0], bus["span"][1] / limit[1]), bus["bus"]))
    long_count = sum(bus["long"] for bus in buses)
    missing = [name for name in plan if name not in groups]

    # REPORT
    used = set()
    for bus in buses:
        used.update(layer for layer, value in bus["length"].items() if value > 0)
    signal_layers = [layer for layer in layer_order[:top + 1] if layer in used] or layer_order[:top + 1]
    print(f"box {design.box[2] - design.box[0]:.1f} x {design.box[3] - design.box[1]:.1f} um, long above "
          f"{limit[0]:.1f} um in x or {limit[1]:.1f} um in y, {len(trees)} bit trees, {long_count} long buses and "
          f"{len(buses) - long_count} shorter ones in the plan")
    for bus in buses:
        entry = bus["plan"]
        layers_text = ", ".join(f"{layer} {bus['length'][layer]:.0f}" for layer in layer_order if bus["length"].get(layer))
        label = entry["floorplan"] if entry and entry["floorplan"] else "-"
        print(f"{bus['bus']}  [{label}{'' if bus['long'] else ', short'}]  {plural(bus['bits'], 'bit')}, longest "
              f"{bus['span'][0]:.0f} x {bus['span'][1]:.0f} um, wire {bus['wire']:.0f} um ({layers_text}), "
              f"{bus['buffers']} buffers, {bus['inverters']} inverters, {bus['inserted']} inserted ({bus['hold']} for hold)")
        if entry:
            print(f"    plan: {plural(entry['stations'], 'station')}, {entry['layers']}, "
                  f"repeaters {planned_repeaters(entry)}; routed: stations {routed_stations(bus, str)}, "
                  f"{routed_layers(bus, layer_order)}, {plural(bus['inserted'], 'repeater')}")
        else:
            print("    plan: none")
        for side, station, count, (x, y, *_) in bus["ends"][:8]:
            print(f"    {side:<4} {station} x{count} at ({x:.1f}, {y:.1f})")
        if len(bus["ends"]) > 8:
            print(f"    and {len(bus['ends']) - 8} more ends")
    if args.rst:
        source = f"the final DEF of run {args.run}" if args.run else f"{args.def_file}"
        write_rst(args.rst, buses, layer_order, design.box, limit, f"{source} and the plan {' and '.join(str(path) for path in args.plan)}")
    if args.csv:
        write_csv(args.csv, buses, signal_layers)

    # CHECK
    failures = [failure for bus in buses for failure in findings(bus, layer_order, args.max_layer, limit)]
    failures += [f"the plan's bus {name} is not in the routed database" for name in missing]
    if not long_count:
        failures.append("no long bus found")
    print()
    if failures:
        for item in failures:
            print(f"FAIL: {item}")
        return 1
    print(f"PASS: {long_count} long buses and {len(plan)} planned ones, every one with the planned stations and "
          f"repeaters and on its planned layers, {args.max_layer} or below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
