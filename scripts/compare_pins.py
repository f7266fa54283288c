#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

EDGES = ("west", "south", "north", "east")
COMPARISONS = ("die", "signal_set", "edges", "west", "south", "north_order", "north_position", "east")
RULES = ("a0_input", "b0_input") + COMPARISONS
SAME_COMPARISONS = ("die", "signal_set", "edges") + EDGES
SHOWN = 4
# Labels of the earlier and the later layout in the report.
OLD, NEW = "A0", "B0"
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


# READING

class Side:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.design = None
        self.fatal = None
        self.problems = []
        self.statements = 0
        self.signal = {}            # every signal pin, placed or not
        self.pins = {}              # signal pins read in full and placed
        self.edges = {}             # name -> the one edge its shape touches
        self.off_edge = {}          # name -> edges, for a pin on none or on a corner

    @property
    def units(self):
        return self.design.units


def shape_problem(words):
    """Why the first-shape DEF reader would not read this pin in full, or None."""
    if words.count("PORT") > 1:
        return "more than one PORT"
    if words.count("LAYER") > 1 or "POLYGON" in words or "VIA" in words:
        return "more than one shape"
    if "COVER" in words:
        return "a COVER location"
    if sum(words.count(word) for word in PLACEMENTS) > 1:
        return "more than one location"
    number = re.compile(r"-?\d+$")
    if "LAYER" in words:
        index = words.index("LAYER")
        rect = words[index + 2:index + 10]
        if len(rect) < 8 or rect[0::4] != ["(", "("] or rect[3::4] != [")", ")"] \
                or not all(number.match(word) for word in rect[1:3] + rect[5:7]):
            return "a shape not written as LAYER name ( x y ) ( x y )"
    for word in ("PLACED", "FIXED"):
        if word in words:
            index = words.index(word)
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS \
                    or not all(number.match(value) for value in place[1:3]):
                return f"a location not written as {word} ( x y ) orientation"
    return None


def read_side(label, path):
    side = Side(label, path)
    try:
        text = Path(path).read_text()
        design = floorplan.read_def(path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        side.fatal = f"{path} cannot be read ({type(error).__name__}: {error})"
        return side
    side.design = design
    if design.die is None:
        side.fatal = f"{path} has no DIEAREA"
        return side
    header = re.search(r"^[ \t]*PINS[ \t]+(\d+)[ \t]*;", text, re.M)
    if header is None:
        side.fatal = f"{path} has no PINS section"
        return side
    end = re.search(r"^[ \t]*END[ \t]+PINS\b", text[header.end():], re.M)
    if end is None:
        side.fatal = f"{path} has a PINS section without END PINS"
        return side

    # RAW STATEMENTS
    # The DEF reader keeps the first shape and location of a pin. Any pin that
    # it would read only in part is named here and left out of the comparison.
    side.signal = floorplan.signal_pins(design)
    seen, partial, unparsed = Counter(), {}, []
    for words in floorplan.def_statements(text[header.end():header.end() + end.start()]):
        side.statements += 1
        if words[0] != "-" or len(words) < 2:
            unparsed.append(" ".join(words[:4]))
            continue
        name = floorplan.clean(words[1])
        seen[name] += 1
        reason = shape_problem(words) if name in side.signal else None
        if reason:
            partial[name] = reason

    declared = int(header.group(1))
    if side.statements != declared:
        side.problems.append(f"the PINS header declares {counted(declared, 'pin')}, the section holds {side.statements}")
    twice = sorted(name for name, count in seen.items() if count > 1)
    if twice:
        side.problems.append(f"{counted(len(twice), 'pin')} written more than once: {', '.join(twice[:SHOWN])}")
    if unparsed:
        side.problems.append(f"{counted(len(unparsed), 'statement')} in PINS not read: {'; '.join(unparsed[:SHOWN])}")
    if len(seen) != len(design.pins):
        side.problems.append(f"{counted(len(seen), 'pin')} in the PINS section, {len(design.pins)} read")
    if partial:
        side.problems.append(f"{counted(len(partial), 'signal pin')} not read in full: "
                             + ", ".join(f"{name} ({reason})" for name, reason in sorted(partial.items())[:SHOWN]))
    if not side.signal:
        side.problems.append("no signal pins")

    # EDGES
    tolerance = floorplan.PIN_EDGE_TOLERANCE_UM * design.units
    unplaced, shapeless = [], []
    for name, pin in sorted(side.signal.items()):
        if name in partial:
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        if pin["rect"] is None or len(pin["rect"]) != 4:
            shapeless.append(name)
            continue
        side.pins[name] = pin
        edges = floorplan.edge_of(floorplan.pin_box(pin), design.die, tolerance)
        if len(edges) == 1:
            side.edges[name] = edges[0]
        else:
            side.off_edge[name] = edges
    if unplaced:
        side.problems.append(f"{counted(len(unplaced), 'signal pin')} without a PLACED or FIXED location: "
                             + ", ".join(unplaced[:SHOWN]))
    if shapeless:
        side.problems.append(f"{counted(len(shapeless), 'signal pin')} without a shape: {', '.join(shapeless[:SHOWN])}")
    return side


# FORMATTING

def um(value, units):
    return f"{value / units:.3f}"


def where(pin, units):
    x, y = pin["location"]
    return f"{pin['layer']} ({um(x, units)}, {um(y, units)})"


def shape(pin, units):
    return " ".join(um(value, units) for value in pin["rect"]) + f" {pin['orient']}"


def same_shape(old, new):
    return (old["layer"], old["rect"], old["orient"]) == (new["layer"], new["rect"], new["orient"])


def change(name, old, new, units):
    text = f"{name} {where(old, units)} -> {where(new, units)}"
    if (old["rect"], old["orient"]) != (new["rect"], new["orient"]):
        text += f", shape {shape(old, units)} -> {shape(new, units)}"
    return text


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def listed(items):
    text = "; ".join(items[:SHOWN])
    return text + (f"; and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def layer_counts(pins, names):
    counts = Counter(pins[name]["layer"] for name in names)
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))


def depth(depths, units):
    if depths[0] == depths[1]:
        return ""
    return f", {um(depths[0], units)} -> {um(depths[1], units)} um inside the edge"


def size(die, units):
    return f"{um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um"


# RULES

def check_input(side, report):
    rule = f"{side.label.lower()}_input"
    if side.fatal:
        report.add(rule, False, side.fatal)
        return
    supply = len(side.design.pins) - len(side.signal)
    detail = (f"{side.path}: {side.statements} pins, {len(side.signal)} signal and {supply} supply "
              f"(supply pins not compared), die {size(side.design.die, side.units)}")
    report.add(rule, not side.problems, detail + "".join(f"; {problem}" for problem in side.problems))


def check_die(a0, b0, report):
    problems = []
    if a0.units != b0.units:
        problems.append(f"DEF units {a0.units} and {b0.units} per um")
    units = a0.units
    ax0, ay0, ax1, ay1 = a0.design.die
    bx0, by0, bx1, by1 = b0.design.die
    if (ax0, ay0, ax1) != (bx0, by0, bx1):
        problems.append(f"{NEW} spans x {um(bx0, units)} to {um(bx1, units)} from y {um(by0, units)}, "
                        f"{OLD} x {um(ax0, units)} to {um(ax1, units)} from y {um(ay0, units)}")
    drop = ay1 - by1
    detail = (f"{OLD} {size(a0.design.die, units)}, {NEW} {size(b0.design.die, units)}, "
              f"north edge {'lower' if drop >= 0 else 'higher'} by {um(abs(drop), units)} um")
    report.add("die", not problems, detail + "".join(f"; {problem}" for problem in problems))


def check_signal_set(a0, b0, report):
    missing = sorted(a0.signal.keys() - b0.signal.keys())
    extra = sorted(b0.signal.keys() - a0.signal.keys())
    changed = []
    for name in sorted(a0.signal.keys() & b0.signal.keys()):
        old, new = a0.signal[name], b0.signal[name]
        if (old["direction"], old["net"]) != (new["direction"], new["net"]):
            changed.append(f"{name} {old['direction']} net {old['net']} -> {new['direction']} net {new['net']}")
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing in {NEW}: {', '.join(missing[:SHOWN])}")
    if extra:
        problems.append(f"{len(extra)} only in {NEW}: {', '.join(extra[:SHOWN])}")
    if changed:
        problems.append(f"{len(changed)} with another direction or net: {listed(changed)}")
    report.add("signal_set", not problems,
               f"{OLD} {len(a0.signal)}, {NEW} {len(b0.signal)} signal pins"
               + (f"; {'; '.join(problems)}" if problems else ", same names, directions and nets"))


def check_edges(a0, b0, report):
    counts = {side.label: Counter(side.edges.values()) for side in (a0, b0)}
    problems = []
    for side in (a0, b0):
        stray = [f"{name} {where(side.pins[name], side.units)} on {' and '.join(edges) or 'no edge'}"
                 for name, edges in sorted(side.off_edge.items())]
        if stray:
            problems.append(f"{counted(len(stray), side.label + ' pin')} not on one edge: {listed(stray)}")
    if not counts[OLD]:
        problems.append(f"{OLD} has no pins on any edge")
    for edge in EDGES:
        if counts[OLD][edge] and not counts[NEW][edge]:
            problems.append(f"{NEW} has no {edge} pins, {OLD} has {counts[OLD][edge]}")
    figures = "; ".join(f"{label} " + ", ".join(f"{edge} {found[edge]}" for edge in EDGES)
                        for label, found in counts.items())
    report.add("edges", not problems, figures + "".join(f"; {problem}" for problem in problems))


def edge_names(a0, b0, edge):
    """Earlier pins of an edge, and those of them that the later layout has placed."""
    names = sorted(name for name, found in a0.edges.items() if found == edge)
    return names, [name for name in names if name in b0.pins]


def absent(names, compared):
    left = len(names) - len(compared)
    return f", {left} missing or unplaced in {NEW}" if left else ""


def wrong_edge(name, edge, b0, old, new):
    found = b0.edges.get(name)
    return (f"{name} {'on the ' + found + ' edge' if found else 'on no single edge'}, not {edge}, "
            f"{where(old, b0.units)} -> {where(new, b0.units)}")


def check_fixed_edge(a0, b0, report, edge):
    names, compared = edge_names(a0, b0, edge)
    differences = []
    for name in compared:
        old, new = a0.pins[name], b0.pins[name]
        if b0.edges.get(name) != edge:
            differences.append(wrong_edge(name, edge, b0, old, new))
        elif old["location"] != new["location"] or not same_shape(old, new):
            differences.append(change(name, old, new, a0.units))
    if not compared:
        report.add(edge, False, f"no {edge} pins compared, {OLD} has {len(names)}")
    elif differences:
        report.add(edge, False, f"{len(differences)} of {len(compared)} {edge} pins differ{absent(names, compared)}: "
                   + listed(differences))
    else:
        report.add(edge, True, f"{len(compared)} {edge} pins compared ({layer_counts(a0.pins, compared)}), "
                   f"each at its {OLD} location, layer and shape{absent(names, compared)}")


def check_same_die(a0, b0, report):
    same = a0.units == b0.units and a0.design.die == b0.design.die
    report.add("die", same, f"{OLD} {size(a0.design.die, a0.units)}, {NEW} {size(b0.design.die, b0.units)}"
               + ("" if same else "; the outlines differ"))


def order_differences(a0_order, b0_order):
    return [f"place {index + 1}: {OLD} {old}, {NEW} {new}"
            for index, (old, new) in enumerate(zip(a0_order, b0_order)) if old != new]


def check_north(a0, b0, report):
    names, compared = edge_names(a0, b0, "north")
    a0_top, b0_top = a0.design.die[3], b0.design.die[3]
    units = a0.units

    # ORDER
    kept = [name for name in compared if b0.edges.get(name) == "north"]
    a0_order = sorted(kept, key=lambda name: (a0.pins[name]["location"][0], name))
    b0_order = sorted(kept, key=lambda name: (b0.pins[name]["location"][0], name))
    swapped = order_differences(a0_order, b0_order)
    if not kept:
        report.add("north_order", False, f"no north pins compared, {OLD} has {len(names)}")
    else:
        report.add("north_order", not swapped,
                   f"{len(kept)} north pins " + (f"out of the {OLD} order west to east at {len(swapped)} places: "
                                                 f"{listed(swapped)}" if swapped else "in the A0 order west to east"))

    # POSITION
    differences = []
    for name in compared:
        old, new = a0.pins[name], b0.pins[name]
        if b0.edges.get(name) != "north":
            differences.append(wrong_edge(name, "north", b0, old, new))
            continue
        depths = (a0_top - old["location"][1], b0_top - new["location"][1])
        if old["location"][0] != new["location"][0] or depths[0] != depths[1] or not same_shape(old, new):
            differences.append(change(name, old, new, units) + depth(depths, units))
    drop = um(a0_top - b0_top, units)
    if not compared:
        report.add("north_position", False, f"no north pins compared, {OLD} has {len(names)}")
    elif differences:
        report.add("north_position", False,
                   f"{len(differences)} of {len(compared)} north pins not at their {OLD} x, layer, shape and depth below "
                   f"the edge, which is {drop} um lower{absent(names, compared)}: {listed(differences)}")
    else:
        report.add("north_position", True,
                   f"{len(compared)} north pins compared ({layer_counts(a0.pins, compared)}), each at its {OLD} x, layer, "
                   f"shape and depth below the edge, which is {drop} um lower{absent(names, compared)}")


def check_east(a0, b0, report):
    names, compared = edge_names(a0, b0, "east")
    a0_right, b0_right = a0.design.die[2], b0.design.die[2]
    units = a0.units
    note = "; the order is checked, though the specification fixes only the west, south and north pins"
    differences, shifts = [], []
    for name in compared:
        old, new = a0.pins[name], b0.pins[name]
        if b0.edges.get(name) != "east":
            differences.append(wrong_edge(name, "east", b0, old, new))
            continue
        depths = (a0_right - old["location"][0], b0_right - new["location"][0])
        if depths[0] != depths[1] or not same_shape(old, new):
            differences.append(change(name, old, new, units) + depth(depths, units))
        shifts.append(new["location"][1] - old["location"][1])
    kept = [name for name in compared if b0.edges.get(name) == "east"]
    a0_order = sorted(kept, key=lambda name: (a0.pins[name]["location"][1], name))
    b0_order = sorted(kept, key=lambda name: (b0.pins[name]["location"][1], name))
    swapped = order_differences(a0_order, b0_order)
    if not compared:
        report.add("east", False, f"no east pins compared, {OLD} has {len(names)}{note}")
        return
    problems = []
    if swapped:
        problems.append(f"out of the {OLD} order south to north at {len(swapped)} places: {listed(swapped)}")
    if differences:
        problems.append(f"{len(differences)} with another edge, layer, shape or depth: {listed(differences)}")
    moved = f"moved {um(min(shifts), units)} to {um(max(shifts), units)} um in y" if shifts else "none kept on the edge"
    report.add("east", not problems,
               f"{len(compared)} east pins compared ({layer_counts(a0.pins, compared)}), {moved}"
               f"{absent(names, compared)}"
               + (f"; {'; '.join(problems)}" if problems else ", in the A0 order south to north with their A0 layers "
                  "and shapes") + note)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compares the signal pins of the B0 top against A0.")
    parser.add_argument("--a0", required=True, help="A0 top DEF")
    parser.add_argument("--b0", required=True, help="B0 top DEF")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--same", nargs=2, metavar=("OLD", "NEW"),
                        help="revisions of one outline under these labels: every pin must stay as it was")
    args = parser.parse_args()

    global OLD, NEW
    if args.same:
        OLD, NEW = args.same
    report = floorplan.Report()
    a0, b0 = read_side(OLD, args.a0), read_side(NEW, args.b0)
    check_input(a0, report)
    check_input(b0, report)
    if a0.fatal or b0.fatal:
        unread = " and ".join(side.label for side in (a0, b0) if side.fatal)
        for rule in SAME_COMPARISONS if args.same else COMPARISONS:
            report.add(rule, False, f"not run, the {unread} DEF cannot be read")
    elif args.same:
        check_same_die(a0, b0, report)
        check_signal_set(a0, b0, report)
        check_edges(a0, b0, report)
        for edge in EDGES:
            check_fixed_edge(a0, b0, report, edge)
    else:
        check_die(a0, b0, report)
        check_signal_set(a0, b0, report)
        check_edges(a0, b0, report)
        check_fixed_edge(a0, b0, report, "west")
        check_fixed_edge(a0, b0, report, "south")
        check_north(a0, b0, report)
        check_east(a0, b0, report)

    return report.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())
