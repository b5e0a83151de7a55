#!/usr/bin/env python3
"""Count the hold buffers on each input port's way to its registers, and in the whole layout."""

import argparse
import collections
import fnmatch
import sys

from bus_plan import HOLD_BUFFER, Design, Unparsed, bit_tree, read_def, read_lef

GROUPS = [("trk", "trk_*"), ("clu", "clu_*"), ("ft_in", "ft_in*")]


def count(design):
    inputs = {}
    for number, driver in design.driver.items():
        if driver[0] == "PIN" and design.ports[driver[1]][0] == "INPUT":
            inputs[driver[1]] = number
    bits = {}
    registers = {}
    for group, pattern in GROUPS:
        ports = sorted(port for port in inputs if fnmatch.fnmatchcase(port, pattern))
        if not ports:
            raise Unparsed(f"no input port matches {pattern}")
        for port in ports:
            _, repeaters, terminals = bit_tree(design, inputs[port])
            if not terminals:
                raise Unparsed(f"input {port} reaches no cell")
            bits[port] = (group, len(repeaters), sum(1 for name in repeaters if HOLD_BUFFER.match(name)))
            for instance, pin in terminals:
                if design.kind(instance) == "register":
                    registers.setdefault(group, set()).add(instance)
    # The stage behind: the hold buffers between the input registers and whatever they drive.
    behind = {}
    for group, members in registers.items():
        found = set()
        for instance in members:
            for output in design.outputs(instance):
                net = design.net_of.get((instance, output))
                if net is not None:
                    found.update(name for name in bit_tree(design, net)[1] if HOLD_BUFFER.match(name))
        behind[group] = len(found)
    total = sum(1 for name in design.components if HOLD_BUFFER.match(name))
    return bits, behind, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-per-bit", type=int, help="fail when an input bit carries more hold buffers")
    parser.add_argument("--max-total", type=int, help="fail when the layout holds more hold buffers")
    parser.add_argument("--csv", help="every input bit with its repeaters and hold buffers")
    args = parser.parse_args()

    try:
        layers, vias, masters = read_lef(args.lef)
        design = Design(masters, read_def(args.def_file, layers, vias))
        bits, behind, total = count(design)
    except Unparsed as error:
        print(f"FAIL: could not count: {error}")
        return 1

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("port,group,repeaters,hold_buffers\n")
            for port, (group, repeaters, hold) in sorted(bits.items()):
                out.write(f"{port},{group},{repeaters},{hold}\n")

    print(f"{'group':8} {'bits':>5} {'hold buffers':>13} {'most a bit':>11} {'bits with 0/1/2+':>17} {'behind':>7}")
    over = []
    for group, _ in GROUPS:
        counts = [hold for name, (member, _, hold) in bits.items() if member == group]
        spread = collections.Counter(min(hold, 2) for hold in counts)
        print(f"{group:8} {len(counts):5d} {sum(counts):13d} {max(counts):11d} "
              f"{spread[0]:>7d}/{spread[1]}/{spread[2]:<8} {behind.get(group, 0):7d}")
    inputs_total = sum(hold for _, _, hold in bits.values())
    print(f"{'inputs':8} {len(bits):5d} {inputs_total:13d} {'':29} {sum(behind.values()):7d}")
    print(f"hold buffers in the layout: {total}")
    if args.max_per_bit is not None:
        over = sorted(port for port, (_, _, hold) in bits.items() if hold > args.max_per_bit)
        for port in over[:20]:
            print(f"FAIL: {port} carries {bits[port][2]} hold buffers, more than {args.max_per_bit}")
        if len(over) > 20:
            print(f"FAIL: and {len(over) - 20} more input bits")
    if args.max_total is not None and total > args.max_total:
        print(f"FAIL: {total} hold buffers in the layout, more than {args.max_total}")
        over.append("total")
    print("hold count " + ("failed" if over else "passed"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
