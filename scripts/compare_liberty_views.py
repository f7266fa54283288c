#!/usr/bin/env python3

import argparse
import bisect
import os
import re
import statistics
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CHECKS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "recovery_rising", "removal_rising",
          "min_pulse_width", "minimum_period")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


# A Liberty file as nested groups, simple attributes (name : value ;) and
# complex attributes (name (values) ;), the latter kept as lists.
def parse(path):
    if not os.path.exists(path):
        raise Unreadable(f"no Liberty file {path}")
    try:
        return parse_text(open(path).read(), path)
    except ValueError:
        raise Unreadable(f"{path} ends inside a statement")


def parse_text(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[word] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [unquote(value) for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(args)
                position = close + (2 if after == ";" else 1)
        else:
            raise Unreadable(f"{path}: cannot read near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(args, path):
    try:
        return [[float(value) for value in row.split(",")] for row in args]
    except ValueError:
        raise Unreadable(f"{path}: cannot read the table '{args}'")


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.axes = []
        for number in (1, 2):
            own = group.attributes.get(f"index_{number}")
            axis = numbers(own[0], path)[0] if own else template.get(number)
            if axis:
                self.axes.append(axis)
        if "values" not in group.attributes:
            raise Unreadable(f"{path}: a {group.kind} table without values")
        rows = numbers(group.attributes["values"][0], path)
        self.values = rows if len(self.axes) == 2 else [[value for row in rows for value in row]]
        shape = [len(axis) for axis in self.axes]
        found = [len(self.values), len(self.values[0])] if len(self.axes) == 2 else [len(self.values[0])]
        if shape and shape != found:
            raise Unreadable(f"{path}: a {group.kind} table of {found} values on axes of {shape}")

    def points(self):
        if len(self.axes) == 2:
            return [(x, y) for x in self.axes[0] for y in self.axes[1]]
        if len(self.axes) == 1:
            return [(x,) for x in self.axes[0]]
        return [()]

    def middle(self):
        return tuple(axis[len(axis) // 2] for axis in self.axes)

    # Linear in each variable between the two nearest points, and beyond the
    # ends along the last two, as timers read NLDM tables.
    def at(self, point):
        if not self.axes:
            return self.values[0][0]

        def span(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

        if len(self.axes) == 1:
            low, high, share = span(self.axes[0], point[0])
            row = self.values[0]
            return row[low] + (row[high] - row[low]) * share
        low_x, high_x, share_x = span(self.axes[0], point[0])
        low_y, high_y, share_y = span(self.axes[1], point[1])
        near = self.values[low_x][low_y] + (self.values[low_x][high_y] - self.values[low_x][low_y]) * share_y
        far = self.values[high_x][low_y] + (self.values[high_x][high_y] - self.values[high_x][low_y]) * share_y
        return near + (far - near) * share_x


# Every timing table of the cell, by pin, related pin, timing type, sense,
# the early or late group and the table's name.
def arcs(path):
    library = parse(path)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = {number: numbers(group.attributes[f"index_{number}"][0], path)[0]
                                        for number in (1, 2) if f"index_{number}" in group.attributes}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells")
    found = {}
    for pin in cells[0].groups:
        if pin.kind not in ("pin", "bus"):
            continue
        pins = [pin] + [inner for inner in pin.groups if inner.kind == "pin"]
        for each in pins:
            for timing in (group for group in each.groups if group.kind == "timing"):
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for table in (group for group in timing.groups if group.kind in TABLES):
                    key = (each.args[0], timing.attributes.get("related_pin", "-"),
                           timing.attributes.get("timing_type", "combinational"),
                           timing.attributes.get("timing_sense", "-"), side, table.kind)
                    if key in found:
                        raise Unreadable(f"{path}: two tables for {' '.join(key)}")
                    found[key] = Table(table, templates, path)
    if not found:
        raise Unreadable(f"{path} holds no timing table")
    return found


def kind_of(key):
    if key[2] in CHECKS:
        return "constraint"
    if key[2] in ("min_clock_tree_path", "max_clock_tree_path"):
        return "insertion"
    return "transition" if key[5].endswith("transition") else "delay"


def compare(flow_path, handoff_path):
    flow = arcs(flow_path)
    handoff = arcs(handoff_path)
    if set(flow) != set(handoff):
        only_flow = sorted(set(flow) - set(handoff))
        only_handoff = sorted(set(handoff) - set(flow))
        raise Unreadable(f"the views hold different arcs: {len(only_flow)} only in {flow_path} "
                         f"({' '.join(only_flow[0]) if only_flow else '-'}), {len(only_handoff)} only in "
                         f"{handoff_path} ({' '.join(only_handoff[0]) if only_handoff else '-'})")
    kinds = {}
    for key, table in flow.items():
        typical = handoff[key].at(table.middle()) - table.at(table.middle())
        worst = max((handoff[key].at(point) - table.at(point) for point in table.points()), key=abs)
        kinds.setdefault(kind_of(key), []).append((key, typical, worst))
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "FLOW", "HANDOFF"),
                        help="a corner, the flow's view and the hand-off view")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = [f"hand-off timing views against the flow's, {args.level}, hand-off less flow in ps",
            "typical: at the middle point of each table of the flow's view; table: the largest difference",
            "over its points; median of the absolute typical differences", "",
            f"{'corner':<6} {'kind':<10} {'tables':>6} {'mean':>7} {'median':>7} {'max':>7} {'table max':>9}  "
            f"arc of the largest typical difference"]
    failed = []
    for corner, flow_path, handoff_path in args.pair:
        try:
            kinds = compare(flow_path, handoff_path)
        except (Unreadable, OSError) as error:
            failed.append(f"FAIL  {args.level} {corner}: {error}")
            continue
        for kind in ("insertion", "delay", "transition", "constraint"):
            rows = kinds.get(kind, [])
            if not rows:
                continue
            typical = [row[1] for row in rows]
            largest = max(rows, key=lambda row: abs(row[1]))
            table_max = max((row[2] for row in rows), key=abs)
            text.append(f"{corner.upper():<6} {kind:<10} {len(rows):>6} {statistics.mean(typical):>+7.2f} "
                        f"{statistics.median(abs(value) for value in typical):>7.2f} {largest[1]:>+7.2f} "
                        f"{table_max:>+9.2f}  {' '.join(largest[0])}")
        text.append(f"{'':<6} files {flow_path} and {handoff_path}")
    text += [""] + failed
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
