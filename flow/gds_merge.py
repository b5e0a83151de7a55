"""Stream the final DEF to GDS with the layouts of its cells, kept as instances."""

import argparse
import re
import sys

import klayout.db as db


def masters_in(def_path):
    """The masters that the DEF's COMPONENTS section places."""
    masters = set()
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (found := re.match(r"\s*-\s+\S+\s+(\S+)", line)):
                masters.add(found.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="GDS files that hold the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression for masters that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths are relative to the DEF's folder, so the LEFs are named here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_path}, top cell {top.name}, database unit {layout.dbu} um")

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: {path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
        libraries.append((path, library))

    # Each placed master's abstract from LEF is replaced by its drawn cell.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing, empty, replaced = [], [], 0
    for master in sorted(masters_in(args.def_path)):
        cell = layout.cell(master)
        if cell is None:
            missing.append(f"{master} (not in the DEF's layout)")
            continue
        source = next((library.cell(master) for _, library in libraries if library.has_cell(master)), None)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allowed and allowed.fullmatch(master):
            empty.append(master)
        else:
            missing.append(master)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")
    print(f"gds: {replaced} masters drawn from their libraries; left empty by choice: {', '.join(empty) or 'none'}")

    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        other.prune_cell()
    # Without timestamps the same DEF always streams to the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
