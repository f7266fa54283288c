#!/usr/bin/env python3
"""Compare the top's timing tables and DEFs before and after an ECO."""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")
WORSE_LIMIT = 1.0   # ps lost at an endpoint before it is listed
PORT_LIMIT = 30.0   # ps from the mean arrival, as the layout stages hold
LARGEST_SHIFTS = 20
FILL_TYPE = "CORE_SPACER"
READ_DATA = re.compile(r"^u_access\.read_data\[(\d+)\][^/]*/D$")


class Unreadable(Exception):
    pass


# TABLES
FIELDS = {"design": 3, "master": 3, "endpoint": 4, "worst": 3, "register": 7, "ports": 7, "end": 1}


def slack(text, where):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a time") from None


def read_table(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    table = {"source": "", "design": None, "masters": {}, "endpoints": {}, "worst": None,
             "registers": {}, "ports": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if ended:
            raise Unreadable(f"{where}: line after the end")
        if number == 1 and line.startswith("# "):
            table["source"] = line[2:]
            continue
        fields = line.split("\t")
        kind = fields[0]
        if FIELDS.get(kind) != len(fields):
            raise Unreadable(f"{where}: unparsed line '{line}'")
        if kind == "design":
            table["design"] = (int(fields[1]), int(fields[2]))
        elif kind == "master":
            table["masters"][fields[1]] = fields[2]
        elif kind == "endpoint":
            if fields[1] in table["endpoints"]:
                raise Unreadable(f"{where}: endpoint {fields[1]} given twice")
            table["endpoints"][fields[1]] = (slack(fields[2], where), slack(fields[3], where))
        elif kind == "worst":
            table["worst"] = (slack(fields[1], where), slack(fields[2], where))
        elif kind == "register":
            key = (fields[1], fields[2])
            if key in table["registers"]:
                raise Unreadable(f"{where}: register {fields[2]} of {fields[1]} given twice")
            table["registers"][key] = {"kind": fields[3], "arrival": slack(fields[4], where),
                                       "setup": slack(fields[5], where), "hold": slack(fields[6], where)}
        elif kind == "ports":
            table["ports"][fields[1]] = {"mean": slack(fields[2], where), "worst": slack(fields[5], where),
                                         "register": fields[6], "count": int(fields[4])}
        else:
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end line, the table is cut short")
    if table["design"] is None or table["worst"] is None or not table["endpoints"] or not table["registers"]:
        raise Unreadable(f"{path}: a section is missing")
    if set(table["ports"]) != {"clk", "reg_clk"}:
        raise Unreadable(f"{path}: port registers of {sorted(table['ports'])}, not clk and reg_clk")
    return table


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(path, section):
    """Yields the statements of one DEF section, each joined into one line."""
    inside = False
    statement = []
    count = None
    found = 0
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if not inside:
                if text.startswith(section + " ") and text.endswith(";"):
                    inside = True
                    count = int(text.split()[1])
                continue
            if text == "END " + section:
                if statement:
                    raise Unreadable(f"{path}: {section} ends inside a statement")
                if found != count:
                    raise Unreadable(f"{path}: {section} holds {found} statements for {count}")
                return
            statement.append(text)
            if text.endswith(";"):
                found += 1
                yield " ".join(statement)
                statement = []
    raise Unreadable(f"{path}: no complete {section} section")


def read_def(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    cells = {}
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed component '{statement[:120]}'")
        name, master, status, x, y, orient = match.groups()
        cells[unescape(name)] = (master, int(x), int(y), orient)
    nets = {}
    for statement in def_statements(path, "NETS"):
        match = re.match(r"- (\S+) ((?:\( \S+ \S+ \) ?)*)(.*);$", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed net '{statement[:120]}'")
        name, pin_text, rest = match.groups()
        pins = tuple(sorted(unescape(" ".join(pin)) for pin in re.findall(r"\( (\S+) (\S+) \)", pin_text)))
        wire = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)$", rest)
        segments = tuple(sorted(wire.group(2).split(" NEW "))) if wire else ()
        nets[unescape(name)] = (pins, hash(segments))
    return cells, nets


# FORMATTING
def ps(value):
    if math.isinf(value):
        return "INF" if value > 0 else "-INF"
    return f"{value:.1f}"


NUMBER = re.compile(r"^([+-]?\d+(\.\d+)?|-?INF|-)$")


def table_text(header, rows):
    """Plain columns: text to the left, figures to the right."""
    columns = range(len(header))
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in columns]
    figures = [bool(rows) and all(NUMBER.match(str(row[column])) for row in rows) for column in columns]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if figure else str(cell).ljust(width)
                 for cell, width, figure in zip(row, widths, figures)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def write_tsv(path, header, rows):
    path.write_text("\n".join("\t".join(str(cell) for cell in row) for row in [header] + rows) + "\n")


# COMPARE
def compare(options):
    out = Path(options.out)
    tables = {}
    for side in ("before", "after"):
        for corner in CORNERS:
            tables[side, corner] = read_table(Path(getattr(options, f"{side}_{corner}")))
    before_cells, before_nets = read_def(Path(options.before_def))
    after_cells, after_nets = read_def(Path(options.after_def))

    failures = []
    report = []

    # Both corners of a layout must come from one database.
    for side, cells in (("before", before_cells), ("after", after_cells)):
        ss, ff = tables[side, "ss"], tables[side, "ff"]
        if ss["design"] != ff["design"] or set(ss["endpoints"]) != set(ff["endpoints"]):
            raise Unreadable(f"{side}: the SS and FF tables differ in their cells or endpoints")
        if ss["design"][0] != len(cells):
            raise Unreadable(f"{side}: the DEF holds {len(cells)} cells, the database {ss['design'][0]}")
    masters = {**tables["before", "ss"]["masters"], **tables["after", "ss"]["masters"]}
    for cells in (before_cells, after_cells):
        unknown = {cell[0] for cell in cells.values()} - set(masters)
        if unknown:
            raise Unreadable(f"masters without a type in the tables: {', '.join(sorted(unknown))}")

    # ENDPOINTS
    before_ends = {corner: tables["before", corner]["endpoints"] for corner in CORNERS}
    after_ends = {corner: tables["after", corner]["endpoints"] for corner in CORNERS}
    common = sorted(set(before_ends["ss"]) & set(after_ends["ss"]))
    gone = sorted(set(before_ends["ss"]) - set(after_ends["ss"]))
    new = sorted(set(after_ends["ss"]) - set(before_ends["ss"]))
    worse = []
    untimed = []
    endpoint_rows = []
    for name in common:
        row = [name]
        for corner in CORNERS:
            for index, check in enumerate(CHECKS):
                before = before_ends[corner][name][index]
                after = after_ends[corner][name][index]
                row += [ps(before), ps(after)]
                if math.isinf(before):
                    continue
                if math.isinf(after):
                    untimed.append((name, corner, check, before))
                elif after < before - WORSE_LIMIT:
                    worse.append((name, corner, check, before, after))
        endpoint_rows.append(row)
    for name in new:
        endpoint_rows.append([name] + [value for corner in CORNERS for check in range(2)
                                       for value in ("-", ps(after_ends[corner][name][check]))])
    write_tsv(out / "endpoints.tsv", ["endpoint"] + [f"{corner}_{check}_{side}" for corner in CORNERS
                                                      for check in CHECKS for side in ("before", "after")],
              endpoint_rows)
    if gone:
        failures.append(f"{len(gone)} endpoints gone: {', '.join(gone[:5])}")
    if untimed:
        failures.append(f"{len(untimed)} endpoint checks timed before and untimed after")

    worst = {}
    for side in ("before", "after"):
        worst[side] = (tables[side, "ss"]["worst"][0], tables[side, "ff"]["worst"][1])
    if worst["after"][0] < 0:
        failures.append(f"setup at SS misses by {-worst['after'][0]:.1f} ps after the ECO")
    if worst["after"][1] < 0:
        failures.append(f"hold at FF misses by {-worst['after'][1]:.1f} ps after the ECO")

    # READ DATA
    read_data = {}
    for side, ends in (("before", before_ends), ("after", after_ends)):
        for name in ends["ss"]:
            match = READ_DATA.match(name)
            if match and int(match.group(1)) < 16:
                read_data.setdefault(int(match.group(1)), {})[side] = name
    read_rows = []
    for bit in range(16):
        names = read_data.get(bit, {})
        if set(names) != {"before", "after"}:
            failures.append(f"read_data[{bit}] has no D endpoint {'after' if 'before' in names else 'before'}")
            continue
        row = [f"read_data[{bit}]"]
        for corner in CORNERS:
            for index in range(2):
                row += [ps(before_ends[corner][names["before"]][index]),
                        ps(after_ends[corner][names["after"]][index])]
        read_rows.append(row)

    # CLOCK ARRIVALS
    before_registers = tables["before", "ss"]["registers"]
    after_registers = tables["after", "ss"]["registers"]
    for side in ("before", "after"):
        if set(tables[side, "ss"]["registers"]) != set(tables[side, "ff"]["registers"]):
            raise Unreadable(f"{side}: the SS and FF tables list different registers")
    registers_gone = sorted(set(before_registers) - set(after_registers))
    registers_new = sorted(set(after_registers) - set(before_registers))
    if registers_gone:
        failures.append(f"{len(registers_gone)} registers gone: "
                        + ", ".join(name for clock, name in registers_gone[:5]))
    shifts = []
    shift_faults = []
    for key in sorted(set(before_registers) & set(after_registers)):
        clock, name = key
        entry = {"clock": clock, "name": name, "kind": before_registers[key]["kind"]}
        margins = []
        for corner in CORNERS:
            before = tables["before", corner]["registers"][key]
            after = tables["after", corner]["registers"][key]
            shift = after["arrival"] - before["arrival"]
            entry[corner] = (before["arrival"], after["arrival"], shift, before["setup"], before["hold"])
            for check in CHECKS:
                margins.append((before[check] - abs(shift), corner, check))
        entry["margin"] = min(margins)
        entry["largest"] = max(abs(entry[corner][2]) for corner in CORNERS)
        if entry["margin"][0] <= 0:
            shift_faults.append(entry)
        shifts.append(entry)
    write_tsv(out / "arrivals.tsv",
              ["clock", "register", "kind"] + [f"{corner}_{field}" for corner in CORNERS
                                               for field in ("before", "after", "shift", "setup", "hold")]
              + ["margin", "margin_at"],
              [[entry["clock"], entry["name"], entry["kind"]]
               + [f"{value:.3f}" if not math.isinf(value) else ps(value)
                  for corner in CORNERS for value in entry[corner]]
               + [ps(entry["margin"][0]), f"{entry['margin'][2]} {entry['margin'][1].upper()}"]
               for entry in shifts])
    if shift_faults:
        failures.append(f"ECO-1: the clock shift reaches the slack at {len(shift_faults)} registers: "
                        + ", ".join(entry["name"] for entry in shift_faults[:5]))

    # PORT REGISTERS
    port_rows = []
    for clock in ("clk", "reg_clk"):
        for corner in CORNERS:
            before = tables["before", corner]["ports"][clock]
            after = tables["after", corner]["ports"][clock]
            port_rows.append([clock, corner.upper(), ps(before["mean"]), f"{before['worst']:+.1f}",
                              before["register"], ps(after["mean"]), f"{after['worst']:+.1f}", after["register"]])
            if abs(after["worst"]) > PORT_LIMIT:
                failures.append(f"port register {after['register']} of {clock} is {after['worst']:+.1f} ps "
                                f"from the mean at {corner.upper()}, limit {PORT_LIMIT:.0f}")

    # CELLS
    def is_fill(cell):
        return masters[cell[0]] == FILL_TYPE

    added = sorted(name for name in after_cells if name not in before_cells and not is_fill(after_cells[name]))
    removed = sorted(name for name in before_cells if name not in after_cells and not is_fill(before_cells[name]))
    moved = sorted(name for name, cell in before_cells.items() if name in after_cells and not is_fill(cell)
                   and cell[1:] != after_cells[name][1:])
    resized = sorted(name for name, cell in before_cells.items() if name in after_cells and not is_fill(cell)
                     and cell[0] != after_cells[name][0])
    fill_before = sum(1 for cell in before_cells.values() if is_fill(cell))
    fill_after = sum(1 for cell in after_cells.values() if is_fill(cell))
    fill_added = sum(1 for name, cell in after_cells.items() if is_fill(cell) and name not in before_cells)
    fill_removed = sum(1 for name, cell in before_cells.items() if is_fill(cell) and name not in after_cells)
    if removed:
        failures.append(f"{len(removed)} cells removed: {', '.join(removed[:5])}")
    if moved:
        failures.append(f"{len(moved)} cells moved: {', '.join(moved[:5])}")
    by_master = {}
    for name in added:
        by_master[after_cells[name][0]] = by_master.get(after_cells[name][0], 0) + 1
    (out / "new_cells.tsv").write_text(
        "".join(f"{name}\t{after_cells[name][0]}\t{after_cells[name][1]}\t{after_cells[name][2]}\n"
                for name in added))

    # NETS
    net_rows = []
    for name in sorted(set(before_nets) | set(after_nets)):
        before = before_nets.get(name)
        after = after_nets.get(name)
        if before == after:
            continue
        if before is None:
            status, pins = "new", f"- to {len(after[0])}"
        elif after is None:
            status, pins = "removed", f"{len(before[0])} to -"
        else:
            status = "rerouted" if before[1] != after[1] else "pins only"
            pins = "same" if before[0] == after[0] else f"{len(before[0])} to {len(after[0])}"
        net_rows.append([name, status, pins])
    pins_only = [row[0] for row in net_rows if row[1] == "pins only"]
    if pins_only:
        failures.append(f"{len(pins_only)} nets with new pins keep their old wires: {', '.join(pins_only[:5])}")
    write_tsv(out / "nets.tsv", ["net", "change", "pins"], net_rows)

    # SUMMARY
    result = "FAIL" if failures else "PASS"
    count = {status: sum(1 for row in net_rows if row[1] == status)
             for status in ("new", "rerouted", "pins only", "removed")}
    tightest = min(worse, key=lambda row: row[4]) if worse else None
    repinned = sum(1 for row in net_rows if row[1] == "rerouted" and row[2] != "same")
    largest = max(shifts, key=lambda entry: entry["largest"])
    report += [
        "ECO report of pmu_top, times in ps",
        "",
        f"before SS: {tables['before', 'ss']['source']}",
        f"before FF: {tables['before', 'ff']['source']}",
        f"after SS:  {tables['after', 'ss']['source']}",
        f"after FF:  {tables['after', 'ff']['source']}",
        f"DEFs: {options.before_def} and {options.after_def}",
        "",
        "SUMMARY",
    ]
    report += table_text(["figure", "before", "after"], [
        ["worst setup at SS", ps(worst["before"][0]), ps(worst["after"][0])],
        ["worst hold at FF", ps(worst["before"][1]), ps(worst["after"][1])],
        ["worst setup at FF", ps(tables["before", "ff"]["worst"][0]), ps(tables["after", "ff"]["worst"][0])],
        ["worst hold at SS", ps(tables["before", "ss"]["worst"][1]), ps(tables["after", "ss"]["worst"][1])],
        ["endpoints", len(before_ends["ss"]), len(after_ends["ss"])],
        ["registers on clk and reg_clk", len(before_registers), len(after_registers)],
        ["cells other than fill", len(before_cells) - fill_before, len(after_cells) - fill_after],
        ["fill cells", fill_before, fill_after],
    ])
    report += [
        "",
        f"Endpoints compared: {len(common)}, worsened by more than {WORSE_LIMIT:.0f} ps at a check: "
        f"{len({row[0] for row in worse})} ("
        + ", ".join(f"{corner.upper()} {check} {sum(1 for row in worse if row[1:3] == (corner, check))}"
                    for corner in CORNERS for check in CHECKS)
        + f"), new: {len(new)}, gone: {len(gone)}."
        + (" The least slack left at a worsened endpoint is {} ps ({} {} at {}).".format(
            ps(tightest[4]), tightest[1].upper(), tightest[2], tightest[0]) if worse else ""),
        f"Registers compared: {len(shifts)}, new: {len(registers_new)}, gone: {len(registers_gone)}. "
        f"Largest clock shift {largest['largest']:.1f} ps at {largest['name']}, smallest slack left after "
        f"the shift {ps(min(entry['margin'][0] for entry in shifts))} ps.",
        f"Cells added: {len(added)}, removed: {len(removed)}, moved: {len(moved)}, resized: {len(resized)}. "
        f"Fill cells added: {fill_added}, removed: {fill_removed}.",
        f"Nets new: {count['new']}, rerouted: {count['rerouted']} ({repinned} with changed pins), "
        f"removed: {count['removed']}, new pins on old wires: {count['pins only']}.",
        "",
        f"result: {result}",
    ] + [f"  {failure}" for failure in failures]

    # DETAILS
    report += ["", f"ENDPOINTS WORSENED BY MORE THAN {WORSE_LIMIT:.0f} PS, LARGEST LOSS FIRST"]
    if worse:
        report += table_text(["endpoint", "corner", "check", "before", "after", "loss"],
                             [[name, corner.upper(), check, ps(before), ps(after), ps(before - after)]
                              for name, corner, check, before, after
                              in sorted(worse, key=lambda row: (row[4] - row[3], row[0]))])
    else:
        report.append("none")
    if untimed:
        report += ["", "ENDPOINT CHECKS UNTIMED AFTER"]
        report += table_text(["endpoint", "corner", "check", "before"],
                             [[name, corner.upper(), check, ps(before)] for name, corner, check, before in untimed])

    report += ["", "NEW ENDPOINTS"]
    if new:
        report += table_text(["endpoint", "setup SS", "hold FF"],
                             [[name, ps(after_ends["ss"][name][0]), ps(after_ends["ff"][name][1])] for name in new])
    else:
        report.append("none")

    report += ["", "READ_DATA[15:0] AT THE D PINS OF U_ACCESS"]
    report += table_text(["register", "setup SS", "after", "hold SS", "after", "setup FF", "after", "hold FF",
                          "after"], read_rows)

    report += ["", f"CLOCK ARRIVAL SHIFT, LARGEST {LARGEST_SHIFTS} OF {len(shifts)} (all in arrivals.tsv)",
               "Setup and hold are each register's slack before the ECO, the worst over its pins."]
    report += table_text(
        ["register", "clock", "shift SS", "shift FF", "setup SS", "hold SS", "setup FF", "hold FF", "left"],
        [[entry["name"], entry["clock"], f"{entry['ss'][2]:+.1f}", f"{entry['ff'][2]:+.1f}",
          ps(entry["ss"][3]), ps(entry["ss"][4]), ps(entry["ff"][3]), ps(entry["ff"][4]),
          ps(entry["margin"][0])]
         for entry in sorted(shifts, key=lambda entry: -entry["largest"])[:LARGEST_SHIFTS]])
    if shift_faults:
        report += ["", "REGISTERS WHOSE SHIFT REACHES THEIR SLACK"]
        report += table_text(["register", "clock", "left", "at"],
                             [[entry["name"], entry["clock"], ps(entry["margin"][0]),
                               f"{entry['margin'][2]} {entry['margin'][1].upper()}"] for entry in shift_faults])
    if registers_new:
        report += ["", "NEW REGISTERS"]
        report += table_text(["register", "clock", "arrival SS", "arrival FF"],
                             [[name, clock, ps(after_registers[clock, name]["arrival"]),
                               ps(tables["after", "ff"]["registers"][clock, name]["arrival"])]
                              for clock, name in registers_new])

    report += ["", f"PORT REGISTERS AGAINST THE MEAN ARRIVAL (limit {PORT_LIMIT:.0f} ps)"]
    report += table_text(["clock", "corner", "mean", "worst", "register", "mean after", "worst after",
                          "register after"], port_rows)

    report += ["", "CELLS ADDED BY MASTER"]
    report += table_text(["master", "cells"], [[master, by_master[master]] for master in sorted(by_master)]) \
        if by_master else ["none"]
    for title, names in (("CELLS REMOVED", removed), ("CELLS MOVED", moved), ("CELLS RESIZED", resized)):
        report += ["", title]
        if not names:
            report.append("none")
            continue
        rows = []
        for name in names:
            before = before_cells[name]
            after = after_cells.get(name)
            rows.append([name, before[0], f"{before[1]} {before[2]} {before[3]}",
                         "-" if after is None else after[0],
                         "-" if after is None else f"{after[1]} {after[2]} {after[3]}"])
        report += table_text(["cell", "master", "place", "master after", "place after"], rows)

    report += ["", "NETS NEW, REROUTED OR REMOVED", "Pins are the count before and after, or same."]
    report += table_text(["net", "change", "pins"], net_rows) if net_rows else ["none"]

    (out / "report.txt").write_text("\n".join(report) + "\n")
    summary_end = report.index(f"result: {result}") + len(failures) + 1
    print("\n".join(report[:summary_end]))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side in ("before", "after"):
        for corner in CORNERS:
            parser.add_argument(f"--{side}-{corner}", required=True, help=f"table of the {side} layout at {corner}")
        parser.add_argument(f"--{side}-def", required=True)
    parser.add_argument("--out", required=True, help="folder for the report and its tables")
    options = parser.parse_args()
    Path(options.out).mkdir(parents=True, exist_ok=True)
    try:
        return compare(options)
    except Unreadable as fault:
        print(f"eco report: {fault}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
