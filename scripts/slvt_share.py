#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MAX_SHARE = 0.25
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    masters = []
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            return masters
        elif inside and words[0] == "-":
            masters.append(words[2])
    raise ValueError(f"{path} has no COMPONENTS section")


def netlist_masters(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", statement, re.S)
        if match and match.group(1) not in keywords:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Counts the SLVT share of the standard cells in a DEF or a netlist.")
    parser.add_argument("design", help="placed DEF (.def) or gate netlist (.v)")
    parser.add_argument("--max", type=float, default=MAX_SHARE)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        masters = def_masters(args.design) if args.design.endswith(".def") else netlist_masters(args.design)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: {error}\n0 passed, 1 failed")
        return 1
    flavours = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not NOT_LOGIC.match(master):
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    share = flavours["SL"] / total if total else 0.0
    passed = total > 0 and share <= args.max
    counts = ", ".join(f"{name}VT {flavours[name]}" for name in ("SL", "L", "R") if name in flavours)
    detail = (f"{100 * share:.1f}% of {total} cells are SLVT (at most {100 * args.max:.0f}%); {counts}"
              if total else "no kit cells found")
    text = f"{'PASS' if passed else 'FAIL'} slvt_share: {detail}\n{int(passed)} passed, {int(not passed)} failed\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
