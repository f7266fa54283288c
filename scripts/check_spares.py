#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Netlist, component_box, core_box, read_def, read_lef  # noqa: E402

GROUP_SPAN_UM = 4.0                 # Manhattan, cell centre to group centre
POSITION_TOLERANCE_UM = 0.001
SCAN_ENABLE = "scan_en"
TRACE_DEPTH = 200

SPARE_NAME = re.compile(r"(spare_([gf])\d+)_(c\d+|tie)")
GROUP_KINDS = {"g": "gate", "f": "flop"}
TIE_MASTER = re.compile(r"TIELO")
INVERTER = re.compile(r"(INV|CKINV)")
LEVEL_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
LIST_HEADER = ["group", "kind", "region", "cell", "master", "x_um", "y_um", "tie_net", "clock", "dont_touch"]
USED_COLUMN = "cell"
CHAIN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]")


# DEFINITIONS

class Region:
    def __init__(self, name, kind, distance, clock, patterns):
        self.name = name
        self.kind = kind
        self.distance = distance
        self.clock = clock
        self.patterns = patterns
        self.expressions = [pattern_expression(pattern) for pattern in patterns]
        self.combined = re.compile("|".join(f"(?:{expression.pattern})" for expression in self.expressions))


class Definitions:
    def __init__(self):
        self.groups = {}            # kind -> Counter of masters
        self.grid = None
        self.regions = []
        self.errors = []

    def region(self, name):
        return next((region for region in self.regions if region.name == name), None)


def pattern_expression(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def is_number(word, kind=float):
    try:
        return kind(word) > 0
    except ValueError:
        return False


def read_definitions(path):
    definitions = Definitions()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if words[0] == "group" and len(words) >= 4 and len(words) % 2 == 0 and words[1] in ("gate", "flop") \
                and all(is_number(word, int) for word in words[3::2]):
            if words[1] in definitions.groups:
                definitions.errors.append(f"{where} defines the {words[1]} group again")
                continue
            mix = Counter()
            for master, count in zip(words[2::2], words[3::2]):
                mix[master] += int(count)
            ties = [master for master in mix if TIE_MASTER.match(master)]
            if len(ties) != 1 or mix[ties[0]] != 1:
                definitions.errors.append(f"{where} needs exactly one tie cell in the {words[1]} group")
            definitions.groups[words[1]] = mix
        elif words[0] == "grid" and (words[1:] == ["cover"]
                                     or len(words) == 3 and all(is_number(word, int) for word in words[1:])):
            definitions.grid = " ".join(words[1:])
        elif words[0] == "region" and len(words) >= 6 and words[2] in ("gate", "flop") and is_number(words[3]) \
                and (words[4] == "-" if words[2] == "gate" else re.fullmatch(r"(port|cell):\S+", words[4])):
            if definitions.region(words[1]):
                definitions.errors.append(f"{where} defines region {words[1]} again")
                continue
            definitions.regions.append(Region(words[1], words[2], float(words[3]), words[4], words[5:]))
        else:
            definitions.errors.append(f"{where} is not understood: '{line.strip()}'")
    for region in definitions.regions:
        if region.kind not in definitions.groups:
            definitions.errors.append(f"region {region.name} needs a {region.kind} group, which is not defined")
    if not definitions.regions:
        definitions.errors.append(f"{path} defines no region")
    return definitions


# NETLIST

class Level(Netlist):
    def __init__(self, design, macros):
        super().__init__(design, macros)
        self.units = design.units
        self.shared = {}            # (instance, pin) -> nets, for a pin on more than one net
        for net, connections in design.nets.items():
            for key in connections:
                if key[0] != "PIN" and self.pin_net[key] != net:
                    self.shared.setdefault(key, {self.pin_net[key]}).add(net)

    def pins_of(self, instance, direction):
        master = self.master(instance)
        return [name for name, pin in master.signal_pins().items() if pin["direction"] == direction]

    def is_register(self, instance):
        return bool(self.clock_pin(instance))

    def clock_pin(self, instance):
        pins = self.master(instance).signal_pins()
        clocks = [name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] == "CLOCK"]
        return clocks[0] if clocks else ("CLK" if "CLK" in pins else None)

    def centre(self, instance):
        x0, y0, x1, y1 = component_box(self.design.components[instance], self.macros, self.units)
        return ((x0 + x1) / 2 / self.units, (y0 + y1) / 2 / self.units)

    def area(self, instance):
        master = self.master(instance)
        return master.width * master.height

    def source(self, instance, pin):
        """The port or cell that drives a pin, through single-input cells, and the inversions on the way."""
        net = self.pin_net.get((instance, pin))
        inversions = 0
        for _ in range(TRACE_DEPTH):
            if net is None:
                return None, inversions
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            cell, output = driver
            if cell == "PIN":
                return f"port:{output}", inversions
            inputs = self.pins_of(cell, "INPUT")
            if len(inputs) != 1:
                return f"cell:{cell}", inversions
            inversions += bool(INVERTER.match(self.design.components[cell].master))
            net = self.pin_net.get((cell, inputs[0]))
        return None, inversions

    def clock_source(self, instance):
        pin = self.clock_pin(instance)
        return self.source(instance, pin)[0] if pin else None


# GROUPS

class Group:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.cells = []
        self.centre = (0.0, 0.0)
        self.span = 0.0
        self.problems = []
        self.flops = []
        self.tie_net = None
        self.clocks = set()
        self.regions = []
        self.used = []              # cells that a metal-only change has taken

    @property
    def tie(self):
        return f"{self.name}_tie"

    @property
    def complete(self):
        return not self.problems and not self.used


def find_groups(level, definitions):
    groups, strays = {}, []
    for name in level.design.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            strays.append(name)
            continue
        group = groups.setdefault(match.group(1), Group(match.group(1), GROUP_KINDS[match.group(2)]))
        group.cells.append(name)
    for group in groups.values():
        group.cells.sort(key=cell_order)
        centres = [level.centre(cell) for cell in group.cells]
        group.centre = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        group.span = max(manhattan(centre, group.centre) for centre in centres)
        group.flops = [cell for cell in group.cells if level.is_register(cell)]
        group.clocks = {level.clock_source(flop) for flop in group.flops}
        if group.tie in level.design.components:
            outputs = level.pins_of(group.tie, "OUTPUT")
            group.tie_net = level.pin_net.get((group.tie, outputs[0])) if len(outputs) == 1 else None

        expected = definitions.groups.get(group.kind)
        if expected is None:
            group.problems.append(f"{group.name} is a {group.kind} group, which is not defined")
            continue
        found = Counter(level.design.components[cell].master for cell in group.cells)
        missing = expected - found
        extra = found - expected
        if missing:
            group.problems.append(f"{group.name} lacks {counted(missing)}")
        if extra:
            group.problems.append(f"{group.name} has an extra {counted(extra)}")
        tie = level.design.components.get(group.tie)
        if tie is None or not TIE_MASTER.match(tie.master):
            group.problems.append(f"{group.name} has no tie cell {group.tie}")
        if group.span > GROUP_SPAN_UM:
            group.problems.append(f"{group.name} reaches {group.span:.2f} um from its centre")
    return groups, strays


def counted(masters):
    return ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))


def cell_order(name):
    suffix = name.rsplit("_", 1)[1]
    return (suffix == "tie", int(suffix[1:]) if suffix != "tie" else 0)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def shared_pins(level, cells, outputs):
    return [f"{instance}/{pin} is on {len(nets)} nets ({', '.join(sorted(nets))})"
            for (instance, pin), nets in level.shared.items()
            if instance in cells and (level.direction(instance, pin) == "OUTPUT") == outputs]


def gate_cells(level, group):
    return [cell for cell in group.cells if cell != group.tie and cell not in group.flops]


def unused(cells, group):
    return [cell for cell in cells if cell not in group.used]


def spare_word(used):
    return "spare" if used is None else "unused spare"


def not_counted(used, count, what):
    return f" ({count} used {what} not counted)" if used is not None else ""


def has_load(level, cell, pin):
    net = level.pin_net.get((cell, pin))
    return any(level.direction(instance, other) != "OUTPUT" for instance, other in level.design.nets.get(net, [])
               if (instance, other) != (cell, pin))


# SPARE LIST

def read_spare_list(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != LIST_HEADER:
        raise ValueError(f"{path} does not begin with the header '{' '.join(LIST_HEADER)}'")
    rows, errors = [], []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(LIST_HEADER):
            errors.append(f"{path} line {number} has {len(fields)} fields, not {len(LIST_HEADER)}")
            continue
        row = dict(zip(LIST_HEADER, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            errors.append(f"{path} line {number} has a position that is not a number")
            continue
        row["line"] = number
        rows.append(row)
    return rows, errors


def assign_regions(groups, rows, definitions):
    """The regions of a group are those that its rows in the list name, in a list separated by commas."""
    for group in groups.values():
        names = {row["region"] for row in rows if row["group"] == group.name}
        if len(names) == 1:
            regions = [definitions.region(name) for name in names.pop().split(",")]
            group.regions = regions if all(regions) else []


# USED SPARES

def read_used(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if USED_COLUMN not in header:
        raise ValueError(f"{path} has no header line with a column '{USED_COLUMN}'")
    column = header.index(USED_COLUMN)
    cells, errors = [], []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            errors.append(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            continue
        cells.append(fields[column])
    return cells, errors


def mark_used(groups, used):
    for group in groups.values():
        group.used = [cell for cell in group.cells if cell in used]


# CHECKS

class Report:
    def __init__(self, title):
        self.title = title
        self.rows = []
        self.tables = []

    def add(self, name, passed, detail):
        self.rows.append((name, "pass" if passed else "FAIL", detail))

    def note(self, name, detail):
        self.rows.append((name, "----", detail))

    @property
    def failed(self):
        return any(status == "FAIL" for _, status, _ in self.rows)

    def text(self):
        lines = [self.title, ""]
        lines += [f"{status}  {name:<18} {detail}" for name, status, detail in self.rows]
        for table in self.tables:
            lines += [""] + table
        failed = sum(1 for _, status, _ in self.rows if status == "FAIL")
        passed = sum(1 for _, status, _ in self.rows if status == "pass")
        lines += ["", f"{passed} passed, {failed} failed"]
        return "\n".join(lines) + "\n"

    def finish(self, path):
        text = self.text()
        sys.stdout.write(text)
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(text)
        return 1 if self.failed else 0


def listed(problems, limit=6):
    shown = "; ".join(problems[:limit])
    return shown + (f"; and {len(problems) - limit} more" if len(problems) > limit else "")


def check_definitions(definitions, macros, report, path):
    errors = list(definitions.errors)
    for kind, mix in definitions.groups.items():
        errors += [f"no LEF for {master} of the {kind} group" for master in mix if master not in macros]
    kinds = ", ".join(f"{kind} group of {sum(mix.values())} cells" for kind, mix in definitions.groups.items())
    report.add("definitions", not errors,
               f"{kinds}; grid {definitions.grid or 'not given'}; {len(definitions.regions)} regions ({path})"
               + (f"; {listed(errors)}" if errors else ""))


def check_groups(groups, strays, report):
    problems = [problem for group in groups.values() for problem in group.problems]
    if strays:
        problems.append(f"{len(strays)} cells named spare_ outside the group naming, such as {', '.join(strays[:3])}")
    counts = Counter(group.kind for group in groups.values())
    if not groups:
        problems.append("no spare groups in the DEF")
    widest = max((group.span for group in groups.values()), default=0.0)
    report.add("groups", not problems,
               f"{counts['gate']} gate and {counts['flop']} flop groups, widest {widest:.2f} um from its centre "
               f"(at most {GROUP_SPAN_UM:g})" + (f"; {listed(problems)}" if problems else ""))


def check_used(level, groups, rows, used, errors, path, report):
    problems = list(errors)
    cells = {cell: group for group in groups.values() for cell in group.cells}
    in_list = {row["cell"] for row in rows}
    seen = Counter(used)
    problems += [f"{cell} is named {count} times" for cell, count in seen.items() if count > 1]
    if not used:
        problems.append(f"{path} names no cell")
    gates = flops = 0
    for cell in seen:
        group = cells.get(cell)
        if group is None:
            problems.append(f"{cell} is not a spare of the DEF")
            continue
        if cell not in in_list:
            problems.append(f"{cell} is not in the spare list")
        if cell == group.tie:
            problems.append(f"{cell} is the tie cell of {group.name}")
            continue
        if cell in group.flops:
            flops += 1
            inputs, loaded = ["D"], True
        else:
            gates += 1
            inputs = level.pins_of(cell, "INPUT")
            loaded = any(has_load(level, cell, pin) for pin in level.pins_of(cell, "OUTPUT"))
        nets = {pin: level.pin_net.get((cell, pin)) for pin in inputs}
        tied = [pin for pin, net in nets.items() if net is not None and net == group.tie_net]
        open_inputs = [pin for pin, net in nets.items() if net is None]

        # A flop is untouched while D stays tied, a gate while it is still tied with its output open.
        if len(tied) == len(inputs) and (cell in group.flops or not loaded):
            problems.append(f"{cell} is listed as used but untouched")
            continue
        problems += [f"{cell}/{pin} is still on the tie net {group.tie_net}" for pin in tied]
        problems += [f"{cell}/{pin} is on no net" for pin in open_inputs]
        if not loaded:
            problems.append(f"{cell} drives no load")
        problems += shared_pins(level, {cell}, True)
    taken = sum(1 for group in groups.values() if group.used)
    report.add("used_spares", not problems,
               f"{len(seen)} cells named in {path}, {gates} gates and {flops} flops in {taken} groups, all listed "
               "spares with their inputs off the tie net and the gate outputs loaded"
               + (f"; {listed(problems)}" if problems else ""))


def check_ties(level, groups, report, used=None):
    problems, inputs, wrong, skipped = [], 0, 0, 0
    for group in groups.values():
        skipped += sum(cell in group.used for cell in gate_cells(level, group))
        others = {group.tie} | set(group.flops)
        problems += shared_pins(level, set(gate_cells(level, group)), False)
        problems += shared_pins(level, others, False) + shared_pins(level, others, True)
        if group.tie not in level.design.components:
            continue
        if group.tie_net is None:
            problems.append(f"{group.tie} drives no net")
            continue
        for cell in unused(gate_cells(level, group), group):
            for pin in level.pins_of(cell, "INPUT"):
                inputs += 1
                net = level.pin_net.get((cell, pin))
                if net != group.tie_net:
                    wrong += 1
                    problems.append(f"{cell}/{pin} is on {net or 'no net'}, not {group.tie_net}")
        members = set(group.cells)
        for instance, pin in level.design.nets.get(group.tie_net, []):
            if instance == group.tie:
                continue
            if instance not in members:
                problems.append(f"{group.tie_net} reaches {instance}/{pin}, outside {group.name}")
            elif instance in group.flops and pin != "D":
                problems.append(f"{group.tie_net} reaches {instance}/{pin}")
            elif level.direction(instance, pin) == "OUTPUT":
                problems.append(f"{group.tie_net} is also driven by {instance}/{pin}")
    report.add("gate_ties", not problems,
               f"{inputs - wrong} of {inputs} {spare_word(used)} gate inputs on their group's tie net, "
               f"each tie net within its group{not_counted(used, skipped, 'gates')}"
               + (f"; {listed(problems)}" if problems else ""))


def check_outputs(level, groups, report, used=None):
    problems, outputs, wrong, skipped = [], 0, 0, 0
    for group in groups.values():
        skipped += sum(cell in group.used for cell in gate_cells(level, group))
        for cell in unused(gate_cells(level, group), group):
            for pin in level.pins_of(cell, "OUTPUT"):
                outputs += 1
                net = level.pin_net.get((cell, pin))
                nets = sorted(level.shared.get((cell, pin), {net} if net else set()))
                found = [f"{cell}/{pin} is on {len(nets)} nets"] if len(nets) > 1 else []
                for net in nets:
                    others = [f"{instance}/{other}" for instance, other in level.design.nets[net]
                              if (instance, other) != (cell, pin)]
                    if others:
                        found.append(f"{cell}/{pin} drives {net} ({len(others)} other pins, such as {others[0]})")
                wrong += bool(found)
                problems += found
    report.add("gate_outputs", not problems,
               f"{outputs - wrong} of {outputs} {spare_word(used)} gate outputs open"
               + not_counted(used, skipped, "gates") + (f"; {listed(problems)}" if problems else ""))


def check_flop_data(level, groups, report, used=None):
    problems, flops, skipped = [], 0, 0
    for group in groups.values():
        skipped += sum(flop in group.used for flop in group.flops)
        for flop in unused(group.flops, group):
            flops += 1
            net = level.pin_net.get((flop, "D"))
            if net is None or net != group.tie_net:
                problems.append(f"{flop}/D is on {net or 'no net'}, not the tie net of {group.name}")
    report.add("flop_data", not problems,
               f"{flops - len(problems)} of {flops} {spare_word(used)} flops with D on their group's tie net"
               + not_counted(used, skipped, "flops")
               + (f"; {listed(problems)}" if problems else ""))


def trace_chain(level, start):
    """The flops from the port scan_in[index] to scan_out[index], looking through blocks by their own port names."""
    index = CHAIN_PORT.fullmatch(start).group(2)
    end = f"scan_out[{index}]"
    net = level.design.pins[start]["net"]
    flops, seen = [], set()
    for _ in range(len(level.design.components) + 1):
        onward = []
        for cell, pin in level.sinks(net):
            if cell == "PIN":
                if CHAIN_PORT.fullmatch(pin):
                    onward.append((cell, pin))
            elif level.master(cell).is_block:
                if CHAIN_PORT.fullmatch(pin):
                    onward.append((cell, pin))
            elif pin == "SI" and level.is_scan_flop(cell):
                onward.append((cell, pin))
        where = flops[-1] if flops else start
        if len(onward) != 1:
            return flops, f"chain {index}: after {where}, {len(onward)} scan loads instead of one"
        cell, pin = onward[0]
        if cell == "PIN":
            return flops, None if pin == end else f"chain {index} ends at {pin}"
        if cell in seen:
            return flops, f"chain {index} loops back to {cell}"
        seen.add(cell)
        if level.master(cell).is_block:
            net = level.pin_net.get((cell, pin.replace("scan_in", "scan_out")))
        else:
            flops.append(cell)
            outputs = level.pins_of(cell, "OUTPUT")
            net = level.pin_net.get((cell, outputs[0])) if len(outputs) == 1 else None
        if net is None:
            return flops, f"chain {index}: {cell} passes the chain to no net"
    return flops, f"chain {index} does not end"


def check_flop_chains(level, groups, report):
    starts = sorted((pin for pin in level.design.pins if pin.startswith("scan_in[")),
                    key=lambda pin: int(CHAIN_PORT.fullmatch(pin).group(2)))
    problems, chain_of = [], {}
    if not starts:
        problems.append("no scan_in ports")
    for start in starts:
        flops, error = trace_chain(level, start)
        if error:
            problems.append(error)
        for flop in flops:
            chain_of[flop] = start
    spares = [flop for group in groups.values() for flop in group.flops]
    loose = [flop for flop in spares if flop not in chain_of]
    if loose:
        problems.append(f"{len(loose)} spare flops on no complete chain, such as {', '.join(loose[:3])}")
    chains = sorted({chain_of[flop] for flop in spares if flop in chain_of})
    report.add("flop_chains", not problems,
               f"{len(starts)} chains traced from scan_in to scan_out; {len(spares) - len(loose)} of {len(spares)} "
               f"spare flops found, on {', '.join(chains) or 'no chain'}"
               + (f"; {listed(problems)}" if problems else ""))


def check_scan_enable(level, groups, report):
    problems, flops = [], 0
    for group in groups.values():
        for flop in group.flops:
            flops += 1
            source, inversions = level.source(flop, "SE")
            if source != f"port:{SCAN_ENABLE}" or inversions % 2:
                problems.append(f"{flop}/SE comes from {source or 'nothing'}"
                                + (f" through {inversions} inverters" if inversions else ""))
    report.add("flop_scan_enable", not problems,
               f"{flops - len(problems)} of {flops} spare flops with SE from the {SCAN_ENABLE} port"
               + (f"; {listed(problems)}" if problems else ""))


def check_flop_clocks(level, groups, report):
    problems, flops, right = [], 0, 0
    for group in groups.values():
        flops += len(group.flops)
        if not group.flops:
            continue
        if not group.regions or any(region.kind != "flop" for region in group.regions):
            problems.append(f"{group.name} has no flop region in the spare list")
            continue
        for flop in group.flops:
            source = level.clock_source(flop)
            wrong = [region for region in group.regions if source != region.clock]
            if wrong:
                problems.append(f"{flop} of region {wrong[0].name} is clocked from {source or 'nothing'}, "
                                f"not {wrong[0].clock}")
            else:
                right += 1
    report.add("flop_clocks", not problems, f"{right} of {flops} spare flops clocked as their regions"
               + (f"; {listed(problems)}" if problems else ""))


def region_cells(level, region, spares):
    """The cells that a region names, and the patterns that name none."""
    cells = [name for name in level.design.components if name not in spares and region.combined.fullmatch(name)]
    if region.kind == "gate":
        cells = [name for name in cells if level.master(name).cls in LEVEL_CLASSES]
    unmatched = [pattern for pattern, expression in zip(region.patterns, region.expressions)
                 if not any(expression.fullmatch(name) for name in cells)]
    return cells, unmatched


def check_region_clocks(level, definitions, cells_of, report):
    problems, cells, right = [], 0, 0
    for region in definitions.regions:
        if region.kind != "flop":
            continue
        for cell in cells_of[region.name]:
            cells += 1
            if not level.is_register(cell):
                problems.append(f"region {region.name} names {cell}, which has no clock pin")
                continue
            source = level.clock_source(cell)
            if source != region.clock:
                problems.append(f"{cell} of region {region.name} is clocked from {source or 'nothing'}, "
                                f"not {region.clock}")
            else:
                right += 1
    report.add("region_clocks", not problems,
               f"{right} of {cells} cells of the flop regions clocked as their region states"
               + (f"; {listed(problems)}" if problems else ""))


def region_groups(region, groups):
    """The groups of the region's kind, and for a flop region of its clock, that have no problem, used or not."""
    kind = [group for group in groups.values() if group.kind == region.kind and not group.problems]
    if region.kind == "flop":
        kind = [group for group in kind if group.flops and group.clocks == {region.clock}]
    return kind


def qualifying_groups(region, groups):
    return [group for group in region_groups(region, groups) if not group.used]


def nearest(centre, groups):
    """The nearest two groups to a point, as (distance, group name), nearest first."""
    best = [(float("inf"), None), (float("inf"), None)]
    for group in groups:
        distance = manhattan(centre, group.centre)
        if distance < best[1][0]:
            best[1] = (distance, group.name)
            if distance < best[0][0]:
                best.reverse()
    return best


def region_distances(level, cells, groups):
    return {cell: nearest(level.centre(cell), groups) for cell in cells}


def check_regions(level, definitions, groups, cells_of, unmatched_of, report, used=None):
    table = [f"{'region':<15} {'kind':<5} {'clock':<26} {'cells':>6} {'groups':>6} {'worst_um':>9} "
             f"{'limit_um':>9}  worst_cell"]
    for region in definitions.regions:
        cells = cells_of[region.name]
        qualifying = qualifying_groups(region, groups)
        distances = region_distances(level, cells, qualifying)
        worst_cell = max(distances, key=lambda cell: distances[cell][0][0], default=None)
        worst = distances[worst_cell][0][0] if worst_cell else None
        problems = [f"pattern {pattern} matches no cell" for pattern in unmatched_of[region.name]]
        if not cells:
            problems.append("no cells")
        if not qualifying:
            problems.append(f"no complete {region.kind} group"
                            + (f" clocked from {region.clock}" if region.kind == "flop" else ""))
        elif used is None and worst is not None and worst > region.distance:
            far = sum(1 for cell in cells if distances[cell][0][0] > region.distance)
            problems.append(f"{far} cells farther than {region.distance:g} um")
        shown = f"{worst:.2f}" if worst is not None and worst != float("inf") else "-"
        table.append(f"{region.name:<15} {region.kind:<5} {region.clock:<26} {len(cells):>6} {len(qualifying):>6} "
                     f"{shown:>9} {region.distance:>9.2f}  {worst_cell or '-'}")

        # A metal-only change cannot move spares, so the distance is reported and only what is left is judged.
        if used is not None:
            before = region_groups(region, groups)
            report.note(f"distance_{region.name}",
                        f"worst {shown} um at {worst_cell or '-'} to the nearest complete group (limit "
                        f"{region.distance:g}), {len(cells)} cells; reported, not judged, because a metal-only "
                        "change takes spares away")
            report.add(f"remaining_{region.name}", not problems,
                       f"{len(qualifying)} of {len(before)} {region.kind} groups"
                       + (f" clocked from {region.clock}" if region.kind == "flop" else "")
                       + f" still complete, {len(before) - len(qualifying)} used"
                       + (f"; {listed(problems)}" if problems else ""))
            continue
        kind = [group for group in groups.values() if group.kind == region.kind]
        incomplete = sum(1 for group in kind if not group.complete)
        other_clock = len(kind) - incomplete - len(qualifying)
        left_out = [f"{incomplete} incomplete"] if incomplete else []
        left_out += [f"{other_clock} on another clock"] if other_clock else []
        report.add(f"distance_{region.name}", not problems,
                   f"worst {shown} um at {worst_cell or '-'} (at most {region.distance:g}), {len(cells)} cells, "
                   f"{len(qualifying)} of {len(kind)} {region.kind} groups qualify"
                   + (f" ({', '.join(left_out)})" if left_out else "") + (f"; {listed(problems)}" if problems else ""))
    table += ["", "A gate region counts the cells of LEF class CORE, CORE TIEHIGH and CORE TIELOW that are not",
              "spares, a flop region every cell that it names. Distances run from cell centre to group centre."]
    if used is not None:
        table += ["A group that holds a used cell is not complete, so groups counts the complete ones left and",
                  "worst_um runs to the nearest of them."]
    report.tables.append(table)
    if used is not None:
        report.tables += [used_table(groups), left_table(definitions, groups)]


def used_table(groups):
    table = [f"{'group':<10} {'kind':<5} {'region':<32} {'cells':>5} {'used':>5}  used_cells"]
    for group in sorted((group for group in groups.values() if group.used), key=lambda group: group.name):
        regions = ",".join(region.name for region in group.regions) or "-"
        table.append(f"{group.name:<10} {group.kind:<5} {regions:<32} {len(group.cells):>5} {len(group.used):>5}  "
                     + " ".join(group.used))
    if len(table) == 1:
        table.append("no group holds a used cell")
    return table


def left_table(definitions, groups):
    table = [f"{'region':<15} {'before':>6} {'used':>5} {'left':>5}  complete_groups_left"]
    for region in definitions.regions:
        before = region_groups(region, groups)
        left = [group.name for group in before if not group.used]
        lines = textwrap.wrap(" ".join(left), 66) or ["-"]
        table.append(f"{region.name:<15} {len(before):>6} {len(before) - len(left):>5} {len(left):>5}  {lines[0]}")
        table += [f"{'':<36}{line}" for line in lines[1:]]
    return table


def check_area(level, groups, report):
    core = core_box(level.design, level.macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / level.units ** 2
    areas = Counter()
    for group in groups.values():
        areas[group.kind] += sum(level.area(cell) for cell in group.cells)
    total = sum(areas.values())
    report.add("spare_area", bool(groups),
               f"gate groups {areas['gate']:.2f} um2, flop groups {areas['flop']:.2f} um2, total {total:.2f} um2, "
               f"{100 * total / core_area:.2f}% of the {core_area:.0f} um2 core (the rows' and macros' bounding box)")


def check_placed(level, groups, placed_path, macros, report):
    if not placed_path:
        report.note("placed", "not checked, as no placed DEF was given")
        return
    placed = read_def(placed_path)
    unknown = sorted({c.master for c in placed.components.values()} - macros.keys())
    if unknown:
        raise ValueError(f"no LEF for {', '.join(unknown[:5])} in {placed_path}")
    problems, moved = [], 0
    spares = [cell for group in groups.values() for cell in group.cells]
    for cell in spares:
        component = placed.components.get(cell)
        final = level.design.components[cell]
        if component is None:
            problems.append(f"{cell} is not in the placed DEF")
        elif component.master != final.master:
            problems.append(f"{cell} is {component.master} in the placed DEF, {final.master} here")
        elif (component.x, component.y) != (final.x, final.y):
            moved += 1
    core = core_box(placed, macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / placed.units ** 2
    used = sum(macros[c.master].width * macros[c.master].height for c in placed.components.values())
    spare_area = sum(macros[c.master].width * macros[c.master].height for name, c in placed.components.items()
                     if SPARE_NAME.fullmatch(name))
    report.add("placed", not problems,
               f"{len(spares) - len(problems)} of {len(spares)} spares in {placed_path} ({moved} moved since); "
               f"utilization {100 * used / core_area:.2f}% with spares, {100 * (used - spare_area) / core_area:.2f}% "
               "without (every placed cell, tap and macro over the core)"
               + (f"; {listed(problems)}" if problems else ""))


def check_spare_list(level, groups, rows, errors, definitions, list_path, report):
    problems = list(errors)
    cells = {cell: group for group in groups.values() for cell in group.cells}
    seen = Counter(row["cell"] for row in rows)
    problems += [f"{cell} is listed {count} times" for cell, count in seen.items() if count > 1]
    gate_regions = {region.name for region in definitions.regions if region.kind == "gate"}
    for row in rows:
        cell, where = row["cell"], f"line {row['line']}"
        group = cells.get(cell)
        if group is None:
            problems.append(f"{where}: {cell} is not a spare of the DEF")
            continue
        component = level.design.components[cell]
        flop = cell in group.flops
        expected = {
            "group": group.name,
            "kind": group.kind,
            "master": component.master,
            "tie_net": group.tie_net or "-",
            "clock": (level.clock_source(cell) or "-") if flop else "-",
        }
        for field, value in expected.items():
            if row[field] != value:
                problems.append(f"{where}: {cell} {field} {row[field]}, the DEF gives {value}")
        x, y = component.x / level.units, component.y / level.units
        if abs(row["x_um"] - x) > POSITION_TOLERANCE_UM or abs(row["y_um"] - y) > POSITION_TOLERANCE_UM:
            problems.append(f"{where}: {cell} at ({row['x_um']}, {row['y_um']}), the DEF gives ({x:.3f}, {y:.3f})")
        regions = [definitions.region(name) for name in row["region"].split(",")]
        if group.kind == "gate" and row["region"] not in gate_regions:
            problems.append(f"{where}: gate group {group.name} in region {row['region']}, not a gate region")
        if group.kind == "flop" and any(region is None or region.kind != "flop" for region in regions):
            problems.append(f"{where}: flop group {group.name} in {row['region']}, not a list of flop regions")
    for group in groups.values():
        names = {row["region"] for row in rows if row["group"] == group.name}
        if len(names) > 1:
            problems.append(f"{group.name} is listed in regions {', '.join(sorted(names))}")
    missing = sorted(set(cells) - set(seen))
    if missing:
        problems.append(f"{len(missing)} spares of the DEF not listed, such as {', '.join(missing[:3])}")
    report.add("spare_list", not problems, f"{len(rows)} rows in {list_path} for {len(cells)} spares in the DEF"
               + (f"; {listed(problems)}" if problems else ""))


def check_dont_touch(groups, rows, report, used=None):
    flops = {flop for group in groups.values() for flop in group.flops}
    taken = {cell for group in groups.values() for cell in group.used}
    problems = []
    for row in rows:
        wanted = "0" if row["cell"] in flops | taken else "1"
        if row["dont_touch"] != wanted:
            problems.append(f"line {row['line']}: {row['cell']} has dont_touch {row['dont_touch']}, not {wanted}")
    rule = "1 for every spare gate and tie cell, 0 for the flops" if used is None else \
        f"1 for every unused spare gate and tie cell, 0 for the flops and the {len(taken - flops)} used cells"
    report.add("dont_touch", not problems and bool(rows), rule
               + (f"; {listed(problems)}" if problems else "") + ("" if rows else "; the list has no rows"))


# MAIN

def load(def_path, lefs):
    macros = {}
    for lef in lefs:
        read_lef(lef, macros)
    design = read_def(def_path)
    if not design.components:
        raise ValueError(f"{def_path} has no components")
    unknown = sorted({c.master for c in design.components.values()} - macros.keys())
    if unknown:
        raise ValueError(f"no LEF for {', '.join(unknown[:5])}")
    return Level(design, macros)


def analyse(level, definitions, rows, used=()):
    """Groups and region cells of a level, shared with the failure cases."""
    groups, strays = find_groups(level, definitions)
    assign_regions(groups, rows, definitions)
    mark_used(groups, set(used))
    spares = {cell for group in groups.values() for cell in group.cells} | set(strays)
    cells_of, unmatched_of = {}, {}
    for region in definitions.regions:
        cells_of[region.name], unmatched_of[region.name] = region_cells(level, region, spares)
    return groups, strays, cells_of, unmatched_of


def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell groups of one level in its final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--spares", required=True, help="spare definitions of the level")
    parser.add_argument("--spare-list", help="the flow's list of spares; spares.tsv beside the DEF by default")
    parser.add_argument("--placed-def", help="the placed DEF, to find the spares there and give its utilization")
    parser.add_argument("--used", help="a metal-only change's list of the spares it used, a TSV whose header "
                                       f"names a column '{USED_COLUMN}'")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    list_path = args.spare_list or str(Path(args.def_file).parent / "spares.tsv")
    report = Report(f"Spare cells in {args.def_file}")
    try:
        inputs = [args.def_file, args.spares, list_path, *args.lef]
        inputs += ([args.placed_def] if args.placed_def else []) + ([args.used] if args.used is not None else [])
        for path in inputs:
            if not Path(path).is_file():
                raise FileNotFoundError(f"{path} does not exist")
        if not args.lef:
            raise ValueError("no LEF files given")
        definitions = read_definitions(args.spares)
        level = load(args.def_file, args.lef)
        rows, list_errors = read_spare_list(list_path)
        used, used_errors = read_used(args.used) if args.used is not None else (None, [])
        report.title = f"Spare cells of {level.design.name} in {args.def_file}"
        groups, strays, cells_of, unmatched_of = analyse(level, definitions, rows, used or ())

        check_definitions(definitions, level.macros, report, args.spares)
        check_groups(groups, strays, report)
        if used is not None:
            check_used(level, groups, rows, used, used_errors, args.used, report)
        check_ties(level, groups, report, used)
        check_outputs(level, groups, report, used)
        check_flop_data(level, groups, report, used)
        check_flop_chains(level, groups, report)
        check_scan_enable(level, groups, report)
        check_flop_clocks(level, groups, report)
        check_region_clocks(level, definitions, cells_of, report)
        check_regions(level, definitions, groups, cells_of, unmatched_of, report, used)
        check_area(level, groups, report)
        check_placed(level, groups, args.placed_def, level.macros, report)
        check_spare_list(level, groups, rows, list_errors, definitions, list_path, report)
        check_dont_touch(groups, rows, report, used)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.add("input", False, f"{type(error).__name__}: {error}")

    return report.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())
