#!/usr/bin/env python3
"""Summarize timing reports: start, end, slack, and the data path's cell delay against its wire delay."""

import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
STAGE = re.compile(rf"^\s*((?:\d+\s+)?(?:{NUMBER}\s+)*){NUMBER}\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = re.search(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)", block, re.M)
        kind = re.search(r"^Path Type: (\w+)", block, re.M)
        if not slack or not kind:
            sys.exit(f"worst_paths: no slack or path type in the path from {start}")
        arrival_part = block.split("data arrival time")[0]
        stages = []
        for line in arrival_part.splitlines():
            match = STAGE.match(line)
            if match:
                leading, delay, time, _, pin, _ = match.groups()
                # A driver's line carries its fanout and load, an input pin's line only its slew.
                stages.append({"pin": pin, "delay": float(delay), "time": float(time),
                               "driver": len(leading.split()) >= 2})
        if not stages:
            sys.exit(f"worst_paths: no stages in the path from {start}")
        # The data path starts at the startpoint's clock pin, or at the input port.
        first = next((index for index, stage in enumerate(stages)
                      if stage["pin"] == start or stage["pin"].startswith(start + "/")), None)
        if first is None:
            sys.exit(f"worst_paths: the path from {start} never reaches its startpoint")
        data = stages[first:] if stages[first]["pin"] == start else stages[first + 1:]
        found.append({
            "type": kind.group(1), "start": start, "end": end, "slack": float(slack.group(1)),
            "arrival": data[-1]["time"],
            "cell": sum(stage["delay"] for stage in data if stage["driver"]),
            "wire": sum(stage["delay"] for stage in data if not stage["driver"]),
            "stages": sum(1 for stage in data if stage["driver"]),
        })
    return found


def unit(pin):
    """The instance that holds a path's end, with indices as [*]; a port stands for itself."""
    name = re.sub(r"\[\d+\]", "[*]", pin.split("/")[0])
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1]) if len(parts) > 1 else ("port " + name if "/" not in pin else "top")


def groups(found, margin):
    """Paths under the margin, by the units of their start and end."""
    table = {}
    for item in found:
        if item["slack"] >= margin:
            continue
        key = (unit(item["start"]), unit(item["end"]))
        entry = table.setdefault(key, {"count": 0, "worst": item})
        entry["count"] += 1
        if item["slack"] < entry["worst"]["slack"]:
            entry["worst"] = item
    print(f"  {'paths':>5}  {'worst':>7}  {'cells':>6}  {'wires':>6}  {'stages':>6}  start unit -> end unit, "
          f"paths under {1000 * margin:.1f} ps, times in ps")
    for (start, end), entry in sorted(table.items(), key=lambda pair: pair[1]["worst"]["slack"]):
        worst = entry["worst"]
        print(f"  {entry['count']:5d}  {1000 * worst['slack']:7.1f}  {1000 * worst['cell']:6.1f}  "
              f"{1000 * worst['wire']:6.1f}  {worst['stages']:6d}  {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+")
    parser.add_argument("--limit", type=int, default=5)
    parser.add_argument("--groups", type=float, help="also group the paths under this slack (ns) by unit")
    args = parser.parse_args()
    for path in args.report:
        with open(path) as text:
            report = text.read()
        found = paths(report)
        # Under a slack bound the timer may rightly find nothing, and says so.
        if not found and args.groups is not None and report.strip() == "No paths found.":
            print(f"{path}")
            print(f"  no path under {1000 * args.groups:.1f} ps")
            continue
        if not found:
            sys.exit(f"worst_paths: no path in {path}")
        if args.groups is not None:
            print(f"{path}")
            groups(found, args.groups)
        found.sort(key=lambda item: item["slack"])
        print(f"{path}")
        print(f"  {'slack':>7}  {'arrival':>7}  {'cells':>6}  {'wires':>6}  {'stages':>6}  start -> end, times in ps")
        for item in found[: args.limit]:
            print(f"  {1000 * item['slack']:7.1f}  {1000 * item['arrival']:7.1f}  {1000 * item['cell']:6.1f}  "
                  f"{1000 * item['wire']:6.1f}  {item['stages']:6d}  {item['start']} -> {item['end']}")


if __name__ == "__main__":
    main()
