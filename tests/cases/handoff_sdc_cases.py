#!/usr/bin/env python3

import argparse
import os
import re
import sys

BUDGET = re.compile(r"^\s*set_(input|output)_delay\s")
SETUP_UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-setup\s")
GATE_TEST_ENABLE = re.compile(r"^\s*set_case_analysis\s+0\s+\[get_pins\s")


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


# Writes the text without the lines that match, and returns how many went.
# A text with no such line fails, since the case would test nothing.
def drop_lines(text, pattern, path, missing):
    lines = text.split("\n")
    kept = [line for line in lines if not pattern.match(line)]
    if len(kept) == len(lines):
        fail(missing)
    with open(path, "w") as out:
        out.write("\n".join(kept))
    return len(lines) - len(kept)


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
    budgets = drop_lines(text, BUDGET, os.path.join(args.out, "budgets_dropped.sdc"),
                         f"{args.sdc} sets no input or output delay")

    # SHIFT GOOD
    shift = open(args.shift_sdc).read()
    with open(os.path.join(args.out, "shift_good.sdc"), "w") as out:
        out.write(shift)

    # SHIFT UNCERTAINTY DROPPED
    uncertainty = drop_lines(shift, SETUP_UNCERTAINTY, os.path.join(args.out, "shift_uncertainty_dropped.sdc"),
                             f"{args.shift_sdc} sets no setup uncertainty")

    # SHIFT GATE HELD
    # Without the line that sets its test enable to 0, the clock gate passes
    # no rising edge in OpenSTA.
    gate = drop_lines(shift, GATE_TEST_ENABLE, os.path.join(args.out, "shift_gate_held.sdc"),
                      f"{args.shift_sdc} sets no clock gate's test enable to 0")

    print(f"handoff_sdc_cases: {args.clock} reference swapped for {args.pin} in {count} places, "
          f"{budgets} budget lines dropped, "
          f"{uncertainty} setup uncertainty lines and {gate} test enable lines dropped from the shift SDC, "
          f"in {args.out}")


if __name__ == "__main__":
    main()
