#!/usr/bin/env python3
"""Place the spare-cell islands of flow/spares.toml on free sites, and write the Tcl that creates them.

Reads the plan (kinds, counts, the lattice and the dense islands), the frozen outline and a DEF of the
placement stage in which only the macros, taps and port registers are placed. Each island's cells take the
free sites nearest its target, widest first, so that an island stands as a compact group of cells; its inputs
are then split into groups of at most tie_fanout, nearest together, and each group gets a tie cell at its
centre. The one input that the plan's tie_high names is left out of the groups and joined to the island's
tie-high instead. Sites held by a placed cell, a macro's keep-out or the rows of a port register's neighbourhood
are not used. The Tcl creates every instance and tie net, places each cell FIXED and sets it and its net
untouchable, so that no later stage moves, resizes or buffers them, and puts placement blockages on the
free sites inside each island's outline, which the finishing stage removes before fill.
"""

import argparse
import csv
import json
import math
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from floorplan_check import inside  # noqa: E402
from port_bounds import read_lef_sizes  # noqa: E402
from port_sites import ORIENT, Rows, read_def  # noqa: E402

PORT_KEEP_X_UM = 3.0  # sites kept free on each side of a port register
PORT_KEEP_Y_UM = 1.1  # and above and below it (about two rows)
ISLAND_LIMIT_UM = 14.0  # a cell with no free site this near its island's target stops the script


def lattice_points(plan, core, keepouts, dense):
    """The lattice's points, then an island at the farthest uncovered spot until every spot is covered.

    A lattice point inside a macro's keep-out or within clear_um of a dense island is left out, and one
    within edge_um of the core's edge is moved inward. Spots are taken every 2 um over the core outside the
    keep-outs; while one lies farther than cover_um (Manhattan) from every island, an island is added at the
    farthest, moved inward like a lattice point.
    """
    lattice = plan["lattice"]
    pitch = lattice["pitch_um"]
    edge = lattice["edge_um"]
    xs = [x for x, _ in core]
    ys = [y for _, y in core]

    def in_keepout(x, y):
        return any(kx0 <= x <= kx1 and ky0 <= y <= ky1 for kx0, ky0, kx1, ky1 in keepouts)

    def inward(x, y):
        """The point moved at most edge_um so that a square of edge_um around it lies in the core."""
        for dx in sorted(range(-int(edge), int(edge) + 1), key=abs):
            for dy in sorted(range(-int(edge), int(edge) + 1), key=abs):
                if all(inside(core, x + dx + ex, y + dy + ey) for ex in (-edge, edge) for ey in (-edge, edge)):
                    return x + dx, y + dy
        return None

    points = []
    x0, y0 = min(xs) + lattice["origin_um"][0], min(ys) + lattice["origin_um"][1]
    row = 0
    while y0 + row * pitch <= max(ys):
        y = y0 + row * pitch
        x = x0 + (row % 2) * pitch
        while x <= max(xs):
            moved = inward(x, y) if inside(core, x, y) else None
            if moved and not in_keepout(*moved) and \
                    not any(abs(moved[0] - d["x_um"]) + abs(moved[1] - d["y_um"]) < lattice["clear_um"] for d in dense):
                points.append({"name": f"l{len(points):02d}", "x_um": moved[0], "y_um": moved[1], "set": "lattice",
                               "unit": "lattice"})
            x += 2 * pitch
        row += 1

    spots = [(x, y) for x in range(int(min(xs)) + 1, int(max(xs)), 2) for y in range(int(min(ys)) + 1, int(max(ys)), 2)
             if inside(core, x, y) and not in_keepout(x, y)]
    cover = lattice["cover_um"]
    while True:
        islands = dense + points
        far = max(spots, key=lambda p: min(abs(p[0] - i["x_um"]) + abs(p[1] - i["y_um"]) for i in islands))
        distance = min(abs(far[0] - i["x_um"]) + abs(far[1] - i["y_um"]) for i in islands)
        if distance <= cover:
            break
        moved = inward(*far) or far
        points.append({"name": f"l{len(points):02d}", "x_um": moved[0], "y_um": moved[1], "set": "lattice",
                       "unit": "filled"})
    return points


def tcl_name(name):
    return name.replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, type=Path)
    parser.add_argument("--outline", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--port-table", required=True, help="the port registers' table of the place stage")
    parser.add_argument("--tcl", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    plan = tomllib.loads(args.plan.read_text())
    prefix = plan["prefix"]
    core = [tuple(point) for point in json.loads(args.outline.read_text())["core"]]
    sizes = read_lef_sizes(args.lef)
    dbu, rows, placed = read_def(args.def_file)
    with open(args.port_table) as handle:
        port_cells = {row["instance"].replace("\\", "") for row in csv.DictReader(handle, delimiter="\t")}
    if not port_cells:
        raise SystemExit(f"spare sites: no port register in {args.port_table}")
    for kind in plan["kinds"]:
        if kind["master"] not in sizes:
            raise SystemExit(f"spare sites: no LEF size for {kind['master']}")
    if plan["tie"] not in sizes:
        raise SystemExit(f"spare sites: no LEF size for {plan['tie']}")
    tie_high = plan["tie_high"]
    kinds = {kind["kind"]: kind for kind in plan["kinds"]}
    for name in (tie_high["kind"], tie_high["load_kind"]):
        if name not in kinds:
            raise SystemExit(f"spare sites: tie_high names {name}, which is no kind of the plan")
    if tie_high["load_pin"] not in kinds[tie_high["load_kind"]]["inputs"]:
        raise SystemExit(f"spare sites: {tie_high['load_kind']} has no input {tie_high['load_pin']}")
    for group in ("lattice", "dense"):
        if kinds[tie_high["kind"]][group] > kinds[tie_high["load_kind"]][group]:
            raise SystemExit(f"spare sites: a {group} island holds more {tie_high['kind']} than {tie_high['load_kind']}"
                             " spares to load them")
    height = round(sizes[plan["tie"]][1] * dbu)
    grid = Rows(rows, height)
    keepouts = []
    for item in placed:
        if item["name"].startswith(prefix):
            raise SystemExit(f"spare sites: {item['name']} is already placed")
        if item["master"] not in sizes:
            raise SystemExit(f"spare sites: no LEF size for {item['master']}")
        w, h = sizes[item["master"]]
        left, bottom, right, top = item["halo"]
        box = (item["x"] - left, item["y"] - bottom, item["x"] + round(w * dbu) + right, item["y"] + round(h * dbu) + top)
        grid.block(*box)
        if any(item["halo"]):
            keepouts.append(tuple(v / dbu for v in box))
        if item["name"] in port_cells:
            grid.block(box[0] - round(PORT_KEEP_X_UM * dbu), box[1] - round(PORT_KEEP_Y_UM * dbu),
                       box[2] + round(PORT_KEEP_X_UM * dbu), box[3] + round(PORT_KEEP_Y_UM * dbu))
    if not keepouts:
        raise SystemExit("spare sites: no macro keep-out in the DEF")

    dense = [dict(island, set="dense") for island in plan["island"]]
    for island in dense:
        if not inside(core, island["x_um"], island["y_um"]):
            raise SystemExit(f"spare sites: dense island {island['name']} lies outside the core")
    islands = dense + lattice_points(plan, core, keepouts, dense)

    lines = ["# Generated by flow/spare_sites.py from flow/spares.toml for the place stage. Do not edit.",
             "set block [ord::get_db_block]", "set db [ord::get_db]", "set spare_count 0",
             "proc spare_cell {block db master name x y orient} {",
             "  set inst [odb::dbInst_create $block [$db findMaster $master] $name]",
             "  if {$inst eq \"NULL\"} { error \"spares: cannot create $name of $master\" }",
             "  $inst setOrient $orient", "  $inst setLocation $x $y", "  $inst setPlacementStatus LOCKED",
             "  incr ::spare_count", "  return $inst", "}"]
    report = ["island\tset\tinstance\tkind\tmaster\tx_um\ty_um\ttie_net"]
    limit = round(ISLAND_LIMIT_UM * dbu)
    for island in islands:
        tx, ty = round(island["x_um"] * dbu), round(island["y_um"] * dbu)
        cells = []
        for kind in plan["kinds"]:
            for index in range(kind[island["set"]]):
                cells.append({"name": f"{prefix}{island['name']}_{kind['kind']}_{index}", "kind": kind["kind"],
                              "master": kind["master"], "inputs": kind["inputs"]})

        # Tie-high loads
        highs = []
        for index in range(kinds[tie_high["kind"]][island["set"]]):
            high = next(c for c in cells if c["name"] == f"{prefix}{island['name']}_{tie_high['kind']}_{index}")
            load = next(c for c in cells if c["name"] == f"{prefix}{island['name']}_{tie_high['load_kind']}_{index}")
            load["inputs"] = [pin for pin in load["inputs"] if pin != tie_high["load_pin"]]
            net = f"{prefix}{island['name']}_hi_{index}"
            high["ties"] = {net}
            load["ties"] = {net}
            highs.append((high, load, net))

        placed_cells = []
        for cell in sorted(cells, key=lambda c: (-sizes[c["master"]][0], c["name"])):
            width = round(sizes[cell["master"]][0] * dbu)
            found = grid.nearest(width, tx, ty, 0, limit)
            if not found:
                raise SystemExit(f"spare sites: no free site within {ISLAND_LIMIT_UM} um of island {island['name']}"
                                 f" for {cell['name']}")
            _, row, site, sites = found
            for s in range(site, site + sites):
                row["free"][s] = 1
            cell.update(x=row["x"] + site * row["step"], y=row["y"], orient=ORIENT[row["orient"]], width=width)
            placed_cells.append(cell)
        pins = sorted(((cell["y"], cell["x"] + cell["width"] // 2, cell, pin)
                       for cell in placed_cells for pin in cell["inputs"]), key=lambda p: (p[0], p[1]))
        groups = math.ceil(len(pins) / plan["tie_fanout"])
        size = math.ceil(len(pins) / groups)
        ties = []
        for group in range(groups):
            members = pins[group * size:(group + 1) * size]
            gx = sum(p[1] for p in members) // len(members)
            gy = sum(p[0] for p in members) // len(members)
            width = round(sizes[plan["tie"]][0] * dbu)
            found = grid.nearest(width, gx, gy, 0, limit)
            if not found:
                raise SystemExit(f"spare sites: no free site for a tie cell of island {island['name']}")
            _, row, site, sites = found
            for s in range(site, site + sites):
                row["free"][s] = 1
            tie = {"name": f"{prefix}{island['name']}_tie_{group}", "kind": "tie", "master": plan["tie"],
                   "x": row["x"] + site * row["step"], "y": row["y"], "orient": ORIENT[row["orient"]],
                   "net": f"{prefix}{island['name']}_lo_{group}", "members": members}
            ties.append(tie)
        for cell in placed_cells + ties:
            lines.append(f"set inst [spare_cell $block $db {cell['master']} {tcl_name(cell['name'])} "
                         f"{cell['x']} {cell['y']} {cell['orient']}]")
            if cell["kind"] == "tie":
                lines.append(f"set net [odb::dbNet_create $block {tcl_name(cell['net'])}]")
                lines.append("[$inst findITerm L] connect $net")
        for tie in ties:
            lines.append(f"set net [$block findNet {tcl_name(tie['net'])}]")
            for _, _, cell, pin in tie["members"]:
                lines.append(f"[[$block findInst {tcl_name(cell['name'])}] findITerm {pin}] connect $net")
                cell.setdefault("ties", set()).add(tie["net"])
        for high, load, net in highs:
            lines.append(f"set net [odb::dbNet_create $block {tcl_name(net)}]")
            lines.append(f"[[$block findInst {tcl_name(high['name'])}] findITerm {tie_high['output']}] connect $net")
            lines.append(f"[[$block findInst {tcl_name(load['name'])}] findITerm {tie_high['load_pin']}] connect $net")
        # The free sites inside the island's outline are blocked for other cells until fill, so that no
        # leaf buffer or repair cell is legalized into a gap between its cells.
        x0 = min(cell["x"] for cell in placed_cells + ties)
        y0 = min(cell["y"] for cell in placed_cells + ties)
        x1 = max(cell["x"] + round(sizes[cell["master"]][0] * dbu) for cell in placed_cells + ties)
        y1 = max(cell["y"] + height for cell in placed_cells + ties)
        for row in grid.rows:
            if not y0 <= row["y"] < y1:
                continue
            first = max(0, (x0 - row["x"]) // row["step"])
            last = min(row["count"], -(-(x1 - row["x"]) // row["step"]))
            site = first
            while site < last:
                if row["free"][site]:
                    site += 1
                    continue
                end = site
                while end < last and not row["free"][end]:
                    row["free"][end] = 1
                    end += 1
                lines.append(f"odb::dbBlockage_create $block {row['x'] + site * row['step']} {row['y']} "
                             f"{row['x'] + end * row['step']} {row['y'] + height}")
                site = end
        for cell in placed_cells + ties:
            net = cell["net"] if cell["kind"] == "tie" else ",".join(sorted(cell.get("ties", ())))
            report.append("\t".join([island["name"], island["set"], cell["name"], cell["kind"], cell["master"],
                                     f"{cell['x'] / dbu:.3f}", f"{cell['y'] / dbu:.3f}", net]))
    lines += ["# Supplies first: an untouchable instance takes no new connection.", "global_connect",
              f"foreach inst [$block getInsts] {{ if {{[string match {prefix}* [$inst getName]]}} {{ $inst setDoNotTouch 1 }} }}",
              f"foreach net [$block getNets] {{ if {{[string match {prefix}* [$net getName]]}} {{ $net setDoNotTouch 1 }} }}",
              "puts \"spares: $spare_count cells created\""]
    args.tcl.write_text("\n".join(lines) + "\n")
    args.report.write_text("\n".join(report) + "\n")
    counts = {}
    for island in islands:
        counts[island["set"]] = counts.get(island["set"], 0) + 1
    print(f"spare sites: {len(islands)} islands ({counts.get('dense', 0)} dense, {counts.get('lattice', 0)} lattice), "
          f"{len(report) - 1} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
