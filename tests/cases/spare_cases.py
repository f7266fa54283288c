#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import check_spares  # noqa: E402
from check_floorplan import clean  # noqa: E402

CHECK = ROOT / "scripts/check_spares.py"
MINIMUM_RULES = 15


# DEF TEXT

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text[start.start():], re.M)
    return start.start(), start.start() + end.start()


def net_names(text):
    """Clean net name to its spelling in the DEF."""
    start, end = section(text, "NETS")
    return {clean(raw): raw for raw in re.findall(r"^\s*- (\S+)", text[start:end], re.M)}


def component_names(text):
    """Clean instance name to its spelling in the DEF."""
    start, end = section(text, "COMPONENTS")
    return {clean(raw): raw for raw in re.findall(r"^\s*- (\S+)", text[start:end], re.M)}


def change_count(text, name, change):
    match = re.search(rf"^{name} (\d+) ;", text, re.M)
    return text[:match.start()] + f"{name} {int(match.group(1)) + change} ;" + text[match.end():]


def remove_component(text, cell):
    start, end = section(text, "COMPONENTS")
    match = re.compile(rf"^\s*- {re.escape(cell)} \S+[^;]*;\n", re.M).search(text, start, end)
    if not match:
        raise ValueError(f"no component {cell} in the DEF")
    text = text[:match.start()] + text[match.end():]
    text = remove_connections(text, cell)
    return change_count(text, "COMPONENTS", -1)


def remove_connections(text, cell, pin=r"\S+", required=True):
    start, end = section(text, "NETS")
    nets, count = re.subn(rf" \( {re.escape(cell)} {pin} \)", "", text[start:end])
    if required and not count:
        raise ValueError(f"{cell} is on no net")
    return text[:start] + nets + text[end:]


def add_connection(text, net, cell, pin):
    """Appends the pin after the last connection of the net, so that its driver stays the first one listed."""
    raw = net_names(text)[net]
    start, end = section(text, "NETS")
    head = re.compile(rf"^\s*- {re.escape(raw)}(?= )", re.M).search(text, start, end)
    tail = re.compile(r"\s(?=\+ |;)").search(text, head.end())
    return text[:tail.start()] + f" ( {cell} {pin} )" + text[tail.start():]


# CHOICES

def worst_without(distances, group_name):
    return max((first[0] if first[1] != group_name else second[0] for first, second in distances.values()),
               default=0.0)


def affected_regions(level, definitions, groups, cells_of, group):
    """Regions whose distance rule breaks when the group no longer qualifies, leaving out those already broken."""
    broken, margin = [], float("inf")
    for region in definitions.regions:
        qualifying = check_spares.qualifying_groups(region, groups)
        if group not in qualifying:
            continue
        distances = check_spares.region_distances(level, cells_of[region.name], qualifying)
        if max((first[0] for first, _ in distances.values()), default=0.0) > region.distance:
            continue
        worst = worst_without(distances, group.name)
        margin = min(margin, region.distance - worst)
        if worst > region.distance:
            broken.append(f"distance_{region.name}")
    return broken, margin


def best_group(level, definitions, groups, cells_of, candidates):
    scored = []
    for group in candidates:
        broken, margin = affected_regions(level, definitions, groups, cells_of, group)
        scored.append((len(broken), -margin, group.name, group, broken))
    if not scored:
        return None, []
    _, _, _, group, broken = min(scored, key=lambda item: item[:3])
    return group, broken


def missing_cell(level, definitions, groups, cells_of, text, rows):
    candidates = [group for group in groups.values() if group.kind == "gate" and group.complete]
    group, broken = best_group(level, definitions, groups, cells_of, candidates)
    if group is None:
        raise ValueError("no complete gate group to take a cell from")
    cell = check_spares.gate_cells(level, group)[-1]
    text = remove_component(text, cell)
    rows = [row for row in rows if row.split("\t")[3] != cell]
    master = level.design.components[cell].master
    return text, rows, ["groups"] + broken, f"{cell} ({master}) removed"


def driven_output(level, definitions, groups, cells_of, text, rows):
    group = next((group for group in groups.values() if group.kind == "gate" and group.complete), None)
    if group is None:
        raise ValueError("no complete gate group")
    cell = check_spares.gate_cells(level, group)[0]
    pin = level.pins_of(cell, "OUTPUT")[0]
    spares = {name for item in groups.values() for name in item.cells}
    for net in sorted(level.design.nets):
        connections = level.design.nets[net]
        if len(connections) < 2 or any(instance == "PIN" or instance in spares for instance, _ in connections):
            continue
        if any(level.master(instance).cls != "CORE" or level.is_register(instance) for instance, _ in connections):
            continue
        if level.driver(net) is None:
            continue
        text = remove_connections(text, cell, pin, required=False)
        text = add_connection(text, net, cell, pin)
        return text, rows, ["gate_outputs"], f"{cell}/{pin} joined to {net}"
    raise ValueError("no signal net between plain logic cells")


def moved_clock(level, definitions, groups, cells_of, text, rows):
    clocks = sorted({region.clock for region in definitions.regions if region.kind == "flop"})
    candidates = [group for group in groups.values()
                  if group.kind == "flop" and group.complete and len(group.clocks) == 1 and group.regions]
    # At the top the register port's flops move onto the core clock.
    preferred = [group for group in candidates if group.clocks == {"port:reg_clk"}]
    group, broken = best_group(level, definitions, groups, cells_of, preferred or candidates)
    if group is None:
        raise ValueError("no complete flop group to move a clock pin in")
    source = next(iter(group.clocks))
    target = next((clock for clock in clocks if clock != source), None)
    if target is None:
        raise ValueError(f"the flop regions have no clock besides {source}")
    flop = group.flops[0]
    centre = level.centre(flop)
    spares = {name for item in groups.values() for name in item.cells}
    registers = [name for region in definitions.regions if region.clock == target
                 for name in cells_of[region.name] if name not in spares and level.is_register(name)]
    register = min(registers, key=lambda name: check_spares.manhattan(level.centre(name), centre))
    net = level.pin_net[(register, level.clock_pin(register))]
    text = remove_connections(text, flop, "CLK")
    text = add_connection(text, net, flop, "CLK")
    moved = []
    for row in rows:
        fields = row.split("\t")
        if fields[3] == flop:
            fields[8] = target
        moved.append("\t".join(fields))
    return text, moved, ["flop_clocks"] + broken, f"{flop}/CLK moved from {source} to {net} ({target})"


CASES = {"missing_cell": missing_cell, "driven_output": driven_output, "moved_clock": moved_clock}


# USED CASES
# A metal-only change's copies keep the DEF where they can and break the list of used spares instead.

class UsedList:
    def __init__(self, lines):
        self.header = lines[0]
        self.column = lines[0].split("\t").index(check_spares.USED_COLUMN)
        self.rows = lines[1:]

    def cells(self):
        return [row.split("\t")[self.column] for row in self.rows]

    def without(self, cell):
        return [row for row in self.rows if row.split("\t")[self.column] != cell]

    def with_cells(self, cells):
        width = len(self.header.split("\t"))
        added = [["-"] * width for _ in cells]
        for fields, cell in zip(added, cells):
            fields[self.column] = cell
        return self.rows + ["\t".join(fields) for fields in added]

    def text(self, rows):
        return "\n".join([self.header, *rows]) + "\n"


def used_beside_others(groups, flops):
    """Used cells in groups that hold another used cell, so that leaving one out keeps the group incomplete."""
    return [cell for group in sorted(groups.values(), key=lambda group: group.name) if len(group.used) > 1
            for cell in group.used if (cell in group.flops) == flops]


def touched(rows, cells):
    """The spare list with dont_touch 0 for cells that are named as used."""
    changed = []
    for row in rows:
        fields = row.split("\t")
        if fields[3] in cells:
            fields[9] = "0"
        changed.append("\t".join(fields))
    return changed


def unlisted_gate(level, definitions, groups, cells_of, text, rows, used):
    cells = used_beside_others(groups, flops=False)
    if not cells:
        raise ValueError("no used gate shares its group with another used cell")
    return text, rows, used.without(cells[0]), ["gate_ties", "gate_outputs", "dont_touch"], \
        f"{cells[0]} left out of the used list"


def unlisted_flop(level, definitions, groups, cells_of, text, rows, used):
    cells = used_beside_others(groups, flops=True)
    if not cells:
        raise ValueError("no used flop shares its group with another used cell")
    return text, rows, used.without(cells[0]), ["flop_data"], f"{cells[0]} left out of the used list"


def untouched_gate(level, definitions, groups, cells_of, text, rows, used):
    taken = sorted((group for group in groups.values() if group.used), key=lambda group: group.name)
    cells = [cell for group in taken for cell in check_spares.unused(check_spares.gate_cells(level, group), group)]
    if not cells:
        raise ValueError("no unused gate in a group that holds a used cell")
    cell = cells[0]
    return text, touched(rows, {cell}), used.with_cells([cell]), ["used_spares"], \
        f"{cell}, an unused gate of a used group, named as used (dont_touch 0)"


def emptied_region(level, definitions, groups, cells_of, text, rows, used):
    regions = [region for region in definitions.regions if check_spares.qualifying_groups(region, groups)]
    if not regions:
        raise ValueError("no region has a complete group left")
    region = min(regions, key=lambda region: len(check_spares.qualifying_groups(region, groups)))
    taken = check_spares.qualifying_groups(region, groups)
    cells = [check_spares.gate_cells(level, group)[0] for group in taken]
    names = {group.name for group in taken}
    emptied = [f"remaining_{other.name}" for other in definitions.regions
               if {group.name for group in check_spares.qualifying_groups(other, groups)} <= names]
    return text, touched(rows, set(cells)), used.with_cells(cells), ["used_spares"] + emptied, \
        f"one untouched gate of each of the {len(taken)} complete groups of region {region.name} named as used"


def scan_loads(level, net):
    loads = []
    for cell, pin in level.sinks(net):
        if cell == "PIN" or level.master(cell).is_block:
            if check_spares.CHAIN_PORT.fullmatch(pin):
                loads.append((cell, pin))
        elif pin == "SI" and level.is_scan_flop(cell):
            loads.append((cell, pin))
    return loads


def unchained_flop(level, definitions, groups, cells_of, text, rows, used):
    """The chain goes round a used flop: its successor takes the flop's SI net, and SI is left open."""
    flops = sorted(cell for group in groups.values() for cell in group.used if cell in group.flops)
    if not flops:
        raise ValueError("no used flop")
    flop = flops[0]
    incoming = level.pin_net[(flop, "SI")]
    outputs = level.pins_of(flop, "OUTPUT")
    onward = scan_loads(level, level.pin_net[(flop, outputs[0])])
    if len(onward) != 1:
        raise ValueError(f"{flop} passes its chain to {len(onward)} scan loads")
    cell, pin = onward[0]
    raw = cell if cell == "PIN" else component_names(text)[cell]
    text = remove_connections(text, flop, "SI")
    text = remove_connections(text, raw, re.escape(pin))
    text = add_connection(text, incoming, raw, pin)
    return text, rows, used.rows, ["flop_chains"], f"{flop} taken out of its chain, {cell}/{pin} moved onto {incoming}"


def foreign_cell(level, definitions, groups, cells_of, text, rows, used):
    spares = {cell for group in groups.values() for cell in group.cells}
    cell = next((name for name in sorted(level.design.components) if name not in spares
                 and level.master(name).cls == "CORE" and not level.is_register(name)), None)
    if cell is None:
        raise ValueError("no plain logic cell outside the spares")
    return text, rows, used.with_cells([cell]), ["used_spares"], f"{cell}, which is no spare, named as used"


USED_CASES = {"unlisted_gate": unlisted_gate, "unlisted_flop": unlisted_flop, "untouched_gate": untouched_gate,
              "emptied_region": emptied_region, "unchained_flop": unchained_flop, "foreign_cell": foreign_cell}


# RUNS

def results(output):
    found = {}
    for line in output.splitlines():
        words = line.split(maxsplit=2)
        if len(words) >= 2 and words[0] in ("pass", "FAIL"):
            found[words[1]] = words[0]
    return found


def details(output):
    return {line.split()[1]: line for line in output.splitlines() if line.startswith(("pass ", "FAIL "))}


def run_check(args, def_file, list_file, report, used_file=None):
    command = [sys.executable, str(CHECK), "--def", str(def_file), "--spares", args.spares,
               "--spare-list", str(list_file), *[word for path in args.lef for word in ("--lef", path)],
               "--report", str(report)]
    if args.placed_def:
        command += ["--placed-def", args.placed_def]
    if used_file:
        command += ["--used", str(used_file)]
    run = subprocess.run(command, capture_output=True, text=True)
    verdicts = results(run.stdout)
    failing = sorted(rule for rule, verdict in verdicts.items() if verdict == "FAIL")
    return run, verdicts, failing


def main():
    parser = argparse.ArgumentParser(description="Runs the spare check on a final DEF and on copies, "
                                                 "each with one spare rule broken.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare definitions of the level")
    parser.add_argument("--spare-list", help="the flow's list of spares; spares.tsv beside the DEF by default")
    parser.add_argument("--placed-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="the spares that a metal-only change used; runs that change's cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    list_path = Path(args.spare_list or Path(args.def_file).parent / "spares.tsv")
    wrong = 0

    cases = USED_CASES if args.used else CASES
    run, verdicts, baseline = run_check(args, args.def_file, list_path, out / "good.txt", args.used)
    baseline_lines = details(run.stdout)
    good = run.returncode == 0 and not baseline and len(verdicts) >= MINIMUM_RULES
    wrong += not good
    print(f"{'ok' if good else 'WRONG'} good: {'fails ' + ', '.join(baseline) if baseline else 'passes'} "
          f"(exit {run.returncode}, {len(verdicts)} rules), expected to pass")
    if not good:
        sys.stdout.write(run.stdout + run.stderr)
        if baseline:
            print(f"{', '.join(baseline)} already fail on {args.def_file}, so below such a rule must only "
                  "change its finding")

    try:
        definitions = check_spares.read_definitions(args.spares)
        level = check_spares.load(args.def_file, args.lef)
        rows, _ = check_spares.read_spare_list(list_path)
        used = UsedList([line for line in Path(args.used).read_text().splitlines() if line.strip()]) \
            if args.used else None
        groups, _, cells_of, _ = check_spares.analyse(level, definitions, rows, used.cells() if used else ())
        text = Path(args.def_file).read_text()
        lines = [line for line in list_path.read_text().splitlines() if line.strip()]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"WRONG cases: cannot read the good DEF ({type(error).__name__}: {error})")
        return 1

    for name, mutate in cases.items():
        try:
            if used:
                mutated, mutated_rows, used_rows, expected, change = mutate(level, definitions, groups, cells_of,
                                                                            text, lines[1:], used)
            else:
                mutated, mutated_rows, expected, change = mutate(level, definitions, groups, cells_of, text,
                                                                 lines[1:])
        except (ValueError, KeyError, IndexError, AttributeError) as error:
            print(f"WRONG {name}: no copy made ({type(error).__name__}: {error})")
            wrong += 1
            continue

        # Copies that change only the lists read the good DEF.
        def_file, list_file = out / f"{name}.def", out / f"{name}.spares.tsv"
        if mutated is text:
            def_file = Path(args.def_file)
        else:
            def_file.write_text(mutated)
        list_file.write_text("\n".join([lines[0], *mutated_rows]) + "\n")
        used_file = None
        if used:
            used_file = out / f"{name}.used.tsv"
            used_file.write_text(used.text(used_rows))
        run, verdicts, failing = run_check(args, def_file, list_file, out / f"{name}.txt", used_file)
        unexpected = [rule for rule in failing if rule not in expected and rule not in baseline]
        found = details(run.stdout)
        unmoved = [rule for rule in expected if rule in baseline and found.get(rule) == baseline_lines[rule]]
        right = set(expected) <= set(failing) and not unexpected and not unmoved and run.returncode == 1 \
            and len(verdicts) >= MINIMUM_RULES
        wrong += not right
        print(f"{'ok' if right else 'WRONG'} {name}: {change}; fails {', '.join(failing) or 'nothing'} "
              f"(exit {run.returncode}), expected to fail {', '.join(expected)}")
        if not right:
            sys.stdout.write(run.stdout + run.stderr)
    print(f"{len(cases) + 1 - wrong} right, {wrong} wrong")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
