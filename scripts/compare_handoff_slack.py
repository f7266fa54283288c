#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import sys

SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
# The timing report gives the slack in ns to four places.
REPORT_ROUNDING_PS = 0.05


class Unreadable(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def signoff_figures(directory, layout):
    path = os.path.join(directory, "report.json")
    if not os.path.exists(path):
        raise Unreadable(f"no sign-off report {path}")
    try:
        report = json.load(open(path))
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{path} has no figures or inputs ({error})")
    for file in layout:
        key = os.path.relpath(file)
        if key not in inputs:
            raise Unreadable(f"{path} does not list {key} among its inputs")
        if inputs[key] != digest(file):
            raise Unreadable(f"{path} signed off another {key} than the one handed off")
    return path, figures, report.get("checks", {}).get("slack", {}).get("items", [])


# The sign-off item that holds the worst slack names its path, as in
# "0.037595 ns (at least 0), u_part0/rsp_data[53] to ...".
ITEM_KINDS = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}
ITEM_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least [^)]*\), (.*)$")


def signoff_path(items, mode, corner, check, slack_ps):
    for item in items:
        kind, _, place = item.get("name", "").partition("/")
        match = ITEM_TEXT.match(item.get("text", ""))
        if kind in ITEM_KINDS[check] and place == f"{mode}/{corner.upper()}" and match \
                and abs(float(match.group(1)) * 1000 - slack_ps) < 0.05:
            return match.group(2)
    return "not named in the sign-off report"


def report_worst(directory, mode, corner, check):
    path = os.path.join(directory, "timing", mode, corner.upper(), f"{check}.rpt")
    if not os.path.exists(path):
        raise Unreadable(f"no timing report {path}")
    slacks = []
    for number, line in enumerate(open(path), 1):
        if "slack" not in line:
            continue
        match = SLACK_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        slacks.append(float(match.group(1)) * 1000)
    if not slacks:
        raise Unreadable(f"{path} reports no slack")
    return path, min(slacks)


def session_rows(path):
    if not os.path.exists(path):
        raise Unreadable(f"no timing result {path}")
    lines = [line.rstrip("\n") for line in open(path)]
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0].split("\t") != ["check", "slack", "startpoint", "endpoint"] or body[-1] != "end":
        raise Unreadable(f"{path} has no header or no end line")
    rows = {}
    for line in body[1:-1]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}: cannot read '{line}'")
        rows[fields[0]] = fields[1:]
    return path, rows


def slack_row(session, name):
    path, rows = session
    if name not in rows:
        raise Unreadable(f"{path} has no {name} line")
    try:
        return float(rows[name][0]), rows[name][1], rows[name][2]
    except ValueError:
        raise Unreadable(f"{path}: cannot read the {name} line")


# An unclocked line gives the register clock pins that no rising clock edge
# reaches, then all register clock pins. An opened line gives the number of
# clock gates opened, their names and their cell.
def count_row(session, name):
    path, rows = session
    if name not in rows:
        raise Unreadable(f"{path} has no {name} line")
    try:
        count = int(rows[name][0])
        return count, int(rows[name][1]) if name == "unclocked" else rows[name][1]
    except ValueError:
        raise Unreadable(f"{path}: cannot read the {name} line")


def total_capacitance(path):
    if not os.path.exists(path):
        raise Unreadable(f"no parasitics {path}")
    scale = None
    nets = 0
    total = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                units = {"PF": 1.0, "FF": 1e-3}
                if len(fields) != 3 or fields[2] not in units:
                    raise Unreadable(f"{path}: cannot read '{line.strip()}'")
                scale = float(fields[1]) * units[fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if scale is None or len(fields) != 3:
                    raise Unreadable(f"{path}: cannot read '{line.strip()}'")
                nets += 1
                total += float(fields[2]) * scale
    if not nets:
        raise Unreadable(f"{path} holds no net")
    return nets, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the level's sign-off run")
    parser.add_argument("--layout", nargs="+", required=True, help="layout files that sign-off must have read")
    parser.add_argument("--parasitics", required=True,
                        help="hand-off SPEF, whose total capacitance is set beside sign-off's")
    parser.add_argument("--results", required=True,
                        help="folder of the timing results, LEVEL.MODE.CORNER.tsv of the hand-off SDC and "
                             "LEVEL.MODE.CORNER.signoff.tsv of the sign-off SDC, with .open before .tsv "
                             "where the clock gates were opened")
    parser.add_argument("--rows", nargs="+", required=True, help="MODE:CHECK:CORNER, such as func:setup:ss")
    parser.add_argument("--gated-modes", nargs="*", default=[],
                        help="modes in which a clock gate held open by scan_en may leave registers unclocked")
    parser.add_argument("--limit", type=float, default=2.0, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"{'level':<9} {'mode':<6} {'check':<6} {'corner':<6} {'session':<9} {'sign-off':>9} "
             f"{'same SDC':>9} {'hand-off':>9} {'diff':>8} {'SDC diff':>8}  result"]
    outcomes = []
    notes = []
    gated = False
    try:
        source, figures, items = signoff_figures(args.signoff, args.layout)
        notes.append(f"sign-off: {source}, inputs match {', '.join(args.layout)}")
    except Unreadable as error:
        figures = None
        outcomes.append(f"FAIL  {args.level}: {error}")

    # Set down for the record, not judged: the timing rows judge the result.
    try:
        signed_spef = os.path.join(args.signoff, "parasitics", "SS.spef")
        nets, total = total_capacitance(args.parasitics)
        signed_nets, signed_total = total_capacitance(signed_spef)
        notes.append(f"parasitics, not judged: hand-off {total:.4f} pF on {nets} nets, sign-off's extraction "
                     f"{signed_total:.4f} pF on {signed_nets} nets ({(total / signed_total - 1) * 100:+.2f}%), "
                     f"{args.parasitics} against {signed_spef}")
    except Unreadable as error:
        outcomes.append(f"FAIL  {args.level} parasitics: {error}")

    for row in args.rows:
        mode, check, corner = row.split(":")
        label = f"{args.level} {mode} {check} {corner.upper()}"
        if figures is None:
            outcomes.append(f"FAIL  {label}: no sign-off figure")
            continue
        try:
            key = f"{check}_slack_{mode}_{corner.upper()}_ns"
            if key not in figures:
                raise Unreadable(f"the sign-off report has no figure {key}")
            signed = figures[key] * 1000
            report, worst = report_worst(args.signoff, mode, corner, check)
            if abs(worst - signed) > REPORT_ROUNDING_PS + 1e-9:
                raise Unreadable(f"{report} gives {worst:+.1f} ps against the figure {signed:+.3f} ps")
            result = os.path.join(args.results, f"{args.level}.{mode}.{corner}")
            handoff = session_rows(result + ".tsv")
            same_sdc = session_rows(result + ".signoff.tsv")
            plain = slack_row(handoff, check)
            plain_same = slack_row(same_sdc, check)[0]
            unclocked, registers = count_row(handoff, "unclocked")
            opened = None
            if unclocked:
                if mode not in args.gated_modes:
                    raise Unreadable(f"{unclocked} of {registers} register clock pins get no rising clock edge")
                handoff_open = session_rows(result + ".open.tsv")
                same_open = session_rows(result + ".open.signoff.tsv")
                gate_count, gates = count_row(handoff_open, "opened")
                if not gate_count:
                    raise Unreadable(f"{unclocked} of {registers} register clock pins get no rising clock edge, "
                                     f"and no clock gate is held open by scan_en")
                for session in handoff_open, same_open:
                    left = count_row(session, "unclocked")[0]
                    if left:
                        raise Unreadable(f"{left} of {registers} register clock pins get no rising clock edge "
                                         f"in {session[0]}, with the clock gates opened")
                cell = handoff_open[1]["opened"][2]
                opened = slack_row(handoff_open, check), slack_row(same_open, check)[0]
        except Unreadable as error:
            outcomes.append(f"FAIL  {label}: {error}")
            continue

        head = f"{args.level:<9} {mode:<6} {check:<6} {corner.upper():<6}"
        slack, start, end = plain
        difference = round(slack - signed, 3) + 0.0
        notes.append(f"{label}: sign-off worst path {signoff_path(items, mode, corner, check, signed)}")
        notes.append(f"{label}: hand-off worst path {start} to {end}")
        if opened is None:
            verdict = "pass" if abs(difference) <= args.limit else "FAIL"
            lines.append(f"{head} {'plain':<9} {signed:>+9.3f} {plain_same:>+9.3f} {slack:>+9.3f} "
                         f"{difference:>+8.3f} {slack - plain_same:>+8.3f}  {verdict}")
            if verdict == "pass":
                outcomes.append(f"pass  {label}: {difference:+.3f} ps from sign-off")
            else:
                outcomes.append(f"FAIL  {label}: {difference:+.3f} ps from sign-off, limit {args.limit:g}")
            continue

        gated = True
        (open_slack, open_start, open_end), open_same = opened
        open_difference = round(open_slack - signed, 3) + 0.0
        verdict = "pass" if abs(open_difference) <= args.limit else "FAIL"
        lines.append(f"{head} {'plain':<9} {signed:>+9.3f} {plain_same:>+9.3f} {slack:>+9.3f} "
                     f"{difference:>+8.3f} {slack - plain_same:>+8.3f}  not judged")
        lines.append(f"{head} {'gate open':<9} {signed:>+9.3f} {open_same:>+9.3f} {open_slack:>+9.3f} "
                     f"{open_difference:>+8.3f} {open_slack - open_same:>+8.3f}  {verdict}")
        notes.append(f"{label}: hand-off worst path with the clock gate opened {open_start} to {open_end}")
        outcomes.append(f"not judged  {label}: the plain figure, {difference:+.3f} ps from sign-off, because "
                        f"{unclocked} of {registers} register clock pins get no rising clock edge through "
                        f"{gates} ({cell}) while scan_en holds its SE at 1")
        if verdict == "pass":
            outcomes.append(f"pass  {label}: {open_difference:+.3f} ps from sign-off with the clock gate opened")
        else:
            outcomes.append(f"FAIL  {label}: {open_difference:+.3f} ps from sign-off with the clock gate opened, "
                            f"limit {args.limit:g}")

    # The sign-off SDC read on the same netlist and parasitics shows how much
    # of a difference lies in the SDC and how much in the parasitics and timer.
    text = [f"hand-off SDC against sign-off, {args.level}, worst slack in ps",
            "sign-off: the sign-off run; same SDC: the sign-off SDC on the hand-off netlist and parasitics;",
            f"hand-off: the hand-off SDC there; diff: hand-off less sign-off, at most {args.limit:g}", ""]
    if gated:
        text += ["Not judged: the plain figures of a mode in which scan_en holds the test enable (SE) of a clock",
                 "gate at 1. OpenSTA then disables the gate's unconditional CLK to GCLK arc, the only one that",
                 "carries a rising edge, because a conditional arc of the cell is true, so the registers behind",
                 "the gate go untimed. Sign-off times them. A second session times the mode with SE of the gate",
                 "set to 0 before the SDC's helper measures the clock arrival, so that with ENA unknown the gate",
                 "lets both edges through, and that figure is judged (gate open).",
                 ""]
    text += lines + [""] + notes + [""] + outcomes
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))
    if any(outcome.startswith("FAIL") for outcome in outcomes):
        sys.exit(1)


if __name__ == "__main__":
    main()
