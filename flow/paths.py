#!/usr/bin/env python3
import argparse
import json


def split_delay(points):
    """Cell delay, pin-to-pin wire delay and Manhattan length of one path, in ps and um."""
    cell = wire = length = 0.0
    for previous, point in zip(points, points[1:]):
        step = (point["arrival"] - previous["arrival"]) * 1e12
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            cell += step
        else:
            wire += step
            length += (abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])) * 1e6
    return cell, wire, length


def main():
    parser = argparse.ArgumentParser(description="Summarize the worst setup paths of a JSON timing report.")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    with open(args.report) as text:
        checks = json.load(text)["checks"]
    checks.sort(key=lambda check: check["slack"])

    print(f"{'slack':>7} {'cells':>6} {'wires':>6} {'um':>6}  {'group':<12} start -> end")
    for check in checks[: args.count]:
        cell, wire, length = split_delay(check["source_path"])
        print(
            f"{check['slack'] * 1e12:7.1f} {cell:6.1f} {wire:6.1f} {length:6.1f}  "
            f"{check['path_group']:<12} {check['startpoint']} -> {check['endpoint']}"
        )
    print("slack, cell and wire delays in ps; um is the Manhattan length from pin to pin")


if __name__ == "__main__":
    main()
