#!/usr/bin/env python3
"""The D1 patch against the routed D0 top: cells, nets, masks, taps and every endpoint."""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from eco_report import Unreadable, ps, read_def, read_table, table_text, write_tsv  # noqa: E402

CORNERS = ("ss", "ff")
OTHER_LIMIT = 1.0   # ps, for an endpoint behind no changed net
LARGEST = 20


def read_tsv(path, header):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:len(header)] != header:
        raise Unreadable(f"{path}: does not begin with the header '{' '.join(header)}'")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(lines[0].split("\t")):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        rows.append(dict(zip(lines[0].split("\t"), fields)))
    return rows


def figure(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a time") from None


def main():
    parser = argparse.ArgumentParser()
    for side in ("before", "after"):
        for corner in CORNERS:
            parser.add_argument(f"--{side}-{corner}", required=True)
        parser.add_argument(f"--{side}-def", required=True)
    parser.add_argument("--behind", required=True, help="endpoint and changed net, one pair a line")
    parser.add_argument("--estimate", required=True, help="the patch's computed setup slack per endpoint")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--patch-cells", required=True)
    parser.add_argument("--patch-slack", required=True, help="worst setup and hold slack at each patch cell")
    parser.add_argument("--masks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    lines = []
    try:
        tables = {(side, corner): read_table(Path(getattr(args, f"{side}_{corner}")))
                  for side in ("before", "after") for corner in CORNERS}
        before_cells, before_nets = read_def(Path(args.before_def))
        after_cells, after_nets = read_def(Path(args.after_def))
        changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
        patch_cells = read_tsv(args.patch_cells, ["cell", "group", "master", "x_um", "y_um", "function"])
        patch_slack = {row["cell"]: row for row in read_tsv(args.patch_slack, ["cell", "setup_ss_ps", "hold_ff_ps"])}
        missing = [row["cell"] for row in patch_cells if row["cell"] not in patch_slack]
        if missing:
            raise Unreadable(f"{args.patch_slack}: no slack for {', '.join(missing[:3])}")
        computed = {row["endpoint"]: row for row in read_tsv(args.estimate, ["endpoint", "before_ps", "after_ps", "shift_ps"])}
        behind = {}
        for number, line in enumerate(Path(args.behind).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 2:
                raise Unreadable(f"{args.behind}:{number}: unparsed line '{line}'")
            behind.setdefault(fields[0], set()).add(fields[1])
        tap_lines = Path(args.taps).read_text().splitlines()
        mask_lines = Path(args.masks).read_text().splitlines()
        if not any(line.startswith("unchanged:") for line in mask_lines):
            raise Unreadable(f"{args.masks}: no line of unchanged layers")
    except (OSError, Unreadable) as error:
        print(f"FAIL  input: {error}")
        return 1

    # CELLS
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name][1:] != after_cells[name][1:])
    resized = sorted(name for name in set(before_cells) & set(after_cells)
                     if before_cells[name][0] != after_cells[name][0])
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            failures.append(f"cells {kind}: {len(names)}, such as {', '.join(names[:3])}")
    lines.append(f"cells: {len(after_cells)} in both layouts, {len(added)} added, {len(removed)} removed, "
                 f"{len(moved)} moved, {len(resized)} resized")

    # NETS
    # A net is rerouted when its wires differ; only a net whose pins changed
    # may be.
    repinned = sorted(name for name in after_nets if name not in before_nets
                      or after_nets[name][0] != before_nets[name][0])
    rerouted = sorted(name for name in after_nets if name in before_nets
                      and after_nets[name][1] != before_nets[name][1])
    gone_nets = sorted(set(before_nets) - set(after_nets))
    if gone_nets:
        failures.append(f"nets removed: {', '.join(gone_nets[:3])}")
    if sorted(repinned) != sorted(changed):
        failures.append(f"the changed nets of the patch ({len(changed)}) are not the nets whose pins differ ({len(repinned)})")
    unpinned = sorted(set(rerouted) - set(repinned))
    if unpinned:
        failures.append(f"nets rerouted without a change of pins: {len(unpinned)}, such as {', '.join(unpinned[:3])}")
    new_nets = [name for name in repinned if name not in before_nets]
    lines.append(f"nets: {len(repinned)} changed ({len(new_nets)} new, {len(repinned) - len(new_nets)} with pins "
                 f"added or moved), {len(set(rerouted) | set(new_nets))} with new wires, "
                 f"{len(unpinned)} rerouted without a change of pins")

    # ENDPOINTS
    used = {row["cell"] for row in patch_cells}
    before_ends = {corner: tables["before", corner]["endpoints"] for corner in CORNERS}
    after_ends = {corner: tables["after", corner]["endpoints"] for corner in CORNERS}
    gone = sorted(set(before_ends["ss"]) - set(after_ends["ss"]))
    new = sorted(set(after_ends["ss"]) - set(before_ends["ss"]))
    if gone:
        failures.append(f"endpoints gone: {len(gone)}, such as {', '.join(gone[:3])}")
    foreign = [name for name in new if name.split("/")[0] not in used]
    if foreign:
        failures.append(f"new endpoints outside the used spares: {', '.join(foreign[:3])}")

    rows = []
    new_setup = []
    new_hold = []
    behind_over = []
    other_over = []
    for name in sorted(after_ends["ss"]):
        after_setup, after_hold = after_ends["ss"][name][0], after_ends["ff"][name][1]
        if name in before_ends["ss"]:
            before_setup, before_hold = before_ends["ss"][name][0], before_ends["ff"][name][1]
        else:
            before_setup = before_hold = math.inf
        if after_setup < 0 and not before_setup < 0:
            new_setup.append(name)
        if after_hold < 0 and not before_hold < 0:
            new_hold.append(name)
        finite = all(math.isfinite(value) for value in (before_setup, after_setup))
        setup_shift = before_setup - after_setup if finite else None
        finite_hold = all(math.isfinite(value) for value in (before_hold, after_hold))
        hold_shift = before_hold - after_hold if finite_hold else None
        estimate = computed.get(name)
        computed_shift = figure(estimate["shift_ps"], args.estimate) if estimate and estimate["shift_ps"] != "-" else None
        if name in new:
            kind = "new"
            verdict = "-"
        elif name in behind:
            kind = "behind"
            limit = max(computed_shift or 0.0, 0.0) + OTHER_LIMIT
            over = setup_shift is not None and setup_shift > limit
            verdict = "over" if over else "within"
            if over:
                behind_over.append((setup_shift - limit, name, setup_shift, computed_shift))
        else:
            kind = "other"
            over = any(shift is not None and abs(shift) > OTHER_LIMIT for shift in (setup_shift, hold_shift))
            verdict = "over" if over else "within"
            if over:
                other_over.append((max(abs(setup_shift or 0), abs(hold_shift or 0)), name, setup_shift, hold_shift))
        rows.append([name, kind, ps(before_setup), ps(after_setup), "-" if setup_shift is None else f"{setup_shift:.1f}",
                     "-" if computed_shift is None else f"{computed_shift:.1f}", ps(before_hold), ps(after_hold),
                     "-" if hold_shift is None else f"{hold_shift:.1f}", verdict,
                     " ".join(sorted(behind.get(name, ()))) or "-"])
    write_tsv(out / "endpoints.tsv", ["endpoint", "class", "setup_d0_ps", "setup_d1_ps", "setup_shift_ps",
                                      "computed_shift_ps", "hold_d0_ps", "hold_d1_ps", "hold_shift_ps", "verdict",
                                      "changed_nets"], rows)
    if new_setup:
        failures.append(f"new setup failure at SS: {len(new_setup)}, such as {', '.join(new_setup[:3])}")
    if new_hold:
        failures.append(f"new hold failure at FF: {len(new_hold)}, such as {', '.join(new_hold[:3])}")
    worst = {side: (tables[side, "ss"]["worst"][0], tables[side, "ff"]["worst"][1]) for side in ("before", "after")}
    if worst["after"][0] < 0 <= worst["before"][0] and not new_setup:
        failures.append(f"new setup failure at SS: worst {ps(worst['after'][0])} ps")
    if worst["after"][1] < 0 <= worst["before"][1] and not new_hold:
        failures.append(f"new hold failure at FF: worst {ps(worst['after'][1])} ps")
    counts = {kind: sum(1 for row in rows if row[1] == kind) for kind in ("behind", "other", "new")}
    lines.append(f"endpoints: {len(rows)}, {counts['behind']} behind a changed net, {counts['other']} others, "
                 f"{counts['new']} new (used spare flops); worst setup at SS {ps(worst['before'][0])} -> "
                 f"{ps(worst['after'][0])} ps, worst hold at FF {ps(worst['before'][1])} -> {ps(worst['after'][1])} ps")

    # TARGETS
    # Reported, not judged: the plan's shift targets, which the coupling of
    # the new wires and the estimate of the changed ones can miss.
    targets = [
        ("behind", not behind_over, f"{counts['behind'] - len(behind_over)} of {counts['behind']} endpoints behind a "
         f"changed or tapped net within their computed setup shift plus {OTHER_LIMIT:.0f} ps"
         + ("; worst {2:.1f} ps against {3:.1f} computed at {1}".format(*max(behind_over)[:3], max(behind_over)[3] or 0.0)
            if behind_over else "")),
        ("others", not other_over, f"{counts['other'] - len(other_over)} of {counts['other']} other endpoints within "
         f"{OTHER_LIMIT:.0f} ps of D0 at SS and FF"
         + (f"; worst {max(other_over)[0]:.1f} ps at {max(other_over)[1]}" if other_over else "")),
    ]

    report = ["D1 against the routed D0 top (generated by eco/d1/report.py, make REVISION=d1 eco-report)", "",
              *lines, ""]
    report += [f"FAIL  {failure}" for failure in failures] or ["pass  no cell changed, only changed nets rerouted, "
                                                               "no new setup or hold failure"]
    report += [f"{'met' if met else 'UNMET':<5} {name}: {text}" for name, met, text in targets]

    report += ["", "Patch cells"]
    report += table_text(["cell", "group", "master", "x_um", "y_um", "function", "output", "load_um", "setup_ss",
                          "hold_ff"],
                         [[row["cell"], row["group"], row["master"], row["x_um"], row["y_um"], row["function"],
                           row.get("output", "-"), row.get("load_distance_um", "-"),
                           patch_slack[row["cell"]]["setup_ss_ps"], patch_slack[row["cell"]]["hold_ff_ps"]]
                          for row in patch_cells])
    report += ["", "Changed nets", "  " + " ".join(repinned)]
    report += ["", "Masks (shapes of regular nets against D0)"] + ["  " + line for line in mask_lines if not line.startswith("#")]
    report += ["", "Taps (setup shift at each other load, computed before the tap was taken)"]
    report += ["  " + line for line in tap_lines if " taken " in line or line.startswith("loads ")]
    report += ["", f"Largest setup shifts behind a changed net (ps, D0 minus D1 at SS)"]
    largest = sorted((row for row in rows if row[1] == "behind" and row[4] != "-"), key=lambda row: -float(row[4]))
    report += table_text(["endpoint", "d0", "d1", "shift", "computed", "verdict"],
                         [[row[0], row[2], row[3], row[4], row[5], row[9]] for row in largest[:LARGEST]])
    report += ["", f"Largest shifts elsewhere (ps, D0 minus D1)"]
    largest = sorted(other_over, reverse=True)[:LARGEST]
    report += table_text(["endpoint", "setup", "hold"],
                         [[name, "-" if setup is None else f"{setup:.1f}", "-" if hold is None else f"{hold:.1f}"]
                          for _, name, setup, hold in largest]) if largest else ["  none"]
    text = "\n".join(report) + "\n"
    (out / "report.txt").write_text(text)
    (out / "used_cells.txt").write_text("".join(row["cell"] + "\n" for row in patch_cells))
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
