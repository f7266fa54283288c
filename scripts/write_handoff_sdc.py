#!/usr/bin/env python3

import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
HELPER_CALL = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::")
GATE_LINE = "# test enable set to 0:"
CASE_LINE = re.compile(r"^\s*set_case_analysis\s")


def fail(message):
    sys.exit(f"write_handoff_sdc: {message}")


def read_references(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    lines = [line.rstrip("\n") for line in open(path)]
    test_enables = {line[len(GATE_LINE):].strip() for line in lines if line.startswith(GATE_LINE)}
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0].split("\t") != ["clock", "pin", "early", "late", "mean"] or body[-1] != "end":
        fail(f"{path} has no header or no end line")
    references = {}
    for line in body[1:-1]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}: cannot read '{line}'")
        clock, pin = fields[0], fields[1]
        try:
            early, late, mean = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
        references[clock] = {"pin": pin, "early": early, "late": late, "mean": mean}
    return references, test_enables


def reference_lines(indent, variable, clock, by_corner):
    pins = {corner: by_corner[corner][clock]["pin"] for corner in CORNERS}
    lines = [f"{indent}# {clock}: the register nearest the mean arrival at each corner (ps)"]
    for corner in CORNERS:
        entry = by_corner[corner][clock]
        lines.append(f"{indent}#   {corner}  {entry['pin']}  early {entry['early']:.1f}  "
                     f"late {entry['late']:.1f}  mean {entry['mean']:.1f}")
    if len(set(pins.values())) == 1:
        lines.append(f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{pins['ss']}}}]]")
    else:
        lines.append(f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins [dict get {{")
        for corner in CORNERS:
            lines.append(f"{indent}    {corner} {{{pins[corner]}}}")
        lines.append(f"{indent}}} $::corner]]]")
    return lines, len(set(pins.values())) > 1


def gate_lines(pins):
    return ["",
            "# CLOCK GATE",
            "# scan_en holds SE of the clock gate at 1, which opens it. The kit's gate",
            "# carries the rising CLK to GCLK edge in its unconditional arc alone, and",
            "# OpenSTA disables that arc while the condition \"(ENA) + (!ENA * SE)\" of",
            "# its falling arc is true, which leaves every register behind the gate",
            "# without a clock. SE is set to 0 here instead. With ENA unknown, the timer",
            "# then passes both edges as the open gate does, takes the worse of its",
            "# falling arcs and checks ENA, which the open gate does not need. OpenSTA",
            "# warns that the value differs from the one that scan_en gives (STA-1521).",
            *(f"set_case_analysis 0 [get_pins {{{pin}}}]" for pin in pins)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--revision", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="REFERENCES")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    read = {corner: read_references(getattr(args, corner)) for corner in CORNERS}
    by_corner = {corner: read[corner][0] for corner in CORNERS}
    test_enables = sorted(set().union(*(read[corner][1] for corner in CORNERS)))
    clocks = set(by_corner["ss"])
    for corner in CORNERS:
        if set(by_corner[corner]) != clocks:
            fail(f"the corners name different clocks: {sorted(clocks)} at ss, {sorted(by_corner[corner])} at {corner}")

    name = os.path.basename(args.out)
    text = open(args.sdc).read().split("\n")
    lines = []
    resolved = set()
    per_corner = False
    helper_line = None
    for number, line in enumerate(text, 1):
        if line.rstrip().endswith("\\"):
            fail(f"{args.sdc}:{number}: continued lines are not handled")
        source = SOURCE.match(line)
        call = HELPER_CALL.match(line)
        if source:
            if helper_line is not None or os.path.basename(source.group(1)) != "sdc.tcl":
                fail(f"{args.sdc}:{number}: cannot replace 'source {source.group(1)}'")
            helper_line = len(lines)
            continue
        if call:
            indent, variable, clock = call.groups()
            if clock not in clocks:
                fail(f"{args.sdc}:{number}: no reference register of {clock}")
            if helper_line is None:
                fail(f"{args.sdc}:{number}: at_mean_arrival before the helper is sourced")
            replacement, differs = reference_lines(indent, variable, clock, by_corner)
            lines.extend(replacement)
            per_corner = per_corner or differs
            resolved.add(clock)
            continue
        if HELPER_WORDS.search(line):
            fail(f"{args.sdc}:{number}: cannot resolve '{line.strip()}'")
        lines.append(line)
    if helper_line is None:
        fail(f"{args.sdc} does not source the budget helper")
    if resolved != clocks:
        fail(f"{args.sdc} asks for {sorted(resolved)}, the references hold {sorted(clocks)}")

    # The test enables of the clock gates that this mode holds open go after
    # the mode's own case analysis.
    if test_enables:
        cases = [index for index, line in enumerate(lines) if CASE_LINE.match(line)]
        if not cases:
            fail(f"{args.sdc} sets no case analysis, yet the references set {', '.join(test_enables)} to 0")
        added = gate_lines(test_enables)
        lines[cases[-1] + 1:cases[-1] + 1] = added
        if cases[-1] < helper_line:
            helper_line += len(added)

    # The propagated clocks and, where the reference register differs by
    # corner, the test of the corner variable go ahead of the section that
    # sourced the helper.
    while helper_line > 0 and lines[helper_line - 1].startswith("#"):
        helper_line -= 1
    inserted = ["# CLOCK TREES",
                "# The trees are built, so the budgets count from the propagated arrival at",
                "# the reference register.",
                "set_propagated_clock [all_clocks]"]
    if per_corner:
        inserted += ["",
                     "# CORNER",
                     "# The reference register differs by corner, so corner must be set to ss,",
                     "# tt or ff before this file is read.",
                     "if {![info exists ::corner] || $::corner ni {ss tt ff}} {",
                     f"    error \"{name}: set corner to ss, tt or ff first\"",
                     "}"]
    lines[helper_line:helper_line] = inserted + [""]

    head = (f"# {args.sdc} for the {args.revision.upper()} layout, with its reference registers "
            f"written out, by scripts/write_handoff_sdc.py")
    with open(args.out, "w") as out:
        out.write(head + "\n" + "\n".join(lines))
    print(f"write_handoff_sdc: {args.out}, references of {', '.join(sorted(clocks))}"
          f"{' by corner' if per_corner else ''}"
          f"{', ' + ', '.join(test_enables) + ' set to 0' if test_enables else ''}")


if __name__ == "__main__":
    main()
