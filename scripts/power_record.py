#!/usr/bin/env python3
"""Power of a signed-off layout by unit, clock network, inserted cell and pipeline group, from its sign-off run."""

import argparse
import csv
import gzip
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TABLE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
HOLD_BUFFER = re.compile(r"^(port_)?hold\d+$")
SCAN_HOLD = re.compile(r"^scan_in_hold_\d+$")
LEAF_BUFFER = re.compile(r"^clkbuf_leaf_")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SECTIONS = ("unit", "clock", "hold", "spare", "physical", "repair", "macro")
POWER_COLUMNS = ("internal_mw", "switching_mw", "leakage_mw", "total_mw")
CSV_COLUMNS = ("section", "name", "cells") + POWER_COLUMNS + ("value", "minimum", "maximum")
TOLERANCE = 0.01
CLOCK_RATE_MATCH = 0.005
CLOCK_DUTY_MATCH = 0.01

# Stage DEFs in flow order, with the stage's name and the name of the hold cells it adds. At the clock tree
# stage the input pins' cells (port_hold) and the placement-stage repair (hold) are told apart by name.
STAGES = [
    ("cts_def", "clock tree", "placement-stage repair"),
    ("route_def", "global route", "global-route repair"),
    ("eco_func_def", "routed hold, func", "routed hold stage (func pass)"),
    ("eco_def", "routed hold, shift", "routed hold stage (shift pass)"),
    ("final_def", "final", "final stage"),
]


class Unusable(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"{what} {path} is missing")
    if path.stat().st_size == 0:
        raise Unusable(f"{what} {path} is empty")
    return path


# SIGN-OFF RUN
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ESCAPE = re.compile(r"\\(.)")


def read_figures(path):
    try:
        figures = json.loads(need_file(path, "report").read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Unusable(f"{path} holds no figures: {error}")
    found = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Unusable(f"{path} has no figure {name}")
        found[name] = float(value)
    return found


def read_table(path):
    table = {}
    with open(need_file(path, "power table")) as lines:
        if lines.readline().rstrip("\n") != TABLE_HEADER:
            raise Unusable(f"{path} line 1 is not the header {TABLE_HEADER!r}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unusable(f"{path} line {number} cannot be parsed: {line.strip()[:80]!r}")
            if fields[0] in table:
                raise Unusable(f"{path} line {number} repeats instance {fields[0]}")
            table[fields[0]] = (fields[1], *values)
    if not table:
        raise Unusable(f"{path} holds no instance")
    return table


def read_activity(path):
    activity = {}
    rows = need_file(path, "activity").read_text().splitlines()
    # The file ends with the loop that applies the table to every pin and port, which is code, not data.
    end = next((index for index, row in enumerate(rows) if row.startswith("foreach ")), len(rows))
    if end == len(rows) or rows[-1] != "}":
        raise Unusable(f"{path} does not end with the loop that applies the activity")
    for number, row in enumerate(rows[:end], 1):
        match = ACTIVITY_LINE.match(row)
        try:
            if not match:
                raise ValueError
            activity[ESCAPE.sub(r"\1", match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            raise Unusable(f"{path} line {number} cannot be parsed: {row[:80]!r}")
    if not activity:
        raise Unusable(f"{path} holds no activity")
    return activity


def read_library_list(path, power_dir):
    text = need_file(path, "power script").read_text()
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "(.*)"$', text, re.M)
    if not libraries or not here:
        raise Unusable(f"{path} names no Liberty files")
    paths = []
    for name in re.findall(r'"([^"]+)"', libraries[1]):
        # The macros' views lie in the run's own power folder, which is read where the run is now.
        if name.startswith(here[1] + "/"):
            name = str(power_dir / name[len(here[1]) + 1:])
        paths.append(need_file(name, "Liberty file"))
    if not paths:
        raise Unusable(f"{path} names no Liberty files")
    return paths


# LIBERTY
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_STATEMENT = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<complex>\w+)\s*\((?P<complex_args>(?:[^()"]|"[^"]*")*)\)\s*;?
  | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n}]*?)\s*(?:;|\n|(?=\}))
  )""", re.X)
LIBERTY_TEMPLATE = re.compile(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def parse_group(text, where):
    stack = []
    position = 0
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match or (not stack and not match["group"]):
            raise Unusable(f"{where} cannot be parsed near {text[position:position + 60].strip()!r}")
        position = match.end()
        if match["group"]:
            group = {"type": match["group"], "name": match["group_args"].strip().strip('"'), "attributes": {},
                     "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            stack.append(group)
        elif match["close"]:
            group = stack.pop()
            if not stack:
                return group
        elif match["complex"]:
            stack[-1]["attributes"][match["complex"]] = match["complex_args"]
        else:
            stack[-1]["attributes"][match["simple"]] = match["value"].strip('"')


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def power_table(group, templates, where):
    values = numbers(group["attributes"].get("values", ""))
    if len(values) == 1:
        return [0.0], values
    index = group["attributes"].get("index_1", templates.get(group["name"]))
    if index is None or len(numbers(index)) != len(values):
        raise Unusable(f"{where} has a power table whose index does not fit its values")
    return numbers(index), values


def interpolate(table, x):
    index, values = table
    if len(index) == 1:
        return values[0]
    i = 0
    while i < len(index) - 2 and x > index[i + 1]:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (x - index[i]) / (index[i + 1] - index[i])


# Energy in J and time in s of the library's units, None where the library gives none
def library_units(text):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(mV|V)"?', text)
    time = re.search(r'time_unit\s*:\s*"?([\d.]+)(ps|ns)"?', text)
    energy = None
    if capacitance and voltage:
        volt = float(voltage[1]) * {"mV": 1e-3, "V": 1.0}[voltage[2]]
        energy = float(capacitance[1]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[2]] * volt * volt
    return energy, (float(time[1]) * {"ps": 1e-12, "ns": 1e-9}[time[2]] if time else None)


def cell_view(cell, templates, units, where):
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    inputs = [pin for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    view = {"kind": "other", "clock_pins": {}, "gate_output": None, "inputs": [pin["name"] for pin in inputs],
            "outputs": [pin["name"] for pin in outputs], "units": units}
    if any(group["type"] in ("ff", "latch", "ff_bank", "latch_bank") for group in cell["groups"]):
        view["kind"] = "register"
    elif "clock_gating_integrated_cell" in cell["attributes"]:
        view["kind"] = "clock_gate"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", outputs[0]["attributes"].get("function", ""))
        source = inputs[0]["name"]
        if function == source:
            view["kind"] = "buffer"
        elif function in (f"!{source}", f"{source}'"):
            view["kind"] = "inverter"
    for pin in outputs:
        if pin["attributes"].get("clock_gate_out_pin") == "true":
            view["gate_output"] = pin["name"]
    if view["kind"] != "register":
        return view

    for pin in inputs:
        if pin["attributes"].get("clock") != "true":
            continue
        energies = []
        for group in pin["groups"]:
            if group["type"] == "internal_power":
                tables = {table["type"]: power_table(table, templates, f"{where} pin {pin['name']}")
                          for table in group["groups"] if table["type"] in ("rise_power", "fall_power")}
                energies.append((group["attributes"].get("when"), tables))
        view["clock_pins"][pin["name"]] = energies
    return view


def read_libraries(paths, used):
    views = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source:
            text = source.read()
        templates = {name: index for name, body in LIBERTY_TEMPLATE.findall(text)
                     for index in re.findall(r'index_1\s*\(\s*"([^"]*)"', body)}
        units = library_units(text)
        starts = list(LIBERTY_CELL.finditer(text))
        for number, start in enumerate(starts):
            name = start[1]
            if name not in used or name in views:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            block = LIBERTY_COMMENT.sub("", text[start.start():end]).replace("\\\n", " ")
            views[name] = cell_view(parse_group(block, f"{path.name} cell {name}"), templates, units,
                                    f"cell {name}")
    return views


# Probability that a Liberty expression holds, its pins taken as independent with the given duties
class Condition:
    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|\S)")
    ENDS = (None, "+", "|", ")", "^", "'")

    def __init__(self, text):
        self.tokens = self.TOKEN.findall(text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise Unusable(f"the condition {text!r} cannot be parsed")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        node = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.differ()
        while self.peek() not in self.ENDS:
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.differ())
        return node

    def differ(self):
        node = self.invert()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.invert())
        return node

    def invert(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.invert())
        node = self.atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def atom(self):
        token = self.take()
        if token == "(":
            node = self.either()
            if self.take() != ")":
                raise Unusable("a condition has an unbalanced bracket")
            return node
        if token in ("0", "1"):
            return ("constant", float(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise Unusable(f"a condition has the token {token!r} where a pin belongs")
        return ("pin", token)

    def probability(self, duty, node=None):
        node = node or self.tree
        if node[0] == "pin":
            return duty(node[1])
        if node[0] == "constant":
            return node[1]
        if node[0] == "not":
            return 1.0 - self.probability(duty, node[1])
        left, right = self.probability(duty, node[1]), self.probability(duty, node[2])
        if node[0] == "and":
            return left * right
        if node[0] == "or":
            return left + right - left * right
        return left + right - 2 * left * right


# DEF
def read_components(path):
    names = set()
    inside = False
    with open(need_file(path, "DEF")) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("COMPONENTS ")
            elif line.startswith("END COMPONENTS"):
                return names
            elif line.lstrip().startswith("- "):
                names.add(ESCAPE.sub(r"\1", line.split()[1]))
    raise Unusable(f"{path} has no complete COMPONENTS section")


def hold_stages(args, table):
    first = {}
    found = {}
    for option, _, _ in STAGES:
        found[option] = {name for name in read_components(getattr(args, option))
                         if HOLD_BUFFER.match(name) or SCAN_HOLD.match(name)}
        for name in found[option]:
            first.setdefault(name, option)
    final = found["final_def"]
    in_table = {name for name in table if HOLD_BUFFER.match(name) or SCAN_HOLD.match(name)}
    if final != in_table:
        apart = sorted(final ^ in_table)
        raise Unusable(f"the final DEF and the power table differ in {len(apart)} hold cells, first {apart[0]}")
    if not any(HOLD_BUFFER.match(name) for name in final):
        raise Unusable("the final DEF holds no hold cell")
    return {name: first[name] for name in final}


# GROUPS
class Group:
    def __init__(self, entry):
        self.name = entry["name"]
        self.section = entry["section"]
        self.order = entry["order"]
        self.names = any_of(entry.get("names", []))
        self.cells = any_of(entry.get("cells", []))
        self.kinds = set(entry.get("kinds", []))
        self.parts = [(part["name"], any_of(part["names"]), part.get("note", "")) for part in entry.get("parts", [])]
        self.members = []
        self.yielded = 0
        self.cell_taken = {}
        if self.section not in SECTIONS or not isinstance(self.order, int):
            raise Unusable(f"group {self.name} needs a section of {', '.join(SECTIONS)} and a whole order")
        if not (self.names or self.cells or self.kinds):
            raise Unusable(f"group {self.name} has no rule")

    def takes(self, name, cell, kinds):
        if self.names and self.names.search(name):
            return True
        if self.cells:
            if cell not in self.cell_taken:
                self.cell_taken[cell] = bool(self.cells.search(cell))
            if self.cell_taken[cell]:
                return True
        return bool(self.kinds & kinds)


def any_of(patterns):
    return re.compile("|".join(f"(?:{pattern})" for pattern in patterns)) if patterns else None


def read_groups(path):
    try:
        return [Group(entry) for entry in tomllib.loads(need_file(path, "groups").read_text())["group"]]
    except (tomllib.TOMLDecodeError, KeyError, re.error) as error:
        raise Unusable(f"{path} cannot be read: {error}")


# Each instance goes to the matching group of lowest order, and two groups of one order must not both match it.
def partition(table, kinds_of, groups):
    unmatched = {}
    overlaps = {}
    for name, row in table.items():
        kinds = kinds_of(name, row[0])
        matches = [group for group in groups if group.takes(name, row[0], kinds)]
        if not matches:
            unmatched.setdefault(re.sub(r"\d+", "N", name), []).append(name)
            continue
        lowest = min(group.order for group in matches)
        owners = [group for group in matches if group.order == lowest]
        if len(owners) > 1:
            overlaps.setdefault(tuple(group.name for group in owners), []).append(name)
        owners[0].members.append(name)
        for group in matches:
            if group.order > lowest:
                group.yielded += 1
    return unmatched, overlaps


# RECORD
class Record:
    def __init__(self, args):
        self.args = args
        self.figures = read_figures(args.run / "report.json")
        self.table = read_table(args.run / "power" / "instances.tsv")
        self.activity = read_activity(args.run / "activity" / "activity.tcl")
        libraries = read_library_list(args.run / "power" / "power.tcl", args.run / "power")
        self.groups = read_groups(args.groups)
        self.stage_of = hold_stages(args, self.table)
        if args.clock not in self.activity or self.activity[args.clock][0] <= 0:
            raise Unusable(f"the activity has no toggling clock {args.clock}")
        self.clock_rate = self.activity[args.clock][0]

        used = {row[0] for row in self.table.values()}
        self.views = read_libraries(libraries, used)
        bare = sorted({row[0] for row in self.table.values() if row[0] not in self.views and row[4]})
        if bare:
            raise Unusable(f"cells without a Liberty view carry power: {', '.join(bare)}")
        self.unmatched, self.overlaps = partition(self.table, self.kinds_of, self.groups)
        self.section = {section: [group for group in self.groups if group.section == section]
                        for section in SECTIONS}
        self.conditions = {}
        self.missing_duty = set()
        self.clock_pins = {name: self.clock_pin_power(name, self.views[row[0]]) for name, row in self.table.items()
                           if row[0] in self.views and self.views[row[0]]["kind"] == "register"}
        self.lines = []
        self.rows = []

    def kinds_of(self, name, cell):
        view = self.views.get(cell)
        if view is None:
            return set()
        kinds = {view["kind"]}
        if view["kind"] in ("buffer", "inverter"):
            for pin in view["outputs"]:
                density, duty = self.activity.get(f"{name}.{pin}", (0.0, 0.0))
                if abs(density / self.clock_rate - 1) <= CLOCK_RATE_MATCH and abs(duty - 0.5) <= CLOCK_DUTY_MATCH:
                    kinds.add("clock_buffer")
        return kinds

    def duty(self, name, pin):
        found = self.activity.get(f"{name}.{pin}")
        if found is None:
            self.missing_duty.add(f"{name}.{pin}")
            return 0.5
        return found[1]

    def clock_pin_power(self, name, view):
        energy_unit, time_unit = view["units"]
        if energy_unit is None or time_unit is None:
            raise Unusable(f"the Liberty file of {self.table[name][0]} gives no units of capacitance, voltage and time")
        slew = self.args.clock_slew_ps * 1e-12 / time_unit
        power = 0.0
        for pin, energies in view["clock_pins"].items():
            density = self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
            for when, tables in energies:
                energy = [interpolate(tables[kind], slew) for kind in ("rise_power", "fall_power") if kind in tables]
                if not energy:
                    continue
                weight = 1.0
                if when:
                    if when not in self.conditions:
                        self.conditions[when] = Condition(when)
                    weight = self.conditions[when].probability(lambda other: self.duty(name, other))
                power += sum(energy) / len(energy) * weight * density * energy_unit
        return power

    def totals(self, names):
        sums = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            for i, value in enumerate(self.table[name][1:]):
                sums[i] += value
        return len(names), sums

    # Text and table output
    def line(self, text=""):
        self.lines.append(text)

    def row(self, section, name, **fields):
        self.rows.append({"section": section, "name": name, **fields})

    def power(self, section, label, names, scale=1e3, extra="", indent=0):
        count, sums = self.totals(names)
        self.line(f"{' ' * indent}{label:<{40 - indent}} {count:>7} "
                  + " ".join(f"{value * scale:>10.3f}" for value in sums) + extra)
        self.row(section, label, cells=count, **{key: f"{value * 1e3:.9f}" for key, value in zip(POWER_COLUMNS, sums)})
        return sums

    def value(self, section, label, milliwatts, text="", cells=""):
        self.line(f"{label:<48} {milliwatts:10.3f} mW{text}")
        self.row(section, label, cells=cells, total_mw=f"{milliwatts:.9f}")

    def header(self, title, columns=None):
        self.line(f"{title:<40} " + (columns or f"{'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} "
                                               f"{'total':>10}"))

    # SECTIONS OF THE RECORD
    def write_figures(self):
        rate = self.clock_rate
        self.line(f"POWER RECORD of {self.args.run}")
        self.line(f"clock {self.args.clock} at {rate / 2e9:.3f} GHz ({rate:g} transitions/s), {len(self.table)} "
                  "instances")
        self.line()
        self.line("SIGN-OFF FIGURES (report.json)")
        for name in FIGURES:
            self.value("figure", name, self.figures[name])
        self.line()

    def write_units(self):
        whole = self.figures["power_mw"] * 1e-3
        self.header("POWER BY UNIT (mW)", f"{'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} "
                                          f"{'total':>10} {'share':>6} {'clock pins':>10}")
        notes = []
        everything = []
        for group in self.section["unit"]:
            pins = sum(self.clock_pins.get(name, 0.0) for name in group.members)
            total = sum(self.table[name][4] for name in group.members)
            self.power("unit", group.name, group.members, extra=f" {100 * total / whole:5.1f}% {pins * 1e3:10.3f}")
            for part, pattern, note in group.parts:
                members = [name for name in group.members if pattern.search(name)]
                pins = sum(self.clock_pins.get(name, 0.0) for name in members)
                self.power("unit part", part, members, indent=2, extra=f" {'':6} {pins * 1e3:10.3f}")
                notes += [note] if note else []
            everything += group.members
        pins = sum(self.clock_pins.get(name, 0.0) for name in everything)
        total = sum(self.table[name][4] for name in everything)
        self.power("unit", "all units", everything, extra=f" {100 * total / whole:5.1f}% {pins * 1e3:10.3f}")
        for note in notes:
            self.lines += textwrap.wrap(note, 110)
        self.line("The clock pins are the part of a unit's internal power that the clock network below estimates "
                  "for its")
        self.line("registers' clock pins.")
        self.line()

    def write_clock(self):
        self.header("CLOCK NETWORK (mW)")
        network = []
        for group in self.section["clock"]:
            extra = f"  ({group.yielded} taken by other groups first)" if group.yielded else ""
            self.power("clock", group.name, group.members, extra=extra)
            network += group.members
        sums = self.power("clock", "tree and gates", network,
                          extra=f"  sign-off clock_power_mw {self.figures['clock_power_mw']:.3f}")
        _, registers = self.totals(list(self.clock_pins))
        pins = sum(self.clock_pins.values())
        self.value("clock", "register clock pins (estimate)", pins * 1e3,
                   f" of the {len(self.clock_pins)} registers' {registers[3] * 1e3:.3f} mW", len(self.clock_pins))
        self.value("clock", "clock network with the register clock pins", (sums[3] + pins) * 1e3)
        self.value("clock", "registers less their clock pins", (registers[3] - pins) * 1e3,
                   f", sign-off sequential_power_mw {self.figures['sequential_power_mw']:.3f} holds both")
        leaves = [name for name in network if LEAF_BUFFER.match(name)]
        self.value("clock", "leaf nets' switching (in the leaf buffers)", self.totals(leaves)[1][1] * 1e3)
        self.line(f"The register clock pins are each register's Liberty internal energy on its clock pin at "
                  f"{self.args.clock_slew_ps:g} ps,")
        self.line("weighted by the pins' duties in its when conditions, times the clock pin's transitions. The "
                  "estimate is")
        self.line("part of the registers' internal power and is taken from them, not added.")

        # Estimate against the table on registers whose other pins stay still
        ratios = []
        for name, estimate in self.clock_pins.items():
            view = self.views[self.table[name][0]]
            others = [self.activity.get(f"{name}.{pin}") for pin in view["inputs"] + view["outputs"]
                      if pin not in view["clock_pins"]]
            if estimate > 0 and self.table[name][1] > 0 and all(pin and pin[0] == 0 for pin in others):
                ratios.append(estimate / self.table[name][1])
        ratios.sort()
        if ratios:
            self.line(f"On the {len(ratios)} registers whose other pins do not toggle, the estimate is "
                      f"{ratios[len(ratios) // 2]:.3f} of their internal power ({ratios[0]:.3f} to {ratios[-1]:.3f}).")
        else:
            self.line("No register has only its clock pin toggling, to hold the estimate against.")
        if self.missing_duty:
            self.line(f"{len(self.missing_duty)} register pins have no activity and were taken at duty 0.5, first "
                      f"{sorted(self.missing_duty)[0]}.")
        self.line()

    def write_hold(self):
        hold = [name for name in self.stage_of if HOLD_BUFFER.match(name)]
        taken = {name for group in self.section["hold"] for name in group.members}
        if not taken.issuperset(self.stage_of):
            raise Unusable("the groups of section hold do not take every hold cell of the final DEF")
        self.header("HOLD CELLS (uW)")
        for option, _, label in STAGES:
            members = [name for name in hold if self.stage_of[name] == option]
            if option == "cts_def":
                self.power("hold", "input pins", [name for name in members if name.startswith("port_")], 1e6)
                members = [name for name in members if not name.startswith("port_")]
            self.power("hold", label, members, 1e6)
        ports = sum(1 for name in hold if name.startswith("port_"))
        self.power("hold", "all hold cells", hold, 1e6, f"  ({len(hold) - ports} hold, {ports} port_hold)")
        scan = [name for name in self.stage_of if SCAN_HOLD.match(name)]
        stages = sorted({stage for option, stage, _ in STAGES for name in scan if self.stage_of[name] == option})
        self.power("hold", "scan input hold cells", scan, 1e6, f"  (added at {', '.join(stages)})" if stages else "")
        self.line()

    def write_inserted(self):
        self.header("SPARES AND TAPS (uW)")
        for group in self.section["spare"] + self.section["physical"]:
            self.power("spare and tap", group.name, group.members, 1e6)
        self.line()
        self.header("OTHER REPAIR CELLS (uW)")
        everything = []
        for group in self.section["repair"]:
            self.power("repair", group.name, group.members, 1e6)
            everything += group.members
        self.power("repair", "all other repair cells", everything, 1e6)
        self.line()

    def write_leakage(self):
        self.header("LEAKAGE BY THRESHOLD VOLTAGE", f"{'cells':>7} {'leakage mW':>10} {'share':>10}")
        macros = {name for group in self.section["macro"] for name in group.members}
        flavours = {flavour: [0, 0.0] for flavour in VT_NAMES.values()}
        for name, row in self.table.items():
            match = VT_SUFFIX.search(row[0])
            flavour = "macros" if name in macros else VT_NAMES[match[1]] if match else "other cells"
            flavours.setdefault(flavour, [0, 0.0])
            flavours[flavour][0] += 1
            flavours[flavour][1] += row[3]
        whole = sum(leakage for _, leakage in flavours.values())
        for flavour, (count, leakage) in flavours.items():
            self.line(f"{flavour:<40} {count:>7} {leakage * 1e3:>10.3f} {100 * leakage / whole:>9.1f}%")
            self.row("leakage by vt", flavour, cells=count, leakage_mw=f"{leakage * 1e3:.9f}")
        self.line(f"{'all':<40} {len(self.table):>7} {whole * 1e3:>10.3f}  sign-off leakage_power_mw "
                  f"{self.figures['leakage_power_mw']:.3f}")
        self.line()

    def write_gates(self):
        self.header("PIPELINE GROUPS, CLOCK GATE OPEN", f"{'gates':>7} {'mean':>7} {'min':>7} {'max':>7} "
                                                        f"{'gates mW':>10}")
        gates = {}
        for name in (name for group in self.section["clock"] for name in group.members):
            view = self.views.get(self.table[name][0])
            if view is None or view["kind"] != "clock_gate":
                continue
            if not view["gate_output"] or f"{name}.{view['gate_output']}" not in self.activity:
                raise Unusable(f"clock gate {name} has no activity on its gated clock")
            share = self.activity[f"{name}.{view['gate_output']}"][0] / self.clock_rate
            key = re.sub(r"_copy\d+$", "", re.sub(r"\[\d+\]", "[*]", name)).rsplit(".", 1)[0]
            gates.setdefault(key, []).append((share, self.table[name][4]))
        if not gates:
            raise Unusable("no clock gate found")
        for key, members in sorted(gates.items()):
            shares = [share for share, _ in members]
            mean = sum(shares) / len(shares)
            power = sum(total for _, total in members)
            self.line(f"{key:<40} {len(members):>7} {100 * mean:>6.1f}% {100 * min(shares):>6.1f}% "
                      f"{100 * max(shares):>6.1f}% {power * 1e3:>10.3f}")
            self.row("gate group open", key, cells=len(members), total_mw=f"{power * 1e3:.9f}", value=f"{mean:.9f}",
                     minimum=f"{min(shares):.9f}", maximum=f"{max(shares):.9f}")
        self.line("open = gated clock transitions / clock transitions, over the gate and its copies")
        self.line()

    def write_macros(self):
        macros = sorted(name for group in self.section["macro"] for name in group.members)
        if not macros:
            raise Unusable("no SRAM macro found")
        self.line(f"{'SRAM MACROS':<42} {'cell':<16} {'ce_in':>7} {'we_in':>7} {'mW':>8}")
        for name in macros:
            if f"{name}.ce_in" not in self.activity:
                raise Unusable(f"macro {name} has no activity on ce_in")
            enable = self.activity[f"{name}.ce_in"][1]
            write = self.activity.get(f"{name}.we_in")
            self.line(f"{name:<42} {self.table[name][0]:<16} {enable:>7.3f} "
                      + (f"{write[1]:>7.3f}" if write else f"{'-':>7}") + f" {self.table[name][4] * 1e3:>8.3f}")
            self.row("macro", name, cells=1, total_mw=f"{self.table[name][4] * 1e3:.9f}")
            self.row("macro duty", f"{name}.ce_in", value=f"{enable:.9f}")
            if write:
                self.row("macro duty", f"{name}.we_in", value=f"{write[1]:.9f}")
        total = sum(self.table[name][4] for name in macros)
        self.line(f"{f'all {len(macros)} macros':<42} {'':<16} {'':>7} {'':>7} {total * 1e3:>8.3f}  sign-off "
                  f"macro_power_mw {self.figures['macro_power_mw']:.3f}")
        self.line("duty = share of the time the pin is high, ce_in being the access enable and we_in the write")
        self.line()

    def write_check(self):
        self.header("CHECK, GROUPS OF THE PARTITION", f"{'order':>7} {'cells':>7} {'total mW':>10} {'yielded':>8}")
        everything = []
        for group in sorted(self.groups, key=lambda group: (group.order, SECTIONS.index(group.section))):
            count, sums = self.totals(group.members)
            label = f"{group.section}: {group.name}"
            self.line(f"{label:<40} {group.order:>7} {count:>7} {sums[3] * 1e3:>10.3f} {group.yielded:>8}")
            self.row("partition", label, cells=count, value=group.yielded,
                     **{key: f"{value * 1e3:.9f}" for key, value in zip(POWER_COLUMNS, sums)})
            everything += group.members
        self.line("yielded = instances that the group's rule takes but a group of lower order took first")
        sums = self.power("check", "all groups", everything)
        difference = sums[3] * 1e3 / self.figures["power_mw"] - 1
        self.value("check", "sign-off power_mw", self.figures["power_mw"],
                   f", the groups differ by {100 * difference:+.4f}%")
        for pattern, names in sorted(self.unmatched.items()):
            self.line(f"no group took {pattern}: {len(names)} instances, first {names[0]}")
        if not self.unmatched:
            self.line("no group took: none")

        failures = []
        if self.unmatched:
            failures.append(f"{sum(len(names) for names in self.unmatched.values())} instances fall in no group")
        for owners, names in sorted(self.overlaps.items()):
            failures.append(f"{len(names)} instances fall in both {' and '.join(owners)} of one order, first "
                            f"{names[0]}")
        if len(everything) != len(set(everything)) or set(everything) != set(self.table):
            failures.append(f"the groups take {len(everything)} instances, the table holds {len(self.table)}")
        if abs(difference) > TOLERANCE:
            failures.append(f"the groups sum to {sums[3] * 1e3:.3f} mW, {100 * difference:+.2f}% off the "
                            f"sign-off's power_mw {self.figures['power_mw']:.3f}")
        for failure in failures:
            self.line(f"FAIL: {failure}")
        if not failures:
            self.line(f"PASS: {len(self.groups)} groups take each of the {len(self.table)} instances once and sum to "
                      f"within {100 * TOLERANCE:g}% of power_mw")
        return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    for option, stage, _ in STAGES:
        parser.add_argument("--" + option.replace("_", "-"), dest=option, required=True,
                            help=f"DEF after the {stage} stage")
    parser.add_argument("--groups", type=Path, default=Path(__file__).with_name("power_groups.toml"))
    parser.add_argument("--clock", default="clk", help="clock port (default clk)")
    # At 20 ps the estimate of r24 comes within 2% of the table on registers whose other pins stay still.
    parser.add_argument("--clock-slew-ps", type=float, default=20.0,
                        help="slew at the registers' clock pins for their Liberty energy (default 20)")
    parser.add_argument("--out", required=True, type=Path, help="text record")
    parser.add_argument("--csv", required=True, type=Path, help="table of every row of the record")
    args = parser.parse_args()

    try:
        record = Record(args)
        record.write_figures()
        record.write_units()
        record.write_clock()
        record.write_hold()
        record.write_inserted()
        record.write_leakage()
        record.write_gates()
        record.write_macros()
        passed = record.write_check()
    except (Unusable, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    args.out.write_text("\n".join(record.lines) + "\n")
    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=CSV_COLUMNS)
        writer.writeheader()
        writer.writerows(record.rows)
    print("\n".join(record.lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
