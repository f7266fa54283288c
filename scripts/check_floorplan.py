#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

PARTITION_UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.02        # absolute, either way
MAX_CHANNEL_UM = 10.0
WEST_PIN_HEIGHT_RATIO = 0.94
PARTITION_CHAINS = 4
TOP_CHAINS = {32: "clk", 33: "clk", 34: "clk", 35: "reg_clk"}
PARTITIONS = 8
PIN_EDGE_TOLERANCE_UM = 0.1

TOP_PIN_SIDES = [
    ("west", ["slot_*", "event_*", "clk", "rst_n"]),
    ("south", ["occ_*"]),
    ("north", ["reg_*", "irq*"]),
    ("east", ["scan_*", "test_mode"]),
]

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}              # name -> {"direction", "use", "shapes": [(layer, x0, y0, x1, y1)]}
        self.obstructions = []      # (layer, x0, y0, x1, y1)

    @property
    def is_block(self):
        return self.cls.startswith("BLOCK")

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def lef_tokens(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        yield from line.replace(";", " ; ").split()


def read_lef(path, macros):
    tokens = list(lef_tokens(Path(path).read_text()))
    index = 0
    while index < len(tokens):
        if tokens[index] == "PROPERTYDEFINITIONS":
            while tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            index += 2
        elif tokens[index] == "MACRO":
            index = read_macro(tokens, index + 1, macros)
        else:
            index += 1


def read_macro(tokens, index, macros):
    macro = Macro(tokens[index])
    macros[macro.name] = macro
    index += 1
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == macro.name:
            return index + 2
        if word == "CLASS":
            end = tokens.index(";", index)
            macro.cls = " ".join(tokens[index + 1:end])
            index = end + 1
        elif word == "SIZE":
            macro.width, macro.height = float(tokens[index + 1]), float(tokens[index + 3])
            index += 5
        elif word == "PIN":
            index = read_pin(tokens, index + 1, macro)
        elif word == "OBS":
            index = read_shapes(tokens, index + 1, macro.obstructions, "END")
        else:
            index += 1
    raise ValueError(f"LEF macro {macro.name} has no END")


def read_pin(tokens, index, macro):
    name = tokens[index]
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    macro.pins[name] = pin
    index += 1
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == name:
            return index + 2
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif word == "PORT":
            index = read_shapes(tokens, index + 1, pin["shapes"], "END")
        else:
            index += 1
    raise ValueError(f"LEF pin {name} has no END")


def read_shapes(tokens, index, shapes, stop):
    layer = None
    while tokens[index] != stop:
        word = tokens[index]
        if word == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif word == "RECT":
            values = [float(value) for value in tokens[index + 1:index + 5]]
            shapes.append((layer, *values))
            index += 5
        else:
            index += 1
    return index + 1


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None            # (left, bottom, right, top) in DEF units


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}              # name -> {"net", "direction", "use", "layer", "rect", "location", "orient"}
        self.nets = {}              # name -> [(instance or "PIN", pin)]
        self.special_layers = set()
        self.wire_layers = set()


def def_statements(text):
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" and not statement:
            yield words
            continue
        for word in words:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)
    if statement:
        yield statement


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    section = None
    for words in def_statements(Path(path).read_text()):
        head = words[0]
        if section is None:
            if head == "DESIGN":
                design.name = words[1]
            elif head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = values[0::2], values[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(read_row(words))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if head == "END":
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            read_component(words, design)
        elif section == "PINS":
            read_def_pin(words, design)
        elif section == "NETS":
            read_net(words, design)
        elif section == "SPECIALNETS":
            design.special_layers |= routed_layers(words)
    return design


def read_row(words):
    x, y = int(words[3]), int(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = int(words[11]), int(words[12])
    return (x, y, count_x, count_y, step_x, step_y)


def read_component(words, design):
    component = Component(clean(words[1]), words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            component.x, component.y = int(words[index + 2]), int(words[index + 3])
            component.orient = words[index + 5]
            index += 6
        elif word == "HALO":
            index += 1
            if words[index] == "SOFT":
                index += 1
            component.halo = tuple(int(value) for value in words[index:index + 4])
            index += 4
        else:
            index += 1
    design.components[component.name] = component


def read_def_pin(words, design):
    pin = {"net": "", "direction": "", "use": "SIGNAL", "layer": None, "rect": None,
           "location": None, "orient": "N", "special": False}
    name = clean(words[1])
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = clean(words[index + 1])
            index += 2
        elif word == "SPECIAL":
            pin["special"] = True
            index += 1
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
            pin["rect"] = tuple(numbers[:4])
            index += 2
        elif word in ("PLACED", "FIXED") and pin["location"] is None:
            pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            pin["orient"] = words[index + 5]
            index += 6
        else:
            index += 1
    design.pins[name] = pin


def read_net(words, design):
    name = clean(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((clean(words[index + 1]), clean(words[index + 2])))
        index += 4
    design.nets[name] = connections
    design.wire_layers |= routed_layers(words[index:])


def routed_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and not words[index + 1].startswith("("):
            layers.add(words[index + 1])
    return layers


# GEOMETRY

def oriented_size(macro, orient, units):
    width, height = round(macro.width * units), round(macro.height * units)
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def component_box(component, macros, units):
    width, height = oriented_size(macros[component.master], component.orient, units)
    return (component.x, component.y, component.x + width, component.y + height)


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def pin_box(pin):
    x0, y0, x1, y1 = pin["rect"]
    corners = [transform(pin["orient"], x, y) for x, y in ((x0, y0), (x1, y1))]
    lx, ly = pin["location"]
    xs = [lx + x for x, _ in corners]
    ys = [ly + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def macro_pin_box(component, macro, units, shape):
    """A LEF pin shape in die coordinates, for a component placed with DEF semantics."""
    _, x0, y0, x1, y1 = shape
    width, height = macro.width, macro.height
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        tx, ty = transform(component.orient, x, y)
        corners.append((tx, ty))
    box_corners = [transform(component.orient, x, y) for x, y in ((0, 0), (width, height))]
    shift_x = -min(x for x, _ in box_corners)
    shift_y = -min(y for _, y in box_corners)
    xs = [component.x + round((x + shift_x) * units) for x, _ in corners]
    ys = [component.y + round((y + shift_y) * units) for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(box, outline, tolerance):
    x0, y0, x1, y1 = outline
    sides = []
    if box[0] - x0 <= tolerance:
        sides.append("west")
    if x1 - box[2] <= tolerance:
        sides.append("east")
    if box[1] - y0 <= tolerance:
        sides.append("south")
    if y1 - box[3] <= tolerance:
        sides.append("north")
    return sides


def core_box(design, macros):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design.rows:
        site_height = step_y if count_y > 1 else 270
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + site_height))
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro and macro.is_block:
            boxes.append(component_box(component, macros, design.units))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# REPORT

class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, detail):
        self.rows.append((name, passed, detail))

    def write(self, stream):
        for name, passed, detail in self.rows:
            stream.write(f"{'PASS' if passed else 'FAIL'} {name}: {detail}\n")
        failed = sum(1 for _, passed, _ in self.rows if not passed)
        stream.write(f"{len(self.rows) - failed} passed, {failed} failed\n")

    @property
    def failed(self):
        return any(not passed for _, passed, _ in self.rows)

    def finish(self, path):
        """Prints the report, also writes it to path if one is given, and returns the exit status."""
        self.write(sys.stdout)
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            with open(path, "w") as stream:
                self.write(stream)
        return 1 if self.failed else 0


# CHECKS

def check_utilization(design, macros, report, target, ceiling=None):
    units = design.units
    core = core_box(design, macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    missing = sorted({c.master for c in design.components.values() if c.master not in macros})
    if missing:
        report.add("utilization", False, f"no LEF for {', '.join(missing[:5])}")
        return None
    used = sum(macros[c.master].width * macros[c.master].height for c in design.components.values())
    utilization = used / core_area
    detail = f"{100 * utilization:.1f}% ({used:.0f} of {core_area:.0f} um2)"
    if target is None:
        blocks = [c for c in design.components.values() if macros[c.master].is_block]
        kept = 0.0
        for component in blocks:
            x0, y0, x1, y1 = component_box(component, macros, units)
            left, bottom, right, top = component.halo or (0, 0, 0, 0)
            kept += (x1 - x0 + left + right) * (y1 - y0 + bottom + top) / units ** 2
        cells = used - sum(macros[c.master].width * macros[c.master].height for c in blocks)
        report.add("utilization", True, detail + f"; cells and taps {cells:.0f} um2 in the "
                   f"{core_area - kept:.0f} um2 outside the macros and halos ({100 * cells / (core_area - kept):.1f}%), "
                   "reported only")
    elif ceiling is not None:
        report.add("utilization", utilization <= ceiling, detail + f", allowed up to {100 * ceiling:.0f}%")
    else:
        low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
        report.add("utilization", low <= utilization <= high,
                   detail + f", allowed {100 * low:.0f}% to {100 * high:.0f}%")
    return utilization


def check_keepouts(design, macros, report):
    units = design.units
    blocks = [c for c in design.components.values() if macros[c.master].is_block]
    if not blocks:
        report.add("keepouts", False, "no macros in the design")
        return
    bare = [c.name for c in blocks if not c.halo or not any(c.halo)]
    report.add("halos", not bare, f"{len(blocks) - len(bare)} of {len(blocks)} macros have a halo"
               + (f", missing on {', '.join(bare[:4])}" if bare else ""))
    zones = []
    for component in blocks:
        x0, y0, x1, y1 = component_box(component, macros, units)
        left, bottom, right, top = component.halo or (0, 0, 0, 0)
        zones.append((component.name, (x0 - left, y0 - bottom, x1 + right, y1 + top)))
    intruders = []
    for component in design.components.values():
        if macros[component.master].is_block or not component.status:
            continue
        box = component_box(component, macros, units)
        for name, zone in zones:
            if overlap(box, zone):
                intruders.append(f"{component.name} in {name}")
    report.add("keepouts", not intruders, f"{len(intruders)} standard cells inside a macro or its halo"
               + (f": {', '.join(intruders[:4])}" if intruders else ""))


def signal_pins(design):
    return {name: pin for name, pin in design.pins.items()
            if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}


def check_partition_pins(design, report, edge):
    die = design.die
    tolerance = PIN_EDGE_TOLERANCE_UM * design.units
    pins = signal_pins(design)
    unplaced = sorted(name for name, pin in pins.items() if pin["location"] is None)
    wrong = sorted(name for name, pin in pins.items()
                   if pin["location"] is not None and edge not in edge_of(pin_box(pin), die, tolerance))
    report.add("pin_sides", bool(pins) and not unplaced and not wrong,
               f"{len(pins) - len(wrong) - len(unplaced)} of {len(pins)} signal pins on the {edge} edge"
               + (f", off it: {', '.join(wrong[:5])}" if wrong else "")
               + (f", unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))


def check_top_pins(design, report, west_ratio=WEST_PIN_HEIGHT_RATIO):
    die = design.die
    tolerance = PIN_EDGE_TOLERANCE_UM * design.units
    limit = die[1] + west_ratio * (die[3] - die[1])
    problems, counts = [], {}
    for name, pin in sorted(signal_pins(design).items()):
        side = next((side for side, patterns in TOP_PIN_SIDES
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if side is None:
            problems.append(f"{name} has no assigned side")
            continue
        if pin["location"] is None:
            problems.append(f"{name} unplaced")
            continue
        box = pin_box(pin)
        if side not in edge_of(box, die, tolerance):
            problems.append(f"{name} not on the {side} edge")
            continue
        if side == "west" and box[3] > limit:
            problems.append(f"{name} above {west_ratio} of the die height")
            continue
        counts[side] = counts.get(side, 0) + 1
    summary = ", ".join(f"{side} {counts.get(side, 0)}" for side, _ in TOP_PIN_SIDES)
    report.add("pin_sides", not problems and bool(counts),
               summary + (f"; {len(problems)} wrong: {', '.join(problems[:5])}" if problems else ""))


def partitions(design, macros):
    found = [c for c in design.components.values() if c.master == "pmu_part"]
    return sorted(found, key=lambda c: c.name)


def check_top_macros(design, macros, report):
    units = design.units
    found = {c.name: c for c in partitions(design, macros)}
    names = [f"u_part{index}" for index in range(PARTITIONS)]
    missing = [name for name in names if name not in found]
    if missing or len(found) != PARTITIONS:
        report.add("macro_orientation", False, f"expected u_part0 to u_part7, missing {', '.join(missing)}")
        report.add("channels", False, "partitions missing")
        return
    south, north = [found[name] for name in names[:4]], [found[name] for name in names[4:]]
    problems = []
    for component in south:
        if component.orient != "N":
            problems.append(f"{component.name} is {component.orient}, not R0")
    for component in north:
        if component.orient != "FS":
            problems.append(f"{component.name} is {component.orient}, not MX")
    boxes = {c.name: component_box(c, macros, units) for c in south + north}
    for row, label in ((south, "south"), (north, "north")):
        if len({boxes[c.name][1] for c in row}) != 1:
            problems.append(f"the {label} row is not level")
        if [c.name for c in sorted(row, key=lambda c: boxes[c.name][0])] != [c.name for c in row]:
            problems.append(f"the {label} row is not in order west to east")
    if boxes["u_part4"][1] < boxes["u_part0"][3]:
        problems.append("the north row is not above the south row")
    report.add("macro_orientation", not problems,
               "u_part0..3 R0 west to east in the south row, u_part4..7 MX in the north row"
               if not problems else "; ".join(problems))

    gaps = []
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            gaps.append((f"{left.name}-{right.name}", (boxes[right.name][0] - boxes[left.name][2]) / units))
    wide = [f"{name} {gap:.2f} um" for name, gap in gaps if gap > MAX_CHANNEL_UM or gap < 0]
    spine = (boxes["u_part4"][1] - boxes["u_part0"][3]) / units
    report.add("channels", not wide,
               f"channels {min(g for _, g in gaps):.2f} to {max(g for _, g in gaps):.2f} um "
               f"(at most {MAX_CHANNEL_UM:g}), spine {spine:.2f} um"
               + (f"; out of range: {', '.join(wide)}" if wide else ""))


DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


def check_partition_macros(design, macros, report, orientations, far_edge):
    """SRAMs in the partition flow's orientations, against the far edge, pin edges facing in pairs."""
    units = design.units
    srams = sorted((c for c in design.components.values() if macros[c.master].is_block), key=lambda c: c.name)
    if not srams:
        report.add("macro_orientation", False, "no SRAM macros found")
        return
    allowed = {DEF_ORIENT.get(name, name) for name in orientations}
    core = core_box(design, macros)
    boxes = {c.name: component_box(c, macros, units) for c in srams}
    problems, facing = [], {}
    for component in srams:
        if component.orient not in allowed:
            problems.append(f"{component.name} is {component.orient}, not one of {', '.join(sorted(allowed))}")
        box = boxes[component.name]
        reach = max(component.halo or (0,)) + PIN_EDGE_TOLERANCE_UM * units
        distance = {"south": box[1] - core[1], "north": core[3] - box[3],
                    "west": box[0] - core[0], "east": core[2] - box[2]}[far_edge]
        if distance > reach:
            problems.append(f"{component.name} is {distance / units:.2f} um from the {far_edge} edge")
        macro = macros[component.master]
        sides = set()
        for pin in macro.signal_pins().values():
            for shape in pin["shapes"]:
                sides.update(edge_of(macro_pin_box(component, macro, units, shape), box, 1))
        if len(sides) != 1:
            problems.append(f"{component.name} has pins on {', '.join(sorted(sides)) or 'no edge'}")
        else:
            facing[component.name] = sides.pop()
    for name, side in facing.items():
        box = boxes[name]
        ahead = [other for other in facing if other != name and boxes[other][1] == box[1]
                 and (boxes[other][0] >= box[2] if side == "east" else boxes[other][2] <= box[0] if side == "west" else False)]
        partner = min(ahead, key=lambda other: abs(boxes[other][0] - box[0]), default=None)
        if partner is None or facing[partner] != opposite(side):
            problems.append(f"the pins of {name} face {partner or 'no SRAM'}, not a facing SRAM")
    report.add("macro_orientation", not problems,
               f"{len(srams)} SRAMs in {', '.join(sorted(allowed))} against the {far_edge} edge, pin edges facing in pairs"
               if not problems else "; ".join(problems[:6]))


def opposite(edge):
    return {"north": "south", "south": "north", "east": "west", "west": "east"}[edge]


# SCAN

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.pins.get(pin)
            return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
        master = self.macros[self.design.components[instance].master]
        return master.pins.get(pin, {}).get("direction", "")

    def master(self, instance):
        return self.macros[self.design.components[instance].master]

    def is_scan_flop(self, instance):
        pins = self.master(instance).pins
        return "SI" in pins and "SE" in pins

    def is_pass_through(self, instance):
        return bool(PASS_THROUGH.match(self.design.components[instance].master))

    def sinks(self, net, seen=None):
        """The loads of a net, looking through buffers and inverters."""
        seen = set() if seen is None else seen
        found = []
        for instance, pin in self.design.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                continue
            if instance != "PIN" and self.is_pass_through(instance):
                if instance in seen:
                    continue
                seen.add(instance)
                for out_pin, data in self.master(instance).signal_pins().items():
                    if data["direction"] == "OUTPUT" and (instance, out_pin) in self.pin_net:
                        found += self.sinks(self.pin_net[(instance, out_pin)], seen)
            else:
                found.append((instance, pin))
        return found

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_root(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            master = self.master(cell)
            inputs = [name for name, data in master.signal_pins().items() if data["direction"] == "INPUT"]
            if "CLK" in inputs:
                net = self.pin_net.get((cell, "CLK"))
            elif self.is_pass_through(cell) and len(inputs) == 1:
                net = self.pin_net.get((cell, inputs[0]))
            else:
                return f"{cell}/{pin}"
        return None


def trace_chain(netlist, index):
    """The flops of chain index from scan_in to scan_out, or an error."""
    start, end = f"scan_in[{index}]", f"scan_out[{index}]"
    if start not in netlist.design.pins or end not in netlist.design.pins:
        return None, f"chain {index}: no {start} or {end} pin"
    net = netlist.design.pins[start]["net"]
    flops, seen = [], set()
    while True:
        onward = [(cell, pin) for cell, pin in netlist.sinks(net)
                  if (cell == "PIN" and pin == end) or (cell != "PIN" and pin == "SI" and netlist.is_scan_flop(cell))]
        if len(onward) != 1:
            where = flops[-1] if flops else start
            return flops, f"chain {index}: after {where}, {len(onward)} scan loads instead of one"
        cell, pin = onward[0]
        if cell == "PIN":
            return flops, None
        if cell in seen:
            return flops, f"chain {index}: loops back to {cell}"
        seen.add(cell)
        flops.append(cell)
        net = netlist.pin_net.get((cell, "QN"))
        if net is None:
            return flops, f"chain {index}: {cell}/QN drives nothing"


def check_chains(design, macros, report, chains, through=None):
    netlist = Netlist(design, macros)
    problems, lengths, members = [], {}, set()
    for index, clock in chains.items():
        flops, error = trace_chain(netlist, index)
        if error:
            problems.append(error)
            continue
        if not flops:
            problems.append(f"chain {index} has no flops")
        lengths[index] = len(flops)
        members.update(flops)
        for position, flop in enumerate(flops):
            second = re.sub(r"\.meta(\$|\[)", r".q\1", flop)
            if second != flop and flops[position + 1:position + 2] != [second]:
                problems.append(f"chain {index}: synchronizer stage {flop} is not followed by {second}")
        roots = {netlist.clock_root(flop) for flop in flops}
        if clock and roots != {clock}:
            problems.append(f"chain {index} is clocked by {', '.join(sorted(map(str, roots)))}, not {clock}")
    scan_flops = {name for name in design.components if netlist.is_scan_flop(name)}
    loose = sorted(scan_flops - members)
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    for index, (instance, pin_in, pin_out) in (through or {}).items():
        into = [(cell, pin) for cell, pin in netlist.sinks(design.pins.get(f"scan_in[{index}]", {}).get("net", ""))
                if cell != "PIN"]
        if into != [(instance, pin_in)]:
            problems.append(f"scan_in[{index}] reaches {into or 'nothing'}, not {instance}/{pin_in}")
        net = netlist.pin_net.get((instance, pin_out))
        out = netlist.sinks(net) if net else []
        if ("PIN", f"scan_out[{index}]") not in out:
            problems.append(f"{instance}/{pin_out} does not reach scan_out[{index}]")
    detail = ", ".join(f"{index}: {length}" for index, length in sorted(lengths.items()))
    report.add("scan_chains", not problems,
               f"flops per chain {detail}; {len(scan_flops)} scan flops"
               + (f"; {'; '.join(problems[:6])}" if problems else ""))


# LAYERS

def setting(path, variable):
    text = Path(path).read_text()
    match = re.search(rf"^\s*set\s+{re.escape(variable)}\s+(\S+)", text, re.M)
    if not match:
        match = re.search(rf"^\s*(?:export\s+)?{re.escape(variable)}\s*\??=\s*(\S+)", text, re.M)
    if not match:
        raise ValueError(f"{path} sets no {variable}")
    return match.group(1)


def check_layers(design, macros, report, settings, variable, limits, block_lef_layer):
    problems = []
    top = setting(settings, variable)
    limit = tomllib.loads(Path(limits).read_text()).get("routing", {}).get("top_layer")
    if limit and limit != top:
        problems.append(f"the flow routes up to {top}, the limits allow {limit}")
    ceiling = layer_number(top)
    used = {pin["layer"] for pin in design.pins.values() if pin["layer"]} | design.special_layers | design.wire_layers
    above = sorted(layer for layer in used if (layer_number(layer) or 0) > ceiling)
    if above:
        problems.append(f"shapes on {', '.join(above)}")
    if block_lef_layer:
        for component in {c.master for c in design.components.values() if macros[c.master].is_block}:
            macro = macros[component]
            layers = {shape[0] for pin in macro.pins.values() for shape in pin["shapes"]}
            layers |= {shape[0] for shape in macro.obstructions}
            high = sorted(layer for layer in layers if (layer_number(layer) or 0) > layer_number(block_lef_layer))
            if high:
                problems.append(f"{component} has shapes on {', '.join(high)}, above {block_lef_layer}")
    report.add("routing_layers", not problems,
               f"M1 to {top} ({settings}), in use {', '.join(sorted(used, key=lambda l: layer_number(l) or 0))}"
               + (f"; {'; '.join(problems)}" if problems else ""))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan rules on a placed DEF of either level.")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="flow file that sets the top routing layer")
    parser.add_argument("--layer-variable", default="top_routing_layer")
    parser.add_argument("--limits", required=True, help="signoff limits file with [routing] top_layer")
    parser.add_argument("--pin-edge", default="north", help="partition: the edge that faces the spine")
    parser.add_argument("--sram-orientations", default="R0 MY", help="partition: orientations that its flow gives the SRAMs")
    parser.add_argument("--partition-layer", default="M6", help="top: highest layer of the partition's LEF")
    parser.add_argument("--west-pin-ratio", type=float, default=WEST_PIN_HEIGHT_RATIO,
                        help="top: west pins stay below this share of the die height (1 for the B0 outline)")
    parser.add_argument("--max-utilization", type=float,
                        help="partition: a ceiling on utilization in place of the A0 target and its tolerance")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    report = Report()
    try:
        macros = {}
        for lef in args.lef:
            read_lef(lef, macros)
        design = read_def(args.def_file)
        if design.die is None:
            raise ValueError(f"{args.def_file} has no DIEAREA")
        unknown = sorted({c.master for c in design.components.values()} - macros.keys())
        if unknown:
            raise ValueError(f"no LEF for {', '.join(unknown[:5])}")
        if args.level == "partition":
            check_utilization(design, macros, report, PARTITION_UTILIZATION, args.max_utilization)
            check_keepouts(design, macros, report)
            check_partition_pins(design, report, args.pin_edge)
            check_partition_macros(design, macros, report, args.sram_orientations.split(), opposite(args.pin_edge))
            check_chains(design, macros, report, {index: "clk" for index in range(PARTITION_CHAINS)})
            check_layers(design, macros, report, args.settings, args.layer_variable, args.limits, None)
        else:
            check_utilization(design, macros, report, None)
            check_keepouts(design, macros, report)
            check_top_pins(design, report, args.west_pin_ratio)
            check_top_macros(design, macros, report)
            through = {4 * part + chain: (f"u_part{part}", f"scan_in[{chain}]", f"scan_out[{chain}]")
                       for part in range(PARTITIONS) for chain in range(PARTITION_CHAINS)}
            check_chains(design, macros, report, TOP_CHAINS, through)
            check_layers(design, macros, report, args.settings, args.layer_variable, args.limits,
                         args.partition_layer)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.add("input", False, f"{type(error).__name__}: {error}")

    return report.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())
