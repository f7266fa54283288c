#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each case removes one reset from a copy of the RTL and names the outputs on
# which the four-state run must then report X.
#
# The irq output registers are not a case: their inputs are known a few edges
# into the reset, so without a reset they still read 0 before it ends and a
# four-state run cannot tell. The overflow flags hold their value and reach
# irq through the interrupt enables, and reg_rdata when read.
CASES = {
    "overflow_reset": {
        "file": "pmu_part_regs.sv",
        "pattern": r"if \(!rst_n\) begin\s*overflow <= '0;\s*end else begin\s*"
                   r"(overflow <= \(overflow & ~overflow_clear\) \| overflow_set;)\s*end",
        "replacement": r"\1",
        "outputs": ["irq", "reg_rdata"],
    },
}

UNKNOWN = re.compile(r"X on (reg_ack|reg_rdata|irq) ")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def make(args):
    case = CASES[args.case]
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)
    sources = sorted((ROOT / "rtl").glob("pmu_*.sv"))
    if not any(path.name == case["file"] for path in sources):
        sys.exit(f"{args.case}: no rtl/{case['file']}")
    copies = []
    for path in sources:
        text = path.read_text()
        if path.name == case["file"]:
            text, count = re.subn(case["pattern"], case["replacement"], text)
            if count != 1:
                sys.exit(f"{args.case}: {count} matches in rtl/{case['file']}, expected 1")
        copy = out / "rtl" / path.name
        copy.write_text(text)
        copies.append(copy.resolve())
    (out / "rtl.f").write_text("".join(f"{path}\n" for path in copies))
    print(f"{args.case}: {len(copies)} sources copied to {out}/rtl, one reset removed from {case['file']}")


def judge(args):
    case = CASES[args.case]
    text = Path(args.log).read_text(errors="replace")
    seen = sorted(set(UNKNOWN.findall(text)))
    summaries = [SUMMARY.match(line.strip()) for line in text.splitlines()]
    summaries = [match for match in summaries if match]
    problems = []
    if args.status == 0:
        problems.append("the simulator passed the broken RTL")
    if not summaries:
        problems.append("the run ended without its summary, so it failed for another reason")
    missing = [name for name in case["outputs"] if name not in seen]
    if missing:
        problems.append(f"no X reported on {', '.join(missing)}")
    print(f"{args.case}: exit {args.status}, X reported on {', '.join(seen) or 'nothing'}")
    for problem in problems:
        print(f"{args.case}: {problem}")
    print(f"{1 if not problems else 0} passed, {1 if problems else 0} failed")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="RTL with one reset removed, for the four-state check")
    parser.add_argument("step", choices=["make", "judge"])
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--out", help="folder for the broken copy (make)")
    parser.add_argument("--log", help="simulation log (judge)")
    parser.add_argument("--status", type=int, help="the simulator's exit status (judge)")
    args = parser.parse_args()
    if args.step == "make":
        if not args.out:
            parser.error("make needs --out")
        make(args)
        return 0
    if args.log is None or args.status is None:
        parser.error("judge needs --log and --status")
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
