#!/usr/bin/env python3
"""Report the clock tree at the slow and fast corners and hold it to the floorplan's clock targets."""

import argparse
import statistics
import sys
from pathlib import Path

# BOUNDS
# Every arrival is taken midway between the early and late one, as sign-off takes it. The port registers'
# window is sign-off's for ASAP7, the larger of 5% of the period and 30 ps, which its report gives as 50 ps
# at 1 GHz. The input registers are clocked ahead of the mean by design and must stay inside it. The
# macros' lead is set at the
# slow corner, and at the fast one the window shrinks with the registers' mean insertion delay, since every
# stage of the tree scales alike. The register skew bound is a tenth of the period, because the stage budget
# keeps no share for skew beyond the clock uncertainty.
BOUNDS = {
    "port_window_percent": 5.0,
    "port_window_ps": 30.0,
    "macro_lead_min_ps": 30.0,
    "macro_lead_max_ps": 90.0,
    "register_skew_percent": 10.0,
}
CORNERS = ("slow", "fast")
KINDS = ("register", "macro", "gate")


class Unreadable(Exception):
    pass


def read_bounds(path):
    bounds = dict(BOUNDS)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        key, _, value = (word.strip() for word in line.partition("="))
        if key not in BOUNDS:
            raise Unreadable(f"{path}:{number}: no bound named {key!r}")
        try:
            bounds[key] = float(value)
        except ValueError:
            raise Unreadable(f"{path}:{number}: {value!r} is not a number") from None
    return bounds


def read_dump(path, corner):
    dump = {"sinks": {}, "feeders": {}, "ports": set(), "unclocked": [], "spares": []}
    ended = None
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        where = f"{path}:{number}"
        if ended is not None:
            raise Unreadable(f"{where}: text after the end line")
        try:
            if words[0] in ("corner", "design", "spef") and len(words) == 2:
                dump[words[0]] = words[1]
            elif words[0] == "period" and len(words) == 2:
                dump["period"] = float(words[1])
            elif words[0] == "sink" and len(words) == 7 and words[1] in KINDS:
                x, y, early, late = map(float, words[3:])
                dump["sinks"][words[2]] = {"kind": words[1], "x": x, "y": y, "arrival": (early + late) / 2}
            elif words[0] == "feeder" and len(words) == 3:
                dump["feeders"].setdefault(words[1], []).append(words[2])
            elif words[0] == "port_register" and len(words) == 2:
                dump["ports"].add(words[1])
            elif words[0] == "unclocked" and len(words) == 2:
                dump["unclocked"].append(words[1])
            elif words[0] == "spare" and len(words) == 2:
                dump["spares"].append(words[1])
            elif words[0] == "end" and len(words) == 5:
                ended = (int(words[1]), int(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{where}: cannot parse {line.strip()!r}") from None

    if ended is None:
        raise Unreadable(f"{path}: no end line, so the dump is cut short")
    for key in ("corner", "design", "period"):
        if key not in dump:
            raise Unreadable(f"{path}: no {key} line")
    if dump["corner"] != corner:
        raise Unreadable(f"{path}: dump is for corner {dump['corner']}, given as {corner}")
    if ended != (len(dump["sinks"]) + len(dump["unclocked"]), len(dump["unclocked"])):
        raise Unreadable(f"{path}: end line counts {ended[0]} sinks and {ended[1]} unclocked, the dump holds "
                         f"{len(dump['sinks']) + len(dump['unclocked'])} and {len(dump['unclocked'])}")
    return dump


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def short(pin):
    return pin.removesuffix("/CLK").removesuffix("/clk")


def measure(dump, bounds, scale):
    """Figures of one corner, and the list of bounds they break."""
    sinks = dump["sinks"]
    period = dump["period"]
    broken = []
    arrival = {kind: {name: sink["arrival"] for name, sink in sinks.items() if sink["kind"] == kind} for kind in KINDS}
    registers = arrival["register"]
    macros = arrival["macro"]
    if not registers:
        raise Unreadable(f"{dump['corner']}: no register clock pins")
    if not macros:
        raise Unreadable(f"{dump['corner']}: no macro clock pins")
    if dump["unclocked"]:
        broken.append(f"{len(dump['unclocked'])} clock pins see no clock, first {dump['unclocked'][0]}")

    figures = {"corner": dump["corner"], "period": period}
    for kind in KINDS:
        if arrival[kind]:
            figures[kind] = (len(arrival[kind]), *spread(list(arrival[kind].values())))
    mean = figures["register"][2]
    data_sinks = list(registers.values()) + list(macros.values())
    figures["skew_all"] = max(data_sinks) - min(data_sinks)
    figures["skew_registers"] = max(registers.values()) - min(registers.values())
    figures["register_first"] = min(registers, key=registers.get)
    figures["register_last"] = max(registers, key=registers.get)

    skew_limit = bounds["register_skew_percent"] / 100 * period
    if figures["skew_registers"] > skew_limit:
        broken.append(f"register skew {figures['skew_registers']:.1f} ps above {skew_limit:.1f} ps")
    skew_all_limit = skew_limit + bounds["macro_lead_max_ps"] * scale
    if figures["skew_all"] > skew_all_limit:
        broken.append(f"skew over registers and macros {figures['skew_all']:.1f} ps above {skew_all_limit:.1f} ps")

    # MACRO LEAD
    low = bounds["macro_lead_min_ps"] * scale
    high = bounds["macro_lead_max_ps"] * scale
    figures["lead_window"] = (low, high)
    leads = {}
    for macro, macro_arrival in sorted(macros.items()):
        feeders = dump["feeders"].get(macro)
        if not feeders:
            raise Unreadable(f"{dump['corner']}: no registers listed behind {macro}")
        missing = [feeder for feeder in feeders if feeder not in registers]
        if missing:
            raise Unreadable(f"{dump['corner']}: {macro} is fed by {missing[0]}, which is no register sink")
        lead = statistics.fmean(registers[feeder] for feeder in feeders) - macro_arrival
        leads[macro] = (len(feeders), lead)
        if not low <= lead <= high:
            broken.append(f"{short(macro)} leads its {len(feeders)} feeders by {lead:.1f} ps, "
                          f"outside {low:.1f} to {high:.1f} ps")
    figures["leads"] = leads

    # PORT REGISTERS
    window = max(bounds["port_window_percent"] / 100 * period, bounds["port_window_ps"])
    figures["port_window"] = window
    offsets = {}
    for name in dump["ports"]:
        if name not in sinks:
            raise Unreadable(f"{dump['corner']}: port register {name} is not among the clock pins")
        if sinks[name]["kind"] == "register":
            offsets[name] = registers[name] - mean
    if not offsets:
        raise Unreadable(f"{dump['corner']}: no port registers")
    outside = sorted((name for name, off in offsets.items() if abs(off) > window), key=lambda name: -abs(offsets[name]))
    for name in outside[:10]:
        broken.append(f"port register {short(name)} stands {offsets[name]:+.1f} ps from the mean, "
                      f"outside {window:.0f} ps")
    if len(outside) > 10:
        broken.append(f"{len(outside) - 10} more port registers outside {window:.0f} ps")
    farthest = max(offsets, key=lambda name: abs(offsets[name]))
    figures["ports"] = (len(offsets), min(offsets.values()), max(offsets.values()), farthest, len(outside))
    figures["spares"] = len(dump["spares"])
    return figures, broken


def print_corner(figures):
    corner = figures["corner"]
    print(f"== {corner} corner, period {figures['period']:.0f} ps, arrivals midway between early and late")
    print(f"{'clock pins':<22} {'count':>6} {'min':>8} {'mean':>8} {'max':>8}")
    names = {"register": "registers", "macro": "SRAM macros", "gate": "clock gates"}
    for kind in KINDS:
        if kind in figures:
            count, low, mean, high = figures[kind]
            print(f"{names[kind]:<22} {count:>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f}")
    print(f"skew over registers and macros {figures['skew_all']:.1f} ps")
    print(f"spare clock pins tied low, left out: {figures['spares']}")
    print(f"skew over registers {figures['skew_registers']:.1f} ps, from {short(figures['register_first'])} "
          f"to {short(figures['register_last'])}")
    low, high = figures["lead_window"]
    print(f"macro lead over the mean of its feeders, window {low:.1f} to {high:.1f} ps")
    for macro, (feeders, lead) in figures["leads"].items():
        print(f"  {short(macro):<44} {feeders:>4} feeders {lead:>7.1f} ps")
    count, low, high, farthest, outside = figures["ports"]
    print(f"port registers {count}, from {low:+.1f} to {high:+.1f} ps of the mean, farthest {short(farthest)}, "
          f"{outside} outside {figures['port_window']:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", type=Path, required=True, help="dump of scripts/clock_tree.tcl at the slow corner")
    parser.add_argument("--fast", type=Path, required=True, help="dump at the fast corner")
    parser.add_argument("--bounds", type=Path, help="file of NAME = VALUE lines that replace the built-in bounds")
    args = parser.parse_args()

    try:
        bounds = read_bounds(args.bounds) if args.bounds else dict(BOUNDS)
        dumps = {corner: read_dump(getattr(args, corner), corner) for corner in CORNERS}
        if dumps["slow"]["design"] != dumps["fast"]["design"]:
            raise Unreadable("the two corners come from different designs")
        if set(dumps["slow"]["sinks"]) != set(dumps["fast"]["sinks"]):
            raise Unreadable("the two corners list different clock pins")
        slow_mean = statistics.fmean(s["arrival"] for s in dumps["slow"]["sinks"].values() if s["kind"] == "register")
        fast_mean = statistics.fmean(s["arrival"] for s in dumps["fast"]["sinks"].values() if s["kind"] == "register")
        results = {}
        for corner in CORNERS:
            scale = 1.0 if corner == "slow" else fast_mean / slow_mean
            results[corner] = measure(dumps[corner], bounds, scale)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    for corner in CORNERS:
        figures, broken = results[corner]
        print_corner(figures)
        failures += [f"{corner}: {item}" for item in broken]
    print()
    if failures:
        for item in failures:
            print(f"FAIL: {item}")
        return 1
    print("PASS: insertion delay, skew, macro lead and port registers within their bounds at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
