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
# clock gate test enables set to 0, their names and the gate's cell.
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
                             "LEVEL.MODE.CORNER.signoff.tsv of the sign-off SDC")
    parser.add_argument("--rows", nargs="+", required=True, help="MODE:CHECK:CORNER, such as func:setup:ss")
    parser.add_argument("--limit", type=float, default=2.0, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"{'level':<9} {'mode':<6} {'check':<6} {'corner':<6} {'sign-off':>9} "
             f"{'same SDC':>9} {'hand-off':>9} {'diff':>8} {'SDC diff':>8}  result"]
    outcomes = []
    notes = []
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

    # Every register clock pin must get a rising edge in both sessions. The
    # sign-off SDC is timed with the clock gates that it holds open opened, as
    # sign-off times them, and the hand-off SDC as it stands.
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
            for session in handoff, same_sdc:
                unclocked, registers = count_row(session, "unclocked")
                if unclocked:
                    raise Unreadable(f"{unclocked} of {registers} register clock pins get no rising clock edge "
                                     f"in {session[0]}")
            slack, start, end = slack_row(handoff, check)
            same = slack_row(same_sdc, check)[0]
            opened_count, opened = count_row(same_sdc, "opened")
        except Unreadable as error:
            outcomes.append(f"FAIL  {label}: {error}")
            continue

        difference = round(slack - signed, 3) + 0.0
        verdict = "pass" if abs(difference) <= args.limit else "FAIL"
        lines.append(f"{args.level:<9} {mode:<6} {check:<6} {corner.upper():<6} {signed:>+9.3f} {same:>+9.3f} "
                     f"{slack:>+9.3f} {difference:>+8.3f} {slack - same:>+8.3f}  {verdict}")
        notes.append(f"{label}: sign-off worst path {signoff_path(items, mode, corner, check, signed)}")
        notes.append(f"{label}: hand-off worst path {start} to {end}")
        if opened_count:
            notes.append(f"{label}: the sign-off SDC timed with {opened} set to 0")
        if verdict == "pass":
            outcomes.append(f"pass  {label}: {difference:+.3f} ps from sign-off")
        else:
            outcomes.append(f"FAIL  {label}: {difference:+.3f} ps from sign-off, limit {args.limit:g}")

    # The sign-off SDC read on the same netlist and parasitics shows how much
    # of a difference lies in the SDC and how much in the parasitics and timer.
    text = [f"hand-off SDC against sign-off, {args.level}, worst slack in ps",
            "sign-off: the sign-off run; same SDC: the sign-off SDC on the hand-off netlist and parasitics,",
            "with every clock gate that it holds open opened; hand-off: the hand-off SDC there, as it stands;",
            f"diff: hand-off less sign-off, at most {args.limit:g}", ""]
    text += lines + [""] + notes + [""] + outcomes
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))
    if any(outcome.startswith("FAIL") for outcome in outcomes):
        sys.exit(1)


if __name__ == "__main__":
    main()
