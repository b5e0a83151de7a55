#!/usr/bin/env python3
"""Writes the design file of a speed grade: design.json with its clock's period and target set to the
grade's, so that the sign-off's bench, gate simulation and power runs take that period, and with the
bench's time precision where the grade needs a finer one. Everything else is copied unchanged, and a
design file with other than one clock stops it."""
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", type=pathlib.Path, required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--bench-timescale", help="the bench's default time unit and precision")
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

design = json.loads(args.design.read_text())
clocks = design.get("clocks")
if not isinstance(clocks, list) or len(clocks) != 1:
    sys.exit(f"grade_design: {args.design} has {len(clocks) if isinstance(clocks, list) else 'no'} clocks, not one")
clock = clocks[0]
for key in ("period_ns", "target_ns"):
    if key not in clock:
        sys.exit(f"grade_design: the clock of {args.design} has no {key}")
    clock[key] = args.period_ns
if args.bench_timescale:
    design["bench"]["timescale"] = args.bench_timescale
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(json.dumps(design, indent=2) + "\n")
print(f"grade_design: {args.out} with {clock['port']} at {args.period_ns} ns")
