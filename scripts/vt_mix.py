#!/usr/bin/env python3
"""Count the logic cells of a gate netlist by threshold voltage and hold SLVT to its share of them.

Spare cells (named by --spare-prefix) are counted apart and left out of the shares."""

import argparse
import collections
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")  # no logic, so left out of the count
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_(SL|SRAM|L|R))\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)


def count(netlist, spare_prefix):
    found = collections.Counter()
    spares = collections.Counter()
    for match in INSTANCE.finditer(netlist):
        if match[1].startswith(PHYSICAL):
            continue
        if spare_prefix and match[3].lstrip("\\").startswith(spare_prefix):
            spares[FLAVOURS[match[2]]] += 1
        else:
            found[FLAVOURS[match[2]]] += 1
    return found, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent (default 25)")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells, counted apart")
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        print(f"vt_mix: cannot read {args.netlist}: {error.strerror}", file=sys.stderr)
        return 2
    found, spares = count(text, args.spare_prefix)
    total = sum(found.values())
    if not total:
        print(f"vt_mix: no ASAP7 standard cells in {args.netlist}", file=sys.stderr)
        return 2

    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{flavour:<5} {found[flavour]:>8} {100 * found[flavour] / total:6.1f}%")
    print(f"{'all':<5} {total:>8}")
    if args.spare_prefix:
        print(f"spare cells apart: {sum(spares.values())} ({', '.join(f'{k} {v}' for k, v in sorted(spares.items())) or 'none'})")

    share = 100 * found["SLVT"] / total
    if share > args.max_slvt:
        print(f"FAIL: SLVT is {share:.1f}% of the cells, above {args.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT is {share:.1f}% of the cells, at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
