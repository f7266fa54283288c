#!/usr/bin/env python3

import argparse
import os
import re
import sys

BUDGET = re.compile(r"^\s*set_(input|output)_delay\s")
SETUP_UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-setup\s")


def fail(message):
    sys.exit(f"handoff_sdc_cases: {message}")


def swap_reference(text, clock, pin):
    # The reference of the clock is one statement, from its set to the
    # closing brackets, with one pin or a pin for each corner.
    statement = re.compile(r"^set \w+ \[list -clock " + re.escape(clock) + r" -reference_pin .*?\]\]\]?$",
                           re.M | re.S)
    found = statement.findall(text)
    if len(found) != 1:
        fail(f"found {len(found)} references of {clock}, expected one")
    swapped, count = re.subn(r"\{[^{}\s]+/CLK\}", "{" + pin + "}", found[0])
    if not count:
        fail(f"no reference pin in '{found[0]}'")
    return text.replace(found[0], swapped), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="a good hand-off SDC")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--pin", required=True, help="clock pin of another register of the clock")
    parser.add_argument("--shift-sdc", required=True, help="a good hand-off SDC of the partition's shift mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.sdc).read()
    os.makedirs(args.out, exist_ok=True)

    # GOOD
    with open(os.path.join(args.out, "good.sdc"), "w") as out:
        out.write(text)

    # REFERENCE SWAPPED
    swapped, count = swap_reference(text, args.clock, args.pin)
    with open(os.path.join(args.out, "reference_swapped.sdc"), "w") as out:
        out.write(swapped)

    # BUDGETS DROPPED
    lines = text.split("\n")
    kept = [line for line in lines if not BUDGET.match(line)]
    if len(kept) == len(lines):
        fail(f"{args.sdc} sets no input or output delay")
    with open(os.path.join(args.out, "budgets_dropped.sdc"), "w") as out:
        out.write("\n".join(kept))

    # SHIFT GOOD
    shift = open(args.shift_sdc).read()
    with open(os.path.join(args.out, "shift_good.sdc"), "w") as out:
        out.write(shift)

    # SHIFT UNCERTAINTY DROPPED
    shift_lines = shift.split("\n")
    shift_kept = [line for line in shift_lines if not SETUP_UNCERTAINTY.match(line)]
    if len(shift_kept) == len(shift_lines):
        fail(f"{args.shift_sdc} sets no setup uncertainty")
    with open(os.path.join(args.out, "shift_uncertainty_dropped.sdc"), "w") as out:
        out.write("\n".join(shift_kept))

    print(f"handoff_sdc_cases: {args.clock} reference swapped for {args.pin} in {count} places, "
          f"{len(lines) - len(kept)} budget lines dropped, "
          f"{len(shift_lines) - len(shift_kept)} setup uncertainty lines dropped from the shift SDC, in {args.out}")


if __name__ == "__main__":
    main()
