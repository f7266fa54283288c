#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SITE = 54   # ASAP7 site width in DEF units


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def move_cell(text, cell):
    """Moves one placed cell of a DEF one site east."""
    pattern = re.compile(rf"^(\s*- {re.escape(escape(cell))} \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$",
                         re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"no placed cell {cell} in the DEF")
    moved = f"{match.group(1)}{int(match.group(2)) + SITE}{match.group(3)}"
    return text[:match.start()] + moved + text[match.end():]


def table_lines(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"{path} does not end with its end line")
    return lines


def drop_endpoint(lines, endpoint):
    kept = [line for line in lines if not line.startswith(f"endpoint\t{endpoint}\t")]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"no endpoint {endpoint} in the table")
    return kept


def shift_register(lines, register):
    """Delays one register's clock by 1 ps more than its smallest slack."""
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "register" and fields[2] == register:
            least = min(float(fields[5]), float(fields[6]))
            fields[4] = f"{float(fields[4]) + least + 1:.3f}"
            lines[index] = "\t".join(fields)
            return lines
    raise SystemExit(f"no register {register} in the table")


def fail_hold(lines):
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "worst":
            fields[2] = "-1.000"
            lines[index] = "\t".join(fields)
            return lines
    raise SystemExit("no worst line in the table")


def garble(lines):
    return lines[:-1] + ["endpoint u_access.done 12.0"] + lines[-1:]


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of an ECO report's inputs.")
    parser.add_argument("case", choices=["move-cell", "drop-endpoint", "shift-register", "fail-hold", "garble"])
    parser.add_argument("--input", required=True, help="a DEF for move-cell, a table otherwise")
    parser.add_argument("--name", help="the cell, endpoint or register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if args.case == "move-cell":
        out.write_text(move_cell(Path(args.input).read_text(), args.name))
    else:
        lines = table_lines(args.input)
        if args.case == "drop-endpoint":
            lines = drop_endpoint(lines, args.name)
        elif args.case == "shift-register":
            lines = shift_register(lines, args.name)
        elif args.case == "fail-hold":
            lines = fail_hold(lines)
        else:
            lines = garble(lines)
        out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {args.case}{' of ' + args.name if args.name else ''} from {args.input}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
