# Scan chain trace, shift stimulus and shift check

import argparse
import gzip
import json
import re
import sys


def progress(message):
    print(f"scan_shift: {message}", flush=True)


# Liberty

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*(?:,\s*\"?([^\")]*?)\"?\s*)?\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        read_here = []
        stack = []
        cell = pin = bus_type = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                text = re.sub(r'"[^"]*"', '""', line)
                opened = GROUP_OPEN.match(line)
                if opened:
                    kind, name, second = opened.groups()
                    stack.append(kind)
                    depth = len(stack)
                    if kind == "cell" and depth == 2:
                        cell = {"pins": {}, "state": None, "gate": False}
                        cells[name] = cell
                        read_here.append(cell)
                    elif kind == "type" and depth == 2:
                        bus_type = types.setdefault(name, {})
                    elif kind in ("pin", "bus") and depth == 3 and cell is not None:
                        pin = cell["pins"].setdefault(name, {"bus": kind == "bus"})
                    elif kind in ("ff", "latch") and depth == 3 and cell is not None:
                        cell["state"] = {"kind": kind, "true": name, "false": second}
                    elif kind == "statetable" and depth == 3 and cell is not None:
                        cell["statetable"] = True
                    text = text[text.index("{") + 1:]
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.groups()
                    value = value.strip('"')
                    depth = len(stack)
                    if depth == 2 and stack[-1] == "type" and key in ("bit_from", "bit_to"):
                        bus_type[key] = int(value)
                    elif depth == 2 and stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif depth == 3 and stack[-1] in ("pin", "bus") and pin is not None:
                        if key in ("direction", "function", "bus_type", "state_function"):
                            pin[key] = value
                        elif key.startswith("clock_gate_") and value == "true":
                            pin["gate_role"] = key
                    elif depth == 3 and stack[-1] in ("ff", "latch") and cell is not None:
                        cell["state"][key] = value
                for _ in range(text.count("}")):
                    kind = stack.pop()
                    if kind == "cell" and not stack[1:]:
                        cell = None
                    if kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
        for cell in read_here:
            for pin in cell["pins"].values():
                if pin["bus"] and "bus_type" in pin and pin["bus_type"] in types:
                    bounds = types[pin["bus_type"]]
                    pin["range"] = (bounds["bit_from"], bounds["bit_to"])
    return cells


def parse_function(expression):
    """Liberty Boolean function as a tree of tuples"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def evaluate(expression, values):
    def value(node):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not value(node[1])
        if kind == "and":
            return value(node[1]) and value(node[2])
        if kind == "or":
            return value(node[1]) or value(node[2])
        return value(node[1]) != value(node[2])
    return value(parse_function(expression))


def verilog_function(expression):
    def text(node):
        kind = node[0]
        if kind == "var":
            return node[1]
        if kind == "const":
            return "1'b1" if node[1] else "1'b0"
        if kind == "not":
            return f"~{text(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(node[1])} {operator} {text(node[2])})"
    return text(parse_function(expression))


def cell_model(name, cell):
    """Verilog model of a Liberty cell, from its functions and its flop or latch"""
    pins = [pin for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    state = cell["state"]
    if state:
        stored, inverse = state["true"], state["false"]
        lines.append(f"  reg {stored};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{stored};")
        branches = []
        if "clear" in state:
            branches.append((verilog_function(state["clear"]), "1'b0"))
        if "preset" in state:
            branches.append((verilog_function(state["preset"]), "1'b1"))
        if state["kind"] == "ff":
            clock = parse_function(state["clocked_on"])
            edge = "negedge" if clock[0] == "not" else "posedge"
            events = [f"{edge} {clock[1][1] if clock[0] == 'not' else clock[1]}"]
            for number, (condition, _) in enumerate(branches):
                lines.append(f"  wire asynchronous{number} = {condition};")
                events.append(f"posedge asynchronous{number}")
            branches = [(f"asynchronous{number}", value) for number, (_, value) in enumerate(branches)]
            last = verilog_function(state["next_state"])
            lines.append(f"  always @({' or '.join(events)})")
        else:
            branches.append((verilog_function(state["enable"]), verilog_function(state["data_in"])))
            last = None
            lines.append("  always @*")
        for number, (condition, value) in enumerate(branches):
            lines.append(f"    {'else ' if number else ''}if ({condition}) {stored} <= {value};")
        if last is not None:
            lines.append(f"    {'else ' if branches else ''}{stored} <= {last};")
    for pin in cell["outputs"]:
        lines.append(f"  assign {pin} = {verilog_function(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n\n"


def classify_cells(cells):
    """Mark buffers, inverters, clock gates and scan flops with their polarity"""
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        cell["inputs"], cell["outputs"] = inputs, outputs
        state = cell["state"]
        if cell["gate"]:
            roles = {data.get("gate_role"): pin for pin, data in cell["pins"].items()}
            cell["kind"] = "gate"
            cell["clock_in"] = roles.get("clock_gate_clock_pin")
            cell["clock_out"] = roles.get("clock_gate_out_pin")
        elif state is None and len(inputs) == 1 and len(outputs) == 1 and "function" in cell["pins"][outputs[0]]:
            function = cell["pins"][outputs[0]]["function"]
            results = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
            if results in ([False, True], [True, False]):
                cell["kind"] = "buffer"
                cell["through"] = {outputs[0]: (inputs[0], results[0])}
        elif state and state["kind"] == "ff" and {"SI", "SE"} <= set(inputs):
            clock = re.findall(r"[A-Za-z_]\w*", state["clocked_on"])[0]
            cell["kind"] = "scan"
            cell["clock"] = clock
            cell["falling"] = "!" in state["clocked_on"] or "'" in state["clocked_on"]
            cell["through"] = {}
            for pin in outputs:
                function = cell["pins"][pin].get("function", "")
                polarities = set()
                for data in (False, True):
                    for scan_in in (False, True):
                        values = {input_pin: False for input_pin in inputs}
                        values.update(D=data, SE=True, SI=scan_in)
                        stored = evaluate(state["next_state"], values)
                        held = {state["true"]: stored, state["false"]: not stored}
                        polarities.add(evaluate(function, held) != scan_in)
                if len(polarities) == 1:
                    cell["through"][pin] = ("SI", polarities.pop())
        elif state:
            cell["kind"] = "flop"
        else:
            cell["kind"] = "logic"
        if "kind" not in cell:
            cell["kind"] = "logic"
        cell["macro"] = not cell["gate"] and not cell.get("statetable") and any(
            "function" not in cell["pins"][pin] and "state_function" not in cell["pins"][pin] for pin in outputs
        ) and state is None


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size)
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(("xxxx" if c in "xX" else "zzzz" if c in "zZ" else format(int(c, 16), "04b")) for c in digits)
    elif base == "o":
        text = "".join(format(int(c, 8), "03b") for c in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return [("'", c) for c in text]


def read_netlist(path, modules):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(source)]
    position = 0
    count = len(tokens)

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def expression():
        token = take()
        if token == "{":
            items = [expression()]
            while tokens[position] == ",":
                take()
                items.append(expression())
            take("}")
            return ("concat", items)
        if "'" in token:
            return ("const", token)
        if tokens[position] == "[":
            take()
            high = int(take())
            low = high
            if tokens[position] == ":":
                take()
                low = int(take())
            take("]")
            return ("select", token, high, low)
        return ("name", token)

    def width_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    while position < count:
        if tokens[position] != "module":
            raise SyntaxError(f"{path}: expected 'module', found '{tokens[position]}'")
        take()
        module = Module(take())
        if tokens[position] == "(":
            take()
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    module.ports.append(token)
            take(")")
        take(";")
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
                if tokens[position] in ("wire", "reg"):
                    take()
                bounds = width_range() if tokens[position] == "[" else None
                while True:
                    name = take()
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                    if tokens[position] != ",":
                        break
                    take()
                take(";")
            elif keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right))
            else:
                cell = keyword
                if tokens[position] == "#":
                    raise SyntaxError(f"{path}: parameters on instance of {cell} are not supported")
                instance = take()
                take("(")
                connections = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    if tokens[position] == ")":
                        connections[pin] = None
                    else:
                        connections[pin] = expression()
                    take(")")
                    if tokens[position] == ",":
                        take()
                take(")")
                take(";")
                module.instances.append([cell, instance, connections])
        take("endmodule")
        modules[module.name] = module


def expand(module, node):
    kind = node[0]
    if kind == "name":
        return module.bits(node[1])
    if kind == "select":
        _, name, high, low = node
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    if kind == "const":
        return constant_bits(node[1])
    return [bit for item in node[1] for bit in expand(module, item)]


# Connectivity

class Design:
    def __init__(self, modules, cells, root):
        self.modules = modules
        self.cells = cells
        self.root = root
        self.context_module = {(): root}
        self.clock_memo = {}

    def pin_bits(self, cell, pin):
        """Bit indexes of a pin, in the order of a connection list"""
        if cell in self.modules:
            if pin not in self.modules[cell].direction:
                raise LookupError(f"module {cell} has no port {pin}")
            return [index for _, index in self.modules[cell].bits(pin)]
        data = self.cells[cell]["pins"][pin]
        if "range" in data:
            high, low = data["range"]
            step = -1 if high >= low else 1
            return list(range(high, low + step, step))
        return [None]

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.cells[cell]["pins"].get(pin, {}).get("direction")

    def connect(self, module):
        """Driver of every bit and the bit at every instance pin"""
        if module.drivers is not None:
            return
        drivers = {}
        problems = []
        module.pin_nets = []
        for number, (cell, instance, connections) in enumerate(module.instances):
            nets = {}
            if cell not in self.modules and cell not in self.cells:
                # Physical cells (taps, fillers) have no Liberty view and no pins
                if any(node is not None for node in connections.values()):
                    raise LookupError(f"{module.name}: no Liberty cell or module for {cell} ({instance})")
                module.pin_nets.append(nets)
                continue
            for pin, node in connections.items():
                if node is None:
                    continue
                bits = expand(module, node)
                indexes = self.pin_bits(cell, pin)
                if len(bits) != len(indexes):
                    raise ValueError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, {cell} has {len(indexes)}")
                direction = self.pin_direction(cell, pin)
                for bit, index in zip(bits, indexes):
                    nets[(pin, index)] = bit
                    if direction == "output" and bit[0] != "'":
                        if bit in drivers:
                            problems.append(f"{module.name}: {format_bit(bit)} has two drivers")
                        drivers[bit] = ("pin", number, pin, index)
            module.pin_nets.append(nets)
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port",)
        for left, right in module.assigns:
            for bit, source in zip(expand(module, left), expand(module, right)):
                if bit in drivers:
                    problems.append(f"{module.name}: {format_bit(bit)} has two drivers")
                drivers[bit] = ("assign", source)
        module.drivers = drivers
        module.problems = problems

    def module_of(self, context):
        if context not in self.context_module:
            parent = self.module_of(context[:-1])
            self.context_module[context] = parent.instances[context[-1]][0]
        return self.modules[self.context_module[context]]

    def driver(self, context, bit):
        """Leaf pin, root input port or constant that drives a bit"""
        for _ in range(100000):
            if bit[0] == "'":
                return ("const", bit[1])
            module = self.module_of(context)
            self.connect(module)
            source = module.drivers.get(bit)
            if source is None:
                return ("open", context, bit)
            if source[0] == "assign":
                bit = source[1]
            elif source[0] == "port":
                if not context:
                    return ("input", bit)
                parent = self.module_of(context[:-1])
                self.connect(parent)
                key = (bit[0], bit[1])
                nets = parent.pin_nets[context[-1]]
                if key not in nets:
                    return ("open", context, bit)
                context, bit = context[:-1], nets[key]
            else:
                _, number, pin, index = source
                cell = module.instances[number][0]
                if cell in self.modules:
                    context = context + (number,)
                    bit = (pin, index)
                else:
                    return ("pin", context, number, pin)
        raise RecursionError(f"no driver found for {bit}")

    def name(self, context, number=None):
        parts = []
        for depth in range(len(context)):
            parts.append(self.module_of(context[:depth]).instances[context[depth]][1])
        if number is not None:
            parts.append(self.module_of(context).instances[number][1])
        return "/".join(parts)

    def input_of(self, context, number, pin):
        module = self.module_of(context)
        return module.pin_nets[number].get((pin, None))

    def describe(self, found):
        if found[0] == "const":
            return f"constant {found[1]}"
        if found[0] == "input":
            return f"input port {format_bit(found[1])}"
        if found[0] == "open":
            return f"undriven net {format_bit(found[2])} in {self.name(found[1]) or self.root}"
        _, context, number, pin = found
        cell = self.module_of(context).instances[number][0]
        return f"{cell} {self.name(context, number)} pin {pin}"

    def clock_source(self, context, bit):
        """Input port that clocks a pin, through buffers, inverters and clock gates"""
        key = (context, bit)
        if key in self.clock_memo:
            return self.clock_memo[key]
        found = self.driver(context, bit)
        if found[0] == "pin":
            _, where, number, pin = found
            cell = self.cells[self.module_of(where).instances[number][0]]
            following = None
            if cell["kind"] == "buffer":
                following = cell["through"][pin][0]
            elif cell["kind"] == "gate" and pin == cell["clock_out"]:
                following = cell["clock_in"]
            net = self.input_of(where, number, following) if following else None
            source = self.clock_source(where, net) if net else self.describe(found)
        elif found[0] == "input":
            source = format_bit(found[1])
        else:
            source = self.describe(found)
        self.clock_memo[key] = source
        return source

    def scan_flops(self, context=()):
        module = self.module_of(context)
        for number, (cell, _, _) in enumerate(module.instances):
            if cell in self.modules:
                yield from self.scan_flops(context + (number,))
            elif cell in self.cells and self.cells[cell]["kind"] == "scan":
                yield (context, number)


def format_bit(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def trace_chain(design, index):
    """Walk back from scan_out[index] to scan_in[index]"""
    bit = ("scan_out", index)
    context = ()
    inverted = False
    flops = []
    seen = set()
    while True:
        found = design.driver(context, bit)
        if found[0] == "input":
            if found[1] == ("scan_in", index):
                flops.reverse()
                return {"flops": flops, "inverted": inverted, "error": None}
            return {"flops": flops, "inverted": inverted,
                    "error": f"ends at {design.describe(found)}, not scan_in[{index}]"}
        if found[0] != "pin":
            return {"flops": flops, "inverted": inverted, "error": f"reaches {design.describe(found)}"}
        _, context, number, pin = found
        cell = design.cells[design.module_of(context).instances[number][0]]
        if cell["kind"] not in ("buffer", "scan") or pin not in cell["through"]:
            return {"flops": flops, "inverted": inverted, "error": f"reaches {design.describe(found)}"}
        following, inverts = cell["through"][pin]
        inverted ^= inverts
        if cell["kind"] == "scan":
            if (context, number) in seen:
                return {"flops": flops, "inverted": inverted, "error": "loops back on itself"}
            seen.add((context, number))
            flops.append((context, number))
        bit = design.input_of(context, number, following)
        if bit is None:
            return {"flops": flops, "inverted": inverted,
                    "error": f"reaches unconnected pin {following} of {design.describe(found)}"}


def feeding_chain(design, flop, on_chain):
    """Chain whose flop drives the scan input of a flop left off every chain"""
    context, number = flop
    bit = design.input_of(context, number, "SI")
    seen = {flop}
    while bit is not None:
        found = design.driver(context, bit)
        if found[0] != "pin":
            return None
        _, context, number, pin = found
        if (context, number) in on_chain:
            return on_chain[(context, number)]
        through = design.cells[design.module_of(context).instances[number][0]].get("through", {})
        if pin not in through or (context, number) in seen:
            return None
        seen.add((context, number))
        bit = design.input_of(context, number, through[pin][0])
    return None


# Cone of the shift

def shift_cone(design):
    """Cells that can reach a scan output, scan input, scan enable or clock pin"""
    cells = design.cells
    keep = {}
    seen = set()
    followed = set()
    work = [((), bit) for bit in design.modules[design.root].bits("scan_out")]

    # Follow a cell once in every instance of its module, since the inputs of
    # each instance come from different cells above it
    def follow(context, number):
        if (context, number) in followed:
            return
        followed.add((context, number))
        module = design.module_of(context)
        cell = cells[module.instances[number][0]]
        if cell["kind"] == "scan":
            pins = ["SI", "SE", cell["clock"]]
        elif cell["kind"] == "gate":
            roles = {data.get("gate_role"): pin for pin, data in cell["pins"].items()}
            pins = [roles["clock_gate_clock_pin"], roles["clock_gate_test_pin"]]
        else:
            pins = cell["inputs"]
        keep.setdefault(module.name, {})[number] = set(pins)
        for (pin, _), bit in module.pin_nets[number].items():
            if pin in pins:
                work.append((context, bit))

    for context, number in design.scan_flops():
        follow(context, number)
    while work:
        context, bit = work.pop()
        if (context, bit) in seen:
            continue
        seen.add((context, bit))
        found = design.driver(context, bit)
        if found[0] == "pin":
            follow(found[1], found[2])
    return keep


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def expression_text(node):
    kind = node[0]
    if kind == "name":
        return identifier(node[1])
    if kind == "select":
        _, name, high, low = node
        return f"{identifier(name)}[{high}]" if high == low else f"{identifier(name)}[{high}:{low}]"
    if kind == "const":
        return node[1]
    return "{" + ", ".join(expression_text(item) for item in node[1]) + "}"


RANDOM_PORT = "scan_shift_random"
RANDOM_WIDTH = 1024


def write_cone(design, keep, path, random=False):
    """Write the netlists with only the cells of the shift cone, other inputs of kept cells at X or random"""
    counts = {}
    with open(path, "w") as handle:
        for module in design.modules.values():
            kept = total = 0
            ports = [identifier(port) for port in module.ports] + ([RANDOM_PORT] if random else [])
            handle.write(f"module {module.name} ({', '.join(ports)});\n")
            for port in module.ports:
                bounds = " [{}:{}]".format(*module.ranges[port]) if port in module.ranges else ""
                handle.write(f"  {module.direction[port]}{bounds} {identifier(port)};\n")
            if random:
                handle.write(f"  input [{RANDOM_WIDTH - 1}:0] {RANDOM_PORT};\n")
            for name, bounds in module.ranges.items():
                if name not in module.direction:
                    handle.write(f"  wire [{bounds[0]}:{bounds[1]}] {identifier(name)};\n")
            scalars = set()
            lines = []
            for left, right in module.assigns:
                for name, index in expand(module, left) + expand(module, right):
                    if index is None and name != "'" and name not in module.direction:
                        scalars.add(name)
                lines.append(f"  assign {expression_text(left)} = {expression_text(right)};")
            chosen = keep.get(module.name, {})
            random_bit = 0
            children = 0
            for number, (cell, instance, connections) in enumerate(module.instances):
                if cell not in design.modules and cell not in design.cells:
                    continue
                if cell not in design.modules:
                    total += 1
                    if number not in chosen:
                        continue
                    kept += 1
                pins = []
                for pin, node in connections.items():
                    direction = design.pin_direction(cell, pin)
                    if node is None:
                        continue
                    if cell not in design.modules and direction == "input" and pin not in chosen[number]:
                        width = len(design.pin_bits(cell, pin))
                        if not random:
                            pins.append(f".{pin}({width}'b{'x' * width})")
                            continue
                        bits = []
                        for _ in range(width):
                            bits.append(f"{RANDOM_PORT}[{random_bit % RANDOM_WIDTH}]")
                            random_bit += 1
                        pins.append(f".{pin}({bits[0] if width == 1 else '{' + ', '.join(bits) + '}'})")
                        continue
                    for name, index in expand(module, node):
                        if index is None and name != "'" and name not in module.direction:
                            scalars.add(name)
                    pins.append(f".{pin}({expression_text(node)})")

                # Rotate the random bits into each instance of a module, so
                # that the partitions see different values
                if random and cell in design.modules:
                    shift = children * 131 % RANDOM_WIDTH
                    children += 1
                    rotated = RANDOM_PORT
                    if shift:
                        rotated = (f"{{{RANDOM_PORT}[{shift - 1}:0], "
                                   f"{RANDOM_PORT}[{RANDOM_WIDTH - 1}:{shift}]}}")
                    pins.append(f".{RANDOM_PORT}({rotated})")
                lines.append(f"  {cell} {identifier(instance)} ({', '.join(pins)});")
            for name in sorted(scalars):
                handle.write(f"  wire {identifier(name)};\n")
            handle.write("\n".join(lines) + "\nendmodule\n\n")
            counts[module.name] = (kept, total)
    return counts


# Chain plan

def expected_clocks(level, shares, port_instances):
    """Clock port of every chain index, in the order of the flow's share"""
    clocks = []
    if level == "oduxc":
        for port in range(port_instances):
            for clock, count in shares["oduxc_port"]:
                clocks += [clock.replace("rx_clk", f"rx{port}_clk")] * count
    for clock, count in shares[level]:
        clocks += [clock] * count
    return clocks


def pattern(index, length):
    state = (0x2545F491 ^ (index * 0x9E3779B1)) & 0x7FFFFFFF or 1
    bits = [0, 1, 1, 0]
    while len(bits) < length:
        feedback = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFFFF
        bits.append(feedback)
    return bits[:length]


def prepare(arguments):
    cells = read_liberty(arguments.liberty)
    classify_cells(cells)
    progress(f"read {len(cells)} Liberty cells")

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
        progress(f"read {path}")
    if arguments.level not in modules:
        raise LookupError(f"no module {arguments.level} in the netlists")
    design = Design(modules, cells, arguments.level)
    root = modules[arguments.level]

    # Read the chain counts and the share among clock domains
    package = open(arguments.package).read()
    counts = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", package)}
    shares = {}
    for item in arguments.share:
        level, text = item.split("=", 1)
        words = text.split()
        shares[level] = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
    port_instances = 8
    expected_count = counts["PORT_SCAN_CHAINS"]
    if arguments.level == "oduxc":
        expected_count = port_instances * counts["PORT_SCAN_CHAINS"] + counts["TOP_SCAN_CHAINS"]
    clocks = expected_clocks(arguments.level, shares, port_instances)
    if len(clocks) != expected_count:
        raise ValueError(f"the flow's share gives {len(clocks)} chains, the RTL package {expected_count}")

    # Check the scan ports against the chain count
    errors = []
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in root.direction:
            errors.append(f"{arguments.level} has no port {port}")
    widths = {port: len(root.bits(port)) for port in ("scan_in", "scan_out") if port in root.direction}
    for port, width in widths.items():
        if width != expected_count:
            errors.append(f"{port} has {width} bits, the RTL package gives {expected_count} chains")

    # Trace every chain and find the clock of each flop
    chains = []
    on_chain = {}
    for index in range(expected_count):
        chain = {"index": index, "clock": clocks[index], "flops": 0, "inverted": False, "errors": []}
        chains.append(chain)
        if index >= widths.get("scan_out", 0) or index >= widths.get("scan_in", 0):
            chain["errors"].append("missing: no scan_in or scan_out bit")
            continue
        traced = trace_chain(design, index)
        chain["flops"] = len(traced["flops"])
        chain["inverted"] = traced["inverted"]
        if traced["error"]:
            chain["errors"].append(f"broken after {len(traced['flops'])} flops from scan_out: {traced['error']}")
        if not traced["flops"]:
            chain["errors"].append("holds no flop")
        foreign = {}
        edges = set()
        for context, number in traced["flops"]:
            module = design.module_of(context)
            cell = cells[module.instances[number][0]]
            edges.add(cell["falling"])
            clock_bit = module.pin_nets[number].get((cell["clock"], None))
            source = design.clock_source(context, clock_bit) if clock_bit else "unconnected"
            if source != chain["clock"]:
                foreign.setdefault(source, []).append(design.name(context, number))
            if (context, number) in on_chain:
                chain["errors"].append(f"shares {design.name(context, number)} with chain {on_chain[(context, number)]}")
            on_chain[(context, number)] = index
        for source, names in foreign.items():
            chain["errors"].append(f"{len(names)} flops clocked by {source}, not {chain['clock']} (first {names[0]})")
        if len(edges) > 1:
            chain["errors"].append("mixes rising and falling edge flops")
        chain["first"] = design.name(*traced["flops"][0]) if traced["flops"] else ""
        chain["last"] = design.name(*traced["flops"][-1]) if traced["flops"] else ""
    progress(f"traced {len(chains)} chains")

    # Find scan flops that no chain passes through
    all_flops = list(design.scan_flops())
    left_out = [flop for flop in all_flops if flop not in on_chain]
    if left_out:
        names = []
        for flop in left_out:
            source = feeding_chain(design, flop, on_chain)
            names.append(design.name(*flop) + ("" if source is None else f" after chain {source}"))
            if source is not None:
                chains[source]["errors"].append(f"{design.name(*flop)} hangs off this chain and is on no chain")
        errors.append(f"{len(left_out)} of {len(all_flops)} scan flops are on no chain (first: {', '.join(names[:5])})")
    for module in modules.values():
        if module.drivers is not None:
            errors += module.problems

    # Write a model of every cell in use
    used = set()
    for module in modules.values():
        used.update(cell for cell, _, _ in module.instances if cell not in modules)
    physical = sorted(cell for cell in used if cell not in cells)
    write_models(arguments, cells, sorted(used - set(physical)), physical)
    progress(f"wrote models of {len(used)} cells, {len(physical)} of them physical only")

    # Keep only the cells that the shift can see
    if arguments.cone:
        random = arguments.inputs == "random"
        counts = write_cone(design, shift_cone(design), f"{arguments.out}/cone.v", random)
        cut = "random values" if random else "X"
        for name, (kept, total) in counts.items():
            progress(f"shift cone holds {kept} of {total} cells of {name}, the rest are cut to {cut}")

    # Shift each clock domain in turn, every chain of it at once
    phases = []
    for chain in chains:
        if chain["clock"] not in phases:
            phases.append(chain["clock"])
    clock_ports = [port for port in root.ports if root.direction.get(port) == "input" and port in phases]
    for clock in phases:
        if clock not in root.direction:
            errors.append(f"no clock port {clock}")
    schedule = []
    cycle = 0
    for clock in phases:
        members = [chain for chain in chains if chain["clock"] == clock]
        longest = max([chain["flops"] for chain in members] + [1])
        length = 2 * longest + arguments.margin
        for chain in members:
            chain["phase"] = clock
            chain["start"] = cycle
            chain["length"] = length
            chain["pattern_length"] = (chain["flops"] or longest) + arguments.margin
        schedule.append({"clock": clock, "start": cycle, "cycles": length})
        cycle += length

    with open(f"{arguments.out}/stimulus.txt", "w") as stimulus:
        patterns = {chain["index"]: pattern(chain["index"], chain["pattern_length"]) for chain in chains}
        for phase in schedule:
            mask = "".join("1" if port == phase["clock"] else "0" for port in reversed(clock_ports)) or "0"
            members = [chain for chain in chains if chain["phase"] == phase["clock"]]
            for step in range(phase["cycles"]):
                bits = ["0"] * expected_count
                for chain in members:
                    if step < chain["pattern_length"]:
                        bits[chain["index"]] = str(patterns[chain["index"]][step])
                stimulus.write(f"{mask} {''.join(reversed(bits))}\n")
    write_testbench(arguments, root, clock_ports, expected_count)

    plan = {"level": arguments.level, "margin": arguments.margin, "chains": chains, "errors": errors,
            "phases": schedule, "scan_flops": len(all_flops), "cycles": cycle}
    with open(f"{arguments.out}/plan.json", "w") as handle:
        json.dump(plan, handle, indent=1)
    for error in errors:
        progress(f"structure: {error}")
    progress(f"{len(all_flops)} scan flops, {len(phases)} clock domains, {cycle} shift cycles")


def write_models(arguments, cells, used, physical):
    template = open(arguments.gate_model).read()
    model_name = re.search(r"module\s+(\w+)", template).group(1)
    gates = [cell for cell in used if cells[cell]["kind"] == "gate"]
    macros = [cell for cell in used if cells[cell]["macro"]]
    with open(f"{arguments.out}/models.v", "w") as models:
        for name in used:
            if name in gates or name in macros:
                continue
            cell = cells[name]
            if cell.get("statetable") or any("function" not in cell["pins"][pin] for pin in cell["outputs"]):
                raise ValueError(f"no model for {name}: an output has no function")
            models.write(cell_model(name, cell))
        for gate in gates:
            roles = {cells[gate]["pins"][pin].get("gate_role"): pin for pin in cells[gate]["pins"]}
            expected = {"clock_gate_clock_pin": "CLK", "clock_gate_enable_pin": "ENA",
                        "clock_gate_test_pin": "SE", "clock_gate_out_pin": "GCLK"}
            if any(roles.get(role) != pin for role, pin in expected.items()):
                raise ValueError(f"{gate} pins differ from the clock gate model")
            models.write(template.replace(model_name, gate) + "\n")
        for macro in macros:
            pins = cells[macro]["pins"]
            models.write(f"module {macro} ({', '.join(pins)});\n")
            for pin, data in pins.items():
                bounds = f" [{data['range'][0]}:{data['range'][1]}]" if "range" in data else ""
                models.write(f"  {data['direction']}{bounds} {pin};\n")
            for pin, data in pins.items():
                if data["direction"] == "output":
                    models.write(f"  assign {pin} = 'x;\n")
            models.write("endmodule\n\n")
        for name in physical:
            models.write(f"module {name} ();\nendmodule\n\n")


def write_testbench(arguments, root, clock_ports, chains):
    random = arguments.inputs == "random"
    free_inputs = [port for port in root.ports if root.direction.get(port) == "input"
                   and port not in clock_ports and port not in ("scan_en", "scan_in")]
    random_words = max((sum(len(root.bits(port)) for port in free_inputs) + 31) // 32, 1)
    lines = ["module scan_shift_tb;", "",
             f"  reg [{max(len(clock_ports), 1) - 1}:0] clocks;",
             f"  reg [{chains - 1}:0] scan_in;",
             f"  reg [{max(len(clock_ports), 1) - 1}:0] clocks_on;",
             f"  wire [{chains - 1}:0] scan_out;",
             "  integer stimulus;", "  integer response;", "  integer status;", "  integer cycles;", ""]
    if random:
        lines += [f"  reg [{random_words * 32 - 1}:0] random_inputs;"]
        if arguments.cone:
            lines += [f"  reg [{RANDOM_WIDTH - 1}:0] random_cut;"]
        lines += ["  integer word;", "",
                  "  // Draw new values for the free inputs and the cut inputs of the cone",
                  "  task draw_random;",
                  "    begin",
                  f"      for (word = 0; word < {random_words}; word = word + 1)",
                  "        random_inputs[word * 32 +: 32] = $urandom;"]
        if arguments.cone:
            lines += [f"      for (word = 0; word < {RANDOM_WIDTH // 32}; word = word + 1)",
                      "        random_cut[word * 32 +: 32] = $urandom;"]
        lines += ["    end", "  endtask", ""]
    lines += [f"  {root.name} dut ("]
    connections = []
    offset = 0
    for port in root.ports:
        width = len(root.bits(port))
        if port in clock_ports:
            connections.append(f"    .{port}(clocks[{clock_ports.index(port)}])")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif root.direction.get(port) == "input" and random:
            bits = f"{offset}" if width == 1 else f"{offset + width - 1}:{offset}"
            connections.append(f"    .{port}(random_inputs[{bits}])")
            offset += width
        elif root.direction.get(port) == "input":
            connections.append(f"    .{port}({{{width}{{1'b{arguments.inputs}}}}})")
        else:
            connections.append(f"    .{port}()")
    if random and arguments.cone:
        connections.append(f"    .{RANDOM_PORT}(random_cut)")
    lines.append(",\n".join(connections))
    lines += ["  );", "",
              "  initial begin",
              "    clocks = 0;",
              "    scan_in = 0;",
              "    cycles = 0;"]
    if random:
        lines += ["    draw_random;"]
    lines += [f"    stimulus = $fopen(\"{arguments.out}/stimulus.txt\", \"r\");",
              f"    response = $fopen(\"{arguments.out}/response.txt\", \"w\");",
              "    #10;",
              "    status = $fscanf(stimulus, \"%b %b\\n\", clocks_on, scan_in);",
              "    while (status == 2) begin"]

    # Draw new values in the low phase, away from both clock edges
    if random:
        lines += ["      #2 draw_random;",
                  "      #3 clocks = clocks_on;"]
    else:
        lines += ["      #5 clocks = clocks_on;"]
    lines += ["      #5 clocks = 0;",
              "      $fdisplay(response, \"%b\", scan_out);",
              "      cycles = cycles + 1;",
              "      if (cycles % 1000 == 0) begin",
              "        $display(\"scan_shift: %0d cycles\", cycles);",
              "        $fflush;",
              "      end",
              "      status = $fscanf(stimulus, \"%b %b\\n\", clocks_on, scan_in);",
              "    end",
              "    $fclose(response);",
              "    $display(\"scan_shift: simulated %0d cycles\", cycles);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(f"{arguments.out}/scan_shift_tb.v", "w") as handle:
        handle.write("\n".join(lines))


# Shift check

def check(arguments):
    plan = json.load(open(f"{arguments.out}/plan.json"))
    chains = plan["chains"]
    count = len(chains)
    responses = [line.strip() for line in open(f"{arguments.out}/response.txt") if line.strip()]
    failures = list(plan["errors"])
    if len(responses) != plan["cycles"]:
        failures.append(f"simulation gave {len(responses)} of {plan['cycles']} cycles")
    for line in responses:
        if len(line) != count:
            failures.append(f"response line of {len(line)} bits, expected {count}")
            break

    def output(cycle, index):
        return responses[cycle][count - 1 - index] if cycle < len(responses) and len(responses[cycle]) == count else "?"

    rows = []
    for chain in chains:
        index, length, start = chain["index"], chain["flops"], chain["start"]
        problems = list(chain["errors"])
        bits = pattern(index, chain["pattern_length"])
        if length:
            expected = [str(bit ^ chain["inverted"]) for bit in bits]
            seen = [output(start + length - 1 + step, index) for step in range(len(bits))]
            wrong = [step for step in range(len(bits)) if seen[step] != expected[step]]
            if wrong:
                problems.append(f"{len(wrong)} of {len(bits)} bits wrong, first at pattern bit {wrong[0]}"
                                f" (got {seen[wrong[0]]}, expected {expected[wrong[0]]})")
        if not length or len(problems) > len(chain["errors"]):
            problems.append(observed(output, chain, bits, plan["margin"]))

        # Expect the other domains' shifts to leave this output alone
        for phase in plan["phases"]:
            if phase["clock"] == chain["phase"]:
                continue
            before = output(phase["start"] - 1, index) if phase["start"] else output(0, index)
            values = {output(cycle, index) for cycle in range(phase["start"], phase["start"] + phase["cycles"])}
            if values - {before}:
                problems.append(f"output changes while {phase['clock']} shifts")
        chain["problems"] = problems
        rows.append(chain)

    report = [f"{'chain':>5}  {'clock':<10} {'flops':>6}  {'polarity':<9} result"]
    for chain in rows:
        verdict = "FAIL" if chain["problems"] else "pass"
        polarity = "inverted" if chain["inverted"] else "true"
        report.append(f"{chain['index']:>5}  {chain['clock']:<10} {chain['flops']:>6}  {polarity:<9} {verdict}")
        for problem in chain["problems"]:
            report.append(f"{'':>7}{problem}")
    total = sum(chain["flops"] for chain in rows)
    failed = [chain for chain in rows if chain["problems"]]
    report.append("")
    report.append(f"{len(rows)} chains, {total} flops on chains, {plan['scan_flops']} scan flops in the netlist, "
                  f"{plan['cycles']} shift cycles, margin {plan['margin']}")
    for failure in failures:
        report.append(f"design: {failure}")
    passed = not failed and not failures
    report.append(f"scan_shift: {'PASS' if passed else 'FAIL'} ({len(rows) - len(failed)} of {len(rows)} chains pass)")
    text = "\n".join(report)
    print(text)
    with open(f"{arguments.out}/chains.rpt", "w") as handle:
        handle.write(text + "\n")
    return 0 if passed else 1


def observed(output, chain, bits, margin):
    """Describe what a failing chain's output did instead"""
    start, cycles, index = chain["start"], chain["length"], chain["index"]
    seen = "".join(output(start + cycle, index) for cycle in range(cycles))
    if len(set(seen)) == 1:
        return f"output stays {seen[0]}"
    settled = seen.lstrip("x")
    if len(set(settled)) == 1:
        return f"output stays x for {len(seen) - len(settled)} cycles, then {settled[0]}"
    sample = bits[:256]
    best = (0, 0, 0)
    nearest = max(chain["flops"] - 1, 0)
    for delay in range(max(nearest - margin, 0), nearest + margin):
        for inverted in (0, 1):
            matches = sum(seen[delay + step] == str(bit ^ inverted)
                          for step, bit in enumerate(sample) if delay + step < cycles)
            if matches > best[0]:
                best = (matches, delay + 1, inverted)
    matches, delay, inverted = best
    return (f"output best matches scan_in {delay} cycles later{', inverted' if inverted else ''}"
            f" ({matches} of the first {len(sample)} bits)")


# Planted faults

def net_text(bit):
    name, index = bit
    if index is not None:
        return f"{name}[{index}]"
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def statement_span(text, name):
    """Start and end of the instance statement of a named instance"""
    plain = re.fullmatch(r"[A-Za-z_][\w$]*", name)
    pattern_text = (r"\b" + re.escape(name) if plain else re.escape("\\" + name)) + r"\s+\("
    found = re.search(pattern_text, text)
    if not found:
        raise LookupError(f"no instance {name} in the netlist")
    return found.start(), text.index(";", found.end()) + 1


def plant(arguments):
    """Break one chain in each of three ways in a copy of the partition netlist"""
    cells = read_liberty(arguments.liberty)
    classify_cells(cells)
    modules = {}
    read_netlist(arguments.netlist, modules)
    design = Design(modules, cells, arguments.level)
    module = modules[arguments.level]
    text = open(arguments.netlist).read()
    faults = []
    for kind, index in zip(("enable", "constant", "skip"), arguments.chain):
        traced = trace_chain(design, index)
        if traced["error"] or len(traced["flops"]) < 3:
            raise ValueError(f"chain {index} is not whole before the fault: {traced['error']}")
        _, number = traced["flops"][len(traced["flops"]) // 2]
        name = module.instances[number][1]
        start, end = statement_span(text, name)
        statement = text[start:end]
        if kind == "skip":
            # Hand the flop's scan input to every load of its output
            scan_input = net_text(module.pin_nets[number][("SI", None)])
            output = net_text(module.pin_nets[number][("QN", None)])
            loads = re.compile(r"\(\s*" + re.escape(output.strip()) + r"\s*\)")
            before, moved_before = loads.subn(f"({scan_input})", text[:start])
            after, moved_after = loads.subn(f"({scan_input})", text[end:])
            if not moved_before + moved_after:
                raise ValueError(f"no loads of {output.strip()} to move")
            text = before + statement + after
        else:
            pin = "SE" if kind == "enable" else "SI"
            changed, replaced = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", statement)
            if not replaced:
                raise ValueError(f"no {pin} pin on {name}")
            text = text[:start] + changed + text[end:]
        faults.append(f"{index} {kind} {name}")
        progress(f"planted on chain {index}: {kind} at {name}")
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    with open(arguments.copy + ".faults", "w") as handle:
        handle.write("\n".join(faults) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--liberty", action="append", required=True)
    setup.add_argument("--package", required=True)
    setup.add_argument("--share", action="append", required=True)
    setup.add_argument("--gate-model", required=True)
    setup.add_argument("--margin", type=int, default=64)
    setup.add_argument("--inputs", choices=("x", "0", "random"), default="x")
    setup.add_argument("--cone", action="store_true")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("check")
    verdict.add_argument("--out", required=True)
    fault = commands.add_parser("plant")
    fault.add_argument("--level", default="oduxc_port")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--liberty", action="append", required=True)
    fault.add_argument("--chain", type=int, nargs=3, required=True)
    fault.add_argument("--copy", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    if arguments.command == "plant":
        plant(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
