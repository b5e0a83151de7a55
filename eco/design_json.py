"""Write the design description of a patched source copy, with its paths taken from the project's root.

The copy holds the project's design.json after the patches, whose paths count from the copy. The sign-off
command reads paths from the project's root, so every path that names a file or folder of the copy is
prefixed with the copy's folder; the interface note and the flow's settings and constraints are the project's
own, which the change leaves as they are. The copy must hold each file that it names, or the script fails.
"""
import argparse
import json
import pathlib
import sys


def prefixed(copy: pathlib.Path, path: str) -> str:
    if not (copy / path).exists():
        sys.exit(f"design_json: {path} is named by the patched design.json but is not in {copy}")
    return str(copy / path)


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, type=pathlib.Path, help="the patched source copy")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads((args.copy / "design.json").read_text())
    for key in ("files", "inc"):
        design[key] = [prefixed(args.copy, path) for path in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [prefixed(args.copy, path) for path in design["bench"][key]]
    if design.get("model"):
        design["model"] = prefixed(args.copy, design["model"])
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_json: {args.out} names {len(design['files'])} RTL files and "
          f"{len(design['bench']['plusargs'])} bench runs of {args.copy}")


if __name__ == "__main__":
    main()
