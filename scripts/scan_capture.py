#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_capture.py : scan capture patterns and expected unload of a netlist
# ----------------------------------------------------------------------------
import argparse
import glob
import gzip
import os
import random
import re
import sys

CHAINS = 16
SCAN_IN = "scan_in"
SPARE_PREFIX = "spare_"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCK = "clk"
RESET = "rst_n"
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
MISMATCHES_SHOWN = 10

# Data inputs in the order of the pattern file, which the testbench reads
HELD_INPUTS = [("rst_n", 1), ("s_axis_tdata", 256), ("s_axis_tuser", 1),
               ("s_axis_tlast", 1), ("s_axis_tvalid", 1), ("m_axis_tready", 1)]

# Width of the cost stream and path of the netlist's top in the testbench,
# by top. The bench always drives 256 bits, and smr_l1 sits under the
# adapter tests/smr_l1_as_smr.sv, which takes the lower 128.
TOPS = {"smr": (256, "u_dut"), "smr_l1": (128, "u_dut.u_l1")}
STREAM = "s_axis_tdata"

FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"""\s*(?:
      (?P<escaped>\\\S+)
    | (?P<const>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<punct>[()\[\]{}.,;:=\#])
    )""", re.X)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed netlist text near: {text[position:position + 60]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:] if PLAIN_NAME.match(value[1:]) else value
            kind = "name"
        tokens.append((kind, value))
        position = match.end()
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"unknown bits in constant {text}")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.tokens = tokenize(open(path).read())
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends early")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise CheckError(f"expected '{expected}', found '{token[1]}' in netlist")
        self.position += 1
        return token[1]

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def parse(self):
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                if self.module is not None:
                    raise CheckError("netlist holds more than one module")
                self.module = self.take()
                self.skip_to(";")
            elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            elif word == "endmodule":
                pass
            else:
                self.instance(word)
        if self.module is None:
            raise CheckError("no module in netlist")

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, kind):
        bits = None
        while True:
            if self.peek()[1] == "[":
                bits = self.range()
            elif self.peek()[1] in ("wire", "reg", "logic", "signed"):
                self.take()
            else:
                break
        while True:
            name = self.take()
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                return

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression()
                if self.take() == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "name":
            raise CheckError(f"unparsed net expression at '{value}'")
        name = self.take()
        if self.peek()[1] != "[":
            return self.expand(name)
        self.take("[")
        msb = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assignment(self):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                if not all(bit.startswith("1'b") for bit in right):
                    raise CheckError(f"assignment of {len(right)} bits to {len(left)}")
                right = (["1'b0"] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                self.aliases[target] = source
            if self.take() == ";":
                return

    def instance(self, cell):
        if self.peek()[1] == "#":
            raise CheckError(f"parameters on an instance of {cell} are not handled")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append(Instance(cell, name, pins))


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'''[ \t\r]*(?:
      (?P<string>"(?:[^"\\\n]|\\.)*")
    | (?P<word>[^\s(){}:;,"]+)
    | (?P<punct>[(){}:;,\n])
    )''', re.X)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty_group(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = [match.group(match.lastgroup) for match in LIBERTY_TOKEN.finditer(text)]
    position = 0

    # The kit leaves out the semicolon after some simple attributes, so a
    # line end closes an attribute too.
    def skip_lines():
        nonlocal position
        while tokens[position] == "\n":
            position += 1

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def arguments():
        nonlocal position
        position += 1
        found = []
        while tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                found.append(unquote(tokens[position]))
            position += 1
        position += 1
        return found

    def body(group):
        nonlocal position
        skip_lines()
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}", "\n"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
                skip_lines()
                continue
            child = Group(name, arguments())
            skip_lines()
            if tokens[position] == "{":
                position += 1
                body(child)
                position += 1
                group.groups.append(child)
            elif tokens[position] == ";":
                position += 1
            skip_lines()

    kind = tokens[0]
    position = 1
    top = Group(kind, arguments())
    skip_lines()
    if tokens[position] != "{":
        raise CheckError(f"unparsed Liberty group {kind}")
    position += 1
    body(top)
    return top


FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]\.]*)|(?P<const>[01])|(?P<op>[!'()^&*|+]))")


# Python text of a Liberty function over ints that hold one pattern a bit
def compile_function(text, variables):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
    if "".join(value for _, value in tokens) != text.replace(" ", ""):
        raise CheckError(f"unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def disjunction():
        nonlocal position
        terms = [conjunction()]
        while peek()[1] in ("|", "+"):
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction():
        nonlocal position
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if value in ("&", "*"):
                position += 1
            elif not (kind in ("name", "const") or value in ("!", "(")):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        nonlocal position
        terms = [factor()]
        while peek()[1] == "^":
            position += 1
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def factor():
        nonlocal position
        kind, value = peek()
        position += 1
        if value == "!":
            result = f"(M ^ {factor()})"
        elif value == "(":
            result = disjunction()
            if peek()[1] != ")":
                raise CheckError(f"unbalanced function '{text}'")
            position += 1
        elif kind == "const":
            result = "M" if value == "1" else "0"
        elif kind == "name":
            if value not in variables:
                raise CheckError(f"function '{text}' names {value}, not a pin")
            result = "v_" + re.sub(r"\W", "_", value)
        else:
            raise CheckError(f"unparsed function '{text}'")
        while peek()[1] == "'":
            position += 1
            result = f"(M ^ {result})"
        return result

    body = disjunction()
    if position != len(tokens):
        raise CheckError(f"unparsed function '{text}'")
    return body


def make_function(text, variables):
    body = compile_function(text, variables)
    arguments = ", ".join("v_" + re.sub(r"\W", "_", name) for name in variables)
    return eval(f"lambda M, {arguments}: {body}" if arguments else f"lambda M: {body}")


# combinational, flip-flop, clock gate or empty
class CellModel:
    def __init__(self, name, group):
        self.name = name
        self.kind = "empty"
        self.inputs = []
        self.outputs = {}
        pins = {}
        for pin in group.find("pin"):
            for pin_name in pin.arguments:
                pins[pin_name] = pin
        self.inputs = [pin for pin, body in pins.items() if body.attributes.get("direction") == "input"]
        output_pins = [pin for pin, body in pins.items() if body.attributes.get("direction") == "output"]
        flops = group.find("ff")
        gating = group.attributes.get("clock_gating_integrated_cell")
        if flops:
            self.flop(name, flops, pins, output_pins)
        elif gating:
            self.gate(name, group, gating, pins, output_pins)
        elif group.find("latch") or group.find("statetable"):
            raise CheckError(f"cell {name}: sequential cell of a kind not handled")
        elif output_pins:
            self.kind = "combinational"
            for pin in output_pins:
                function = pins[pin].attributes.get("function")
                if function is None:
                    raise CheckError(f"cell {name}: output {pin} has no function")
                self.outputs[pin] = make_function(function, self.inputs)
        if self.kind == "combinational" and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = next(iter(self.outputs.values()))
            table = (function(1, 0), function(1, 1))
            self.transparent = {(0, 1): 0, (1, 0): 1}.get(table)
        else:
            self.transparent = None

    def flop(self, name, flops, pins, output_pins):
        if len(flops) != 1:
            raise CheckError(f"cell {name}: more than one ff group")
        ff = flops[0]
        self.kind = "flop"
        self.state, self.state_bar = ff.arguments[:2]
        clock = ff.attributes.get("clocked_on", "")
        if clock not in self.inputs:
            raise CheckError(f"cell {name}: clocked_on '{clock}' is not a single input pin")
        if "clear" in ff.attributes or "preset" in ff.attributes:
            raise CheckError(f"cell {name}: flip-flops with clear or preset are not handled")
        self.clock = clock
        self.data_inputs = [pin for pin in self.inputs if pin != clock]
        self.next_state = make_function(ff.attributes["next_state"], self.data_inputs)
        for pin in output_pins:
            function = pins[pin].attributes.get("function")
            if function is None:
                raise CheckError(f"cell {name}: output {pin} has no function")
            self.outputs[pin] = make_function(function, [self.state, self.state_bar])
        for pin in (SCAN_DATA_PIN, SCAN_ENABLE_PIN):
            if pin not in self.data_inputs:
                raise CheckError(f"cell {name}: no scan pin {pin}")

        # Shift: the next state must follow SI alone while SE is high.
        index = {pin: position for position, pin in enumerate(self.data_inputs)}
        shifted = set()
        for assignment in range(1 << len(self.data_inputs)):
            values = [(assignment >> position) & 1 for position in range(len(self.data_inputs))]
            if not values[index[SCAN_ENABLE_PIN]]:
                continue
            shifted.add((values[index[SCAN_DATA_PIN]], self.next_state(1, *values)))
        if shifted == {(0, 0), (1, 1)}:
            self.shift_inversion = 0
        elif shifted == {(0, 1), (1, 0)}:
            self.shift_inversion = 1
        else:
            raise CheckError(f"cell {name}: next state does not follow {SCAN_DATA_PIN} in shift")

    def gate(self, name, group, gating, pins, output_pins):
        if gating != "latch_posedge_precontrol":
            raise CheckError(f"cell {name}: clock gate of kind {gating} is not handled")
        tables = group.find("statetable")
        if len(tables) != 1 or len(output_pins) != 1:
            raise CheckError(f"cell {name}: clock gate without one statetable and one output")
        table = tables[0]
        inputs = table.arguments[0].split()
        state = table.arguments[1].split()[0]
        self.kind = "gate"
        self.clock = next(pin for pin, body in pins.items() if body.attributes.get("clock") == "true")
        self.enables = [pin for pin in inputs if pin != self.clock]
        self.output = output_pins[0]

        # Enable truth table from the rows that hold while the clock is low
        rows = []
        for row in table.attributes["table"].split(","):
            fields = row.split(":")
            rows.append((fields[0].split(), fields[-1].strip()))
        truth = []
        for assignment in range(1 << len(self.enables)):
            values = {pin: (assignment >> position) & 1 for position, pin in enumerate(self.enables)}
            values[self.clock] = 0
            result = None
            for levels, next_value in rows:
                if all(level == "-" or (level == "H") == bool(values[pin]) for pin, level in zip(inputs, levels)):
                    result = next_value
                    break
            if result not in ("L", "H"):
                raise CheckError(f"cell {name}: statetable leaves the latch open to '{result}' with the clock low")
            truth.append(1 if result == "H" else 0)
        self.truth = truth

        output = make_function(pins[self.output].attributes.get("state_function", ""), [self.clock, state])
        if [output(1, clock, latched) for clock in (0, 1) for latched in (0, 1)] != [0, 0, 0, 1]:
            raise CheckError(f"cell {name}: gated clock is not clock and latched enable")

    def enable(self, mask, values):
        result = 0
        for assignment, value in enumerate(self.truth):
            if not value:
                continue
            term = mask
            for position, pin_value in enumerate(values):
                term &= pin_value if (assignment >> position) & 1 else mask ^ pin_value
            result |= term
        return result


CELL_START = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
BRACE = re.compile(r"[{}]")


def load_cells(types, liberty_dir):
    wanted = {}
    for cell in types:
        match = re.search(r"_ASAP7_75t_(L|SL|R)\Z", cell)
        if not match:
            raise CheckError(f"cell {cell} is not an ASAP7 standard cell")
        wanted.setdefault(FLAVORS[match.group(1)], set()).add(cell)
    models = {}
    for flavor, cells in sorted(wanted.items()):
        files = sorted(glob.glob(os.path.join(liberty_dir, f"*_{flavor}_TT_*.lib*")))
        if not files:
            raise CheckError(f"no {flavor} TT Liberty in {liberty_dir}")
        for path in files:
            text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
            for match in CELL_START.finditer(text):
                cell = match.group(1)
                if cell not in cells or cell in models:
                    continue
                depth = 0
                for brace in BRACE.finditer(text, match.end() - 1):
                    depth += 1 if brace.group() == "{" else -1
                    if depth == 0:
                        break
                models[cell] = CellModel(cell, parse_liberty_group(text[match.start():brace.end()]))
        missing = cells - models.keys()
        if missing:
            raise CheckError(f"no Liberty cell {sorted(missing)[0]} in {liberty_dir}")
    return models


def macro_outputs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
            outputs = {}
            for port in re.finditer(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)",
                                    module.group(2)):
                width = abs(int(port.group(1)) - int(port.group(2))) + 1 if port.group(1) else 1
                outputs[port.group(3)] = width
            macros[module.group(1)] = outputs
    return macros


# ============================================================================
# Change list
# ============================================================================

def plain(name):
    return name.replace("\\", "")


class Change:
    def __init__(self, path):
        self.path = path
        self.used = {}
        self.added = {}
        self.operations = 0
        if not os.path.isfile(path):
            raise CheckError(f"no change list {path}")
        for number, line in enumerate(open(path), 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "add" and len(fields) in (5, 6) and all(re.fullmatch(r"-?\d+(\.\d*)?", field)
                                                               for field in fields[3:5]):
                self.added[plain(fields[1])] = fields[2]
            elif fields[0] in ("free", "cut", "connect") and len(fields) == 3 and "/" in fields[1]:
                name = plain(fields[1].rsplit("/", 1)[0])
                if name.startswith(SPARE_PREFIX):
                    self.used[name] = True
            else:
                raise CheckError(f"{path} line {number} is no add, free, cut or connect operation: {line.strip()}")
            self.operations += 1
        if not self.operations:
            raise CheckError(f"{path} holds no operation")


# ============================================================================
# Design model
# ============================================================================

class Design:
    def __init__(self, netlist_path, liberty_dir, macro_paths, change=None):
        netlist = Netlist(netlist_path)
        self.change = change
        self.macros = macro_outputs(macro_paths)
        types = {instance.cell for instance in netlist.instances
                 if instance.cell not in self.macros and instance.pins}
        self.cells = load_cells(types, liberty_dir)

        def root(net):
            while net in netlist.aliases:
                net = netlist.aliases[net]
            return net

        self.root = root
        self.module = netlist.module
        self.ports = netlist.ports
        self.port_bits = {name: netlist.expand(name) for name in netlist.ports}
        self.drivers = {}
        self.flops = []
        self.gates = []
        self.spares = []
        self.macro_instances = []
        self.combinational = []

        def drive(net, source):
            net = root(net)
            if net.startswith("1'b"):
                raise CheckError(f"{source[1].name if source[1] else net} drives a constant")
            if net in self.drivers:
                raise CheckError(f"net {net} has more than one driver")
            self.drivers[net] = source

        for name, direction in netlist.ports.items():
            if direction == "input":
                for net in self.port_bits[name]:
                    drive(net, ("input", None, net))

        for instance in netlist.instances:
            if instance.cell in self.macros:
                outputs = self.macros[instance.cell]
                for pin, width in outputs.items():
                    nets = instance.pins.get(pin, [])
                    if nets and len(nets) != width:
                        raise CheckError(f"{instance.name}: {pin} has {len(nets)} bits, not {width}")
                    for position, net in enumerate(nets):
                        drive(net, ("macro", instance, (pin, width - 1 - position)))
                self.macro_instances.append(instance)
                continue
            model = self.cells.get(instance.cell)
            if model is None:
                if instance.pins:
                    raise CheckError(f"no Liberty cell {instance.cell} for {instance.name}")
                continue
            pins = {}
            for pin, nets in instance.pins.items():
                if len(nets) > 1:
                    raise CheckError(f"{instance.name}: pin {pin} takes {len(nets)} bits")
                if nets:
                    pins[pin] = root(nets[0])
            unknown = set(pins) - set(model.inputs) - set(model.outputs) - {getattr(model, "output", None)}
            if unknown:
                raise CheckError(f"{instance.name}: pins {sorted(unknown)} are not in {instance.cell}")
            instance.pins = pins
            if model.kind == "empty":
                if pins:
                    raise CheckError(f"{instance.name}: {instance.cell} has no function but is connected")
                continue
            for pin in model.inputs:
                if pin not in pins:
                    raise CheckError(f"{instance.name}: input {pin} is unconnected")
            # Spare cells are on no chain and keep their ties: their gates
            # and flip-flops are left out of the chains and the captures.
            # The spares that a change uses are functional cells.
            spare = self.is_spare(instance)
            if model.kind == "gate":
                if model.output in pins:
                    drive(pins[model.output], ("gate", instance, model.output))
                if spare:
                    self.spares.append(instance)
                else:
                    self.gates.append(instance)
                continue
            for pin in model.outputs:
                if pin in pins:
                    drive(pins[pin], (model.kind, instance, pin))
            if model.kind == "flop" and spare:
                self.spares.append(instance)
            elif model.kind == "flop":
                self.flops.append(instance)
            else:
                self.combinational.append(instance)

    def is_spare(self, instance):
        return instance.name.startswith(SPARE_PREFIX) and not (self.change and plain(instance.name) in self.change.used)

    # A clock gate that a change uses may be held open by tie-high enables
    # instead of scan_en.
    def held_open(self, gate):
        if not (self.change and plain(gate.name) in self.change.used):
            return False
        model = self.cells[gate.cell]
        values = []
        for pin in model.enables:
            if pin == SCAN_ENABLE_PIN:
                values.append(0)
                continue
            (kind, instance, detail), inversion = self.trace_back(gate.pins[pin])
            tie = self.cells.get(instance.cell) if kind == "combinational" else None
            if tie is None or tie.inputs or tie.outputs[detail](1) ^ inversion != 1:
                return False
            values.append(1)
        return model.enable(1, values) == 1

    # flip-flops of a change: its used spare flip-flops and added scan flip-flops
    def change_flops(self):
        if not self.change:
            return []
        names = {plain(instance.name): instance for instance in self.flops + self.spares + self.gates}
        masters = {plain(instance.name): instance.cell for instance in self.combinational}
        masters.update({name: instance.cell for name, instance in names.items()})
        flops = []
        for name in self.change.used:
            if name not in masters:
                raise CheckError(f"no spare {name} of the change list in the netlist")
            if name in names and names[name] in self.flops:
                flops.append(names[name])
        for name, master in self.change.added.items():
            if masters.get(name) != master:
                raise CheckError(f"added cell {name} is {masters.get(name, 'missing')} in the netlist, not {master}")
            if master.startswith("SDFH"):
                flops.append(names[name])
        return flops

    # ------------------------------------------------------------------------
    # Scan chains from the SI connections
    # ------------------------------------------------------------------------

    # first driver behind buffers and inverters, and the inversion between
    def trace_back(self, net):
        inversion = 0
        for _ in range(10000):
            net = self.root(net)
            source = self.drivers.get(net)
            if source is None:
                raise CheckError(f"net {net} has no driver")
            if source[0] == "combinational":
                instance = source[1]
                model = self.cells[instance.cell]
                if model.transparent is not None:
                    inversion ^= model.transparent
                    net = instance.pins[model.inputs[0]]
                    continue
            return source, inversion
        raise CheckError(f"loop of buffers at net {net}")

    def chains(self):
        successors = {}
        starts = {}
        for flop in self.flops:
            source, inversion = self.trace_back(flop.pins[SCAN_DATA_PIN])
            kind, instance, detail = source
            match = re.fullmatch(SCAN_IN + r"\[(\d+)\]", detail) if kind == "input" else None
            if match:
                chain = int(match.group(1))
                if chain in starts:
                    raise CheckError(f"{SCAN_IN}[{chain}] feeds two flip-flops")
                starts[chain] = (flop, inversion)
            elif kind == "flop" and self.is_spare(instance):
                raise CheckError(f"spare {instance.name} is on a chain, before {flop.name}")
            elif kind == "flop":
                model = self.cells[instance.cell]
                if instance in successors:
                    raise CheckError(f"{instance.name} feeds the {SCAN_DATA_PIN} of two flip-flops")
                output_inversion = self.output_inversion(model, detail)
                successors[instance] = (flop, inversion ^ output_inversion)
            else:
                raise CheckError(f"{SCAN_DATA_PIN} of {flop.name} comes from {kind} {detail}")

        # Every flip-flop shifts and every gate is open while scan_en is high.
        for instance, pin in [(flop, SCAN_ENABLE_PIN) for flop in self.flops] + \
                [(gate, SCAN_ENABLE_PIN) for gate in self.gates]:
            (kind, _, detail), inversion = self.trace_back(instance.pins[pin])
            if kind != "input" or detail != SCAN_ENABLE or inversion:
                if instance in self.gates and self.held_open(instance):
                    continue
                raise CheckError(f"{pin} of {instance.name} does not follow {SCAN_ENABLE}")

        chains = []
        placed = set()
        for chain in range(CHAINS):
            if chain not in starts:
                raise CheckError(f"no flip-flop at {SCAN_IN}[{chain}]")
            flop, link = starts[chain]
            members = []
            while True:
                if flop in placed:
                    raise CheckError(f"chain {chain} loops at {flop.name}")
                placed.add(flop)
                members.append((flop, link))
                if flop not in successors:
                    break
                flop, link = successors[flop]
            (kind, instance, detail), inversion = self.trace_back(f"{SCAN_OUT}[{chain}]")
            if kind != "flop" or instance is not members[-1][0]:
                raise CheckError(f"{SCAN_OUT}[{chain}] is not driven by the last flip-flop of chain {chain},"
                                 f" {members[-1][0].name}")
            out_link = inversion ^ self.output_inversion(self.cells[instance.cell], detail)
            chains.append(Chain(chain, members, out_link, self.cells))
        missed = [flop.name for flop in self.flops if flop not in placed]
        for flop in self.change_flops():
            if flop not in placed:
                print(f"scan_capture: change flip-flop {plain(flop.name)}: on no chain")
        if missed:
            raise CheckError(f"{len(missed)} flip-flops on no chain, first {missed[0]}")
        return chains

    @staticmethod
    def output_inversion(model, pin):
        function = model.outputs[pin]
        table = (function(1, 0, 1), function(1, 1, 0))
        if table == (0, 1):
            return 0
        if table == (1, 0):
            return 1
        raise CheckError(f"output {pin} of {model.name} is not its state or its inverse")

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------

    # clock gates between the clock port and a clock pin
    def clock_path(self, net, owner):
        gates = []
        inversion = 0
        for _ in range(100):
            (kind, instance, detail), step = self.trace_back(net)
            inversion ^= step
            if kind == "input" and detail == CLOCK:
                if inversion:
                    raise CheckError(f"{owner} is clocked on the falling edge of {CLOCK}")
                return gates
            if kind != "gate":
                raise CheckError(f"clock of {owner} comes from {kind} {detail}")
            if self.is_spare(instance):
                raise CheckError(f"clock of {owner} passes the idle spare {instance.name}")
            gates.append(instance)
            net = instance.pins[self.cells[instance.cell].clock]
        raise CheckError(f"clock of {owner} passes more than 100 gates")


class Chain:
    def __init__(self, index, members, out_link, cells):
        self.index = index
        self.flops = [flop for flop, _ in members]
        self.length = len(self.flops)

        # Inversion from scan_in to each state, and from each state to scan_out
        self.load_parity = []
        parity = 0
        for flop, link in members:
            parity ^= link ^ cells[flop.cell].shift_inversion
            self.load_parity.append(parity)
        self.unload_parity = [0] * self.length
        parity = out_link
        for position in range(self.length - 1, -1, -1):
            self.unload_parity[position] = parity
            if position:
                flop = self.flops[position]
                parity ^= members[position][1] ^ cells[flop.cell].shift_inversion


# ============================================================================
# Capture
# ============================================================================

class Evaluator:
    def __init__(self, design, mask, sources):
        self.design = design
        self.mask = mask
        self.values = dict(sources)

    def value(self, net):
        values = self.values
        net = self.design.root(net)
        if net in values:
            return values[net]
        drivers = self.design.drivers
        cells = self.design.cells
        on_path = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = drivers.get(current)
            if source is None:
                raise CheckError(f"net {current} has no driver")
            kind, instance, pin = source
            if kind != "combinational":
                raise CheckError(f"net {current} from {kind} {instance.name if instance else pin}"
                                 " reaches the capture logic")
            model = cells[instance.cell]
            inputs = [instance.pins[name] for name in model.inputs]
            if current not in on_path:
                on_path.add(current)
                for item in inputs:
                    if item not in values:
                        if item in on_path:
                            raise CheckError(f"combinational loop through {instance.name}")
                        stack.append(item)
                continue
            arguments = [values[item] for item in inputs]
            for name, function in model.outputs.items():
                if name in instance.pins:
                    values[instance.pins[name]] = function(self.mask, *arguments)
            on_path.discard(current)
            stack.pop()
        return values[net]


def loaded_states(design, chains, shifts, patterns, mask):
    loaded = {}
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            edge = shifts - 1 - position
            word = 0
            for p, (_, words) in enumerate(patterns):
                word |= ((words[edge] >> chain.index) & 1) << p
            loaded[flop] = word ^ (mask if chain.load_parity[position] else 0)
    return loaded


def capture_sources(design, patterns, loaded, sram_path, mask):
    sources = {"1'b0": 0, "1'b1": mask}

    # held inputs, with scan_en and scan_in low
    for name, width in HELD_INPUTS:
        for net in design.port_bits[name]:
            bit = int(net[len(name) + 1:-1]) if net != name else 0
            sources[design.root(net)] = sum(((held[name] >> bit) & 1) << p for p, (held, _) in enumerate(patterns))
    for net in design.port_bits[SCAN_ENABLE] + design.port_bits[SCAN_IN]:
        sources[design.root(net)] = 0

    # flip-flop outputs
    for flop in design.flops:
        model = design.cells[flop.cell]
        for pin, function in model.outputs.items():
            if pin in flop.pins:
                sources[flop.pins[pin]] = function(mask, loaded[flop], mask ^ loaded[flop])

    # macro read data
    words = [(instance, pin, width) for instance in design.macro_instances
             for pin, width in design.macros[instance.cell].items()]
    if not words:
        return sources
    count = len(patterns)
    lines = read_words(sram_path, None, count * len(words), "SRAM")
    unknown = 0
    for index, (instance, pin, width) in enumerate(words):
        nets = instance.pins.get(pin, [])
        for p in range(count):
            word = lines[p * len(words) + index]
            if len(word) != width:
                raise CheckError(f"SRAM word of {instance.name} has {len(word)} bits, {width} expected")
            if re.search(r"[^01]", word):
                unknown += 1
                continue
            for position, net in enumerate(nets):
                net = design.root(net)
                sources[net] = sources.get(net, 0) | (int(word[position]) << p)
    if unknown:
        raise CheckError(f"{unknown} SRAM words hold X or Z at the capture edge")
    return sources


def capture(design, evaluator, loaded, mask):
    # A gate's latch holds the enable of the low phase before the edge.
    gate_enable = {}
    for gate in design.gates:
        model = design.cells[gate.cell]
        gate_enable[gate] = model.enable(mask, [evaluator.value(gate.pins[pin]) for pin in model.enables])

    captured = {}
    clocked = changed = 0
    for flop in design.flops:
        model = design.cells[flop.cell]
        enable = mask
        for gate in design.clock_path(flop.pins[model.clock], flop.name):
            enable &= gate_enable[gate]
        next_state = model.next_state(mask, *[evaluator.value(flop.pins[pin]) for pin in model.data_inputs])
        captured[flop] = (next_state & enable) | (loaded[flop] & (mask ^ enable))
        clocked += enable != 0
        changed += captured[flop] != loaded[flop]

    gates_open = sum(bin(enable).count("1") for enable in gate_enable.values())
    print(f"scan_capture: {len(design.gates)} clock gates open in {gates_open} of"
          f" {len(design.gates) * (mask.bit_length())} gate captures")
    print(f"scan_capture: {clocked} of {len(design.flops)} flip-flops clocked in a capture,"
          f" {changed} changed state")
    return captured


def compare_unload(chains, captured, unload, shifts, count, mask):
    total = 0
    for chain in chains:
        column = CHAINS - 1 - chain.index
        flagged = []
        bits = 0
        for position, flop in enumerate(chain.flops):
            expected = captured[flop] ^ (mask if chain.unload_parity[position] else 0)
            edge = chain.length - 1 - position
            wrong = []
            for p in range(count):
                seen = unload[p * shifts + edge][column]
                want = str((expected >> p) & 1)
                if seen != want:
                    wrong.append((p, want, seen))
            if wrong:
                flagged.append((position, flop.name, wrong))
                bits += len(wrong)
        total += bits
        print(f"scan_capture: chain {chain.index}: {chain.length} flip-flops, {chain.length * count} bits,"
              f" {bits} mismatches")
        for position, name, wrong in flagged[:MISMATCHES_SHOWN]:
            p, want, seen = wrong[0]
            print(f"scan_capture: chain {chain.index} flip-flop {position} ({name}): {len(wrong)} of {count}"
                  f" patterns differ, first pattern {p}: expected {want}, unloaded {seen}")
        if len(flagged) > MISMATCHES_SHOWN:
            print(f"scan_capture: chain {chain.index}: {len(flagged) - MISMATCHES_SHOWN} more flip-flops differ")
    return total


# ============================================================================
# Files shared with the testbench
# ============================================================================

def write_patterns(path, chains, count, seed):
    shifts = max(chain.length for chain in chains)
    generator = random.Random(seed)
    with open(path, "w") as out:
        out.write(f"{count} {shifts}\n")
        for _ in range(count):
            fields = []
            for name, width in HELD_INPUTS:
                value = 1 if name == RESET else generator.getrandbits(width)
                fields.append(f"{value:0{(width + 3) // 4}x}" if width > 1 else str(value))
            out.write(" ".join(fields) + "\n")
            for _ in range(shifts):
                out.write(f"{generator.getrandbits(CHAINS):016b}\n")
    return shifts


def read_patterns(path):
    lines = open(path).read().split("\n")
    count, shifts = (int(field) for field in lines[0].split())
    patterns = []
    line = 1
    for _ in range(count):
        fields = lines[line].split()
        if len(fields) != len(HELD_INPUTS):
            raise CheckError(f"{path}: line {line + 1} holds {len(fields)} inputs")
        held = {name: int(field, 16) for (name, _), field in zip(HELD_INPUTS, fields)}
        words = [int(word, 2) for word in lines[line + 1:line + 1 + shifts]]
        if len(words) != shifts:
            raise CheckError(f"{path}: pattern {len(patterns)} is cut short")
        patterns.append((held, words))
        line += 1 + shifts
    return shifts, patterns


def read_words(path, width, count, what):
    if not os.path.exists(path):
        raise CheckError(f"no {what} file {path}")
    words = [line.strip() for line in open(path) if line.strip()]
    if len(words) != count:
        raise CheckError(f"{path}: {len(words)} lines, {count} expected")
    for number, word in enumerate(words):
        if width and len(word) != width:
            raise CheckError(f"{path}: line {number + 1} has {len(word)} bits, {width} expected")
    return words


def write_probes(path, design):
    top = TOPS[design.module][1]
    with open(path, "w") as out:
        out.write("task automatic dump_sram(input int fd);\n")
        for instance in design.macro_instances:
            name = instance.name if PLAIN_NAME.match(instance.name) else instance.name + " "
            for pin in design.macros[instance.cell]:
                out.write(f'  $fdisplay(fd, "%b", {top}.{name}.{pin});\n')
        out.write("endtask\n")


# ============================================================================
# Commands
# ============================================================================

def report_change(design, chains):
    flops = design.change_flops()
    places = {flop: (chain, position) for chain in chains for position, flop in enumerate(chain.flops)}
    for flop in flops:
        chain, position = places[flop]
        print(f"scan_capture: change flip-flop {plain(flop.name)}: chain {chain.index}, position {position}"
              f" of {chain.length}")

    # The change's flip-flops join the chains nearest them, so the spread may
    # grow by one for each.
    lengths = [chain.length for chain in chains]
    spread = max(lengths) - min(lengths)
    print(f"scan_capture: balance rule: the longest and shortest chain differ by at most 1 plus {len(flops)}"
          f" change flip-flops, here by {spread}, lengths {' '.join(str(length) for length in lengths)}")
    if spread > 1 + len(flops):
        raise CheckError(f"chains differ by {spread}, more than {1 + len(flops)}")


def prepare(arguments):
    design = Design(arguments.netlist, arguments.liberty, arguments.macro, arguments.change)
    check_ports(design)
    chains = design.chains()
    if design.change:
        report_change(design, chains)
    shifts = write_patterns(os.path.join(arguments.out, "patterns.txt"), chains, arguments.patterns,
                            arguments.seed)
    write_probes(os.path.join(arguments.out, "scan_capture_sram.svh"), design)
    lengths = [chain.length for chain in chains]
    print(f"scan_capture: {len(design.flops)} flip-flops in {CHAINS} chains of {min(lengths)} to {max(lengths)},"
          f" {len(design.gates)} clock gates, {len(design.macro_instances)} macros,"
          f" {len(design.combinational)} logic cells, {len(design.spares)} spare flip-flops and gates left out")
    print(f"scan_capture: {arguments.patterns} patterns of {shifts} shifts, seed {arguments.seed}")


def check_ports(design):
    if design.module not in TOPS:
        raise CheckError(f"top module {design.module} is not one of {', '.join(TOPS)}")
    expected = {name for name, _ in HELD_INPUTS} | {CLOCK, SCAN_ENABLE, SCAN_IN}
    inputs = {name for name, direction in design.ports.items() if direction == "input"}
    if inputs != expected:
        raise CheckError(f"inputs differ from the testbench's: {sorted(inputs ^ expected)}")
    for name, width in HELD_INPUTS:
        if name == STREAM:
            width = TOPS[design.module][0]
        if len(design.port_bits[name]) != width:
            raise CheckError(f"input {name} has {len(design.port_bits[name])} bits, not {width}")
    for name in (SCAN_IN, SCAN_OUT):
        if len(design.port_bits.get(name, [])) != CHAINS:
            raise CheckError(f"port {name} is not {CHAINS} bits wide")


def compare(arguments):
    design = Design(arguments.netlist, arguments.liberty, arguments.macro, arguments.change)
    check_ports(design)
    chains = design.chains()
    shifts, patterns = read_patterns(os.path.join(arguments.out, "patterns.txt"))
    count = len(patterns)
    mask = (1 << count) - 1
    longest = max(chain.length for chain in chains)
    if count == 0 or shifts < longest:
        raise CheckError(f"{count} patterns of {shifts} shifts do not fill a chain of {longest}")

    loaded = loaded_states(design, chains, shifts, patterns, mask)
    sources = capture_sources(design, patterns, loaded, os.path.join(arguments.out, "sram.txt"), mask)
    captured = capture(design, Evaluator(design, mask, sources), loaded, mask)
    unload = read_words(os.path.join(arguments.out, "unload.txt"), CHAINS, count * shifts, "unload")
    total = compare_unload(chains, captured, unload, shifts, count, mask)
    if total:
        print(f"scan_capture: {total} mismatches in {count} patterns")
        return 1
    print("SCAN CAPTURE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan capture patterns and their check")
    parser.add_argument("command", choices=("prepare", "compare"))
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--macro", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--changes", help="change list whose spares and added cells are functional")
    arguments = parser.parse_args()
    try:
        arguments.change = Change(arguments.changes) if arguments.changes else None
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return compare(arguments)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan_capture: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
