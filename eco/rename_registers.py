"""Write a copy of a netlist in which each used spare flop takes the name of the register that it holds."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--names", required=True, type=pathlib.Path, help="lines of: spare instance, register")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    text = args.netlist.read_text()
    pairs = [line.split() for line in args.names.read_text().splitlines() if line.strip()]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        print(f"rename_registers: {args.names} must hold pairs of names", file=sys.stderr)
        return 1
    for spare, register in pairs:
        declaration = re.compile(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            print(f"rename_registers: {spare} is declared {count} times in {args.netlist}", file=sys.stderr)
            return 1
        if re.search(rf"^\s*\w+\s+\\{re.escape(register)}\s", text, re.M) is None:
            print(f"rename_registers: {register} did not reach the copy", file=sys.stderr)
            return 1
    args.out.write_text(text)
    print(f"rename_registers: {len(pairs)} spare flops named as their registers in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
