#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import os
import re
import sys
from collections import deque

KIT_FAMILIES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
KIT_FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
X = None


class Unreadable(Exception):
    pass


# LIBERTY FUNCTIONS
# Three values: 0, 1 and X (None). A cell is evaluated exactly, by trying
# every value of its unknown inputs, so that a consensus term inside one cell
# gives a known output where a gate-by-gate evaluation would not.

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


class Expression:
    def __init__(self, text, where):
        self.text = text
        self.tokens = []
        for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant))
            elif symbol.strip():
                if symbol not in "!'*&+|^()":
                    raise Unreadable(f"{where}: cannot read the function '{text}'")
                self.tokens.append(("op", symbol))
        if not self.tokens:
            raise Unreadable(f"{where}: empty function")
        self.position = 0
        self.where = where
        self.names = []
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise Unreadable(f"{where}: cannot read the function '{text}'")
        arguments = ", ".join(f"v{index}" for index in range(len(self.names)))
        self.function = eval(f"lambda {arguments}: {code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_not()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_not())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_not(self):
        if self.peek() == ("op", "!"):
            self.take()
            return f"(1 - {self.parse_not()})"
        code = self.parse_atom()
        while self.peek() == ("op", "'"):
            self.take()
            code = f"(1 - {code})"
        return code

    def parse_atom(self):
        kind, value = self.take()
        if kind == "const":
            return value
        if kind == "name":
            if value not in self.names:
                self.names.append(value)
            return f"v{self.names.index(value)}"
        if (kind, value) == ("op", "("):
            code = self.parse_or()
            if self.take() != ("op", ")"):
                raise Unreadable(f"{self.where}: unbalanced brackets in '{self.text}'")
            return code
        raise Unreadable(f"{self.where}: cannot read the function '{self.text}'")


def evaluate(expression, values, cache):
    """Exact three-valued value of an expression for values in the order of its names."""
    key = (id(expression), values)
    if key in cache:
        return cache[key]
    unknown = [index for index, value in enumerate(values) if value is X]
    result = None
    for trial in itertools.product((0, 1), repeat=len(unknown)):
        filled = list(values)
        for index, value in zip(unknown, trial):
            filled[index] = value
        outcome = expression.function(*filled)
        if result is None:
            result = outcome
        elif result != outcome:
            result = X
            break
    cache[key] = result
    return result


def sensitive(expression, values, cache):
    """Names whose change can change the expression, the others held at the given values."""
    key = ("sensitive", id(expression), values)
    if key in cache:
        return cache[key]
    found = set()
    for index, value in enumerate(values):
        if value is not X:
            continue
        low = values[:index] + (0,) + values[index + 1:]
        high = values[:index] + (1,) + values[index + 1:]
        unknown = [other for other, item in enumerate(values) if item is X and other != index]
        for trial in itertools.product((0, 1), repeat=len(unknown)):
            a, b = list(low), list(high)
            for other, item in zip(unknown, trial):
                a[other] = b[other] = item
            if expression.function(*a) != expression.function(*b):
                found.add(expression.names[index])
                break
    cache[key] = found
    return found


# LIBERTY FILES

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
TYPE_START = re.compile(r'^\s*type\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\}', re.M | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_groups(text, where):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def next_word(start):
        while start < len(tokens) and tokens[start] == "\n":
            start += 1
        return start

    while True:
        position = next_word(position)
        if position >= len(tokens):
            break
        word = tokens[position]
        if word == "}":
            if len(stack) == 1:
                raise Unreadable(f"{where}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        following = next_word(position + 1)
        symbol = tokens[following] if following < len(tokens) else ""
        if symbol == ":":
            end = following + 1
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[word] = " ".join(unquote(value) for value in tokens[following + 1:end])
            position = end + 1 if end < len(tokens) and tokens[end] in (";", "\n") else end
        elif symbol == "(":
            try:
                close = tokens.index(")", following)
            except ValueError:
                raise Unreadable(f"{where}: ends inside '{word}'")
            args = [unquote(value) for value in tokens[following + 1:close] if value not in (",", "\n")]
            after = next_word(close + 1)
            if after < len(tokens) and tokens[after] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = after + 1
            else:
                stack[-1].attributes.setdefault(word, []).append(args)
                position = close + 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            near = " ".join(token for token in tokens[position:position + 6] if token != "\n")
            raise Unreadable(f"{where}: cannot read near '{near}'")
    return root


class Cell:
    def __init__(self, name, where):
        self.name = name
        self.where = where
        self.kind = "combinational"
        self.directions = {}           # pin bit -> input or output
        self.functions = {}            # output -> Expression
        self.buses = {}                # bus -> bits, most significant first
        self.state = None              # (var1, var2) of a flop or latch
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.clear_preset = ("X", "X")
        self.enable_pins = []          # clock gate enable and test pins
        self.clock_pins = []

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def library_types(text, where):
    types = {}
    for match in TYPE_START.finditer(text):
        group = parse_groups(match.group(2), where)
        try:
            first = int(group.attributes["bit_from"])
            last = int(group.attributes["bit_to"])
        except (KeyError, ValueError):
            raise Unreadable(f"{where}: type {match.group(1)} has no bit range")
        types[match.group(1)] = (first, last)
    return types


def read_cell(group, types, where):
    name = group.args[0]
    cell = Cell(name, where)
    place = f"{where} cell {name}"
    pins = []
    for pin in group.find("pin"):
        pins.append((pin, pin.args[0]))
    for bus in group.find("bus"):
        bus_name = bus.args[0]
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in types:
            raise Unreadable(f"{place}: bus {bus_name} has no known type")
        first, last = types[bus_type]
        step = -1 if first > last else 1
        cell.buses[bus_name] = [f"{bus_name}[{index}]" for index in range(first, last + step, step)]
        inner = {pin.args[0]: pin for pin in bus.find("pin")}
        for bit in cell.buses[bus_name]:
            pin = inner.get(bit, bus)
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin = Group("pin", [bit])
                pin.attributes["direction"] = bus.attributes["direction"]
            pins.append((pin, bit))
    for pin, pin_name in pins:
        direction = pin.attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output", "inout"):
            raise Unreadable(f"{place}: pin {pin_name} has no direction")
        if direction == "inout":
            raise Unreadable(f"{place}: pin {pin_name} is bidirectional")
        cell.directions[pin_name] = direction
        if direction == "output":
            text = pin.attributes.get("function") or pin.attributes.get("state_function")
            if text:
                cell.functions[pin_name] = Expression(text, f"{place} pin {pin_name}")
            if "three_state" in pin.attributes:
                raise Unreadable(f"{place}: pin {pin_name} has a three-state output")
        for flag, target in (("clock_gate_enable_pin", cell.enable_pins), ("clock_gate_test_pin", cell.enable_pins),
                             ("clock_gate_clock_pin", cell.clock_pins)):
            if pin.attributes.get(flag) == "true":
                target.append(pin_name)
    flops = group.find("ff")
    latches = group.find("latch")
    if "clock_gating_integrated_cell" in group.attributes:
        if not cell.enable_pins or not cell.clock_pins:
            raise Unreadable(f"{place}: clock gate without enable or clock pins")
        cell.kind = "clock gate"
        cell.functions = {}
    elif len(flops) + len(latches) > 1 or group.find("ff_bank") or group.find("latch_bank"):
        raise Unreadable(f"{place}: more than one state element")
    elif flops or latches:
        element = (flops or latches)[0]
        cell.kind = "flop" if flops else "latch"
        cell.state = tuple(element.args[:2])
        attributes = element.attributes
        data = attributes.get("next_state" if flops else "data_in")
        clock = attributes.get("clocked_on" if flops else "enable")
        if not data or not clock:
            raise Unreadable(f"{place}: state element without data or clock")
        cell.next_state = Expression(data, f"{place} next state")
        cell.clocked_on = Expression(clock, f"{place} clock")
        if "clear" in attributes:
            cell.clear = Expression(attributes["clear"], f"{place} clear")
        if "preset" in attributes:
            cell.preset = Expression(attributes["preset"], f"{place} preset")
        cell.clear_preset = (attributes.get("clear_preset_var1", "X"), attributes.get("clear_preset_var2", "X"))
    elif group.find("statetable"):
        raise Unreadable(f"{place}: a state table that is not a clock gate")
    elif cell.outputs() and not cell.functions:
        cell.kind = "macro"
    elif any(output not in cell.functions for output in cell.outputs()):
        raise Unreadable(f"{place}: an output without a function")
    known = set(cell.directions) | set(cell.state or ())
    for expression in [*cell.functions.values(), cell.next_state, cell.clocked_on, cell.clear, cell.preset]:
        if expression is None:
            continue
        for name in expression.names:
            if name not in known:
                raise Unreadable(f"{place}: function '{expression.text}' names {name}, which is no pin")
    return cell


BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|[{}]', re.S)


def group_end(text, opening, where):
    depth = 0
    for match in BRACE.finditer(text, opening):
        symbol = match.group()
        if symbol == "{":
            depth += 1
        elif symbol == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise Unreadable(f"{where}: no end of the group")


def open_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def read_liberty(path, wanted, cells):
    if not os.path.isfile(path):
        raise Unreadable(f"no Liberty file {path}")
    text = open_text(path)
    starts = list(CELL_START.finditer(text))
    if not starts:
        raise Unreadable(f"{path}: no cell")
    types = library_types(text[:starts[0].start()], path)
    found = []
    for index, match in enumerate(starts):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        end = group_end(text, match.end() - 1, f"{path} cell {name}")
        root = parse_groups(text[match.start():end], f"{path} cell {name}")
        groups = root.find("cell")
        if len(groups) != 1:
            raise Unreadable(f"{path}: cannot find the end of cell {name}")
        cells[name] = read_cell(groups[0], types, path)
        found.append(name)
    return found


def kit_files(kit_dir, flavour, corner):
    files = []
    for family in KIT_FAMILIES:
        pattern = f"asap7sc7p5t_{family}_{KIT_FLAVOURS[flavour]}_{corner}_nldm_*.lib*"
        matches = sorted(glob.glob(os.path.join(kit_dir, pattern)))
        matches = [path for path in matches if path.endswith((".lib", ".lib.gz"))]
        if not matches:
            raise Unreadable(f"no {family} Liberty file for {KIT_FLAVOURS[flavour]} at {corner} in {kit_dir}")
        files.append(matches[-1])
    return files


def read_kit(kit_dir, corner, wanted, cells):
    """Read kit cells flavour by flavour, a file only while cells of its flavour are missing."""
    read = []
    by_flavour = {}
    for name in wanted:
        match = KIT_CELL.search(name)
        if match and name not in cells:
            by_flavour.setdefault(match.group(1), set()).add(name)
    for flavour, names in sorted(by_flavour.items()):
        for path in kit_files(kit_dir, flavour, corner):
            if not names - set(cells):
                break
            read_liberty(path, names - set(cells), cells)
            read.append(path)
    return read


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(
    r"(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\(\*.*?\*\))|([(){}\[\]:;,.#=])|(\S)",
    re.S)


class Instance:
    def __init__(self, name, cell_name, where):
        self.name = name
        self.cell_name = cell_name
        self.where = where
        self.cell = None
        self.connections = {}          # pin or bus -> list of bits, most significant first
        self.pins = {}                 # pin bit -> net or constant


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}           # port -> input or output
        self.ranges = {}               # port or wire -> (msb, lsb)
        self.instances = []
        self.assigns = []              # (target bits, source bits)


class VerilogReader:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, name, based, number, attribute, symbol, other = match.groups()
            if attribute:
                continue
            if other:
                raise Unreadable(f"{path}: cannot read the character '{other}'")
            if escaped:
                self.tokens.append(("name", escaped[1:]))
            elif name:
                self.tokens.append(("name", name))
            elif based:
                self.tokens.append(("based", re.sub(r"\s", "", based)))
            elif number:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None:
            raise Unreadable(f"{self.path}: ends inside a statement")
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind or "more text"
            raise Unreadable(f"{self.path}: expected {wanted} near '{self.context()}'")
        self.position += 1
        return token[1]

    def context(self):
        return " ".join(str(value) for _, value in self.tokens[self.position:self.position + 8])

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek() != ("name", "module"):
                raise Unreadable(f"{self.path}: expected a module near '{self.context()}'")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        if self.peek() != ("symbol", "["):
            return None
        self.take()
        msb = int(self.take("number"))
        self.take("symbol", ":")
        lsb = int(self.take("number"))
        self.take("symbol", "]")
        return (msb, lsb)

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name"))
        if self.peek() == ("symbol", "#"):
            raise Unreadable(f"{self.path}: module {module.name} has parameters")
        if self.peek() == ("symbol", "("):
            self.take()
            while self.peek() != ("symbol", ")"):
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                    continue
                module.ports.append(self.take("name"))
                if self.peek() == ("symbol", ","):
                    self.take()
            self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout"):
                self.declaration(module)
            elif word in ("wire", "tri", "supply0", "supply1"):
                self.wire(module)
            elif word == "assign":
                self.assign(module)
            elif kind == "name" and word not in ("reg", "always", "initial", "parameter", "localparam", "generate"):
                self.instance(module)
            else:
                raise Unreadable(f"{self.path}: module {module.name} holds '{word}', which a netlist of cells cannot")
        for port in module.ports:
            if port not in module.directions:
                raise Unreadable(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module, ansi=False):
        direction = self.take("name")
        if direction == "inout":
            raise Unreadable(f"{self.path}: {module.name} has a bidirectional port")
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.range()
        while True:
            name = self.take("name")
            module.directions[name] = direction
            if bits:
                module.ranges[name] = bits
            if ansi:
                module.ports.append(name)
            if self.peek() == ("symbol", ",") and not (ansi and self.peek(1)[1] in ("input", "output", "inout")):
                self.take()
                if ansi and self.peek() == ("symbol", ")"):
                    return
                continue
            break
        if ansi:
            if self.peek() == ("symbol", ","):
                self.take()
        else:
            self.take("symbol", ";")

    def wire(self, module):
        kind = self.take("name")
        while self.peek()[1] == "signed":
            self.take()
        bits = self.range()
        while True:
            name = self.take("name")
            if bits:
                module.ranges[name] = bits
            if kind in ("supply0", "supply1"):
                module.assigns.append(([("net", name)], [("const", "0" if kind == "supply0" else "1")]))
            if self.peek() == ("symbol", "="):
                raise Unreadable(f"{self.path}: net declaration with a value in {module.name}")
            if self.peek() == ("symbol", ","):
                self.take()
                continue
            break
        self.take("symbol", ";")

    def assign(self, module):
        self.take("name", "assign")
        while True:
            target = self.expression()
            self.take("symbol", "=")
            source = self.expression()
            module.assigns.append((target, source))
            if self.peek() == ("symbol", ","):
                self.take()
                continue
            break
        self.take("symbol", ";")

    def instance(self, module):
        cell_name = self.take("name")
        if self.peek() == ("symbol", "#"):
            raise Unreadable(f"{self.path}: instance of {cell_name} with parameters")
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            raise Unreadable(f"{self.path}: instance array {name}")
        instance = Instance(name, cell_name, self.path)
        self.take("symbol", "(")
        while self.peek() != ("symbol", ")"):
            if self.peek() != ("symbol", "."):
                raise Unreadable(f"{self.path}: instance {name} connects by position")
            self.take()
            pin = self.take("name")
            self.take("symbol", "(")
            bits = [] if self.peek() == ("symbol", ")") else self.expression()
            self.take("symbol", ")")
            if pin in instance.connections:
                raise Unreadable(f"{self.path}: instance {name} connects {pin} twice")
            instance.connections[pin] = bits
            if self.peek() == ("symbol", ","):
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        module.instances.append(instance)

    def expression(self):
        """Bits of an expression, most significant first, as ("net", name, select) or ("const", value)."""
        kind, word = self.peek()
        if word == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1) == ("symbol", "{"):
                count = int(self.take())
                self.take("symbol", "{")
                inner = self.concatenation()
                self.take("symbol", "}")
                return inner * count
            return self.concatenation()
        if kind == "based":
            self.take()
            return constant_bits(word, self.path)
        if kind == "name":
            name = self.take()
            select = self.range_or_bit()
            return [("net", name, select)]
        raise Unreadable(f"{self.path}: cannot read the expression near '{self.context()}'")

    def concatenation(self):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek() == ("symbol", ","):
                self.take()
                continue
            break
        self.take("symbol", "}")
        return bits

    def range_or_bit(self):
        if self.peek() != ("symbol", "["):
            return None
        self.take()
        first = int(self.take("number"))
        if self.peek() == ("symbol", ":"):
            self.take()
            last = int(self.take("number"))
            self.take("symbol", "]")
            return (first, last)
        self.take("symbol", "]")
        return first


def constant_bits(word, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", word)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        raise Unreadable(f"{path}: constant {word} holds unknown bits")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [("const", str((value >> index) & 1)) for index in range(width - 1, -1, -1)]


def bus_bits(name, bits):
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def resolve(module, items, path):
    """Net names and constants of parsed bits."""
    resolved = []
    for item in items:
        if item[0] == "const":
            resolved.append(("const", item[1]))
            continue
        _, name, select = item
        declared = module.ranges.get(name)
        if select is None:
            names = bus_bits(name, declared) if declared else [name]
        elif isinstance(select, int):
            names = [f"{name}[{select}]"]
        else:
            names = bus_bits(name, select)
        if declared and select is not None:
            low, high = min(declared), max(declared)
            for bit in names:
                index = int(bit.rsplit("[", 1)[1][:-1])
                if not low <= index <= high:
                    raise Unreadable(f"{path}: {bit} lies outside {name}[{declared[0]}:{declared[1]}]")
        resolved.extend(("net", bit) for bit in names)
    return resolved


def block_cell(module, path):
    """A hard partition as a cell with pins alone, from the ports of its netlist."""
    cell = Cell(module.name, path)
    cell.kind = "macro"
    for port in module.ports:
        bits = bus_bits(port, module.ranges[port]) if port in module.ranges else [port]
        if port in module.ranges:
            cell.buses[port] = bits
        for bit in bits:
            cell.directions[bit] = module.directions[port]
    return cell


# DESIGN GRAPH

class Design:
    def __init__(self, module, cells, path):
        self.module = module
        self.path = path
        self.driver = {}               # net -> ("port", name) | ("pin", instance, pin) | ("const", value)
        self.loads = {}                # net -> [(instance, pin)]
        self.instances = module.instances
        ports = {}
        for port in module.ports:
            for bit in (bus_bits(port, module.ranges[port]) if port in module.ranges else [port]):
                ports[bit] = module.directions[port]
        self.ports = ports
        for bit, direction in ports.items():
            if direction == "input":
                self.drive(bit, ("port", bit))
        for instance in self.instances:
            cell = cells.get(instance.cell_name)
            if cell is None:
                raise Unreadable(f"{path}: no Liberty view of cell {instance.cell_name} (instance {instance.name})")
            instance.cell = cell
            for pin, items in instance.connections.items():
                bits = resolve(module, items, path)
                pin_bits = cell.buses.get(pin, [pin])
                if pin not in cell.buses and pin not in cell.directions:
                    raise Unreadable(f"{path}: {instance.cell_name} has no pin {pin} (instance {instance.name})")
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    raise Unreadable(f"{path}: instance {instance.name} pin {pin} has {len(pin_bits)} bits "
                                     f"and is given {len(bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    instance.pins[pin_bit] = bit
                    if bit[0] == "const":
                        continue
                    if cell.directions[pin_bit] == "output":
                        self.drive(bit[1], ("pin", instance, pin_bit))
                    else:
                        self.loads.setdefault(bit[1], []).append((instance, pin_bit))
            for pin in cell.inputs():
                if pin not in instance.pins:
                    raise Unreadable(f"{path}: input {pin} of instance {instance.name} is not connected")
        for index, (target, source) in enumerate(module.assigns):
            targets = resolve(module, target, path)
            sources = resolve(module, source, path)
            if len(targets) != len(sources) or any(item[0] != "net" for item in targets):
                raise Unreadable(f"{path}: assignment {index + 1} has sides of different widths or a constant target")
            for (_, net), source_bit in zip(targets, sources):
                if source_bit[0] == "const":
                    self.drive(net, ("const", source_bit[1]))
                else:
                    self.drive(net, ("assign", source_bit[1]))
                    self.loads.setdefault(source_bit[1], []).append((None, net))
        for net in self.loads:
            if net not in self.driver:
                raise Unreadable(f"{path}: net {net} has loads and no driver")
        for bit, direction in ports.items():
            if direction == "output" and bit not in self.driver:
                raise Unreadable(f"{path}: output {bit} has no driver")
        self.order = self.combinational_order()

    def drive(self, net, source):
        if net in self.driver:
            raise Unreadable(f"{self.path}: net {net} has more than one driver")
        self.driver[net] = source

    def combinational_order(self):
        """Combinational instances and assignments in an order where every driver comes first."""
        nodes = [instance for instance in self.instances if instance.cell.kind == "combinational"]
        waiting = {}
        ready = deque()
        users = {}
        for instance in nodes:
            count = 0
            for pin in instance.cell.inputs():
                bit = instance.pins[pin]
                if bit[0] == "net" and self.is_combinational(bit[1]):
                    count += 1
                    users.setdefault(bit[1], []).append(instance)
            waiting[id(instance)] = count
            if not count:
                ready.append(instance)
        assigned = [net for net, source in self.driver.items() if source[0] == "assign"]
        for net in assigned:
            source = self.driver[net][1]
            count = 1 if self.is_combinational(source) else 0
            if count:
                users.setdefault(source, []).append(net)
            waiting[net] = count
            if not count:
                ready.append(net)
        order = []
        while ready:
            node = ready.popleft()
            order.append(node)
            outputs = [node] if isinstance(node, str) else [
                node.pins[pin][1] for pin in node.cell.outputs() if node.pins.get(pin, ("const",))[0] == "net"]
            for net in outputs:
                for user in users.get(net, []):
                    key = user if isinstance(user, str) else id(user)
                    waiting[key] -= 1
                    if waiting[key] == 0:
                        ready.append(user)
        if len(order) != len(nodes) + len(assigned):
            stuck = [node if isinstance(node, str) else node.name for node in nodes + assigned
                     if waiting[node if isinstance(node, str) else id(node)] > 0]
            raise Unreadable(f"{self.path}: combinational loop through {', '.join(stuck[:5])}")
        return order

    def is_combinational(self, net):
        source = self.driver.get(net)
        if source is None:
            return False
        if source[0] == "assign":
            return True
        return source[0] == "pin" and source[1].cell.kind == "combinational"


# VALUES

class Values:
    """Three-valued values of every net, with the given ports held and every register unknown."""

    def __init__(self, design, held, cache, state_of_flops=False):
        self.design = design
        self.cache = cache
        self.net = {}
        for net, source in design.driver.items():
            if source[0] == "port":
                self.net[net] = held.get(net, X)
            elif source[0] == "const":
                self.net[net] = int(source[1])
            else:
                self.net[net] = X
        rounds = 0
        while True:
            rounds += 1
            self.propagate()
            if not state_of_flops or not self.update_flops():
                break
            if rounds > len(design.instances) + 2:
                raise Unreadable(f"{design.path}: asynchronous flop values do not settle")

    def bit(self, bit):
        return int(bit[1]) if bit[0] == "const" else self.net.get(bit[1], X)

    def inputs(self, instance, expression):
        return tuple(self.bit(instance.pins[name]) if name in instance.pins else X for name in expression.names)

    def propagate(self):
        for node in self.design.order:
            if isinstance(node, str):
                self.net[node] = self.net.get(self.design.driver[node][1], X)
                continue
            for output, expression in node.cell.functions.items():
                bit = node.pins.get(output)
                if bit and bit[0] == "net":
                    self.net[bit[1]] = evaluate(expression, self.inputs(node, expression), self.cache)

    def asynchronous_state(self, instance):
        """Value of the first state variable forced by clear or preset, else X."""
        cell = instance.cell
        clear = evaluate(cell.clear, self.inputs(instance, cell.clear), self.cache) if cell.clear else 0
        preset = evaluate(cell.preset, self.inputs(instance, cell.preset), self.cache) if cell.preset else 0
        if clear == 1 and preset == 1:
            first = {"L": 0, "H": 1}.get(cell.clear_preset[0], X)
            second = {"L": 0, "H": 1}.get(cell.clear_preset[1], X)
            return first, second
        if clear == 1 and preset == 0:
            return 0, 1
        if preset == 1 and clear == 0:
            return 1, 0
        return X, X

    def update_flops(self):
        changed = False
        for instance in self.design.instances:
            cell = instance.cell
            if cell.kind not in ("flop", "latch") or not (cell.clear or cell.preset):
                continue
            first, second = self.asynchronous_state(instance)
            for output, expression in cell.functions.items():
                bit = instance.pins.get(output)
                if not bit or bit[0] != "net":
                    continue
                values = tuple(first if name == cell.state[0] else second if name == cell.state[1]
                               else self.bit(instance.pins[name]) for name in expression.names)
                value = evaluate(expression, values, self.cache)
                if self.net.get(bit[1], X) != value:
                    self.net[bit[1]] = value
                    changed = True
        return changed


# RESET REACH

class Reach:
    """Nets that fall with one reset, and the plain reset tree among them."""

    def __init__(self, design, base, reset):
        self.design = design
        self.base = base
        self.reset = reset
        self.came_from = {reset: None}     # net -> (instance, input pin, previous net) on one path
        self.tree = {reset}
        queue = deque([reset])
        while queue:
            net = queue.popleft()
            for instance, pin in design.loads.get(net, []):
                if instance is None:
                    self.reach(pin, (None, "assign", net), net in self.tree, queue)
                    continue
                cell = instance.cell
                if cell.kind == "combinational":
                    for output, expression in cell.functions.items():
                        if pin not in sensitive(expression, base.inputs(instance, expression), base.cache):
                            continue
                        target = instance.pins.get(output)
                        if target and target[0] == "net":
                            plain = net in self.tree and self.follows(instance, expression, pin)
                            self.reach(target[1], (instance, pin, net), plain, queue)
                elif cell.kind == "latch" or (cell.kind == "flop" and self.asynchronous_pin(instance, pin)):
                    for output in cell.functions:
                        target = instance.pins.get(output)
                        if target and target[0] == "net":
                            self.reach(target[1], (instance, pin, net), net in self.tree, queue)

    def reach(self, net, step, plain, queue):
        new = net not in self.came_from
        if new:
            self.came_from[net] = step
        if plain and net not in self.tree:
            self.tree.add(net)
            queue.append(net)
        elif new:
            queue.append(net)

    def asynchronous_pin(self, instance, pin):
        cell = instance.cell
        for expression in (cell.clear, cell.preset):
            if expression and pin in sensitive(expression, self.base.inputs(instance, expression), self.base.cache):
                return True
        return False

    def follows(self, instance, expression, pin):
        """The output is a buffer or inverter of pin once the held ports are applied."""
        values = self.base.inputs(instance, expression)
        if sensitive(expression, values, self.base.cache) != {pin}:
            return False
        index = expression.names.index(pin)
        low = evaluate(expression, values[:index] + (0,) + values[index + 1:], self.base.cache)
        high = evaluate(expression, values[:index] + (1,) + values[index + 1:], self.base.cache)
        return low is not X and high is not X and low != high

    def path(self, net, sink):
        steps = [sink]
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            step = self.came_from.get(net)
            if step is None:
                steps.append(net)
                break
            instance, pin, previous = step
            steps.append(f"{net}" if instance is None else f"{instance.name}/{pin}")
            net = previous
        return " > ".join(reversed(steps))


def clock_gate_of(design, instance, base, limit=64):
    """The clock gate that drives a register's clock through buffers and inverters, if any."""
    names = instance.cell.clocked_on.names
    if len(names) != 1 or names[0] not in instance.pins:
        return None
    bit = instance.pins[names[0]]
    for _ in range(limit):
        if bit[0] != "net":
            return None
        source = design.driver.get(bit[1])
        if source is None or source[0] != "pin":
            return None
        driver = source[1]
        if driver.cell.kind == "clock gate":
            return driver
        if driver.cell.kind != "combinational":
            return None
        expression = driver.cell.functions.get(source[2])
        moving = sensitive(expression, base.inputs(driver, expression), base.cache) if expression else set()
        if len(moving) != 1:
            return None
        bit = driver.pins[next(iter(moving))]
    return None


class Sink:
    def __init__(self, instance, kind, pins, label):
        self.instance = instance
        self.kind = kind               # flop, latch, clock gate, macro input, sampled input
        self.pins = pins
        self.label = label


def sinks_of(design, sampled):
    found = []
    for instance in design.instances:
        cell = instance.cell
        if cell.kind in ("flop", "latch"):
            found.append(Sink(instance, cell.kind, list(cell.next_state.names) + list(cell.clocked_on.names),
                              instance.name))
        elif cell.kind == "clock gate":
            found.append(Sink(instance, "clock gate", cell.enable_pins + cell.clock_pins, instance.name))
        elif cell.kind == "macro":
            for pin in cell.inputs():
                kind = "sampled input" if (cell.name, pin) in sampled else "macro input"
                found.append(Sink(instance, kind, [pin], f"{instance.name}/{pin}"))
    return found


def judge(design, sink, reach, asserted, base, cache):
    """None when the reset does not reach the sink, else the verdict, its reason and the pin reached."""
    instance = sink.instance
    cell = instance.cell
    reached = [pin for pin in sink.pins
               if instance.pins.get(pin, ("const",))[0] == "net" and instance.pins[pin][1] in reach.came_from]
    if cell.kind in ("flop", "latch"):
        for pin in (cell.clear.names if cell.clear else []) + (cell.preset.names if cell.preset else []):
            bit = instance.pins.get(pin, ("const",))
            if bit[0] == "net" and bit[1] in reach.came_from and pin not in reached:
                reached.append(pin)
    if not reached:
        return None
    clocks = set(cell.clocked_on.names) if cell.kind in ("flop", "latch") else set(cell.clock_pins)
    clock_pins = [pin for pin in reached if pin in clocks]
    if clock_pins:
        return "finding", "reaches its clock", clock_pins[0]
    if sink.kind == "macro input":
        return "finding", "reaches an input that no reset resets", reached[0]
    if sink.kind == "sampled input":
        pin = reached[0]
        if instance.pins[pin][1] in reach.tree:
            return "sampled", "reset input of the partition", pin
        return "finding", "reaches the partition's reset input through logic", pin
    data_pins = cell.enable_pins if sink.kind == "clock gate" else cell.next_state.names
    data = [pin for pin in reached if pin in data_pins]
    if cell.clear or cell.preset:
        first, _ = asserted.asynchronous_state(instance)
        if first is not X:
            return "reset", "asynchronous clear or preset", reached[0]
        asynchronous = [pin for pin in reached if pin not in data_pins]
        if asynchronous:
            return "finding", "reaches its asynchronous clear or preset, which it does not assert", asynchronous[0]
    expression = None if sink.kind == "clock gate" else cell.next_state
    if expression is not None:
        moving = sensitive(expression, base.inputs(instance, expression), cache)
    else:
        moving = {pin for pin in cell.enable_pins if base.bit(instance.pins[pin]) is X}
    if len(moving) == 1 and data == list(moving) and instance.pins[data[0]][1] in reach.tree:
        return "sampled", "samples the reset", data[0]
    if sink.kind == "clock gate":
        return "finding", "reaches its enable, which no reset resets", data[0]
    if sink.kind == "latch":
        return "finding", "reaches its data, which no reset resets", data[0]
    value = evaluate(expression, asserted.inputs(instance, expression), cache)
    if value is X:
        return "finding", "reaches its data and does not reset it", data[0]
    gate = clock_gate_of(design, instance, base)
    if gate is not None:
        enabled = [asserted.bit(gate.pins[pin]) for pin in gate.cell.enable_pins]
        if 1 not in enabled:
            return "finding", f"reaches its data, and its clock gate {gate.name} is not enabled by the reset", data[0]
    return "reset", f"loads {held_outputs(instance, value, asserted, cache)} while the reset is asserted", data[0]


def held_outputs(instance, state, values, cache):
    cell = instance.cell
    shown = []
    for output, expression in sorted(cell.functions.items()):
        inputs = tuple(state if name == cell.state[0] else 1 - state if name == cell.state[1]
                       else values.bit(instance.pins[name]) for name in expression.names)
        value = evaluate(expression, inputs, cache)
        shown.append(f"{output}={'X' if value is X else value}")
    return ", ".join(shown)


# MAIN

def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def parse_assignment(text, option):
    name, _, value = text.partition("=")
    if not name or value not in ("0", "1"):
        raise Unreadable(f"{option} {text}: give PORT=0 or PORT=1")
    return name, int(value)


def main():
    parser = argparse.ArgumentParser(
        description="Find registers that an asynchronously asserted reset reaches but does not reset")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--top", help="module to check (default: the last module of the netlist)")
    parser.add_argument("--reset", action="append", required=True,
                        help="reset input port, PORT or PORT=ASSERTED_VALUE (default 0)")
    parser.add_argument("--case", action="append", default=[],
                        help="input port held at a value in functional mode, PORT=VALUE; hold test_mode at 0, "
                             "or the scan bypass keeps the synchronizer output out of the plain reset tree")
    parser.add_argument("--kit-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's Liberty files")
    parser.add_argument("--corner", default="SS", help="corner of the kit's Liberty files to read")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty file (macros, partitions)")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hard partition, read for its ports alone")
    parser.add_argument("--sampled-input", action="append", default=[], metavar="CELL:PIN",
                        help="input of a hard partition that its own level checks as a reset input; "
                             "it passes when the plain reset tree drives it")
    parser.add_argument("--list-passes", action="store_true",
                        help="also list the registers that each reset reaches and resets or that sample it")
    args = parser.parse_args()

    try:
        return run(args)
    except (Unreadable, OSError, UnicodeDecodeError, EOFError) as error:
        print(f"ERROR {error}")
        print("reset_reach: FAIL, the check could not run")
        return 1


def run(args):
    resets = {}
    for text in args.reset:
        name, value = parse_assignment(text if "=" in text else text + "=0", "--reset")
        resets[name] = value
    held = dict(parse_assignment(text, "--case") for text in args.case)
    sampled = set()
    for text in args.sampled_input:
        cell_name, _, pin = text.partition(":")
        if not cell_name or not pin:
            raise Unreadable(f"--sampled-input {text}: give CELL:PIN")
        sampled.add((cell_name, pin))

    if not os.path.isfile(args.netlist):
        raise Unreadable(f"no netlist {args.netlist}")
    modules = VerilogReader(open_text(args.netlist), args.netlist).modules()
    if not modules:
        raise Unreadable(f"{args.netlist}: no module")
    top = args.top or list(modules)[-1]
    if top not in modules:
        raise Unreadable(f"{args.netlist}: no module {top}")
    module = modules[top]
    used = {instance.cell_name for instance in module.instances}
    nested = used & (set(modules) - {top})
    if nested:
        raise Unreadable(f"{args.netlist}: {top} instantiates modules of the netlist ({', '.join(sorted(nested))}); "
                         "give a flat netlist")

    # CELL VIEWS
    cells = {}
    for path in args.block:
        if not os.path.isfile(path):
            raise Unreadable(f"no block netlist {path}")
        blocks = VerilogReader(open_text(path), path).modules()
        for name, block in blocks.items():
            if name in used:
                cells[name] = block_cell(block, path)
    for path in args.liberty:
        read_liberty(path, used, cells)
    read_files = read_kit(args.kit_dir, args.corner, used, cells)
    missing = sorted(used - set(cells))
    if missing:
        raise Unreadable(f"no Liberty view of {', '.join(missing)}")
    for cell_name, pin in sorted(sampled):
        if cell_name not in cells or cells[cell_name].kind != "macro" or pin not in cells[cell_name].inputs():
            raise Unreadable(f"--sampled-input {cell_name}:{pin} names no input of a hard partition in the netlist")

    design = Design(module, cells, args.netlist)
    for name in list(resets) + list(held):
        if design.ports.get(name) != "input":
            raise Unreadable(f"{args.netlist}: {top} has no input port {name}")
    overlap = set(resets) & set(held)
    if overlap:
        raise Unreadable(f"{', '.join(sorted(overlap))} is both a reset and held")

    cache = {}
    base = Values(design, held, cache)
    sinks = sinks_of(design, sampled)
    print(f"netlist {args.netlist}, module {top}, {len(design.instances)} instances")
    print(f"Liberty read: {len(read_files) + len(args.liberty)} files, "
          f"views of {len(used)} cells{', ports of ' + ', '.join(args.block) if args.block else ''}")
    if held:
        print("held: " + ", ".join(f"{name}={value}" for name, value in sorted(held.items())))

    # FINDINGS
    findings = 0
    for reset, asserted_value in resets.items():
        reach = Reach(design, base, reset)
        asserted = Values(design, {**held, reset: asserted_value}, cache, state_of_flops=True)
        tally = {"finding": 0, "reset": 0, "sampled": 0}
        passes = []
        for sink in sinks:
            outcome = judge(design, sink, reach, asserted, base, cache)
            if outcome is None:
                continue
            verdict, reason, pin = outcome
            tally[verdict] += 1
            if verdict != "finding":
                passes.append(f"  {verdict} {sink.label}: {reason}")
                continue
            print(f"FINDING {reset} {reason}: {sink.label} ({sink.instance.cell_name}) at {pin}")
            print(f"  path: {reach.path(sink.instance.pins[pin][1], sink.instance.name + '/' + pin)}")
        for net, direction in sorted(design.ports.items()):
            if direction == "output" and net in reach.came_from:
                tally["finding"] += 1
                print(f"FINDING {reset} reaches the output port {net} through logic alone")
                print(f"  path: {reach.path(net, net)}")
        findings += tally["finding"]
        print(f"reset {reset} (asserted {asserted_value}): {len(reach.came_from)} nets fall with it, "
              f"{len(reach.tree)} of them in its plain tree; it reaches {sum(tally.values())} registers, "
              f"resets {tally['reset']}, is sampled by {tally['sampled']}, {plural(tally['finding'], 'finding')}")
        if args.list_passes:
            print("\n".join(passes))

    kinds = {}
    for sink in sinks:
        kinds[sink.kind] = kinds.get(sink.kind, 0) + 1
    described = ", ".join(plural(count, kind) for kind, count in sorted(kinds.items()))
    print(f"reset_reach: {len(sinks)} registers examined ({described}), {plural(len(resets), 'reset')}, "
          f"{plural(findings, 'finding')}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
