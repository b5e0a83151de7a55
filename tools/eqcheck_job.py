#!/usr/bin/env python3
"""Lay out an eqcheck job that proves a gate netlist equal to the reference that gatesyn ref wrote into WORK/in."""

import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

PHYSICAL = ["TAPCELL_ASAP7_75t_R", "TAPCELL_WITH_FILLER_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R",
            "DECAPx1_ASAP7_75t_R", "DECAPx2_ASAP7_75t_R", "DECAPx2b_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R",
            "DECAPx6_ASAP7_75t_R", "DECAPx10_ASAP7_75t_R"]


def drop_ports(text, top, ports):
    """The netlist with these outputs of the top turned into inner wires, so that what drives them stays."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"eqcheck_job: no module {top} in the netlist")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    names = [name.strip() for name in header[1].split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"eqcheck_job: {top} has no port {port}")
        names.remove(port)
        body, found = re.subn(rf"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*){re.escape(port)}\s*;", rf"wire\1{port};", body)
        if found != 1:
            raise SystemExit(f"eqcheck_job: no single output declaration of {port}")
    head = f"module {top}(" + ", ".join(names) + ");"
    return text[:header.start()] + head + body + text[end:]


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def merge_copies(text, pattern, buffers):
    """The netlist with each copy of a cell taken out and its output joined to the original's output.

    A copy is named as its original with a suffix that the pattern matches. It must be of the same cell, and
    each of its inputs must come from the same net as the original's, seen through buffers."""
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        instances[name] = (cell, pins, match.span())
        if re.match(buffers, cell) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = pins["A"]

    def source(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            net = driver[net]
        return net

    merged = []
    for name, (cell, pins, span) in instances.items():
        found = re.search(pattern, name)
        if not found:
            continue
        original = name[:found.start()]
        if original not in instances:
            raise SystemExit(f"eqcheck_job: {name} has no original {original}")
        other_cell, other_pins, _ = instances[original]
        if other_cell != cell or set(other_pins) != set(pins):
            raise SystemExit(f"eqcheck_job: {name} is a {cell}, its original a {other_cell}")
        outputs = [pin for pin in pins if pin in ("GCLK", "Y", "Q", "QN")]
        for pin, net in pins.items():
            if pin not in outputs and source(net) != source(other_pins[pin]):
                raise SystemExit(f"eqcheck_job: {name} takes {pin} from {net}, its original from {other_pins[pin]}")
        merged.append((span, [(pins[pin], other_pins[pin]) for pin in outputs]))
    for span, _ in sorted(merged, reverse=True):
        text = text[:span[0]] + text[span[1]:]
    for _, joins in merged:
        for net, target in joins:
            text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", "", text, flags=re.M)
            text = re.sub(r"(?<=[\s(,{])" + re.escape(net) + r"(?=[\s),;}])", lambda _: target, text)
    return text, len(merged)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="the job's folder, which holds in/ref.v and in/ref.v.boxes")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", type=Path, help="the folder of synthesis stages, as hints")
    parser.add_argument("--remove-port", action="append", default=[], help="an output that the reference lacks")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1, an input held in both designs")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--merge-copies", help="regular expression for the suffix of a cell's copies, which are joined "
                        "to their original before the proof")
    parser.add_argument("--buffers", default=r"^(BUF|HB)", help="regular expression for buffer cells")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="seconds before the job gives up")
    parser.add_argument("libs", nargs="+", type=Path, help="Liberty files, plain or gzip")
    args = parser.parse_args()

    inputs = args.work / "in"
    reference = inputs / "ref.v"
    if not all(Path(f"{reference}{suffix}").is_file() for suffix in ("", ".boxes", ".found")):
        raise SystemExit(f"eqcheck_job: {reference}, its .boxes and its .found must be written first")

    # An x, an undriven net or a full or parallel case of the RTL lets the netlist take any value there.
    unknowns = sorted({line.split()[0] for line in Path(f"{reference}.found").read_text().splitlines()
                       if line.split() and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")})
    if unknowns:
        print(f"eqcheck_job: the reference has {', '.join(unknowns)} (see in/ref.v.found), so golden_x is dont_care")

    netlist = args.netlist.read_text()
    if args.merge_copies:
        netlist, merged = merge_copies(netlist, args.merge_copies, args.buffers)
        print(f"eqcheck_job: {merged} copies of cells joined to their originals")
    (inputs / "net.v").write_text(drop_ports(netlist, args.top, args.remove_port))

    libraries = inputs / "lib"
    shutil.rmtree(libraries, ignore_errors=True)
    libraries.mkdir()
    names = []
    for lib in args.libs:
        name = lib.name.removesuffix(".gz")
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rb") as source, open(libraries / name, "wb") as copy:
            shutil.copyfileobj(source, copy)
        names.append(f"in/lib/{name}")

    hints = []
    if args.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    constants = {}
    for pair in args.constant:
        name, _, value = pair.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"eqcheck_job: --constant {pair} is not NAME=0 or NAME=1")
        constants[name] = value

    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(names)}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
        f"ignored_cells: {listed(PHYSICAL)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    (args.work / "job.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
