#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def cut_clock(text, partition):
    """Leaves the clock pin of one partition instance open."""
    start = re.search(rf"^\s*\S+\s+{re.escape(partition)}\s*\(", text, re.MULTILINE)
    if not start:
        raise SystemExit(f"no instance {partition} in the netlist")
    end = text.index(");", start.end())
    instance = text[start.start():end]
    nets = re.findall(r"\.clk\(([^()]*)\)", instance)
    if len(nets) != 1 or not nets[0].strip():
        raise SystemExit(f"{partition} has clock connections {nets}, expected one net")
    cut = re.sub(r"\.clk\([^()]*\)", ".clk()", instance)
    return text[:start.start()] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the top's netlist with the clock pin "
                                                 "of one partition left open.")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="instance whose clock pin is cut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    header = f"// Made by tests/cases/flat_timing_cases.py from {args.netlist}, clk of {args.partition} open.\n"
    out.write_text(header + cut_clock(text, args.partition))
    print(f"{out}: clock pin of {args.partition} open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
