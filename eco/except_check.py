"""Compare the frozen exceptions of a sign-off configuration with the list that the change's script wrote."""
import argparse
import pathlib
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, type=pathlib.Path)
    parser.add_argument("--written", required=True, type=pathlib.Path, help="one instance name a line")
    args = parser.parse_args()
    try:
        config = tomllib.loads(args.config.read_text())
        written = sorted(line.strip() for line in args.written.read_text().splitlines() if line.strip())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"except_check: {error}", file=sys.stderr)
        return 2
    listed = sorted(config.get("frozen", {}).get("except", []))
    if not written:
        print(f"except_check: {args.written} names no instance", file=sys.stderr)
        return 1
    missing = [name for name in written if name not in listed]
    extra = [name for name in listed if name not in written]
    if missing or extra:
        print(f"except_check: {args.config} differs from {args.written}: not listed {missing}, not written {extra}")
        return 1
    print(f"except_check: the {len(listed)} exceptions of {args.config} are those that the change wrote")
    return 0


if __name__ == "__main__":
    sys.exit(main())
