"""Flat gate-level netlists with the cells' logic from Liberty, simulated on random
states, bit-parallel."""

import gzip
import random
import re

# Liberty: cell functions, flops, clock gates

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
FF = re.compile(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.ff = None
        self.next_state = None
        self.clock_gate = False
        self.latch = False

    @property
    def sequential(self):
        return (self.ff is not None or self.clock_gate or self.latch
                or any(function is None for function in self.outputs.values()))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        depth = 0
        pin_depth = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                if cell is not None:
                    match = PIN.match(line)
                    if match:
                        pin = match.group(1)
                        pin_depth = depth
                        direction = None
                    match = FF.match(line)
                    if match:
                        cell.ff = (match.group(1), match.group(2))
                    if re.match(r"^\s*latch\s*\(", line):
                        cell.latch = True
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif key == "next_state":
                            cell.next_state = value
                        elif pin is not None and key == "direction":
                            direction = value
                            if value == "input":
                                cell.inputs.append(pin)
                            elif value == "output":
                                cell.outputs.setdefault(pin, None)
                        elif pin is not None and key == "function" and direction == "output":
                            cell.outputs[pin] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[()!*&|+^']|[01])")


def compile_function(text):
    """A Liberty function as a Python expression on integers of the mask's width."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function {text!r}: cannot read at {position}")
        tokens.append(match.group(1))
        position = match.end()

    # precedence: ! and ' bind tightest, then ^, then * & (or juxtaposition), then + |
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"function {text!r}: unbalanced")
            result = value
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if index != len(tokens):
        raise ValueError(f"function {text!r}: trailing tokens")
    return expression


# Netlists

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
NAME = re.compile(r"\s*(\\\S+|[^\s,{}()]+)\s*")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*?);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def connections(body, path, instance):
    """Pin to net, with a concatenation on a bus pin split into its bits, MSB first."""
    pins = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            return pins
        pin = match.group(1)
        position = match.end()
        while body[position].isspace():
            position += 1
        if body[position] == "{":
            end = body.index("}", position)
            names = [clean(item) for item in NAME.findall(body[position + 1:end])]
            for bit, net in enumerate(reversed(names)):
                pins[f"{pin}[{bit}]"] = net
            position = body.index(")", end) + 1
        elif body[position] == ")":
            position += 1
        else:
            token = NAME.match(body, position)
            pins[pin] = clean(token.group(1))
            position = body.index(")", token.end()) + 1


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        self.path = path
        self.inputs = []
        self.outputs = []
        for match in DECLARATION.finditer(text):
            kind, width, high, low, names = match.groups()
            if kind not in ("input", "output"):
                continue
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.aliases = {}
        for match in ASSIGN.finditer(text):
            self.aliases[clean(match.group(1))] = clean(match.group(2))
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), clean(match.group(2))
            if master in KEYWORDS:
                continue
            if master not in cells:
                raise ValueError(f"{path}: {name} is a {master}, which no Liberty file given has")
            cell = cells[master]
            pins = connections(match.group(3), path, name)
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif base in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.masters:
            raise ValueError(f"{path}: no cell instances found")
        self.cells = cells

    def cell(self, name):
        return self.cells[self.masters[name]]

    def is_register(self, name):
        return self.cell(name).ff is not None

    def registers(self):
        return [name for name in self.masters if self.is_register(name)]

    def support(self, net, memo, constants=()):
        """The registers, states and input ports that a net's combinational cone reads."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            actual = self.aliases.get(current, current)
            if actual != current:
                if actual in memo:
                    memo[current] = memo[actual]
                    stack.pop()
                else:
                    stack.append(actual)
                continue
            if current not in self.driver:
                memo[current] = frozenset() if current in constants or current not in self.inputs \
                    else frozenset([f"port:{current}"])
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell = self.cell(instance)
            if cell.sequential:
                key = f"register:{instance}" if cell.ff is not None else f"state:{instance}/{pin}"
                memo[current] = frozenset([key])
                stack.pop()
                continue
            inputs = [self.pins[instance][name] for name in cell.inputs if name in self.pins[instance]]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*(memo[item] for item in inputs))
            stack.pop()
        return memo[net]


# Simulation: every register holds a random value, named after the register, and
# every other state (clock gates, latches, macros) and input a random word named
# after its instance and pin or port. Both netlists draw the same word for a name.

class Simulator:
    def __init__(self, width, seed, constants):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = constants
        self.words = {}
        self.programs = {}

    def word(self, key):
        if key not in self.words:
            generator = random.Random(f"{self.seed}:{key}")
            self.words[key] = generator.getrandbits(self.width)
        return self.words[key]

    def program(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.programs:
            text = cell.outputs[pin]
            if text is None:
                raise ValueError(f"{cell.name}/{pin} has no function")
            self.programs[key] = eval(f"lambda v, M: ({compile_function(text)}) & M")
        return self.programs[key]

    def run(self, netlist):
        """Words of every net, and of every register's next state in functional mode."""
        mask = self.mask
        values = {"1'b0": 0, "1'b1": mask}
        for port in netlist.inputs:
            if port in self.constants:
                values[port] = mask if self.constants[port] else 0
            else:
                values[port] = self.word(f"port:{port}")

        state = {}

        def source(net):
            return netlist.aliases.get(net, net)

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                actual = source(current)
                if actual != current:
                    if actual in values:
                        values[current] = values[actual]
                        stack.pop()
                    else:
                        stack.append(actual)
                    continue
                if current not in netlist.driver:
                    # an undriven net reads 0, as the sign-off's comparison takes it
                    values[current] = 0
                    stack.pop()
                    continue
                instance, pin = netlist.driver[current]
                cell = netlist.cell(instance)
                if cell.sequential:
                    values[current] = self.sequential_output(netlist, instance, cell, pin)
                    stack.pop()
                    continue
                missing = [netlist.pins[instance][name] for name in cell.inputs
                           if name in netlist.pins[instance] and netlist.pins[instance][name] not in values]
                if missing:
                    if len(stack) > 200000:
                        raise ValueError(f"{netlist.path}: combinational loop near {current}")
                    stack.extend(missing)
                    continue
                inputs = {name: values[netlist.pins[instance][name]] if name in netlist.pins[instance] else 0
                          for name in cell.inputs}
                values[current] = self.program(cell, pin)(inputs, mask)
                stack.pop()
            return values[net]

        self.evaluate = evaluate
        for net in list(netlist.driver) + list(netlist.loads) + netlist.outputs:
            evaluate(net)
        for name in netlist.registers():
            pins = netlist.pins[name]
            if "SE" in pins and values.get(pins["SE"], 0) != 0:
                raise ValueError(f"{netlist.path}: {name} is in shift mode with the constants given")
            state[name] = values[pins["D"]] if "D" in pins else 0
        return values, state

    def sequential_output(self, netlist, instance, cell, pin):
        if cell.ff is not None:
            stored = self.word(f"register:{instance}")
            # the flop's internal state in functional mode (SE low) from the value it took
            inner = {"D": stored, "SE": 0, "SI": 0}
            first = eval(f"lambda v, M: ({compile_function(cell.next_state)}) & M")(inner, self.mask)
            names = {cell.ff[0]: first, cell.ff[1]: first ^ self.mask}
            return self.program(cell, pin)(names, self.mask)
        return self.word(f"state:{instance}/{pin}")


# Proofs: two nets' combinational cones, read down to the registers, states and ports
# that they share by name, are compared by ABC's SAT solver. The miter's output is 1
# where they differ.

def cone(netlist, net):
    gates = {}
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        actual = netlist.aliases.get(current, current)
        if actual != current:
            gates[current] = ("alias", actual)
            stack.append(actual)
            continue
        if current in gates or current in leaves:
            continue
        if current not in netlist.driver:
            leaves.add(current)
            continue
        instance, pin = netlist.driver[current]
        cell = netlist.cell(instance)
        if cell.sequential:
            leaves.add(current)
            continue
        gates[current] = (instance, pin)
        stack.extend(netlist.pins[instance][name] for name in cell.inputs if name in netlist.pins[instance])
    return gates, leaves


def leaf_key(netlist, net, constants):
    if net in ("1'b0", "1'b1"):
        return net
    if net not in netlist.driver:
        if net in constants:
            return f"1'b{constants[net]}"
        return f"port:{net}" if net in netlist.inputs else "1'b0"
    instance, pin = netlist.driver[net]
    cell = netlist.cell(instance)
    return f"register:{instance}/{pin}" if cell.ff is not None else f"state:{instance}/{pin}"


def blif_name(text):
    return "".join(character if character.isalnum() or character in "_:/." else "_" for character in text)


def table(simulator, cell, pin):
    """On-set rows of a cell output as BLIF cubes."""
    program = simulator.program(cell, pin)
    rows = []
    for index in range(1 << len(cell.inputs)):
        inputs = {name: (index >> bit) & 1 for bit, name in enumerate(cell.inputs)}
        if program(inputs, 1) & 1:
            rows.append("".join(str(inputs[name]) for name in cell.inputs))
    return rows


def write_side(lines, simulator, netlist, net, prefix, constants, leaves_used):
    gates, leaves = cone(netlist, net)

    def name(item):
        if item in gates:
            return prefix + blif_name(item)
        key = leaf_key(netlist, item, constants)
        if key in ("1'b0", "1'b1"):
            return "const0" if key == "1'b0" else "const1"
        leaves_used.add(key)
        return "leaf:" + blif_name(key)

    for current, (instance, pin) in gates.items():
        if instance == "alias":
            lines.append(f".names {name(pin)} {name(current)}\n1 1")
            continue
        cell = netlist.cell(instance)
        inputs = [name(netlist.pins[instance][item]) if item in netlist.pins[instance] else "const0"
                  for item in cell.inputs]
        rows = table(simulator, cell, pin)
        lines.append(f".names {' '.join(inputs)} {name(current)}")
        lines.extend(f"{row} 1" for row in rows)
    return name(net)


def prove(simulator, first, first_net, second, second_net, inverted, path, constants):
    """True when the two nets are equal (or complements, if inverted) for every value
    of what they read."""
    import subprocess
    lines = []
    leaves_used = set()
    a = write_side(lines, simulator, first, first_net, "a:", constants, leaves_used)
    b = write_side(lines, simulator, second, second_net, "b:", constants, leaves_used)
    inputs = sorted("leaf:" + blif_name(key) for key in leaves_used)
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(f".inputs {' '.join(inputs) if inputs else 'unused'}\n.outputs differ\n")
        handle.write(".names const0\n.names const1\n1\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f".names {a} {b} differ\n" + ("00 1\n11 1\n" if inverted else "01 1\n10 1\n") + ".end\n")
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; sat"],
                            capture_output=True, text=True, timeout=600)
    if "UNSATISFIABLE" in result.stdout:
        return True
    if "SATISFIABLE" in result.stdout:
        return False
    raise RuntimeError(f"{path}: no verdict from the SAT solver:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
