"""Map a metal-only change onto the layout's spare cells, and write the edit that the layout script applies."""
import argparse
import collections
import gzip
import itertools
import pathlib
import random
import re
import sys
import tomllib

sys.setrecursionlimit(200000)

# New nets of the change
PREFIX = "rel21_"


def fail(message):
    sys.exit(f"spare_change: {message}")


# LIBERTY
def read_liberty(paths):
    """Pin directions, output functions and whether the cell holds state, for every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end >= 0 else len(text)]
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
            cells[match.group(1)] = {"pins": pins, "state": state, "functions": functions}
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
    assigns = re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", text, re.M)
    return ports, instances, [(clean(left), clean(right)) for left, right in assigns]


class Design:
    def __init__(self, path, liberty):
        self.path = path
        self.ports, self.instances, assigns = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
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
                fail(f"{path}: cell {cell} of {name} is in no Liberty file given")
            directions = liberty[cell]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail(f"{path}: pin {pin} of {cell} is unknown")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in assigns:
            if right.startswith(("1'b", "1'h")):
                self.driver[left] = ("const", int(right[-1]))
            else:
                self.alias[left] = right

    def holds_state(self, name):
        return self.liberty[self.instances[name][0]]["state"]

    def ends(self):
        """Every data input of a state-holding cell: (instance, pin) to its net. Clock pins are left out."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not self.holds_state(name):
                continue
            directions = self.liberty[cell]["pins"]
            for pin, net in pins.items():
                if directions.get(re.sub(r"\[\d+\]$", "", pin), directions.get(pin)) == "output":
                    continue
                if pin in ("CLK", "GCLK", "clk"):
                    continue
                found[(name, pin)] = net
        return found


# SIMULATION
# Every leaf (input port, register output, undriven net) takes random patterns. The bits of one word share a
# mode in each block: random, mostly low, mostly high, or small (the three lowest bits random, the rest low), so
# that an address decode is met often.
BLOCK_BITS = 2048
BLOCKS = 32
MODES = ("random", "low", "high", "small")
MASK = (1 << (BLOCK_BITS * BLOCKS)) - 1


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|()^]*", expression):
        fail(f"cannot read the Liberty function '{text}'")
    for name in set(re.findall(r"[A-Za-z_]\w*", expression)):
        if name not in inputs:
            fail(f"the Liberty function '{text}' names {name}, which is no input pin")
    if not inputs:
        if expression.strip() not in ("0", "1"):
            fail(f"cannot read the tie function '{text}'")
        constant = MASK if expression.strip() == "1" else 0
        return lambda: constant
    return eval(f"lambda {', '.join(inputs)}: {expression}")  # noqa: S307 (Liberty text of the kit)


def word_of(key):
    match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", key[1])
    if match:
        return (key[0], match.group(1) + match.group(3)), int(match.group(2))
    return (key[0], key[1]), 0


class Patterns:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.modes = {}

    def bits(self, terms):
        block = self.random.getrandbits(BLOCK_BITS)
        for _ in range(abs(terms) - 1):
            more = self.random.getrandbits(BLOCK_BITS)
            block = block & more if terms > 0 else block | more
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
    def __init__(self, design, patterns, leaves=None):
        self.design = design
        self.patterns = patterns
        self.values = dict(leaves or {})
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            directions = self.design.liberty[cell]["pins"]
            inputs = sorted(name for name, direction in directions.items() if direction != "output")
            text = self.design.liberty[cell]["functions"].get(pin)
            if text is None:
                fail(f"output {pin} of {cell} has no Liberty function")
            self.compiled[key] = (inputs, compile_function(text, inputs))
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.design.alias:
            result = self.value(self.design.alias[net])
            self.values[net] = result
            return result
        source = self.design.driver.get(net)
        if source is None:
            result = self.patterns.leaf(("undriven", net))
        elif source[0] == "const":
            result = MASK if source[1] else 0
        elif source[0] == "port":
            result = self.patterns.leaf(("port", source[1]))
        elif self.design.holds_state(source[0]):
            result = self.patterns.leaf(("state", source[0], source[1]))
        else:
            cell, pins = self.design.instances[source[0]]
            inputs, function = self.function(cell, source[1])
            missing = [name for name in inputs if name not in pins]
            if missing:
                fail(f"{self.design.path}: {source[0]} has no net on {missing}")
            result = function(*[self.value(pins[name]) for name in inputs]) & MASK
        self.values[net] = result
        return result


# CHANGED ENDS
def changed_ends(release, changed, patterns):
    """Register inputs of the patched design whose values differ from the release's, and the new ones."""
    release_ends = release.ends()
    release_values = Simulation(release, patterns)
    changed_values = Simulation(changed, patterns)
    found = {}
    for end, net in sorted(changed.ends().items()):
        value = changed_values.value(net)
        if end not in release_ends or release_values.value(release_ends[end]) != value:
            found[end] = value
    return found


# LAYOUT PLACES
def read_def_places(path):
    """Instance to (cell, x, y) in um of its origin, and the die's units."""
    text = pathlib.Path(path).read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    return places


def read_spare_table(path):
    lines = [line for line in pathlib.Path(path).read_text().splitlines() if not line.startswith("#")]
    header = lines[0].split(",")
    return [dict(zip(header, line.split(","))) for line in lines[1:]]


# RECIPE
class Recipe:
    def __init__(self, path):
        with open(path, "rb") as handle:
            self.data = tomllib.load(handle)
        self.anchors = self.data["anchors"]
        self.gates = {gate["name"]: gate for gate in self.data.get("gate", [])}
        self.flops = {flop["name"]: flop for flop in self.data.get("flop", [])}
        self.ends = self.data.get("end", [])
        if len(self.gates) != len(self.data.get("gate", [])) or len(self.flops) != len(self.data.get("flop", [])):
            fail(f"{path}: a gate or flop name is used twice")


def anchor_values(recipe, simulation):
    """The value of every anchor's expression over the layout's ports and register outputs."""
    def port(name):
        if name not in simulation.design.ports:
            fail(f"anchor names port {name}, which the layout lacks")
        return simulation.value(name)

    def reg(name):
        if name not in simulation.design.instances:
            fail(f"anchor names register {name}, which the layout lacks")
        return ~simulation.patterns.leaf(("state", name, "QN")) & MASK

    values = {}
    for name, expression in recipe.anchors.items():
        values[name] = eval(expression, {"__builtins__": {}}, {"port": port, "reg": reg}) & MASK  # noqa: S307
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="netlist of the release's synthesis")
    parser.add_argument("--changed", required=True, help="netlist of the patched design, from the same script")
    parser.add_argument("--layout", required=True, help="netlist of the release's final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the release's final layout")
    parser.add_argument("--spares", required=True, help="the hand-off spare table of the final layout")
    parser.add_argument("--plan", required=True, help="the spare plan (reach)")
    parser.add_argument("--chains", required=True, help="scan chain record of the layout")
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the edit and its reports")
    parser.add_argument("--plan-copy", required=True, type=pathlib.Path, help="the spare plan with the used spares")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    liberty = read_liberty(args.lib)
    release = Design(args.release, liberty)
    changed = Design(args.changed, liberty)
    layout = Design(args.layout, liberty)
    recipe = Recipe(args.recipe)
    with open(args.plan, "rb") as handle:
        plan = tomllib.load(handle)
    reach = float(plan["reach_um"])
    report = []

    # CHANGED ENDS
    patterns = Patterns(args.seed)
    ends = changed_ends(release, changed, patterns)
    report.append(f"changed ends of the patched design ({BLOCK_BITS * BLOCKS} patterns): {len(ends)}")
    report += [f"  {name}/{pin}" for name, pin in ends]

    # Each new register of the patched design is a flop of the recipe; its output is the same leaf in both.
    register_of = {}
    for flop in recipe.flops.values():
        matches = [name for name in changed.instances if changed.holds_state(name)
                   and re.fullmatch(re.escape(flop["register"]).replace("\\*", ".*"), name)]
        if len(matches) != 1:
            fail(f"flop {flop['name']} stands for {flop['register']}, which names {len(matches)} registers")
        if matches[0] in release.instances:
            fail(f"flop {flop['name']} stands for {matches[0]}, which the release already has")
        register_of[flop["name"]] = matches[0]

    # ANCHORS
    simulation = Simulation(layout, patterns)
    anchors = anchor_values(recipe, simulation)
    by_value = collections.defaultdict(list)
    for net, source in layout.driver.items():
        if source[0] == "port" or net.startswith(plan["prefix"]):
            continue
        by_value[simulation.value(net)].append(net)
    places = read_def_places(args.def_file)

    def position(name):
        if name in places:
            cell, x, y = places[name]
            return x, y
        fail(f"{name} has no place in the layout")

    def net_points(net):
        points = []
        for instance, _ in layout.loads.get(net, []) + ([layout.driver[net]] if net in layout.driver else []):
            if instance in places:
                points.append(position(instance))
        return points

    anchor_nets = {}
    for name, value in anchors.items():
        nets = sorted(by_value.get(value, []))
        if not nets:
            fail(f"anchor {name} ({recipe.anchors[name]}) is no net of the layout")
        anchor_nets[name] = nets
    report.append("")
    report.append("anchors (layout nets with the anchor's logic)")
    for name, nets in anchor_nets.items():
        report.append(f"  {name:24s} {', '.join(nets[:4])}{' ...' if len(nets) > 4 else ''}")

    # RECIPE AGAINST THE PATCHED DESIGN
    # The recipe's gates are evaluated with the spare kinds' Liberty functions, and each new flop's output is
    # the leaf of the patched design's register that it stands for.
    masters = {kind["kind"]: kind["master"] for kind in plan["kinds"]}
    masters["tie_hi"] = next(kind["master"] for kind in plan["kinds"] if kind["kind"] == "tie_hi")
    flop_values = {name: patterns.leaf(("state", register, "QN")) for name, register in register_of.items()}
    gate_values = {}

    def source_value(source, stack=()):
        kind, _, name = source.partition(":")
        if kind == "anchor":
            return anchors[name]
        if kind == "flop":
            return flop_values[name]
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            if instance not in layout.instances or pin not in layout.instances[instance][1]:
                fail(f"source {source}: the layout has no such pin")
            return simulation.value(layout.instances[instance][1][pin])
        if kind == "tie_hi":
            return MASK
        if kind == "tie_lo":
            return 0
        if kind == "gate":
            if name in stack:
                fail(f"gate {name} is in a loop")
            if name not in gate_values:
                gate = recipe.gates[name]
                cell = masters[gate["kind"]]
                output = next(pin for pin, direction in liberty[cell]["pins"].items() if direction == "output")
                inputs, function = simulation.function(cell, output)
                if sorted(gate["pins"]) != inputs:
                    fail(f"gate {name} ({cell}) gives pins {sorted(gate['pins'])}, the cell has {inputs}")
                gate_values[name] = function(*[source_value(gate["pins"][pin], stack + (name,)) for pin in inputs]) & MASK
            return gate_values[name]
        fail(f"unknown source {source}")

    driven = {}
    for end in recipe.ends:
        instance, pin = end["pin"].rsplit("/", 1)
        driven[(instance, pin)] = end["source"]
    for name, flop in recipe.flops.items():
        driven[(register_of[name], "D")] = flop["D"]
    missing = sorted(set(ends) - set(driven))
    extra = sorted(set(driven) - set(ends))
    if missing or extra:
        fail(f"the recipe drives other ends than the change: missing {missing}, not changed {extra}")
    report.append("")
    report.append("recipe against the patched design")
    for end, source in sorted(driven.items()):
        equal = source_value(source) == ends[end]
        report.append(f"  {end[0]}/{end[1]} from {source}: {'same logic' if equal else 'DIFFERENT'}")
        if not equal:
            (args.out / "spare_change.txt").write_text("\n".join(report) + "\n")
            fail(f"the recipe's {source} differs from the patched design at {end[0]}/{end[1]}")


    # SPARES
    table = read_spare_table(args.spares)
    used_before = set(plan.get("used", []))
    free = [row for row in table if row["instance"] not in used_before]
    left = collections.Counter((row["island"], row["kind"]) for row in free)
    chosen = {}
    notes = []

    def point(item):
        kind, _, name = item.partition(":")
        if kind in ("gate", "flop"):
            row = chosen[name]
            return float(row["x_um"]), float(row["y_um"])
        return position(item)

    def pick(name, kind, near):
        points = [point(item) for item in near]
        tx = sum(x for x, _ in points) / len(points)
        ty = sum(y for _, y in points) / len(points)
        rows = sorted((abs(float(row["x_um"]) - tx) + abs(float(row["y_um"]) - ty), row["instance"], row)
                      for row in free if row["kind"] == kind and row["instance"] not in
                      {chosen_row["instance"] for chosen_row in chosen.values()})
        within = [(distance, row) for distance, _, row in rows if distance <= reach]
        if not within:
            nearest = f"{rows[0][2]['instance']} at {rows[0][0]:.1f} um" if rows else "none"
            fail(f"{name} needs a {kind} within {reach:g} um of ({tx:.1f}, {ty:.1f}); the nearest free one is {nearest}")
        keeping = [(distance, row) for distance, row in within if left[(row["island"], kind)] >= 2]
        distance, row = (keeping or within)[0]
        if not keeping:
            notes.append(f"island {row['island']} gives its last {kind} to {name}")
        left[(row["island"], kind)] -= 1
        chosen[name] = row
        return row, distance, (tx, ty)

    placed = []
    for name, flop in recipe.flops.items():
        row, distance, target = pick(name, "flop", flop["near"])
        placed.append((name, "flop", row, distance, target))
    for name, gate in recipe.gates.items():
        row, distance, target = pick(name, gate["kind"], gate["near"])
        placed.append((name, gate["kind"], row, distance, target))

    # Each island's tie-high cell serves every gate of that island that takes a constant 1.
    tie_high = {}
    for name, gate in recipe.gates.items():
        if "tie_hi" in gate["pins"].values():
            island = chosen[name]["island"]
            if island not in tie_high:
                rows = [row for row in free if row["island"] == island and row["kind"] == "tie_hi"]
                if not rows:
                    fail(f"island {island} has no free tie-high cell for {name}")
                tie_high[island] = rows[0]
                left[(island, "tie_hi")] -= 1
                if left[(island, "tie_hi")] < 1:
                    notes.append(f"island {island} gives its last tie_hi to {name}")

    # NETS
    # A net is named by what drives it: an anchor's chosen net, the old net of a pin, or a new net.
    nets = {}
    connections = []

    def spare_point(name):
        row = chosen[name]
        return float(row["x_um"]), float(row["y_um"])

    def net_for(source, user):
        kind, _, name = source.partition(":")
        if kind == "anchor":
            ux, uy = spare_point(user)
            best = min(anchor_nets[name], key=lambda net: (min(
                (abs(x - ux) + abs(y - uy) for x, y in net_points(net)), default=float("inf")), net))
            driver = layout.driver[best]
            key = f"anchor_{name}"
            nets.setdefault(key, ("driver", driver[0], driver[1], best))
            return key
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            key = f"old_{instance}_{pin}"
            nets.setdefault(key, ("pin", instance, pin, layout.instances[instance][1][pin]))
            return key
        if kind in ("gate", "flop"):
            return f"{PREFIX}{name}"
        if kind == "tie_hi":
            return f"{PREFIX}high_{chosen[user]['island']}"
        fail(f"unknown source {source}")

    for name, gate in recipe.gates.items():
        instance = chosen[name]["instance"]
        cell = masters[gate["kind"]]
        output = next(pin for pin, direction in liberty[cell]["pins"].items() if direction == "output")
        nets[f"{PREFIX}{name}"] = ("new",)
        connections.append((f"{PREFIX}{name}", instance, output))
        for pin, source in sorted(gate["pins"].items()):
            if source == "tie_lo":
                continue
            key = net_for(source, name)
            if source == "tie_hi":
                nets[key] = ("new",)
            connections.append((key, instance, pin))
    for island, row in tie_high.items():
        connections.append((f"{PREFIX}high_{island}", row["instance"], "H"))
    for end in recipe.ends:
        instance, pin = end["pin"].rsplit("/", 1)
        connections.append((net_for(end["source"], end["source"].partition(":")[2]), instance, pin))

    # FLOPS: CLOCK, SCAN
    chains = []
    for line in pathlib.Path(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            while len(chains) <= int(fields[0]):
                chains.append([])
            chains[int(fields[0])].append(fields[2])
    lengths = [len(chain) for chain in chains]
    # The best hop of each flop in each chain that it may join, then the assignment of flops to chains, one
    # flop a chain, that splits the fewest hops off the flops' own clock leaves and adds the least chain.
    options = {}
    for name, flop in recipe.flops.items():
        instance = chosen[name]["instance"]
        nets[f"{PREFIX}{name}"] = ("new",)
        connections.append((f"{PREFIX}{name}", instance, "QN"))
        connections.append((net_for(flop["D"], name), instance, "D"))
        reference = flop["clock_of"]
        clock = layout.instances[reference][1]["CLK"]
        nets[f"clock_{name}"] = ("pin", reference, "CLK", clock)
        connections.append((f"clock_{name}", instance, "CLK"))
        fx, fy = spare_point(name)
        for chain in flop["chains"]:
            members = chains[chain]
            best = None
            for index in range(len(members) - 1):
                ahead, behind = members[index], members[index + 1]
                # Only a direct hop is split, so that no hold cell of the chain is left on the wrong side.
                if layout.instances[behind][1].get("SI") != layout.instances[ahead][1].get("QN"):
                    continue
                ax, ay = position(ahead)
                bx, by = position(behind)
                added = abs(ax - fx) + abs(ay - fy) + abs(fx - bx) + abs(fy - by) - abs(ax - bx) - abs(ay - by)
                leaves = (layout.instances[ahead][1].get("CLK") == clock, layout.instances[behind][1].get("CLK") == clock)
                key = (2 - sum(leaves), added, index)
                if best is None or key < best[0]:
                    best = (key, index, ahead, behind, added, leaves)
            if best:
                options[(name, chain)] = best
    names = list(recipe.flops)
    assignments = []
    for order in itertools.permutations(sorted({chain for flop in recipe.flops.values() for chain in flop["chains"]}),
                                        len(names)):
        if all((name, chain) in options for name, chain in zip(names, order)):
            picks = [options[(name, chain)] for name, chain in zip(names, order)]
            assignments.append((sum(pick[0][0] for pick in picks), sum(pick[4] for pick in picks), order))
    if not assignments:
        fail("the new flops find no chains among those allowed, one flop a chain")
    _, _, order = min(assignments)
    scan_lines = []
    where = {(True, True): "both on its clock leaf", (True, False): "the flop ahead on its clock leaf",
             (False, True): "the flop behind on its clock leaf", (False, False): "neither on its clock leaf"}
    for name, chain in zip(names, order):
        instance = chosen[name]["instance"]
        _, index, ahead, behind, added, leaves = options[(name, chain)]
        nets[f"scan_{name}"] = ("pin", ahead, "QN", layout.instances[ahead][1]["QN"])
        nets[f"enable_{name}"] = ("pin", ahead, "SE", layout.instances[ahead][1]["SE"])
        connections.append((f"scan_{name}", instance, "SI"))
        connections.append((f"enable_{name}", instance, "SE"))
        connections.append((f"{PREFIX}{name}", behind, "SI"))
        position_in_chain = chains[chain].index(ahead)
        chains[chain].insert(position_in_chain + 1, instance)
        scan_lines.append(f"  {name} ({instance}) into chain {chain} after {ahead}, before {behind}: "
                          f"{added:.1f} um more chain, {where[leaves]}")
    new_lengths = [len(chain) for chain in chains]
    if max(new_lengths) - min(new_lengths) > 1:
        fail(f"the chains would be {new_lengths} flops long, more than one flop apart")

    # REPORT
    report.append("")
    report.append("spares")
    for name, kind, row, distance, target in placed:
        report.append(f"  {name:24s} {kind:7s} {row['instance']:26s} island {row['island']:6s} "
                      f"{distance:5.1f} um from ({target[0]:.1f}, {target[1]:.1f})")
    for island, row in sorted(tie_high.items()):
        report.append(f"  {'constant 1 of ' + island:24s} tie_hi  {row['instance']}")
    report += [f"  note: {note}" for note in notes]
    report.append("")
    report.append(f"scan chains: {lengths} flops before, {new_lengths} after")
    report += scan_lines
    used = sorted({row["instance"] for row in chosen.values()} | {row["instance"] for row in tie_high.values()})
    report.append("")
    report.append(f"spares used: {len(used)}")

    # EDIT
    def word(text):
        if re.search(r"[{}\\\s]", text):
            fail(f"the name '{text}' can't be written as a Tcl word")
        return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"

    lines = [f"# Generated by scripts/spare_change.py from {args.recipe} and the layout {args.layout}. Regenerate, do not edit.",
             "set change_nets {"]
    for key, definition in sorted(nets.items()):
        if definition[0] == "new":
            lines.append(f"  {{{key} new}}")
        else:
            lines.append(f"  {{{key} {definition[0]} {word(definition[1])} {definition[2]} {word(definition[3])}}}")
    lines.append("}")
    lines.append("set change_connections {")
    for key, instance, pin in connections:
        lines.append(f"  {{{key} {word(instance)} {pin}}}")
    lines.append("}")
    lines.append("set change_used {" + " ".join(used) + "}")
    lines.append("set change_flops {" + " ".join(chosen[name]["instance"] for name in recipe.flops) + "}")
    (args.out / "edit.tcl").write_text("\n".join(lines) + "\n")

    record = [f"chain order after the metal change"]
    for chain, members in enumerate(chains):
        record.append(f"{chain:<6} {'scan_in[' + str(chain) + ']':<12} {'scan_out[' + str(chain) + ']':<12} {len(members):6d}")
    record.append("")
    for chain, members in enumerate(chains):
        record += [f"{chain} {index} {name}" for index, name in enumerate(members)]
    (args.out / "scan_chains.txt").write_text("\n".join(record) + "\n")
    (args.out / "used.txt").write_text("\n".join(used) + "\n")
    (args.out / "registers.txt").write_text("".join(f"{chosen[name]['instance']} {register}\n"
                                                    for name, register in register_of.items()))
    plan_text = pathlib.Path(args.plan).read_text()
    if not re.search(r"^used = \[\]$", plan_text, re.M):
        fail(f"{args.plan} already lists used spares")
    listed = ", ".join(f'"{name}"' for name in used)
    args.plan_copy.write_text(re.sub(r"^used = \[\]$", f"used = [{listed}]", plan_text, flags=re.M))
    (args.out / "spare_change.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
