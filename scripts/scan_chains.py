#!/usr/bin/env python3
"""Read the scan chain record and a netlist, and write the lengths and polarities that the flush bench expects."""

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_record(path):
    chains = {}
    declared = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise ValueError(f"chain {chain}: position {position} follows {len(members) - 1}")
            members.append(name)
        elif len(fields) >= 4 and fields[0].isdigit() and fields[3].isdigit():
            declared[int(fields[0])] = int(fields[3])
    if not chains:
        raise ValueError("no chain order")
    if sorted(chains) != list(range(len(chains))):
        raise ValueError(f"chains {sorted(chains)} are not numbered from 0")
    for chain, members in chains.items():
        if declared.get(chain) != len(members):
            raise ValueError(f"chain {chain}: the table gives {declared.get(chain)} flops, the order {len(members)}")
    return [chains[chain] for chain in range(len(chains))]


def read_netlist(path):
    text = path.read_text()
    start = text.find(";", text.find("module "))
    cells = {}
    drivers = {}
    for statement in text[start + 1:].split(";"):
        match = STATEMENT.match(statement)
        if not match or match[1] in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        name = plain(match[2])
        pins = {pin: plain(net) for pin, net in PIN.findall(match[3]) if net.strip()}
        cells[name] = (match[1], pins)
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return cells, drivers


# Walks back from a net through buffers and inverters, and returns the inversions on the way and the
# name of the first other driver (or None for a port or an undriven net).
def trace(net, cells, drivers):
    inversions = 0
    while net in drivers:
        name, _ = drivers[net]
        cell, pins = cells[name]
        if cell.startswith(INVERTERS):
            inversions += 1
        elif not cell.startswith(BUFFERS):
            return inversions, name
        net = pins.get("A")
    return inversions, None


def chain_polarity(chain, members, cells, drivers):
    inversions = 0
    notes = []
    expected = None
    for name in members:
        if name not in cells:
            raise ValueError(f"chain {chain}: no flop {name} in the netlist")
        cell, pins = cells[name]
        if "SI" not in pins:
            notes.append(f"chain {chain}: SI of {name} is not connected")
        hop, source = trace(pins.get("SI"), cells, drivers)
        inversions += hop
        if "SI" in pins and source != expected:
            notes.append(f"chain {chain}: SI of {name} comes from {source or 'a port'}, the record has "
                         f"{expected or 'the scan input'}")
        if "QN" in pins:
            inversions += 1
        elif "Q" not in pins:
            raise ValueError(f"chain {chain}: {name} ({cell}) has no Q or QN connection")
        expected = name
    hop, source = trace(f"scan_out[{chain}]", cells, drivers)
    inversions += hop
    if source != expected:
        notes.append(f"chain {chain}: scan_out[{chain}] comes from {source or 'a port'}, the record has {expected}")
    return inversions, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", type=Path, required=True, help="chain record of the placement stage")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--include", type=Path, required=True, help="SystemVerilog include to write")
    parser.add_argument("--sdf", type=Path, help="SDF to write, with a clock-to-output delay on every flop")
    parser.add_argument("--clock-to-output", type=float, default=0.02, help="that delay in ns (default 0.02)")
    args = parser.parse_args()

    try:
        chains = read_record(args.record)
        cells, drivers = read_netlist(args.netlist)
        results = [chain_polarity(chain, members, cells, drivers) for chain, members in enumerate(chains)]
    except (OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2

    # The bench judges the chains. A hop that the netlist does not show as recorded is only reported here,
    # so the simulation still runs and shows what the chain really does.
    print(f"{'chain':<6} {'flops':>6} {'inversions':>10}  polarity")
    for chain, (members, (inversions, notes)) in enumerate(zip(chains, results)):
        print(f"{chain:<6} {len(members):>6} {inversions:>10}  {'inverted' if inversions % 2 else 'true'}")
    for _, notes in results:
        for note in notes[:5]:
            print(f"note: {note}")
        if len(notes) > 5:
            print(f"note: and {len(notes) - 5} more in that chain")

    lengths = ", ".join(str(len(members)) for members in chains)
    polarities = ", ".join(f"1'b{inversions % 2}" for inversions, _ in results)
    args.include.parent.mkdir(parents=True, exist_ok=True)
    args.include.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{polarities}}};\n")

    if args.sdf:
        flops = sorted({cell for cell, pins in cells.values() if "SI" in pins})
        delay = f"({args.clock_to_output:g}::{args.clock_to_output:g})"
        entries = "".join(
            f'  (CELL (CELLTYPE "{cell}") (INSTANCE *)\n'
            f"    (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN {delay} {delay}))))\n" for cell in flops)
        args.sdf.write_text(f'(DELAYFILE (SDFVERSION "3.0") (DESIGN "{args.netlist.stem}") (TIMESCALE 1ns)\n'
                            f"{entries})\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
