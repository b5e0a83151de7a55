"""Find the registers whose logic a functional change alters, and write the patch that brings it into a layout.

The release netlist and the changed design's netlist come from the same synthesis script. Every register
input, clock gate input, macro input and output port is an end. An end is changed when the changed design
adds it or when the logic in front of it differs: the logic of a net is its gate's function over the logic
of its inputs, read back to registers, clock gates, macros and ports, with buffers passed through, inverter
pairs cancelled, drive strengths and Vt ignored, and the inputs of symmetric gates taken in any order.

Each changed end gets its cone from the changed design. Where a net of the cone has the same logic as a net
of the release netlist that the layout still holds, driven by the same instance, the layout's net is used
and the cone stops there. The rest is new: its gates, nets and registers. The edit script reads the patch.
"""
import argparse
import collections
import gzip
import json
import pathlib
import re
import sys

sys.setrecursionlimit(200000)

SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NAND5",
             "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI"}


# LIBERTY
def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state (flip-flops, latches, clock gates, macros)."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell", start)
            if end < 0:
                end = len(text)
            body = text[start:end]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*\"?(\w+)",
                                   body, re.S):
                pins[pin.group(1)] = pin.group(3)
                if pin.group(3) == "output":
                    rest = body[pin.end():pin.end() + 400]
                    function = re.match(r"[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", rest, re.S)
                    if function:
                        functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*\"?(\w+)", body, re.S):
                pins[bus.group(1)] = bus.group(3)
            state = bool(re.search(r"\b(ff|latch|ff_bank|statetable|memory)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or "is_macro_cell" in body
            cells[name] = {"pins": pins, "state": state, "functions": functions}
    return cells


# NETLIST
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports with their direction, and each instance's cell and pin-to-net map, from a flat Verilog netlist."""
    text = pathlib.Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net.strip():
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    return ports, instances


def normal_inputs(function, inputs):
    """The inputs of a gate in an order that does not hang on which of its like pins each one took."""
    if function in SYMMETRIC or function in ("FA", "HA"):
        return tuple(sorted(value for _, value in inputs))
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", function):
        groups = collections.defaultdict(list)
        for pin, value in inputs:
            groups[pin[0]].append(value)
        return tuple(sorted(tuple(sorted(group)) for group in groups.values()))
    return tuple(inputs)


def function_of(cell):
    """A cell's logic function: its name without drive strength and Vt."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    return re.sub(r"(x\d+p?\d*f?|xp\d+)$", "", base)


class Design:
    def __init__(self, path, liberty):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in list(self.instances.items()):
            if cell not in liberty and not pins:
                del self.instances[name]
                continue
            if cell not in liberty:
                sys.exit(f"eco_cones: {path}: cell {cell} of {name} is in no Liberty file given")
            directions = liberty[cell]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    sys.exit(f"eco_cones: {path}: pin {pin} of {cell} is unknown")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def holds_state(self, name):
        return self.liberty[self.instances[name][0]]["state"]

    def ends(self):
        """Every end: (instance, pin) of a state-holding cell's input, or ("port", name) of an output."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not self.holds_state(name):
                continue
            for pin, net in pins.items():
                if self.liberty[cell]["pins"].get(re.sub(r"\[\d+\]$", "", pin), "") != "output" and \
                        self.liberty[cell]["pins"].get(pin, "input") != "output":
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


class Logic:
    """Interns the logic of nets of both designs, so that equal logic gets one number."""

    def __init__(self):
        self.numbers = {}
        self.inverted = {}

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def of(self, design, net):
        if net in design.memo:
            return design.memo[net]
        design.memo[net] = None
        source = design.driver.get(net)
        if source is None:
            result = self.number(("undriven", net))
        elif source[0] == "port":
            result = self.number(("port", source[1]))
        elif design.holds_state(source[0]):
            result = self.number(("state", source[0], source[1]))
        else:
            cell, pins = design.instances[source[0]]
            function = function_of(cell)
            directions = design.liberty[cell]["pins"]
            inputs = [(pin, self.of(design, pins[pin])) for pin in sorted(pins) if directions[pin] != "output"]
            if None in [value for _, value in inputs]:
                sys.exit(f"eco_cones: {design.path}: combinational loop through {source[0]}")
            if function == "BUF" or function.startswith("HB"):
                result = inputs[0][1]
            elif function == "INV":
                inner = inputs[0][1]
                result = self.inverted.get(inner)
                if result is None:
                    result = self.number(("INV", inner))
                    self.inverted[result] = inner
            elif function in ("TIELO", "TIEHI"):
                result = self.number(("const", function))
            else:
                result = self.number((function, source[1], normal_inputs(function, inputs)))
        design.memo[net] = result
        return result


# SIMULATION
# Both designs run the same patterns. The bits of one word (a bus, or the registers of one name) share a
# mode in each block of patterns: random, mostly low, mostly high, or a small number (only the three lowest
# bits random), so that comparisons of whole words, such as an address decode, are met as well.
BLOCK_BITS = 4096
BLOCKS = 48
MODES = ("random", "low", "high", "small")


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|()^]*", expression):
        sys.exit(f"eco_cones: cannot read the Liberty function '{text}'")
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", expression))):
        if name not in inputs:
            sys.exit(f"eco_cones: the Liberty function '{text}' names {name}, which is no input pin")
    return eval(f"lambda {', '.join(inputs) or '_'}: {expression}")  # noqa: S307 (Liberty text of the kit)


def word_of(key):
    """The word of a leaf and its bit: a port or register name without its last index."""
    name = key[1]
    match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", name)
    if match:
        return (key[0], match.group(1) + match.group(3)), int(match.group(2))
    return (key[0], name), 0


class Patterns:
    def __init__(self, seed):
        import random
        self.random = random.Random(seed)
        self.values = {}
        self.modes = {}
        self.mask = (1 << (BLOCK_BITS * BLOCKS)) - 1

    def bits(self, probability_terms):
        block = self.random.getrandbits(BLOCK_BITS)
        for _ in range(abs(probability_terms) - 1):
            more = self.random.getrandbits(BLOCK_BITS)
            block = block & more if probability_terms > 0 else block | more
        return block

    def leaf(self, key):
        if key not in self.values:
            word, bit = word_of(key)
            if word not in self.modes:
                self.modes[word] = [self.random.choice(MODES) for _ in range(BLOCKS)]
            value = 0
            for mode in self.modes[word]:
                if mode == "random" or (mode == "small" and bit < 3):
                    block = self.bits(1)
                elif mode == "low":
                    block = self.bits(4)
                elif mode == "high":
                    block = self.bits(-4)
                else:
                    block = 0
                value = (value << BLOCK_BITS) | block
            self.values[key] = value
        return self.values[key]


class Simulation:
    def __init__(self, design, patterns):
        self.design = design
        self.patterns = patterns
        self.values = {}
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            directions = self.design.liberty[cell]["pins"]
            inputs = sorted(name for name, direction in directions.items() if direction != "output")
            text = self.design.liberty[cell]["functions"].get(pin)
            if text is None:
                sys.exit(f"eco_cones: output {pin} of {cell} has no Liberty function")
            self.compiled[key] = (inputs, compile_function(text, inputs))
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        source = self.design.driver.get(net)
        if source is None:
            result = self.patterns.leaf(("undriven", net))
        elif source[0] == "port":
            result = self.patterns.leaf(("port", source[1]))
        elif self.design.holds_state(source[0]):
            result = self.patterns.leaf(("state", source[0], source[1]))
        else:
            cell, pins = self.design.instances[source[0]]
            inputs, function = self.function(cell, source[1])
            result = function(*[self.value(pins[name]) for name in inputs]) & self.patterns.mask
        self.values[net] = result
        return result


# TCL FORM
def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        sys.exit(f"eco_cones: the name '{text}' can't be written as a Tcl word")
    return "{" + text + "}"


def tcl_reference(reference):
    (kind, value), = reference.items()
    if isinstance(value, list):
        return f"{kind} {{{' '.join(tcl_word(part) for part in value)}}}"
    return f"{kind} {tcl_word(value)}"


def tcl_patch(patch):
    lines = ["# Generated by scripts/eco_cones.py from the netlists that its header names. Regenerate, do not edit.",
             f"# release {patch['release']}, changed design {patch['changed']}, layout {patch['layout']}"]
    for kind in ("cells", "registers"):
        lines.append(f"set eco_{kind} {{")
        for item in patch[kind]:
            pins = " ".join(f"{pin} {{{tcl_reference(reference)}}}" for pin, reference in item["pins"].items())
            lines.append(f"  {{{tcl_word(item['name'])} {item['master']} {{{pins}}}}}")
        lines.append("}")
    lines.append("set eco_reconnect {")
    for item in patch["reconnect"]:
        lines.append(f"  {{{tcl_word(item['instance'])} {item['pin']} {{{tcl_reference(item['to'])}}}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def new_name(prefix, name):
    """A new gate or net keeps the unit part of its name, so that reports by unit still find it."""
    unit, dot, leaf = name.rpartition(".")
    return f"{unit}{dot}{prefix}{leaf}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="netlist of the release, from synthesis")
    parser.add_argument("--changed", required=True, help="netlist of the changed design, from the same script")
    parser.add_argument("--layout", required=True, help="netlist of the release's final layout")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once per file")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns")
    parser.add_argument("--patch", required=True, help="patch to write (JSON)")
    parser.add_argument("--report", required=True, help="summary to write (text)")
    parser.add_argument("--tcl", help="the patch as Tcl lists, for the edit script")
    args = parser.parse_args()

    liberty = read_liberty(args.lib)
    release = Design(args.release, liberty)
    changed = Design(args.changed, liberty)
    layout = Design(args.layout, liberty)
    logic = Logic()

    # CHANGED ENDS
    # An end whose logic differs in structure is changed if the patterns tell its values apart.
    release_ends = release.ends()
    changed_ends = changed.ends()
    patterns = Patterns(args.seed)
    release_values = Simulation(release, patterns)
    changed_values = Simulation(changed, patterns)
    moved = []
    alike = 0
    for end, net in sorted(changed_ends.items()):
        if end not in release_ends:
            moved.append(end)
        elif logic.of(changed, net) != logic.of(release, release_ends[end]):
            if changed_values.value(net) != release_values.value(release_ends[end]):
                moved.append(end)
            else:
                alike += 1
    dropped = sorted(end for end in release_ends if end not in changed_ends)
    for name, (cell, _) in changed.instances.items():
        if name in release.instances and function_of(release.instances[name][0]) != function_of(cell) and \
                changed.holds_state(name):
            sys.exit(f"eco_cones: register {name} is {release.instances[name][0]} in the release and {cell} now")

    # Nets of the release that the layout still holds, driven by the same instance, by their logic
    kept = {}
    for net, source in release.driver.items():
        if source[0] == "port" or release.holds_state(source[0]):
            continue
        if layout.driver.get(net) == source:
            kept.setdefault(logic.of(release, net), net)

    # CONES
    new_cells = {}
    new_registers = {}
    nets = {}

    def reference(net):
        """The layout net or new net that carries the changed design's net."""
        if net in nets:
            return nets[net]
        source = changed.driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: net {net} of the changed design has no driver")
        if source[0] == "port":
            result = {"port": source[1]}
        elif changed.holds_state(source[0]):
            if source[0] in release.instances:
                if source[0] not in layout.instances:
                    sys.exit(f"eco_cones: {source[0]} is not in the layout")
                result = {"pin": [source[0], source[1]]}
            else:
                result = {"new": new_name(args.prefix, net)}
                add_register(source[0])
        else:
            value = logic.of(changed, net)
            if value in kept:
                result = {"net": kept[value]}
            else:
                result = {"new": new_name(args.prefix, net)}
                nets[net] = result
                add_cell(source[0])
        nets[net] = result
        return result

    def add_cell(name):
        if name in new_cells:
            return
        cell, pins = changed.instances[name]
        new_cells[name] = None
        new_cells[name] = {"name": new_name(args.prefix, name), "master": cell,
                           "pins": {pin: reference(net) for pin, net in sorted(pins.items())}}

    def add_register(name):
        if name in new_registers:
            return
        cell, pins = changed.instances[name]
        new_registers[name] = None
        new_registers[name] = {"name": name, "master": cell,
                               "pins": {pin: reference(net) for pin, net in sorted(pins.items())}}

    reconnect = []
    for end in moved:
        if end[0] == "port":
            sys.exit(f"eco_cones: output port {end[1]} changes, which the edit does not handle")
        name, pin = end
        if name not in release.instances:
            add_register(name)
            continue
        reconnect.append({"instance": name, "pin": pin, "to": reference(changed_ends[end])})

    patch = {"release": args.release, "changed": args.changed, "layout": args.layout,
             "cells": sorted(new_cells.values(), key=lambda item: item["name"]),
             "registers": sorted(new_registers.values(), key=lambda item: item["name"]),
             "reconnect": reconnect, "dropped": [list(end) for end in dropped]}
    pathlib.Path(args.patch).write_text(json.dumps(patch, indent=1) + "\n")
    if args.tcl:
        pathlib.Path(args.tcl).write_text(tcl_patch(patch))

    counts = collections.Counter(function_of(item["master"]) for item in new_cells.values())
    lines = [f"ends of the changed design: {len(changed_ends)}, of the release: {len(release_ends)}",
             f"ends that differ in structure but not on {BLOCK_BITS * BLOCKS} patterns: {alike}",
             f"changed or new ends: {len(moved)}, ends dropped: {len(dropped)}",
             f"new registers: {len(new_registers)}, new gates: {len(new_cells)}, "
             f"register inputs reconnected: {len(reconnect)}",
             "new gates by function: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())),
             "", "changed ends:"]
    lines += [f"  {name}/{pin}" for name, pin in moved]
    lines += ["", "dropped ends:"] + [f"  {name}/{pin}" for name, pin in dropped]
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
