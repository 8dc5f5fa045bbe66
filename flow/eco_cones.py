#!/usr/bin/env python3
"""Functional patch for a routed layout.

Compares the released and the changed synthesized netlists endpoint by endpoint (register data pins, clock gate
enables, macro inputs and output ports, named by register), and writes the changed cones as router commands that
put only the gates which the routed layout lacks into it, on the nets that it already has wherever one carries the
same function.
"""
import argparse
import fnmatch
import gzip
import itertools
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from layout_reader import read_verilog  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}


def fail(text):
    sys.exit(f"eco_cones: {text}")


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 600]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin[1]] = (direction[1] if direction else None, function[1] if function else None)
            stored = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", body))
            # a macro's outputs have no function: each is a leaf of its own, as a register's output is
            macro = any(direction == "output" and function is None for direction, function in pins.values()) \
                and not stored
            cells[match[1]] = {"pins": pins, "sequential": stored or macro, "macro": macro}
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*+&|^'])")


def parse_function(text):
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_term():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take()
        if token == "(":
            node = sum_term()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = sum_term()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def compile_function(tree, inputs):
    def text(node):
        kind = node[0]
        if kind == "var":
            return f"v[{inputs.index(node[1])}]"
        if kind == "const":
            return "m" if node[1] else "0"
        if kind == "not":
            return f"(m ^ {text(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(node[1])} {operator} {text(node[2])})"
    return eval(f"lambda v, m: {text(tree)}")


class Gate:
    """one combinational output of a library cell: its truth table, its input pins in order, and which of them may
    be exchanged"""

    def __init__(self, inputs, tree):
        self.inputs = inputs
        self.run = compile_function(tree, inputs)
        table = 0
        for row, bits in enumerate(itertools.product((0, 1), repeat=len(inputs))):
            if evaluate(tree, dict(zip(inputs, bits))):
                table |= 1 << row
        self.table = table
        self.kind = None
        if len(inputs) == 1:
            self.kind = {0b10: "buffer", 0b01: "inverter"}.get(table)
        if len(inputs) == 0:
            self.kind = "constant"
        self.groups = self.symmetric_groups(tree)

    def symmetric_groups(self, tree):
        group = list(range(len(self.inputs)))
        for first, second in itertools.combinations(range(len(self.inputs)), 2):
            if group[second] != second:
                continue
            swapped = list(self.inputs)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            same = all(
                evaluate(tree, dict(zip(self.inputs, bits))) == evaluate(tree, dict(zip(swapped, bits)))
                for bits in itertools.product((0, 1), repeat=len(self.inputs)))
            if same:
                group[second] = group[first]
        return group


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.gates = {}

    def cell(self, master):
        if master not in self.cells:
            fail(f"no library cell {master}")
        return self.cells[master]

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.gates:
            cell = self.cell(master)
            inputs = sorted(name for name, (direction, _) in cell["pins"].items() if direction == "input")
            function = cell["pins"][pin][1]
            if function is None:
                fail(f"{master}/{pin} has no function")
            self.gates[key] = Gate(inputs, parse_function(function))
        return self.gates[key]

    def outputs(self, master):
        return [name for name, (direction, _) in self.cell(master)["pins"].items() if direction == "output"]

    def inputs(self, master):
        return [name for name, (direction, _) in self.cell(master)["pins"].items() if direction == "input"]


# netlists

def read_registers(path):
    """instance name to register name, from the register record of synthesis"""
    names = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0]
    return names


class Netlist:
    def __init__(self, path, top, library, registers):
        self.design = read_verilog(path, top)
        self.library = library
        self.masters = {name: master for name, master in self.design.masters.items() if not PHYSICAL.match(master)}
        self.pins = {name: self.bits(self.design.pins.get(name, {})) for name in self.masters}
        self.register_of = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = {}
        for port, net in self.design.ports.items():
            self.loads.setdefault(net, [])
        for instance, master in self.masters.items():
            known = master in library.cells
            outputs = set(library.outputs(master)) if known else set()
            for pin, net in self.pins[instance].items():
                if not isinstance(net, str):
                    continue
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if known and library.cell(master)["sequential"] and not library.cell(master)["macro"] \
                    and not master.startswith("ICG"):
                name = registers.get(instance)
                if name is None:
                    name = re.sub(r"\$.*$", "", instance)
                self.register_of[instance] = name
        self.directions = self.port_directions(path, top)
        for port, net in self.design.ports.items():
            if self.directions.get(port) == "input":
                self.inputs.add(net)
                self.driver.setdefault(net, ("port", port))
            else:
                self.outputs[port] = net

    @staticmethod
    def bits(pins):
        """bus pins joined to a concatenation become one pin a bit, the first net on the highest bit"""
        expanded = {}
        for pin, net in pins.items():
            if isinstance(net, list):
                flat = []
                stack = [net]
                while stack:
                    item = stack.pop(0)
                    if isinstance(item, list):
                        stack = item + stack
                    else:
                        flat.append(item)
                for index, bit in enumerate(flat):
                    expanded[f"{pin}[{len(flat) - 1 - index}]"] = bit
            else:
                expanded[pin] = net
        return expanded

    @staticmethod
    def port_directions(path, top):
        opener = gzip.open if str(path).endswith(".gz") else open
        text = opener(path, "rt").read()
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        directions = {}
        for match in re.finditer(r"\b(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", module[1]):
            names = [name.strip() for name in match[5].split(",")]
            for name in names:
                if match[2]:
                    high, low = int(match[3]), int(match[4])
                    for index in range(min(low, high), max(low, high) + 1):
                        directions[f"{name}[{index}]"] = match[1]
                else:
                    directions[name] = match[1]
        return directions

    def is_cell(self, instance):
        return self.masters[instance] in self.library.cells

    def is_clock_gate(self, instance):
        return self.masters[instance].startswith("ICG")


# endpoints

def clock_sinks(netlist, instance):
    """registers and macros that a clock gate clocks, through buffers, inverters and further gates"""
    sinks = set()
    seen = set()
    nets = [netlist.pins[instance].get("GCLK")]
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            master = netlist.masters[load]
            if load in netlist.register_of:
                sinks.add(netlist.register_of[load])
            elif netlist.is_clock_gate(load):
                sinks.add(("gate", load))
                nets.append(netlist.pins[load].get("GCLK"))
            elif netlist.is_cell(load) and not netlist.library.cell(master)["sequential"]:
                for output in netlist.library.outputs(master):
                    nets.append(netlist.pins[load].get(output))
            else:
                sinks.add(("macro", load))
    named = set()
    for sink in sinks:
        if isinstance(sink, tuple) and sink[0] == "gate":
            continue
        named.add(sink if isinstance(sink, str) else f"{sink[1]}")
    return frozenset(named)


def clock_chain(netlist, instance, gate_names):
    """the clock gates in front of a register, from the clock port down"""
    chain = []
    net = netlist.pins[instance].get("CLK")
    for _ in range(256):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        source, pin = driver
        if netlist.is_clock_gate(source):
            chain.append(gate_names[source])
            net = netlist.pins[source].get("CLK")
        elif netlist.is_cell(source) and not netlist.library.cell(netlist.masters[source])["sequential"]:
            inputs = netlist.library.inputs(netlist.masters[source])
            if len(inputs) != 1:
                break
            net = netlist.pins[source].get(inputs[0])
        else:
            break
    return tuple(reversed(chain))


class Simulation:
    """random values on registers, ports and macro outputs, shared by name between netlists"""

    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.seed = seed
        self.leaves = {}

    def leaf(self, item):
        if item not in self.leaves:
            import random
            generator = random.Random(f"{self.seed}:{item}")
            value = generator.getrandbits(self.bits)
            # a third of the leaves lean to 0 or 1, so that wide conditions are met now and then
            lean = generator.random()
            if lean < 0.17:
                value &= generator.getrandbits(self.bits) & generator.getrandbits(self.bits)
            elif lean < 0.34:
                value |= generator.getrandbits(self.bits) | generator.getrandbits(self.bits)
            self.leaves[item] = value
        return self.leaves[item]

    def run(self, netlist):
        values = {}
        mask = self.mask
        library = netlist.library

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current is None:
                    values[current] = 0
                    stack.pop()
                    continue
                if isinstance(current, str) and re.fullmatch(r"\d+'[bB][01]", current):
                    values[current] = mask if current.endswith("1") else 0
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    values[current] = self.leaf(("open", current))
                    stack.pop()
                    continue
                instance, pin = driver
                if instance == "port":
                    values[current] = self.leaf(("port", pin))
                    stack.pop()
                    continue
                master = netlist.masters[instance]
                if not netlist.is_cell(instance) or library.cell(master)["sequential"]:
                    if instance in netlist.register_of:
                        stored = self.leaf(("register", netlist.register_of[instance]))
                        values[current] = (mask ^ stored) if pin == "QN" else stored
                    else:
                        values[current] = self.leaf(("output", instance, pin))
                    stack.pop()
                    continue
                gate = library.gate(master, pin)
                nets = [netlist.pins[instance].get(name) for name in gate.inputs]
                waiting = [item for item in nets if item not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                values[current] = gate.run([values[item] for item in nets], mask)
            return values[net]

        return value


class Support:
    """the registers, ports and macro outputs that a net reads, as a bit set"""

    def __init__(self, netlist, index):
        self.netlist = netlist
        self.index = index
        self.sets = {}

    def leaf(self, item):
        if item not in self.index:
            self.index[item] = len(self.index)
        return 1 << self.index[item]

    def of(self, net):
        netlist = self.netlist
        library = netlist.library
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.sets:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current is None or driver is None:
                self.sets[current] = 0 if current is None or re.fullmatch(r"\d+'[bB][01]", str(current)) \
                    else self.leaf(("open", current))
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.sets[current] = self.leaf(("port", pin))
                stack.pop()
                continue
            master = netlist.masters[instance]
            if not netlist.is_cell(instance) or library.cell(master)["sequential"]:
                if instance in netlist.register_of:
                    self.sets[current] = self.leaf(("register", netlist.register_of[instance]))
                else:
                    self.sets[current] = self.leaf(("output", instance, pin))
                stack.pop()
                continue
            nets = [netlist.pins[instance].get(name) for name in library.gate(master, pin).inputs]
            waiting = [item for item in nets if item not in self.sets]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            total = 0
            for item in nets:
                total |= self.sets[item]
            self.sets[current] = total
        return self.sets[net]


class Patterns(Simulation):
    """the states that the solver found, one bit each; a leaf that a state leaves open is 0"""

    def __init__(self, states):
        super().__init__(max(len(states), 1), "states")
        self.states = states

    def leaf(self, item):
        if item not in self.leaves:
            value = 0
            for index, state in enumerate(self.states):
                if state.get(item):
                    value |= 1 << index
            self.leaves[item] = value
        return self.leaves[item]


COVERS = {}


def cover(table, width):
    """prime cubes that cover the rows where the table is 1, each a tuple of 1, 0 or None (free) an input; the
    first input is the most significant bit of the row"""
    if (table, width) in COVERS:
        return COVERS[(table, width)]
    rows = {row for row in range(1 << width) if (table >> row) & 1}
    cubes = {tuple((row >> (width - 1 - index)) & 1 for index in range(width)) for row in rows}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for cube in cubes:
            for index, bit in enumerate(cube):
                if bit is None:
                    continue
                other = cube[:index] + (1 - bit,) + cube[index + 1:]
                if other in cubes:
                    merged.add(cube[:index] + (None,) + cube[index + 1:])
                    used.add(cube)
                    used.add(other)
        primes |= cubes - used
        cubes = merged

    def rows_of(cube):
        found = [0]
        for bit in cube:
            found = [row * 2 + value for row in found for value in ((0, 1) if bit is None else (bit,))]
        return set(found)

    chosen = []
    left = set(rows)
    for cube in sorted(primes, key=lambda cube: -len(rows_of(cube))):
        if rows_of(cube) & left:
            chosen.append(cube)
            left -= rows_of(cube)
    COVERS[(table, width)] = chosen
    return chosen


class Formula:
    """netlists as clauses over shared leaves, for the solver"""

    def __init__(self, command, folder):
        self.command = command
        self.folder = folder
        self.count = 0
        self.clauses = []
        self.leaf_of = {}
        self.item_of = {}
        self.net_of = {}
        self.calls = 0
        self.written = -1
        self.text = ""

    def new(self):
        self.count += 1
        return self.count

    def leaf(self, item):
        if item not in self.leaf_of:
            self.leaf_of[item] = self.new()
            self.item_of[self.leaf_of[item]] = item
        return self.leaf_of[item]

    def literal(self, tag, netlist, net):
        key = (tag, net)
        if key in self.net_of:
            return self.net_of[key]
        library = netlist.library
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.net_of:
                stack.pop()
                continue
            if current is None:
                self.net_of[(tag, current)] = self.constant(0)
                stack.pop()
                continue
            if isinstance(current, str) and re.fullmatch(r"\d+'[bB][01]", current):
                self.net_of[(tag, current)] = self.constant(int(current[-1]))
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.net_of[(tag, current)] = self.leaf(("open", current))
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.net_of[(tag, current)] = self.leaf(("port", pin))
                stack.pop()
                continue
            master = netlist.masters[instance]
            if not netlist.is_cell(instance) or library.cell(master)["sequential"]:
                if instance in netlist.register_of:
                    stored = self.leaf(("register", netlist.register_of[instance]))
                    self.net_of[(tag, current)] = -stored if pin == "QN" else stored
                else:
                    self.net_of[(tag, current)] = self.leaf(("output", instance, pin))
                stack.pop()
                continue
            gate = library.gate(master, pin)
            nets = [netlist.pins[instance].get(name) for name in gate.inputs]
            waiting = [item for item in nets if (tag, item) not in self.net_of]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            inputs = [self.net_of[(tag, item)] for item in nets]
            if gate.kind == "buffer":
                self.net_of[(tag, current)] = inputs[0]
                continue
            if gate.kind == "inverter":
                self.net_of[(tag, current)] = -inputs[0]
                continue
            output = self.new()
            for value, cubes in ((1, cover(gate.table, len(inputs))),
                                 (0, cover(gate.table ^ ((1 << (1 << len(inputs))) - 1), len(inputs)))):
                for cube in cubes:
                    clause = [-literal if bit else literal for literal, bit in zip(inputs, cube) if bit is not None]
                    clause.append(output if value else -output)
                    self.clauses.append(clause)
            self.net_of[(tag, current)] = output
        return self.net_of[key]

    def constant(self, value):
        if "constant" not in self.leaf_of:
            self.leaf_of["constant"] = self.new()
            self.clauses.append([self.leaf_of["constant"]])
        return self.leaf_of["constant"] if value else -self.leaf_of["constant"]

    def gate(self, kind, inputs):
        output = self.new()
        if kind == "and":
            for literal in inputs:
                self.clauses.append([-output, literal])
            self.clauses.append([output] + [-literal for literal in inputs])
        elif kind == "or":
            for literal in inputs:
                self.clauses.append([output, -literal])
            self.clauses.append([-output] + list(inputs))
        else:
            first, second = inputs
            self.clauses += [[-output, first, second], [-output, -first, -second], [output, -first, second],
                             [output, first, -second]]
        return output

    def mux(self, select, high, low):
        return self.gate("or", [self.gate("and", [select, high]), self.gate("and", [-select, low])])

    def solve(self, extra, timeout=None):
        """a state of the leaves that meets every clause and the extra ones, None if there is none, or "open" when
        the solver has not decided within the time"""
        import subprocess
        self.calls += 1
        path = self.folder / "formula.cnf"
        if self.written != len(self.clauses):
            self.text = "".join(" ".join(map(str, clause)) + " 0\n" for clause in self.clauses)
            self.written = len(self.clauses)
        with open(path, "w") as file:
            file.write(f"p cnf {self.count} {len(self.clauses) + len(extra)}\n")
            file.write(self.text)
            for clause in extra:
                file.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(self.command.split() + [str(path), str(self.folder / "formula.proof")],
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "open"
        if result.returncode == 20:
            return None
        if result.returncode != 10:
            fail(f"the solver gave no answer (exit {result.returncode}): {result.stderr.strip()[:200]}")
        values = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                values.update(int(word) for word in line[2:].split())
        return {item: int(variable in values) for variable, item in self.item_of.items()}


def endpoints(netlist):
    """endpoint name to (instance or port, pin, net), and each register's clock gates"""
    found = {}
    library = netlist.library
    gate_names = {instance: ("gate", clock_sinks(netlist, instance)) for instance in netlist.masters
                  if netlist.is_cell(instance) and netlist.is_clock_gate(instance)}
    netlist.gate_names = gate_names
    netlist.gate_of = {name: instance for instance, name in gate_names.items()}
    netlist.chains = {}
    for instance, master in netlist.masters.items():
        pins = netlist.pins[instance]
        if instance in netlist.register_of:
            netlist.chains[netlist.register_of[instance]] = clock_chain(netlist, instance, gate_names)
            for pin in library.inputs(master):
                if pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                found[("register", netlist.register_of[instance], pin)] = (instance, pin, pins.get(pin))
        elif netlist.is_cell(instance) and netlist.is_clock_gate(instance):
            found[gate_names[instance]] = (instance, "ENA", pins.get("ENA"))
        elif not netlist.is_cell(instance) or (library.cell(master)["sequential"]):
            for pin, net in pins.items():
                if net in netlist.driver and netlist.driver[net] == (instance, pin):
                    continue
                if pin.lower() in ("clk", "ck", "clock") or pin.endswith("clk"):
                    continue
                found[("macro", instance, pin)] = (instance, pin, net)
    for port, net in netlist.outputs.items():
        found[("port", port)] = ("port", port, net)
    return found


def describe(name):
    if name[0] == "register":
        return f"{name[1]}/{name[2]}"
    if name[0] == "gate":
        registers = sorted(name[1])
        return f"clock gate of {registers[0]} and {len(registers) - 1} more" if len(registers) > 1 else \
            f"clock gate of {registers[0]}"
    if name[0] == "macro":
        return f"{name[1]}/{name[2]}"
    return f"port {name[1]}"


def read_once(tree):
    """the function of a tree as nested two-input terms on disjoint inputs where it splits so, such as an OA222 as
    three ORs under two ANDs, else the tree as the library writes it"""
    names = sorted({node[1] for node in walk(tree) if node[0] == "var"})
    rows = {bits: evaluate(tree, dict(zip(names, bits))) for bits in itertools.product((0, 1), repeat=len(names))}

    def build(inputs, table):
        if len(inputs) == 1:
            if table[(0,)] == 0 and table[(1,)] == 1:
                return ("var", inputs[0])
            if table[(0,)] == 1 and table[(1,)] == 0:
                return ("not", ("var", inputs[0]))
            return None
        for size in range(1, len(inputs) // 2 + 1):
            for first in itertools.combinations(range(len(inputs)), size):
                second = tuple(index for index in range(len(inputs)) if index not in first)
                for kind in ("and", "or"):
                    join = (lambda a, b: a & b) if kind == "and" else (lambda a, b: a | b)
                    pick = any if kind == "and" else all
                    left = {tuple(bits[index] for index in first): 0 for bits in table}
                    right = {tuple(bits[index] for index in second): 0 for bits in table}
                    for key in left:
                        left[key] = int(pick(value for bits, value in table.items()
                                             if tuple(bits[index] for index in first) == key))
                    for key in right:
                        right[key] = int(pick(value for bits, value in table.items()
                                              if tuple(bits[index] for index in second) == key))
                    if all(join(left[tuple(bits[index] for index in first)],
                                right[tuple(bits[index] for index in second)]) == value
                           for bits, value in table.items()):
                        a = build([inputs[index] for index in first], left)
                        b = build([inputs[index] for index in second], right)
                        if a is not None and b is not None:
                            return (kind, a, b)
        return None

    # of the function and its complement, the one with fewer terms and inverters
    direct = build(names, rows)
    inverse = build(names, {bits: 1 - value for bits, value in rows.items()})
    found = [candidate for candidate in (direct, ("not", inverse) if inverse is not None else None) if candidate]
    if not found:
        return tree
    return min(found, key=lambda candidate: sum(1 for node in walk(candidate) if node[0] != "var"))


def walk(tree):
    yield tree
    for child in tree[1:]:
        if isinstance(child, tuple):
            yield from walk(child)


def kind_of(master):
    """a cell's function, its name without drive and flavour"""
    return re.sub(r"x[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$", "", master)


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--released-registers", required=True)
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changed-registers", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--bits", type=int, default=1 << 16, help="random states simulated")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that the flow rewires, such as scan outputs")
    parser.add_argument("--solver", required=True, help="command of a SAT solver: CNF file, proof file; exit 10 or 20")
    parser.add_argument("--tries", type=int, default=40, help="terms that the solver tries for one endpoint")
    parser.add_argument("--batch", type=int, default=256, help="endpoints proved in one call of the solver")
    parser.add_argument("--timeout", type=float, default=60, help="seconds for one call of the solver")
    parser.add_argument("--spare-cells", default="",
                        help="SPARE_CELLS (kind, master, count): a gate of another kind is built from these kinds")
    parser.add_argument("--remap-cells", default="",
                        help="masters that may take a changed cone of up to four leaves in one cell")
    parser.add_argument("--port-chains", action="store_true",
                        help="a changed output port keeps the chain of buffers that drives it, not its last buffer alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    library = Library(args.libs)
    fields = args.spare_cells.split()
    spare_masters = {fields[index]: fields[index + 1] for index in range(0, len(fields) - 2, 3)}
    spare_kinds = {kind_of(master) for master in spare_masters.values()}
    for kind in ("inv", "and2", "or2", "xor2"):
        if spare_masters and kind not in spare_masters:
            fail(f"--spare-cells has no {kind}")
    released = Netlist(args.released, args.top, library, read_registers(args.released_registers))
    changed = Netlist(args.changed, args.top, library, read_registers(args.changed_registers))
    layout = Netlist(args.layout, args.top, library, read_registers(args.released_registers))
    before = endpoints(released)
    after = endpoints(changed)
    placed = endpoints(layout)
    for found in (before, after, placed):
        for name in [name for name in found if name[0] == "port" and any(fnmatch.fnmatchcase(name[1], pattern)
                                                                          for pattern in args.inserted)]:
            del found[name]
    # registers that only the changed RTL has are built into the layout with their cones, under the synthesis names
    new_registers = set(changed.register_of.values()) - set(released.register_of.values())
    added = {name for name in set(after) - set(before) if name[0] == "register" and name[1] in new_registers}
    missing = sorted(describe(name) for name in set(before) ^ set(after) if name[0] != "gate" and name not in added)
    if missing:
        fail("endpoints that only one synthesized netlist has: " + ", ".join(missing[:20]))
    regrouped_gates = sorted(describe(name) for name in set(before) ^ set(after) if name[0] == "gate")

    # every netlist is run on the same random states of registers, ports and macro outputs. synthesis draws the
    # cells anew after any change of the text, so endpoints are compared by value, and each register where its
    # clock gates let it load
    simulation = Simulation(args.bits, args.seed)
    mask = simulation.mask
    released_value = simulation.run(released)
    changed_value = simulation.run(changed)
    layout_value = simulation.run(layout)

    def enable(netlist, value, chain, full):
        total = full
        for gate in chain:
            total &= value(netlist.pins[netlist.gate_of[gate]].get("ENA"))
        return total

    compared = [name for name in sorted(after, key=describe)
                if not (name[0] == "gate" and name not in before) and name not in added]
    regrouped = [name for name in compared
                 if name[0] == "register" and released.chains[name[1]] != changed.chains[name[1]]]

    def judge(states, old_value, new_value):
        """endpoints whose values differ on these states; a register counts where its clock gates let it load"""
        full = states.mask
        found = set()
        for name in compared:
            new = new_value(after[name][2])
            if name[0] != "register":
                if old_value(before[name][2]) != new:
                    found.add(name)
                continue
            loads = enable(changed, new_value, changed.chains[name[1]], full)
            if name in regrouped:
                # the released gates, with the changed enables where the changed netlist has the same gate
                total = full
                for gate in released.chains[name[1]]:
                    source, value = (changed, new_value) if gate in changed.gate_of else (released, old_value)
                    total &= value(source.pins[source.gate_of[gate]].get("ENA"))
                stored = states.leaf(("register", name[1]))
                old_next = (total & old_value(before[name][2])) | ((full ^ total) & stored)
                new_next = (loads & new) | ((full ^ loads) & stored)
                if old_next != new_next:
                    found.add(name)
            elif (old_value(before[name][2]) ^ new) & loads:
                found.add(name)
        return found

    differing = judge(simulation, released_value, changed_value)

    # endpoints whose registers, ports and macro outputs differ between the netlists are counted for the record; the
    # solver decides them with the rest
    leaf_index = {}
    released_support = Support(released, leaf_index)
    changed_support = Support(changed, leaf_index)
    supported = set()
    for name in compared:
        if name in differing or name in regrouped:
            continue
        if released_support.of(before[name][2]) != changed_support.of(after[name][2]):
            supported.add(name)
    # every other endpoint is proved unchanged by the solver, a batch at a time. a state in which a batch differs is
    # run on both netlists; a batch that is not settled in time is split, and an endpoint that is not settled alone
    # counts as changed, so that its cone is built anew
    import random
    formula = Formula(args.solver, out)

    def miter(name):
        old = formula.literal("released", released, before[name][2])
        new = formula.literal("changed", changed, after[name][2])
        if name[0] != "register":
            return formula.gate("xor", [old, new])
        loads = [formula.literal("changed", changed, changed.pins[changed.gate_of[gate]].get("ENA"))
                 for gate in changed.chains[name[1]]]
        if name not in regrouped:
            return formula.gate("and", [formula.gate("xor", [old, new])] + loads) if loads else \
                formula.gate("xor", [old, new])
        stored = formula.leaf(("register", name[1]))
        total = []
        for gate in released.chains[name[1]]:
            source, tag = (changed, "changed") if gate in changed.gate_of else (released, "released")
            total.append(formula.literal(tag, source, source.pins[source.gate_of[gate]].get("ENA")))
        old_load = formula.gate("and", total) if total else formula.constant(1)
        new_load = formula.gate("and", loads) if loads else formula.constant(1)
        return formula.gate("xor", [formula.mux(old_load, old, stored), formula.mux(new_load, new, stored)])

    undecided = []
    counterexamples = 0

    def settle(batch):
        nonlocal counterexamples
        # a state found for another batch may already have marked some of these endpoints
        batch = [name for name in batch if name not in differing]
        while batch:
            state = formula.solve([[miter(name) for name in batch]], timeout=args.timeout)
            if state is None:
                return
            if state == "open":
                if len(batch) == 1:
                    undecided.append(batch[0])
                    differing.add(batch[0])
                    return
                settle(batch[:len(batch) // 2])
                settle(batch[len(batch) // 2:])
                return
            counterexamples += 1
            generator = random.Random(f"{args.seed}:{counterexamples}")
            states = [state] + [{item: (generator.getrandbits(1) if generator.random() < 0.1 else value)
                                 for item, value in state.items()} for _ in range(255)]
            found = Patterns(states)
            more = judge(found, found.run(released), found.run(changed)) - differing
            if not more & set(batch):
                fail("a state from the solver shows no difference when it is run")
            differing.update(more)
            batch = [name for name in batch if name not in differing]

    rest = [name for name in compared if name not in differing]
    for start in range(0, len(rest), args.batch):
        settle(rest[start:start + args.batch])

    # a register that the changed synthesis loads through its data pin, where the layout gates its clock, keeps the
    # layout's gate when the changed next state holds the register wherever that gate is shut: its data pin then
    # takes the changed function
    behind_kept_gate = set()
    for name in [name for name in regrouped if name in differing]:
        if changed.chains[name[1]] or name not in placed:
            continue
        loads = [formula.literal("layout", layout, layout.pins[layout.gate_of[gate]].get("ENA"))
                 for gate in layout.chains.get(name[1], ())]
        if not loads:
            continue
        stored = formula.leaf(("register", name[1]))
        new = formula.literal("changed", changed, after[name][2])
        shut = formula.gate("and", [-formula.gate("and", loads), formula.gate("xor", [new, stored])])
        if formula.solve([[shut]], timeout=args.timeout) is None:
            behind_kept_gate.add(name)
    # a register whose gate an earlier functional ECO kept, where the released synthesis loads it through its data
    # pin, has the layout's gate, and a change of its next state is sought as that gate with another enable
    layout_kept = {name for name in compared if name[0] == "register" and name in placed and not changed.chains[name[1]]
                   and layout.chains.get(name[1]) and layout.chains[name[1]] != released.chains.get(name[1])}
    behind_kept_gate.update(name for name in layout_kept if name in differing)
    changed_regrouped = [describe(name) for name in regrouped if name in differing and name not in behind_kept_gate]
    if changed_regrouped:
        fail("registers with other clock gates and another next state: " + ", ".join(changed_regrouped[:20]))
    regrouped = [name for name in regrouped if name not in differing]
    absent = [describe(name) for name in differing | supported if name not in placed]
    if absent:
        fail("changed endpoints that the layout lacks: " + ", ".join(absent[:20]))

    # released endpoints that the layout computes otherwise: none is expected, since repair keeps the function
    def next_state(netlist, value, name, net):
        load = enable(netlist, value, netlist.chains.get(name[1], ()), mask)
        return (load & value(net)) | ((mask ^ load) & simulation.leaf(("register", name[1])))

    unlike = [describe(name) for name, (_, _, net) in before.items()
              if name in placed and name not in regrouped and name[0] != "gate" and name not in layout_kept
              and released_value(net) != layout_value(placed[name][2])]
    unlike += [describe(name) for name in sorted(layout_kept, key=describe) if name in before
               and next_state(released, released_value, name, before[name][2])
               != next_state(layout, layout_value, name, placed[name][2])]
    if unlike:
        fail("the layout computes these released endpoints otherwise: " + ", ".join(unlike[:20]))

    # the layout's nets by value; of several, those whose driver is a gate come first, then buffers, then ports
    by_value = {}
    for net in list(layout.driver):
        instance, pin = layout.driver[net]
        if instance == "port":
            rank = 3
        elif instance in layout.register_of or library.cell(layout.masters[instance])["sequential"]:
            rank = 0
        else:
            rank = 1 if library.gate(layout.masters[instance], pin).kind == "buffer" else 0
        by_value.setdefault(layout_value(net), []).append((rank, net))
    for value in by_value:
        by_value[value].sort()

    # new gates for each changed cone, on the layout's nets where one carries the same values
    created = {}
    cells = []
    nets = []
    connections = []
    counter = itertools.count(1)

    # a net that is rarely 0 or rarely 1 may agree with another on every state drawn and still differ, so such a
    # net is built anew from its inputs
    rare = args.bits >> 10
    reuse_formula = Formula(args.solver, out)
    proved = {}

    # a changed cone whose leaves are at most four nets that the layout has, or registers and ports, can be taken by
    # one cell of --remap-cells over those leaves, either way round, where synthesis drew it as several or as a cell
    # with more pins. the cell with the fewest new inverters, then the fewest inputs, is proved by the solver first
    remap_masters = []
    for master in args.remap_cells.split():
        if len(library.outputs(master)) != 1 or not 1 <= len(library.inputs(master)) <= 4:
            fail(f"--remap-cells: {master} is not a cell of one output and up to four inputs")
        output_pin = library.outputs(master)[0]
        remap_masters.append((master, library.inputs(master),
                              parse_function(library.cell(master)["pins"][output_pin][1])))
    remap_tables = {}
    inverted_nets = {}

    def is_leaf(net):
        instance, _ = changed.driver.get(net, (None, None))
        return instance is None or instance == "port" or instance in changed.register_of \
            or library.cell(changed.masters[instance])["sequential"] or changed_value(net) in by_value

    def remap(net):
        instance, pin = changed.driver.get(net, (None, None))
        if instance is None or is_leaf(net):
            return None
        leaves = []
        inner = []

        def expand(item, depth):
            if is_leaf(item):
                if item not in leaves:
                    leaves.append(item)
                return len(leaves) <= 4
            if depth == 0:
                return False
            driver, _ = changed.driver[item]
            if driver not in inner:
                inner.append(driver)
            return all(expand(changed.pins[driver][input_pin], depth - 1)
                       for input_pin in library.inputs(changed.masters[driver]))

        if not expand(net, 4) or len(leaves) > 4:
            return None

        def cone_value(item, values):
            if item in leaves:
                return values[leaves.index(item)]
            driver, output_pin = changed.driver[item]
            master = changed.masters[driver]
            tree = parse_function(library.cell(master)["pins"][output_pin][1])
            return evaluate(tree, {input_pin: cone_value(changed.pins[driver][input_pin], values)
                                   for input_pin in library.inputs(master)})

        rows = list(itertools.product((0, 1), repeat=len(leaves)))
        table = tuple(cone_value(net, row) for row in rows)
        key = (len(leaves), table)
        if key not in remap_tables:
            options = []
            literals = [(index, polarity) for index in range(len(leaves)) for polarity in (0, 1)]
            for order, (master, pins, tree) in enumerate(remap_masters):
                for choice in itertools.product(literals, repeat=len(pins)):
                    if all(tuple(evaluate(tree, {input_pin: row[index] ^ polarity
                                                 for input_pin, (index, polarity) in zip(pins, choice)})
                                 for row in rows)[position] == table[position] for position in range(len(rows))):
                        options.append((len({item for item in choice if item[1]}), len(pins), order, master,
                                        choice))
            remap_tables[key] = sorted(options)
        # no gain where the synthesized cone is already one cell of as few inputs
        if len(inner) == 1 and remap_tables[key] and \
                len(library.inputs(changed.masters[inner[0]])) <= remap_tables[key][0][1]:
            return None
        for inverters, _, _, master, choice in remap_tables[key][:8]:
            pins, tree = next(item[1:] for item in remap_masters if item[0] == master)

            def encode(node, assignment):
                kind = node[0]
                if kind == "var":
                    index, polarity = assignment[node[1]]
                    literal = reuse_formula.literal("changed", changed, leaves[index])
                    return -literal if polarity else literal
                if kind == "const":
                    return reuse_formula.constant(node[1])
                if kind == "not":
                    return -encode(node[1], assignment)
                return reuse_formula.gate(kind, [encode(node[1], assignment), encode(node[2], assignment)])

            assignment = dict(zip(pins, choice))
            if reuse_formula.solve([[reuse_formula.gate("xor", [reuse_formula.literal("changed", changed, net),
                                                                encode(tree, assignment)])]]) is not None:
                continue
            sources = {}
            for input_pin, (index, polarity) in assignment.items():
                source = realize(leaves[index])
                if polarity:
                    if source not in inverted_nets:
                        inverted_nets[source] = invert(source)
                    source = inverted_nets[source]
                sources[input_pin] = source
            number = next(counter)
            cell = f"{args.prefix}_{number}"
            output = f"{args.prefix}_net_{number}"
            cells.append((cell, master))
            nets.append(output)
            for input_pin, source in sources.items():
                connections.append((cell, input_pin, source))
            connections.append((cell, library.outputs(master)[0], output))
            remapped.append(f"{net}: {master} over {', '.join(leaves)} for {len(inner)} cells")
            return output
        return None

    remapped = []

    def realize(net):
        value = changed_value(net)
        ones = value.bit_count()
        # every net that carries the same values is a candidate, proved by the solver before it is used; of a
        # rare value only the first few are tried
        limit = 64 if min(ones, args.bits - ones) >= rare else 8
        for _, candidate in by_value.get(value, [])[:limit]:
            if (net, candidate) not in proved:
                proved[(net, candidate)] = reuse_formula.solve([[reuse_formula.gate(
                    "xor", [reuse_formula.literal("changed", changed, net),
                            reuse_formula.literal("layout", layout, candidate)])]]) is None
            if proved[(net, candidate)]:
                return candidate
        if net in created:
            return created[net]
        if remap_masters:
            found = remap(net)
            if found:
                created[net] = found
                return found
        instance, pin = changed.driver.get(net, (None, None))
        if changed.register_of.get(instance) in new_registers:
            build_register(instance)
            return created[net]
        if instance is None or instance == "port" or instance in changed.register_of \
                or library.cell(changed.masters[instance])["sequential"]:
            inverse = mask ^ value
            if inverse not in by_value:
                fail(f"no net of the layout carries {net} of the changed netlist or its complement")
            number = next(counter)
            name = f"{args.prefix}_{number}"
            output = f"{args.prefix}_net_{number}"
            cells.append((name, "INVx1_ASAP7_75t_R"))
            nets.append(output)
            connections.append((name, "A", by_value[inverse][0][1]))
            connections.append((name, "Y", output))
            created[net] = output
            return output
        master = changed.masters[instance]
        if spare_masters and kind_of(master) not in spare_kinds and len(library.outputs(master)) == 1 \
                and library.inputs(master):
            inputs = {input_pin: realize(changed.pins[instance][input_pin]) for input_pin in library.inputs(master)}
            created[net] = build_tree(read_once(parse_function(library.cell(master)["pins"][pin][1])), inputs)
            return created[net]
        number = next(counter)
        name = f"{args.prefix}_{number}"
        cells.append((name, master))
        for output_pin in library.outputs(master):
            output_net = changed.pins[instance].get(output_pin)
            if output_net is None:
                continue
            output = f"{args.prefix}_net_{number}" + ("" if output_pin == pin else f"_{output_pin}")
            nets.append(output)
            connections.append((name, output_pin, output))
            created[output_net] = output
        for input_pin in library.inputs(master):
            connections.append((name, input_pin, realize(changed.pins[instance][input_pin])))
        return created[net]

    # a gate of a kind that no spare has is built of the spares' kinds, two inputs at a time, so that the change can
    # go onto spares
    def build_tree(node, inputs):
        kind = node[0]
        if kind == "var":
            return inputs[node[1]]
        if kind == "not" and node[1][0] == "not":
            return build_tree(node[1][1], inputs)
        if kind == "not" and node[1][0] in ("and", "or") and "nand2" in spare_masters and "nor2" in spare_masters:
            gate = spare_masters["nand2" if node[1][0] == "and" else "nor2"]
            sources = [build_tree(node[1][1], inputs), build_tree(node[1][2], inputs)]
        elif kind == "not":
            gate = spare_masters["inv"]
            sources = [build_tree(node[1], inputs)]
        elif kind in ("and", "or", "xor"):
            gate = spare_masters[kind + "2"]
            sources = [build_tree(node[1], inputs), build_tree(node[2], inputs)]
        else:
            fail(f"no spare kind builds {node}")
        number = next(counter)
        cell = f"{args.prefix}_{number}"
        output = f"{args.prefix}_net_{number}"
        cells.append((cell, gate))
        nets.append(output)
        for input_pin, source in zip(library.inputs(gate), sources):
            connections.append((cell, input_pin, source))
        connections.append((cell, library.outputs(gate)[0], output))
        return output

    # a new register takes the clock net of a layout register on the same clock behind the same gates, the nearest
    # that it feeds where there is one, so that it joins the tree at a leaf
    layout_instance = {name: instance for instance, name in layout.register_of.items()}

    def clock_net(instance, pin):
        source = changed.pins[instance].get(pin)
        chain = changed.chains[changed.register_of[instance]]
        peers = {other for other, name in changed.register_of.items()
                 if name in layout_instance and changed.pins[other].get(pin) == source
                 and layout.chains.get(name) == chain}
        if not peers:
            fail(f"no register of the layout shares the clock of {instance}")
        seen = {instance}
        level = [instance]
        for _ in range(8):
            following = []
            for current in level:
                for output_pin in library.outputs(changed.masters[current]):
                    for load, _ in changed.loads.get(changed.pins[current].get(output_pin), []):
                        if load in seen or load not in changed.masters:
                            continue
                        seen.add(load)
                        if load in peers:
                            return layout.pins[layout_instance[changed.register_of[load]]][pin]
                        following.append(load)
            level = following
        return layout.pins[layout_instance[changed.register_of[sorted(peers)[0]]]][pin]

    def build_register(instance):
        master = changed.masters[instance]
        cells.append((instance, master))
        for output_pin in library.outputs(master):
            output_net = changed.pins[instance].get(output_pin)
            if output_net is None:
                continue
            output = f"{args.prefix}_net_{next(counter)}"
            nets.append(output)
            connections.append((instance, output_pin, output))
            created[output_net] = output
        for input_pin in library.inputs(master):
            if input_pin in CLOCK_PINS:
                connections.append((instance, input_pin, clock_net(instance, input_pin)))
            elif input_pin not in SCAN_PINS:
                connections.append((instance, input_pin, realize(changed.pins[instance][input_pin])))

    # an endpoint that only its inputs mark is changed only where the solver finds a state in which the layout's
    # net differs from the changed function, where the endpoint loads
    unchanged = [name for name in supported if name not in differing]

    # a changed function is first sought as the endpoint's old net joined with one net of the changed cone by an
    # AND or an OR gate, such as a wider clock gate enable, so that the old cone stays and only the new term is
    # built. of the terms that the solver proves, the one with the smallest cone is taken. the joining gate is a
    # strong low-threshold one, since a clock gate's enable has the least time of any path
    joins = {"or": ("OR2x4_ASAP7_75t_SL", lambda old, term: old | term),
             "and": ("AND2x4_ASAP7_75t_SL", lambda old, term: old & term)}
    misses = []
    small_terms = []
    found_terms = []

    def cone_size(net, limit=400):
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            instance, pin = changed.driver.get(current, (None, None))
            if instance in (None, "port") or instance in changed.register_of \
                    or library.cell(changed.masters[instance])["sequential"]:
                continue
            stack.extend(changed.pins[instance].get(item) for item in library.gate(changed.masters[instance], pin).inputs)
        return len(seen)

    def join(name, old_net):
        new_net = after[name][2]
        chain = changed.chains[name[1]] if name[0] == "register" else ()
        if not small_terms:
            sizes = {net: cone_size(net, 60) for net in changed.driver if changed.driver[net][0] != "port"}
            small_terms.extend(sorted((net for net in sizes if sizes[net] < 60), key=lambda net: (sizes[net], net)))
        # terms that joined another endpoint come first, such as one engine's clear for both of its gates
        terms = list(dict.fromkeys(found_terms + small_terms))
        tried = 0
        order = ["or", "and"] if name[0] == "gate" else ["and", "or"]
        for kind in order:
            master, operation = joins[kind]
            for inverted in (False, True):
                for term in terms:
                    passed = True
                    for states, old_value, new_value in [(simulation, layout_value, changed_value)] + misses:
                        loads = enable(changed, new_value, chain, states.mask)
                        value = new_value(term)
                        if inverted:
                            value ^= states.mask
                        if (operation(old_value(old_net), value) ^ new_value(new_net)) & loads:
                            passed = False
                            break
                    if not passed:
                        continue
                    tried += 1
                    if tried > args.tries:
                        return None
                    literal = reuse_formula.literal("changed", changed, term)
                    old = reuse_formula.literal("layout", layout, old_net)
                    combined = reuse_formula.gate(kind, [old, -literal if inverted else literal])
                    miter = reuse_formula.gate("xor", [combined, reuse_formula.literal("changed", changed, new_net)])
                    loads = [reuse_formula.literal("changed", changed, changed.pins[changed.gate_of[gate]].get("ENA"))
                             for gate in chain]
                    state = reuse_formula.solve([[reuse_formula.gate("and", [miter] + loads) if loads else miter]])
                    if state is None:
                        found_terms.append(term)
                        return kind, master, term, inverted
                    found = Patterns([state])
                    misses.append((found, found.run(layout), found.run(changed)))
        return None

    def invert(source):
        number = next(counter)
        cell = f"{args.prefix}_{number}"
        output = f"{args.prefix}_net_{number}"
        cells.append((cell, "INVx1_ASAP7_75t_R"))
        nets.append(output)
        connections.extend([(cell, "A", source), (cell, "Y", output)])
        return output

    reconnect = []
    joined = []
    shared = {}

    # the registers that keep the layout's clock gate are first sought as that gate with a narrower enable, its old
    # enable joined by an AND gate with one net of the changed netlist, so that their data pins stay as they are
    def narrower(gate, sinks, replace=False):
        if not small_terms:
            sizes = {net: cone_size(net, 60) for net in changed.driver if changed.driver[net][0] != "port"}
            small_terms.extend(sorted((net for net in sizes if sizes[net] < 60), key=lambda net: (sizes[net], net)))
        enable_net = placed[gate][2]
        outer = [layout.pins[layout.gate_of[other]].get("ENA") for other in layout.chains[sinks[0]] if other != gate]
        tried = 0
        for inverted in (False, True):
            for term in small_terms:
                passed = True
                for states, old_value, new_value in [(simulation, layout_value, changed_value)] + misses:
                    value = new_value(term) ^ (states.mask if inverted else 0)
                    load = value if replace else old_value(enable_net) & value
                    for net in outer:
                        load &= old_value(net)
                    for register in sinks:
                        stored = states.leaf(("register", register))
                        kept = (load & old_value(placed[("register", register, "D")][2])) | ((states.mask ^ load) & stored)
                        if kept != new_value(after[("register", register, "D")][2]):
                            passed = False
                            break
                    if not passed:
                        break
                if not passed:
                    continue
                tried += 1
                if tried > args.tries:
                    return None
                literal = reuse_formula.literal("changed", changed, term)
                load = reuse_formula.gate("and", ([] if replace else [reuse_formula.literal("layout", layout, enable_net)])
                                          + [-literal if inverted else literal]
                                          + [reuse_formula.literal("layout", layout, net) for net in outer])
                miters = []
                for register in sinks:
                    stored = reuse_formula.leaf(("register", register))
                    kept = reuse_formula.mux(load, reuse_formula.literal("layout", layout,
                                                                         placed[("register", register, "D")][2]), stored)
                    miters.append(reuse_formula.gate("xor", [kept, reuse_formula.literal(
                        "changed", changed, after[("register", register, "D")][2])]))
                state = reuse_formula.solve([miters])
                if state is None:
                    return term, inverted
                found = Patterns([state])
                misses.append((found, found.run(layout), found.run(changed)))
        return None

    by_gate = {}
    for name in behind_kept_gate:
        by_gate.setdefault(layout.chains[name[1]][-1], []).append(name[1])
    for gate, registers in sorted(by_gate.items(), key=lambda item: sorted(item[1])):
        sinks = sorted(gate[1])
        if set(sinks) - set(registers) or gate not in placed:
            continue
        found = narrower(gate, sinks)
        if found is None:
            # the gate takes a new enable of its own, one net of the changed netlist, when that holds every register
            # wherever the changed next state does
            found = narrower(gate, sinks, replace=True)
            if found is None:
                continue
            term, inverted = found
            instance, pin, net = placed[gate]
            source = realize(term)
            if inverted:
                source = invert(source)
            joined.append(f"{describe(gate)}: enable {term}{' inverted' if inverted else ''} in place of {net}, for "
                          f"{len(sinks)} registers whose data pins stay")
            reconnect.append((gate, instance, pin, net, source))
            for register in sinks:
                differing.discard(("register", register, "D"))
            continue
        term, inverted = found
        instance, pin, net = placed[gate]
        if (net, term, inverted) in shared:
            joined.append(f"{describe(gate)}: the same gate as another clock gate on {net}")
            reconnect.append((gate, instance, pin, net, shared[(net, term, inverted)]))
            for register in sinks:
                differing.discard(("register", register, "D"))
            continue
        source = realize(term)
        if inverted:
            source = invert(source)
        number = next(counter)
        cell = f"{args.prefix}_{number}"
        output = f"{args.prefix}_net_{number}"
        cells.append((cell, joins["and"][0]))
        nets.append(output)
        connections += [(cell, "A", net), (cell, "B", source), (cell, "Y", output)]
        joined.append(f"{describe(gate)}: and with {term}{' inverted' if inverted else ''}, for {len(sinks)} "
                      f"registers whose data pins stay")
        reconnect.append((gate, instance, pin, net, output))
        shared[(net, term, inverted)] = output
        for register in sinks:
            differing.discard(("register", register, "D"))

    # gates with few registers first, so that a wide gate can take the term that joined a narrow one
    for name in sorted(differing, key=lambda name: (name[0] != "gate", len(name[1]) if name[0] == "gate" else 0,
                                                    describe(name))):
        if name[0] == "register" and layout.chains.get(name[1]) != changed.chains[name[1]] \
                and name not in behind_kept_gate:
            fail(f"{describe(name)} changed, and its clock gates in the layout differ from the changed netlist's")
        instance, pin, net = placed[name]
        found = join(name, net) if name[0] == "gate" else None
        if found and (net, found) in shared:
            source = shared[(net, found)]
            joined.append(f"{describe(name)}: the same gate as another endpoint on {net}")
        elif found:
            kind, master, term, inverted = found
            source = realize(term)
            if inverted:
                source = invert(source)
            number = next(counter)
            cell = f"{args.prefix}_{number}"
            output = f"{args.prefix}_net_{number}"
            cells.append((cell, master))
            nets.append(output)
            connections += [(cell, "A", net), (cell, "B", source), (cell, "Y", output)]
            joined.append(f"{describe(name)}: {kind} with {term}{' inverted' if inverted else ''}")
            shared[(net, found)] = output
            source = output
        else:
            source = realize(after[name][2])
        if source != net and instance == "port" and net in layout.driver \
                and layout.masters.get(layout.driver[net][0], "").startswith("BUF"):
            # an output port keeps its net and its buffer, whose input takes the new function. with --port-chains it
            # keeps the whole chain of buffers before it, each the only load of the one before, so that the repeaters
            # of a long port wire stay and the new function enters at the chain's head
            buffer = layout.driver[net][0]
            while args.port_chains:
                head = layout.pins[buffer][library.inputs(layout.masters[buffer])[0]]
                driver = layout.driver.get(head, ("port", None))[0]
                if driver == "port" or not layout.masters.get(driver, "").startswith("BUF") \
                        or len(layout.loads.get(head, [])) != 1:
                    break
                buffer = driver
            input_pin = library.inputs(layout.masters[buffer])[0]
            reconnect.append((name, buffer, input_pin, layout.pins[buffer][input_pin], source))
        elif source != net:
            reconnect.append((name, instance, pin, net, source))

    # a new register that no changed cone reads is built all the same
    built = {cell for cell, _ in cells}
    for instance in sorted(changed.register_of):
        if changed.register_of[instance] in new_registers and instance not in built:
            build_register(instance)

    # the gates that the patch leaves without a load, as the layout stage removes them, and the nets that it touches
    loads = {net: set(items) for net, items in layout.loads.items()}
    for name, pin, net in connections:
        if net in layout.driver or net in layout.loads:
            loads.setdefault(net, set()).add((name, pin))
    waiting = []
    touched = set(nets)
    touched.update(net for _, _, net in connections)
    for endpoint, instance, pin, old, source in reconnect:
        touched.add(old)
        if instance != "port":
            loads.get(old, set()).discard((instance, pin))
        waiting.append(old)
    outputs = set(layout.outputs.values())
    dead = []
    while waiting:
        net = waiting.pop()
        if loads.get(net) or net in outputs:
            continue
        instance, pin = layout.driver.get(net, ("port", None))
        if instance == "port" or instance in dead or instance in layout.register_of \
                or library.cell(layout.masters[instance])["sequential"] \
                or re.match(r"(DFF|SDF|ICG|DHL|DLL|TIE)", layout.masters[instance]):
            continue
        if any(loads.get(layout.pins[instance].get(output)) for output in library.outputs(layout.masters[instance])):
            continue
        dead.append(instance)
        for item in layout.pins[instance].values():
            touched.add(item)
        for input_pin in library.inputs(layout.masters[instance]):
            item = layout.pins[instance].get(input_pin)
            loads.get(item, set()).discard((instance, input_pin))
            waiting.append(item)
    touched.discard(None)

    with open(out / "patch.tcl", "w") as script:
        script.write(f"# generated by flow/eco_cones.py from {args.changed} against {args.layout}\n")
        for name, master in cells:
            script.write(f"eco_cell {tcl(name)} {master}\n")
        for net in nets:
            script.write(f"eco_net {tcl(net)}\n")
        for name, pin, net in connections:
            script.write(f"eco_connect {tcl(name)} {pin} {tcl(net)}\n")
        for endpoint, instance, pin, old, source in reconnect:
            if instance == "port":
                script.write(f"eco_port {tcl(pin)} {tcl(source)}\n")
            else:
                script.write(f"eco_reconnect {tcl(instance)} {pin} {tcl(source)}\n")

    with open(out / "cones.txt", "w") as report:
        report.write("# generated by flow/eco_cones.py\n")
        report.write(f"random states {args.bits}\n")
        report.write(f"endpoints compared {len(after)}\n")
        report.write(f"endpoints proved unchanged by the solver in batches of {args.batch}, "
                     f"{len(rest) - len(set(rest) & differing)} of {len(rest)}\n")
        report.write(f"states from the solver {counterexamples}\n")
        report.write(f"endpoints the solver did not settle in {args.timeout:.0f} s, taken as changed {len(undecided)}\n")
        for name in undecided:
            report.write(f"not settled: {describe(name)}\n")
        report.write(f"endpoints whose inputs differ, proved unchanged by the solver {len(unchanged)}\n")
        report.write(f"endpoints that differ on random states or by the solver {len(differing)}\n")
        report.write(f"endpoints changed {len(reconnect)}\n")
        report.write(f"reused nets proved by the solver {sum(proved.values())} of {len(proved)}\n")
        report.write(f"cells added {len(cells)}\n")
        report.write(f"registers added {len(new_registers)}\n")
        for instance in sorted(instance for instance, name in changed.register_of.items() if name in new_registers):
            report.write(f"register added: {instance}\n")
        report.write(f"cells left without a load {len(dead)}\n")
        report.write(f"nets touched {len(touched)}\n")
        report.write(f"nets added {len(nets)}\n")
        counts = {}
        for _, master in cells:
            counts[master] = counts.get(master, 0) + 1
        for master in sorted(counts):
            report.write(f"cell {master} {counts[master]}\n")
        for endpoint, instance, pin, old, source in reconnect:
            report.write(f"endpoint {describe(endpoint)} at {instance}/{pin} from {old} to {source}\n")
        for line in joined:
            report.write(f"joined with the old net: {line}\n")
        for line in remapped:
            report.write(f"taken by one cell: {line}\n")
        report.write(f"registers under other clock gates with the same next state {len(regrouped)}\n")
        report.write(f"changed registers that keep the layout's clock gate {len(behind_kept_gate)}\n")
        for name in sorted(behind_kept_gate, key=describe):
            report.write(f"keeps the layout's clock gate: {describe(name)}\n")
        for name in regrouped_gates:
            report.write(f"clock gate of one synthesis only: {name}\n")
        for name in regrouped:
            report.write(f"same next state under other clock gates: {describe(name)}\n")
    print(f"eco_cones: {len(after)} endpoints compared, {len(reconnect)} changed, {len(cells)} cells and "
          f"{len(nets)} nets to add, {len(regrouped)} registers under other clock gates with the same next state")


if __name__ == "__main__":
    main()
