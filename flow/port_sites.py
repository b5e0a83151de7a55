#!/usr/bin/env python3
"""Give each port register, its output inverter and its clock gate the free site nearest its pin.

Reads the table of flow/port_registers.tcl and the floorplan's DEF (rows, taps, macros and their halos),
and writes a Tcl file that places each cell and makes it FIRM, so that global placement builds the rest of
the logic around them. Distances are Manhattan, from the cell's centre to the pin's centre. Each cell keeps
PADDING free sites on both sides for the port buffers and repair cells that join it later.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from port_bounds import read_lef_sizes  # noqa: E402

ORIENT = {"N": "R0", "FS": "MX"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = []
    for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M):
        name, x, y, orient, count, step = match.groups()
        if orient not in ORIENT:
            raise ValueError(f"row {name} has orientation {orient}")
        rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
    if not rows:
        raise ValueError(f"no rows in {path}")
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise ValueError(f"no COMPONENTS in {path}")
    placed = []
    for item in re.split(r";\s*\n", body.group(1)):
        match = re.match(r"\s*- (\S+) (\S+)", item)
        if not match:
            continue
        where = re.search(r"\+ (PLACED|FIXED|FIRM) \(\s*(-?\d+) (-?\d+)\s*\) (\S+)", item)
        if not where:
            continue
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
        placed.append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "x": int(where.group(2)), "y": int(where.group(3)), "orient": where.group(4),
            "halo": tuple(int(v) for v in halo.groups()) if halo else (0, 0, 0, 0),
        })
    return dbu, rows, placed


class Rows:
    def __init__(self, rows, height):
        self.rows = rows
        self.height = height
        for row in rows:
            row["free"] = bytearray(row["count"])

    def block(self, x0, y0, x1, y1):
        for row in self.rows:
            if row["y"] >= y1 or row["y"] + self.height <= y0:
                continue
            step = row["step"]
            first = max(0, (x0 - row["x"]) // step)
            last = min(row["count"], -(-(x1 - row["x"]) // step))
            for site in range(first, last):
                row["free"][site] = 1

    def nearest(self, width, px, py, padding, limit):
        """Lowest Manhattan distance from cell centre to (px, py) over free spans; None past limit."""
        best = None
        order = sorted(self.rows, key=lambda row: abs(row["y"] + self.height // 2 - py))
        for row in order:
            dy = abs(row["y"] + self.height // 2 - py)
            if dy > limit or (best and dy >= best[0]):
                break
            step = row["step"]
            sites = -(-width // step)
            ideal = round((px - width / 2 - row["x"]) / step)
            start = min(max(ideal, 0), row["count"] - sites)
            if start < 0:
                continue
            free = row["free"]
            for k in range(0, row["count"]):
                candidates = [site for site in ((start + k, start - k) if k else (start,))
                              if 0 <= site <= row["count"] - sites]
                costs = [(abs(row["x"] + site * step + width / 2 - px) + dy, site) for site in candidates]
                costs = [(cost, site) for cost, site in costs if cost <= limit and not (best and cost >= best[0])]
                if not costs:
                    break
                for cost, site in costs:
                    lo = max(0, site - padding)
                    hi = min(row["count"], site + sites + padding)
                    if free.find(1, lo, hi) == -1 and not (best and cost >= best[0]):
                        best = (cost, row, site, sites)
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--padding", type=int, default=4, help="free sites on each side of a cell")
    parser.add_argument("--limit", type=float, default=60.0, help="um; a cell with no site within it fails")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    dbu, rows, placed = read_def(args.def_file)
    with open(args.table) as handle:
        table = list(csv.DictReader(handle, delimiter="\t"))
    if not table:
        raise SystemExit("port sites: the table is empty")
    height = round(sizes[table[0]["master"]][1] * dbu)
    grid = Rows(rows, height)
    for item in placed:
        if item["master"] not in sizes:
            raise SystemExit(f"port sites: no LEF size for {item['master']}")
        w, h = sizes[item["master"]]
        if item["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        left, bottom, right, top = item["halo"]
        grid.block(item["x"] - left, item["y"] - bottom, item["x"] + round(w * dbu) + right,
                   item["y"] + round(h * dbu) + top)

    cells = {}
    for entry in table:
        name = entry["instance"]
        if entry["master"] not in sizes:
            raise SystemExit(f"port sites: no LEF size for {entry['master']}")
        cell = cells.setdefault(name, {"name": name, "master": entry["master"], "kind": entry["kind"],
                                       "role": entry["role"], "ports": [], "points": []})
        cell["ports"].append(entry["port"])
        cell["points"].append((int(entry["pin_x"]), int(entry["pin_y"])))
    limit = round(args.limit * dbu)
    for cell in cells.values():
        xs = [x for x, _ in cell["points"]]
        ys = [y for _, y in cell["points"]]
        cell["target"] = (sum(xs) // len(xs), sum(ys) // len(ys))
        cell["width"] = round(sizes[cell["master"]][0] * dbu)
        first = grid.nearest(cell["width"], *cell["target"], args.padding, limit)
        cell["alone"] = first[0] if first else limit

    # Cells whose nearest site lies farthest go first, registers and drivers before the clock gates.
    order = sorted(cells.values(), key=lambda c: (c["role"] == "gate", -c["alone"], c["name"]))
    lines = ["# Generated by flow/port_sites.py for the place stage. Do not edit.", "set block [ord::get_db_block]",
             "set port_site_insts {}"]
    report = []
    for cell in order:
        found = grid.nearest(cell["width"], *cell["target"], args.padding, limit)
        if not found:
            raise SystemExit(f"port sites: no free site within {args.limit} um of {cell['name']}")
        cost, row, site, sites = found
        for s in range(site, site + sites):
            row["free"][s] = 1
        x = row["x"] + site * row["step"]
        name = cell["name"]
        tcl_name = name.replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        lines.append(f"set inst [$block findInst \"{tcl_name}\"]")
        lines.append(f"if {{$inst eq \"NULL\"}} {{ error \"port sites: no instance {tcl_name}\" }}")
        lines.append(f"$inst setOrient {ORIENT[row['orient']]}")
        lines.append(f"$inst setLocation {x} {row['y']}")
        lines.append("$inst setPlacementStatus FIRM")
        lines.append("lappend port_site_insts $inst")
        report.append((cell["kind"], cell["role"], name, ",".join(cell["ports"][:2]) + (",..." if len(cell["ports"]) > 2 else ""),
                       cost / dbu, cell["alone"] / dbu))
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as out:
        out.write("kind\trole\tinstance\tports\tdistance_um\tnearest_alone_um\n")
        for row in sorted(report, key=lambda r: -r[4]):
            out.write("\t".join([row[0], row[1], row[2], row[3], f"{row[4]:.2f}", f"{row[5]:.2f}"]) + "\n")
    worst = max(report, key=lambda r: r[4])
    print(f"port sites: {len(report)} cells placed, farthest {worst[4]:.2f} um ({worst[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
