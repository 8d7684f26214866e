#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

sys.setrecursionlimit(20000)

WIDTH = 8192
MASK = (1 << WIDTH) - 1
RARE = 8
SEED = "spmm-eco"
SKIPPED_PORTS = ("scan_out",)


class PatchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# base layout, as written by eco_dump.tcl

class Layout:
    def __init__(self, path):
        self.masters = {}
        self.regions = {}
        self.ports = {}
        self.cells = {}
        self.places = {}
        self.raw = {}
        for line in path.read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "master":
                pins = dict(field.rsplit(":", 1) for field in fields[5:])
                self.masters[fields[1]] = {"type": fields[2], "pins": pins}
            elif fields[0] == "region":
                self.regions.setdefault(fields[1], []).append(tuple(int(value) for value in fields[2:6]))
            elif fields[0] == "port":
                net = self.net_name(fields[3])
                self.ports[plain(fields[1])] = (fields[2], net)
            elif fields[0] == "inst":
                name = plain(fields[1])
                self.raw[name] = fields[1]
                pins = {}
                for field in fields[8:]:
                    pin, net = field.split("=", 1)
                    pins[pin] = self.net_name(net)
                self.cells[name] = (fields[2], pins)
                self.places[name] = (int(fields[3]), int(fields[4]), fields[5], fields[6], fields[7])

    def net_name(self, raw):
        name = plain(raw)
        self.raw[("net", name)] = raw
        return name


# synthesized netlist, flattened from the top module

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_$][\w$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[\[\]:{},])")


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise PatchError(f"cannot read '{text[position:position + 40]}'")
            break
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * step if digit in "xXzZ" else format(int(digit, 16), f"0{step}b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["const1" if bit == "1" else "const0" for bit in bits]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire", "reg"):
                match = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement, re.S)
                for item in match.group(4).split(","):
                    item = plain(item.strip())
                    if match.group(2) is not None:
                        self.ranges[item] = (int(match.group(2)), int(match.group(3)))
                    if keyword != "wire" and keyword != "reg":
                        self.directions[item] = keyword
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((left, right))
                continue
            match = re.fullmatch(r"(\\\S+|\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise PatchError(f"{name}: cannot read '{statement[:80]}'")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()])*)\)", match.group(3)):
                connections[pin.group(1)] = pin.group(2).strip()
            self.instances.append((plain(match.group(1)), plain(match.group(2)), connections))

    def bits(self, text):
        tokens = tokenize(text)
        bits, rest = self.parse(tokens)
        if rest:
            raise PatchError(f"{self.name}: trailing '{' '.join(rest)}'")
        return bits

    def parse(self, tokens):
        if not tokens:
            return [], tokens
        head = tokens[0]
        if head == "{":
            bits = []
            tokens = tokens[1:]
            while tokens[0] != "}":
                part, tokens = self.parse(tokens)
                bits += part
                if tokens[0] == ",":
                    tokens = tokens[1:]
            return bits, tokens[1:]
        if "'" in head:
            return constant_bits(head), tokens[1:]
        name = plain(head)
        tokens = tokens[1:]
        if tokens and tokens[0] == "[":
            high = int(tokens[1])
            if tokens[2] == ":":
                low = int(tokens[3])
                tokens = tokens[5:]
            else:
                low = high
                tokens = tokens[3:]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], tokens
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], tokens
        return [name], tokens

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]


def read_modules(path):
    text = path.read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name = plain(match.group(1))
        modules[name] = Module(name, match.group(3))
    return modules


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent == item:
            return item
        root = self.find(parent)
        self.parent[item] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if rank(second) <= rank(first):
                first, second = second, first
            self.parent[second] = first


def rank(name):
    if name.startswith("const"):
        return (-1, 0, name)
    return (name.count("/"), len(name), name)


class Synthesis:
    def __init__(self, path, top, masters):
        self.modules = read_modules(path)
        if top not in self.modules:
            raise PatchError(f"{path}: no module {top}")
        self.union = Union()
        self.cells = {}
        self.paths = {}
        self.ports = {}
        raw_cells = []
        self.flatten(self.modules[top], "", masters, raw_cells)
        for name, master, pins in raw_cells:
            self.cells[name] = (master, {pin: self.union.find(net) for pin, net in pins.items()})
        top_module = self.modules[top]
        for port in top_module.directions:
            for bit in top_module.port_bits(port):
                self.ports[bit] = (top_module.directions[port], self.union.find(bit))

    def flatten(self, module, prefix, masters, raw_cells):
        def net(bit):
            return bit if bit.startswith("const") else prefix + bit
        for left, right in module.assigns:
            for first, second in zip(module.bits(left), module.bits(right)):
                self.union.join(net(first), net(second))
        for kind, name, connections in module.instances:
            path = prefix + name
            if kind in self.modules:
                child = self.modules[kind]
                self.paths.setdefault(kind, []).append(path)
                for port, text in connections.items():
                    outer = module.bits(text)
                    inner = child.port_bits(port)
                    if len(outer) != len(inner):
                        raise PatchError(f"{path}.{port}: {len(outer)} bits for a {len(inner)}-bit port")
                    for first, second in zip(inner, outer):
                        self.union.join(path + "/" + first, net(second))
                self.flatten(child, path + "/", masters, raw_cells)
                continue
            if kind not in masters:
                raise PatchError(f"{path}: no library view of {kind}")
            pins = {}
            for pin, text in connections.items():
                bits = module.bits(text)
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net(bit)
            raw_cells.append((path, kind, pins))


# cell functions

def compile_function(node, names):
    def text(node):
        kind = node[0]
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "var":
            return names[node[1]]
        if kind == "not":
            return f"(M ^ {text(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(node[1])} {operator} {text(node[2])})"
    arguments = ", ".join(["M"] + list(names.values()))
    return eval(f"lambda {arguments}: {text(node)}")


def smt_text(node, names):
    kind = node[0]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "var":
        return names[node[1]]
    if kind == "not":
        return f"(not {smt_text(node[1], names)})"
    return f"({kind} {smt_text(node[1], names)} {smt_text(node[2], names)})"


class Library:
    def __init__(self, masters, used):
        self.masters = masters
        groups = scan_shift.read_liberty_cells({name for name in used if masters[name]["type"] != "BLOCK"})
        self.cells = {name: scan_shift.Cell(name, group) for name, group in groups.items()}
        self.functions = {}
        for name, cell in self.cells.items():
            if cell.gate:
                continue
            if cell.state:
                names = {cell.state: "state", cell.state_complement: "complement"}
            else:
                names = {pin: f"p{index}" for index, pin in enumerate(cell.inputs)}
            self.functions[name] = {pin: compile_function(function, names) for pin, function in cell.outputs.items()}

    def kind(self, master):
        if self.masters[master]["type"] == "BLOCK":
            return "macro"
        cell = self.cells.get(master)
        if cell is None or not cell.outputs:
            return "physical"
        if cell.gate:
            return "gate"
        if cell.state:
            return "flop"
        return "logic"

    def inputs(self, master):
        return [pin for pin, direction in self.masters[master]["pins"].items() if direction == "input"]

    def outputs(self, master):
        return [pin for pin, direction in self.masters[master]["pins"].items() if direction == "output"]


# simulation

class Values:
    def __init__(self):
        self.cache = {}

    def __call__(self, key):
        value = self.cache.get(key)
        if value is None:
            digest = hashlib.shake_256(f"{SEED}:{key}".encode()).digest(WIDTH // 8)
            value = int.from_bytes(digest, "little")
            self.cache[key] = value
        return value


def rare(value):
    count = bin(value).count("1")
    return count < RARE or count > WIDTH - RARE


class Design:
    def __init__(self, cells, ports, library, state_keys):
        self.cells = cells
        self.ports = ports
        self.library = library
        self.state_keys = state_keys
        self.refresh()

    def refresh(self):
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.library.outputs(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {net: port for port, (direction, net) in self.ports.items() if direction == "input"}
        self.port_nets = {net for _, net in self.ports.values()}
        self.order = self.sort()
        self.position = {name: index for index, name in enumerate(self.order)}

    def logic(self, name):
        return self.library.kind(self.cells[name][0]) == "logic"

    def sort(self):
        pending = {}
        waiting = {}
        ready = []
        for name, (master, pins) in self.cells.items():
            if self.library.kind(master) != "logic":
                continue
            count = 0
            for pin in self.library.inputs(master):
                driver = self.drivers.get(pins.get(pin))
                if driver and self.logic(driver[0]):
                    count += 1
                    waiting.setdefault(driver[0], []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for follower in waiting.get(name, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(order) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count > 0)[:5]
            raise PatchError(f"combinational loop through {', '.join(stuck)}")
        return order

    def source_key(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return f"port:{self.port_of[net]}" if net in self.port_of else f"open:{net}"
        name, pin = driver
        kind = self.library.kind(self.cells[name][0])
        if kind == "flop":
            return f"state:{self.state_keys.get(name, name)}"
        return f"{kind}:{name}/{pin}"

    def simulate(self, values, forced=None):
        forced = forced or {}
        value = {"const0": 0, "const1": MASK}
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                value[net] = values(f"port:{port}")
        library = self.library
        for name, (master, pins) in self.cells.items():
            kind = library.kind(master)
            if kind == "flop":
                state = values(f"state:{self.state_keys.get(name, name)}")
                for pin, function in library.functions[master].items():
                    if pin in pins:
                        value[pins[pin]] = function(MASK, state, MASK ^ state)
            elif kind in ("macro", "gate"):
                for pin in library.outputs(master):
                    if pin in pins:
                        value[pins[pin]] = values(f"{kind}:{name}/{pin}")
        for name in self.order:
            master, pins = self.cells[name]
            arguments = [value.get(pins.get(pin), 0) for pin in library.cells[master].inputs]
            for pin, function in library.functions[master].items():
                if pin in pins:
                    net = pins[pin]
                    value[net] = forced[net] if net in forced else function(MASK, *arguments)
        return value

    # compare points: register next states, macro and clock gate inputs, outputs
    def compare_points(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            kind = self.library.kind(master)
            if kind == "flop":
                points[f"flop {self.state_keys.get(name, name)}"] = pins.get("D", "const0")
            elif kind == "macro":
                for pin in self.library.inputs(master):
                    if pin in pins:
                        points[f"macro {name}/{pin}"] = pins[pin]
            elif kind == "gate":
                for pin in self.library.inputs(master):
                    if pin in pins and pin != self.library.cells[master].gate["clock"]:
                        points[f"gate {name}/{pin}"] = pins[pin]
        for port, (direction, net) in self.ports.items():
            if direction == "output" and not port.startswith(SKIPPED_PORTS):
                points[f"port {port}"] = net
        return points

    def fanout(self, nets):
        found = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            for name, _ in self.loads.get(current, ()):
                master, pins = self.cells[name]
                if self.library.kind(master) != "logic":
                    continue
                for pin in self.library.outputs(master):
                    if pin in pins:
                        stack.append(pins[pin])
        return found

    def resimulate(self, value, changed):
        # values of the fanout of the changed nets, everything else kept
        position = self.position
        cells = set()
        for net in self.fanout(changed):
            for name, _ in self.loads.get(net, ()):
                if self.logic(name):
                    cells.add(name)
        result = dict(changed)
        library = self.library
        for name in sorted(cells, key=position.get):
            master, pins = self.cells[name]
            arguments = [result.get(pins.get(pin), value.get(pins.get(pin), 0)) for pin in library.cells[master].inputs]
            for pin, function in library.functions[master].items():
                if pin in pins and pins[pin] not in changed:
                    result[pins[pin]] = function(MASK, *arguments)
        return result

    def fanin(self, nets):
        found = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            driver = self.drivers.get(current)
            if driver is None or not self.logic(driver[0]):
                continue
            master, pins = self.cells[driver[0]]
            stack += [pins[pin] for pin in self.library.inputs(master) if pin in pins]
        return found

    def dead(self):
        found = set()
        for name, (master, pins) in self.cells.items():
            if self.library.kind(master) != "logic":
                continue
            outputs = [pins[pin] for pin in self.library.outputs(master) if pin in pins]
            if all(not self.loads.get(net) and net not in self.port_nets for net in outputs):
                found.add(name)
        return found


# proofs by z3 on the combinational cones, between registers, ports and macros

class Prover:
    def __init__(self, library):
        self.library = library
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.queries = 0
        self.send("(set-option :print-success false)")
        self.send("(set-option :timeout 120000)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def source(self, key):
        symbol = f"|s:{key}|"
        if symbol not in self.defined:
            self.send(f"(declare-const {symbol} Bool)")
            self.defined.add(symbol)
        return symbol

    def define(self, design, tag, net, forced=None):
        forced = forced or {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            symbol = f"|{tag}:{current}|"
            if symbol in self.defined:
                continue
            driver = design.drivers.get(current)
            if current in ("const0", "const1"):
                expression = "true" if current == "const1" else "false"
            elif current in forced:
                expression = "true" if forced[current] else "false"
            elif driver is None or not design.logic(driver[0]):
                key = design.source_key(current)
                expression = self.source(key)
                if driver and design.library.kind(design.cells[driver[0]][0]) == "flop":
                    cell = self.library.cells[design.cells[driver[0]][0]]
                    expression = smt_text(cell.outputs[driver[1]],
                                          {cell.state: expression, cell.state_complement: f"(not {expression})"})
            else:
                master, pins = design.cells[driver[0]]
                cell = self.library.cells[master]
                inputs = [pins.get(pin) for pin in cell.inputs]
                if not expanded:
                    stack.append((current, True))
                    stack += [(item, False) for item in inputs if item and f"|{tag}:{item}|" not in self.defined]
                    continue
                names = {pin: (f"|{tag}:{item}|" if item else "false") for pin, item in zip(cell.inputs, inputs)}
                expression = smt_text(cell.outputs[driver[1]], names)
            self.send(f"(define-fun {symbol} () Bool {expression})")
            self.defined.add(symbol)

    def equal(self, base, tag, base_net, eco, eco_net, inverted=False, forced=None):
        eco_tag = "e" if not forced else "f" + "".join(f"{value}" for _, value in sorted(forced.items()))
        self.define(base, tag, base_net)
        self.define(eco, eco_tag, eco_net, forced)
        right = f"|{eco_tag}:{eco_net}|"
        if inverted:
            right = f"(not {right})"
        self.send("(push 1)")
        self.send(f"(assert (not (= |{tag}:{base_net}| {right})))")
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer not in ("sat", "unsat", "unknown"):
            raise PatchError(f"z3 answered '{answer}'")
        return answer == "unsat"

    def holds(self, base, tag, base_net, eco, eco_net, inverted, condition, when):
        # (condition == when) implies base net == eco net, the condition being
        # a conjunction of new-netlist literals
        self.define(base, tag, base_net)
        self.define(eco, "e", eco_net)
        literals = []
        for net, value in condition:
            self.define(eco, "e", net)
            literals.append(f"|e:{net}|" if value else f"(not |e:{net}|)")
        premise = f"(and {' '.join(literals)})" if len(literals) > 1 else literals[0]
        if not when:
            premise = f"(not {premise})"
        right = f"|e:{eco_net}|"
        if inverted:
            right = f"(not {right})"
        self.send("(push 1)")
        self.send(f"(assert (and {premise} (not (= |{tag}:{base_net}| {right}))))")
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer not in ("sat", "unsat", "unknown"):
            raise PatchError(f"z3 answered '{answer}'")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# the patch

def unit_path(units, name):
    if "/" not in name:
        return "" if "" in units else None
    for path in units:
        if path and name.startswith(path + "/"):
            return path
    return None


def flop_master(master):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(SL|L|R)", master)
    if not match:
        raise PatchError(f"no scan flop for {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


class Patch:
    def __init__(self, layout, base, eco, library, units, values, prover):
        self.layout = layout
        self.base = base
        self.eco = eco
        self.library = library
        self.units = units
        self.values = values
        self.prover = prover
        self.generation = 0
        self.forced = {}
        self.commands = []
        self.added = []
        self.new_nets = set()
        self.new_flops = {}
        self.built = {}
        self.inverse = {}
        self.conditions = []
        self.condition_values = {}
        self.condition_nets = {}
        self.affected = set()
        self.rewired = []
        self.counter = 0
        boxes = layout.regions.get("eco_cluster")
        if not boxes:
            raise PatchError("the base database has no region eco_cluster")
        x0, y0, x1, y1 = boxes[0]
        self.centre = ((x0 + x1) / 2, (y0 + y1) / 2)

    @property
    def tag(self):
        return f"b{self.generation}"

    def simulate(self):
        self.base.refresh()
        self.generation += 1
        self.base_value = self.base.simulate(self.values)
        self.eco_value = self.eco.simulate(self.values)
        if self.forced:
            self.eco_off = self.eco.simulate(self.values, {net: value * MASK for net, value in self.forced.items()})
            self.eco_on = self.eco.simulate(self.values, {net: (1 - value) * MASK for net, value in self.forced.items()})
        self.table = {}
        for net, value in self.base_value.items():
            if net in self.base.drivers or net in self.base.port_of:
                self.table.setdefault(value, []).append(net)

    def unit_of(self, name):
        return unit_path(self.units, name)

    def differs(self, base_net, eco_net):
        if self.base_value.get(base_net, 0) != self.eco_value.get(eco_net, 0):
            return True
        return not self.prover.equal(self.base, self.tag, base_net, self.eco, eco_net)

    def distance(self, net):
        driver = self.base.drivers.get(net)
        place = self.layout.places.get(driver[0]) if driver else None
        if place is None:
            return 1e12
        return abs(place[0] - self.centre[0]) + abs(place[1] - self.centre[1])

    def lookup(self, eco_net, forbidden):
        value = self.eco_value.get(eco_net)
        if value is None:
            return None, False
        for wanted, inverted in ((value, False), (MASK ^ value, True)):
            if rare(wanted):
                continue
            candidates = sorted((net for net in self.table.get(wanted, ()) if net not in forbidden),
                                key=self.distance)
            for net in candidates[:8]:
                if self.prover.equal(self.base, self.tag, net, self.eco, eco_net, inverted):
                    return net, inverted
        return None, False

    def new_name(self, unit, kind):
        self.counter += 1
        prefix = f"{unit}/" if unit else ""
        return f"{prefix}eco_{kind}_{self.counter}"

    def new_net(self, eco_net, unit):
        if "/" not in eco_net and eco_net not in self.base.loads and eco_net not in self.base.drivers \
                and eco_net not in self.new_nets and eco_net not in self.base.port_nets:
            name = eco_net
        else:
            name = self.new_name(unit, "net")
        self.new_nets.add(name)
        self.commands.append(("net", name))
        return name

    def add_cell(self, name, master, pins, kind="cell"):
        self.base.cells[name] = (master, dict(pins))
        self.added.append(name)
        self.commands.append((kind, name, master, dict(pins)))

    def build(self, eco_net, forbidden, memo, worklist):
        if eco_net in memo:
            return memo[eco_net]
        if eco_net in self.built and self.built[eco_net] not in forbidden:
            return self.built[eco_net]
        if eco_net.startswith("const"):
            raise PatchError(f"a constant ({eco_net}) feeds the changed logic")
        base_net, inverted = self.lookup(eco_net, forbidden)
        if base_net is not None and not inverted:
            memo[eco_net] = base_net
            return base_net
        driver = self.eco.drivers.get(eco_net)
        unit = self.unit_of(driver[0]) if driver else None
        if base_net is None and eco_net in self.affected:
            value = self.eco_off.get(eco_net, 0)
            for wanted, inverted in ((value, False), (MASK ^ value, True)):
                if rare(wanted):
                    continue
                for net in sorted((net for net in self.table.get(wanted, ()) if net not in forbidden),
                                  key=self.distance)[:4]:
                    plan = self.plan(net, eco_net, forbidden, inverted)
                    if plan is None:
                        continue
                    output = self.compose(plan, net, eco_net, forbidden, unit or "")
                    if inverted:
                        output = self.invert(output, unit or "")
                    memo[eco_net] = output
                    return output
        if base_net is not None:
            output = self.new_net(eco_net, unit or "")
            self.add_cell(self.new_name(unit or "", "cell"), "INVx1_ASAP7_75t_L", {"A": base_net, "Y": output})
            memo[eco_net] = output
            return output
        if driver is None:
            raise PatchError(f"no base net carries {eco_net}, which has no driver in the new netlist")
        name, pin = driver
        master, pins = self.eco.cells[name]
        kind = self.library.kind(master)
        if unit is None:
            raise PatchError(f"{eco_net} needs {name} ({master}) from outside the changed units")
        if kind == "flop":
            if name in self.new_flops:
                memo[eco_net] = self.new_flops[name]
                return memo[eco_net]
            if self.eco.state_keys.get(name, name) in self.base.cells:
                raise PatchError(f"register {name} is in the base, but no base net carries its {pin}")
            output = self.new_net(eco_net, unit)
            self.new_flops[name] = output
            memo[eco_net] = output
            self.add_cell(name, flop_master(master), {pin: output}, kind="flop")
            worklist.append(name)
            return output
        if kind != "logic":
            raise PatchError(f"{eco_net} is driven by {name} ({master}), which the base lacks")
        output = self.new_net(eco_net, unit)
        memo[eco_net] = output
        connections = {pin: output}
        for input_pin in self.library.inputs(master):
            if input_pin in pins:
                connections[input_pin] = self.build(pins[input_pin], forbidden, memo, worklist)
        self.add_cell(self.new_name(unit, "cell"), master, connections)
        self.built[eco_net] = output
        return output

    def finish_flops(self, forbidden, memo, worklist):
        while worklist:
            name = worklist.pop()
            data = self.build(self.eco.cells[name][1]["D"], forbidden, memo, worklist)
            self.connect(name, "D", data)

    def connect(self, name, pin, net):
        self.base.cells[name][1][pin] = net
        self.commands.append(("connect", name, pin, net))

    def rename_net(self, old, new):
        for name in self.added:
            pins = self.base.cells[name][1]
            for pin, net in pins.items():
                if net == old:
                    pins[pin] = new
        renamed = []
        for command in self.commands:
            if command == ("net", old):
                continue
            if command[0] in ("cell", "flop"):
                command = (command[0], command[1], command[2],
                           {pin: (new if net == old else net) for pin, net in command[3].items()})
            elif command[0] == "connect" and command[3] == old:
                command = (command[0], command[1], command[2], new)
            renamed.append(command)
        self.commands = renamed
        self.new_nets.discard(old)
        for mapping in (self.new_flops, self.built, self.inverse, self.condition_nets):
            for key, net in mapping.items():
                if net == old:
                    mapping[key] = new

    def invert(self, net, unit):
        if net not in self.inverse:
            output = self.new_net(f"{net}_inverse", unit)
            self.add_cell(self.new_name(unit, "cell"), "INVx1_ASAP7_75t_L", {"A": net, "Y": output})
            self.inverse[net] = output
        return self.inverse[net]

    def plan(self, base_net, eco_net, forbidden, inverted=False):
        # Where the new logic is off the base net carries the new function.
        # Where it is on (a condition on its new input and perhaps one side
        # input), the function may be a constant or a base net, and one gate
        # then joins the two.
        for condition in self.conditions:
            if not self.prover.holds(self.base, self.tag, base_net, self.eco, eco_net, inverted, condition, False):
                continue
            if self.prover.holds(self.base, self.tag, "const1", self.eco, eco_net, inverted, condition, True):
                return ("or", None, condition)
            if self.prover.holds(self.base, self.tag, "const0", self.eco, eco_net, inverted, condition, True):
                return ("and", None, condition)
            key = tuple(condition)
            if key not in self.condition_values:
                self.condition_values[key] = self.eco.simulate(
                    self.values, {net: value * MASK for net, value in condition})
            value = self.condition_values[key].get(eco_net, 0) ^ (MASK if inverted else 0)
            for net in sorted((net for net in self.table.get(value, ()) if net not in forbidden),
                              key=self.distance)[:8]:
                if self.prover.holds(self.base, self.tag, net, self.eco, eco_net, inverted, condition, True):
                    return ("select", net, condition)
        return None

    def snapshot(self):
        return ({name: (master, dict(pins)) for name, (master, pins) in self.base.cells.items()},
                list(self.commands), list(self.added), set(self.new_nets), dict(self.new_flops),
                dict(self.built), dict(self.inverse), dict(self.condition_nets), list(self.rewired), self.counter)

    def restore(self, state):
        cells, self.commands, self.added, self.new_nets, self.new_flops, self.built, self.inverse, \
            self.condition_nets, self.rewired, self.counter = state
        self.base.cells.clear()
        self.base.cells.update(cells)
        self.base.refresh()

    def condition_net(self, condition, forbidden, unit):
        key = tuple(condition)
        if key in self.condition_nets and self.condition_nets[key] not in forbidden:
            return self.condition_nets[key]
        literals = []
        for net, value in condition:
            memo = {}
            worklist = []
            literal = self.build(net, forbidden, memo, worklist)
            self.finish_flops(forbidden, memo, worklist)
            literals.append(literal if value else self.invert(literal, unit))
        if any(literal in forbidden for literal in literals):
            raise PatchError(f"the condition {condition} depends on the net it changes")
        if len(literals) == 1:
            output = literals[0]
        else:
            output = self.new_net("condition", unit)
            self.add_cell(self.new_name(unit, "cell"), "AND2x2_ASAP7_75t_L",
                          {"A": literals[0], "B": literals[1], "Y": output})
        self.condition_nets[key] = output
        return output

    def compose(self, plan, old_net, eco_net, forbidden, unit):
        kind, other, condition = plan
        active = self.condition_net(condition, forbidden, unit)
        if kind == "or":
            gate = ("OR2x2_ASAP7_75t_L", {"A": active, "B": old_net})
        elif kind == "and":
            gate = ("AND2x2_ASAP7_75t_L", {"A": self.invert(active, unit), "B": old_net})
        else:
            gate = ("AO22x1_ASAP7_75t_L", {"A1": active, "A2": other, "B1": self.invert(active, unit), "B2": old_net})
        output = self.new_net(f"{eco_net}_composed", unit)
        gate[1]["Y"] = output
        self.add_cell(self.new_name(unit, "cell"), gate[0], gate[1])
        return output

    def inject(self, base_net, plan, label):
        # the old driver keeps its function on a net of its own
        forbidden = self.base.fanout([base_net])
        old_driver = self.base.drivers[base_net]
        unit = self.unit_of(old_driver[0]) or ""
        old_net = self.new_net(f"{base_net}_old", unit)
        self.connect(old_driver[0], old_driver[1], old_net)
        result = self.compose(plan, old_net, label, forbidden, unit)
        self.rename_net(result, base_net)
        self.rewired.append(base_net)

    def rectify_net(self, base_net, eco_net, inverted=False):
        forbidden = self.base.fanout([base_net])
        old_driver = self.base.drivers[base_net]
        unit = self.unit_of(old_driver[0]) or ""
        plan = self.plan(base_net, eco_net, forbidden, inverted)
        if plan is not None:
            self.inject(base_net, plan, eco_net)
            return
        memo = {}
        worklist = []
        result = self.build(eco_net, forbidden, memo, worklist)
        self.finish_flops(forbidden, memo, worklist)
        if inverted:
            output = self.new_net(base_net, unit)
            self.add_cell(self.new_name(unit, "cell"), "INVx1_ASAP7_75t_L", {"A": result, "Y": output})
            result = output
        if result == base_net:
            return
        del self.base.cells[old_driver[0]][1][old_driver[1]]
        self.commands.append(("disconnect", old_driver[0], old_driver[1]))
        if result in self.new_nets:
            # the new cone's root drives the base net, which keeps its name and loads
            self.rename_net(result, base_net)
        else:
            for name, pin in list(self.base.loads.get(base_net, ())):
                self.connect(name, pin, result)
        self.rewired.append(base_net)

    def rectify_flop(self, name, eco_name):
        old_net = self.base.cells[name][1].get("D", "const0")
        eco_net = self.eco.cells[eco_name][1]["D"]
        unit = self.unit_of(name) or ""
        plan = self.plan(old_net, eco_net, set())
        if plan is not None:
            data = self.compose(plan, old_net, eco_net, set(), unit)
        else:
            memo = {}
            worklist = []
            data = self.build(eco_net, set(), memo, worklist)
            self.finish_flops(set(), memo, worklist)
        if old_net != data:
            self.connect(name, "D", data)
            self.rewired.append(f"{name}/D")

    def add_register(self, eco_name):
        memo = {}
        worklist = []
        master, pins = self.eco.cells[eco_name]
        output = next(pin for pin in self.library.outputs(master) if pin in pins)
        self.build(pins[output], set(), memo, worklist)
        self.finish_flops(set(), memo, worklist)

    def sweep(self, before_dead):
        removed = []
        while True:
            self.base.refresh()
            dead = self.base.dead() - before_dead
            if not dead:
                return removed
            for name in dead:
                del self.base.cells[name]
                if name in self.added:
                    self.added.remove(name)
                    self.commands = [command for command in self.commands
                                     if not (command[0] in ("cell", "flop") and command[1] == name)]
                else:
                    removed.append(name)
                    self.commands.append(("remove", name))


def tcl_word(text):
    return "{" + text + "}"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_commands(path, patch, layout):
    def net_word(net):
        return tcl_word(layout.raw.get(("net", net), escaped(net)))

    def inst_word(name):
        return tcl_word(layout.raw.get(name, escaped(name)))

    lines = []
    for command in patch.commands:
        kind = command[0]
        if kind == "net":
            lines.append(f"eco_net {net_word(command[1])}")
        elif kind in ("cell", "flop"):
            pins = " ".join(f"{pin} {net_word(net)}" for pin, net in sorted(command[3].items()))
            lines.append(f"eco_{kind} {inst_word(command[1])} {command[2]} {{{pins}}}")
        elif kind == "connect":
            lines.append(f"eco_connect {inst_word(command[1])} {command[2]} {net_word(command[3])}")
        elif kind == "disconnect":
            lines.append(f"eco_disconnect {inst_word(command[1])} {command[2]}")
        elif kind == "remove":
            lines.append(f"eco_remove {inst_word(command[1])}")
    path.write_text("\n".join(lines) + "\n")


def changed_modules(base_rtl, eco_rtl):
    changed = []
    for path in sorted(eco_rtl.glob("*.sv")):
        old = base_rtl / path.name
        if old.is_file() and old.read_bytes() == path.read_bytes():
            continue
        changed += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    return changed


def main():
    parser = argparse.ArgumentParser(description="functional patch of the base layout from the new synthesis")
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="dump of the base database")
    parser.add_argument("--synth", type=pathlib.Path, required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="folder of the base RTL")
    parser.add_argument("--eco-rtl", type=pathlib.Path, required=True, help="folder of the new RTL")
    parser.add_argument("--top", default="spmm")
    parser.add_argument("--commands", type=pathlib.Path, required=True)
    parser.add_argument("--summary", type=pathlib.Path, required=True)
    parser.add_argument("--json", type=pathlib.Path, help="the commands as JSON too, with the database's names")
    arguments = parser.parse_args()
    started = time.monotonic()

    layout = Layout(arguments.layout)
    synthesis = Synthesis(arguments.synth, arguments.top, layout.masters)

    # units whose RTL changed, each a module of its own in the netlist
    changed = changed_modules(arguments.rtl, arguments.eco_rtl)
    units = set()
    for module in changed:
        if module == arguments.top:
            units.add("")
            continue
        paths = [path for name, found in synthesis.paths.items() if name.split("$")[0] == module for path in found]
        if not paths:
            raise PatchError(f"module {module} changed, but it is not a unit of its own in {arguments.synth}")
        units.update(paths)
    print(f"eco patch: changed modules {', '.join(changed) or 'none'}, at "
          f"{', '.join(sorted(path or arguments.top for path in units))}")

    used = {master for master, _ in layout.cells.values()} | {master for master, _ in synthesis.cells.values()}
    library = Library(layout.masters, used)
    values = Values()
    base = Design({name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()
                   if library.kind(master) != "physical"}, layout.ports, library, {})
    renames = {}
    eco = Design(synthesis.cells, synthesis.ports, library, renames)

    # Registers pair by name first. A pair whose next states differ is moved
    # to the one base register with the same next state where there is one,
    # which follows arrays that synthesis named by other words, and registers
    # that it merged.
    base_flops = {name for name, (master, _) in base.cells.items() if library.kind(master) == "flop"}
    eco_flops = sorted(name for name, (master, _) in eco.cells.items() if library.kind(master) == "flop")
    for name in eco_flops:
        renames[name] = name if name in base_flops else f"new:{name}"
    base_value = base.simulate(values)
    base_next = {name: base_value.get(base.cells[name][1].get("D"), 0) for name in base_flops}
    by_next = {}
    for name, value in base_next.items():
        by_next.setdefault(value, []).append(name)
    for _ in range(64):
        eco_value = eco.simulate(values)
        moved = 0
        for name in eco_flops:
            value = eco_value.get(eco.cells[name][1].get("D"), 0)
            partner = renames[name]
            if base_next.get(partner) == value or rare(value):
                continue
            found = by_next.get(value, [])
            if len(found) == 1 and found[0] != partner:
                renames[name] = found[0]
                moved += 1
        if not moved:
            break
    new_registers = [name for name in eco_flops if renames[name].startswith("new:")]
    for name in new_registers:
        renames[name] = name
    left = sorted(base_flops - set(renames.values()))
    moved = sum(1 for name in eco_flops if renames[name] != name)
    print(f"eco patch: {len(eco_flops)} registers, {moved} paired with a base register of another name, "
          f"{len(new_registers)} new, {len(left)} of the base unpaired")
    outside = [name for name in new_registers if unit_path(units, name) is None]
    if outside:
        raise PatchError(f"new registers outside the changed units: {', '.join(outside[:5])}")

    prover = Prover(library)
    patch = Patch(layout, base, eco, library, units, values, prover)
    patch.simulate()
    before_dead = base.dead()

    # compare points of the changed units: their outputs between units and
    # their registers
    unit_outputs = set()
    for name, (master, pins) in eco.cells.items():
        if patch.unit_of(name) is None or library.kind(master) != "logic":
            continue
        for pin in library.outputs(master):
            net = pins.get(pin)
            if net and "/" not in net and not net.startswith(SKIPPED_PORTS):
                unit_outputs.add(net)
    new_sources = {f"state:{name}" for name in new_registers}
    new_inputs = sorted(net for net in unit_outputs if net not in base.drivers and net not in base.port_nets
                        and any(eco.source_key(item) in new_sources for item in eco.fanin([net])))
    unit_outputs = {net for net in unit_outputs if net in base.drivers}
    unit_registers = {renames[name]: name for name in eco_flops
                      if patch.unit_of(name) is not None and name not in new_registers}

    def differing():
        found = [(net, net) for net in sorted(unit_outputs) if patch.differs(net, net)]
        found += [(base.cells[base_name][1].get("D", "const0"), eco.cells[name][1].get("D", "const0"))
                  for base_name, name in sorted(unit_registers.items())
                  if patch.differs(base.cells[base_name][1].get("D", "const0"), eco.cells[name][1].get("D", "const0"))]
        return found

    # Nets that the new logic adds between units are held at the value that
    # turns it off. Where a base net equals a new net with the new logic off,
    # that base net takes the new net's function, so its whole fanout follows.
    if new_inputs:
        best = None
        for setting in (0, 1):
            patch.forced = {net: setting for net in new_inputs}
            off = eco.simulate(values, {net: setting * MASK for net in new_inputs})
            misses = sum(1 for net in unit_outputs if net in base.drivers
                         and off.get(net, 0) != patch.base_value.get(net, 0))
            if best is None or misses < best[0]:
                best = (misses, setting)
        patch.forced = {net: best[1] for net in new_inputs}
        patch.simulate()
        print(f"eco patch: new nets between units {', '.join(new_inputs)}, held at {best[1]} to match the base")
    depth = {}
    frontier = list(new_inputs)
    while frontier:
        following = []
        for net in frontier:
            for name, _ in eco.loads.get(net, ()):
                master, pins = eco.cells[name]
                if library.kind(master) != "logic" or patch.unit_of(name) is None:
                    continue
                for pin in library.outputs(master):
                    if pin in pins and pins[pin] not in depth:
                        depth[pins[pin]] = len(depth)
                        following.append(pins[pin])
        frontier = following
    affected = [net for net in sorted(depth, key=depth.get)
                if patch.eco_off.get(net, 0) != patch.eco_on.get(net, 0)]
    patch.affected = set(affected)

    # conditions under which the new logic acts: its input on, alone or with
    # a side input of a gate that it enters
    if len(new_inputs) == 1:
        new_input = new_inputs[0]
        on = (new_input, 1 - patch.forced[new_input])
        patch.conditions = [[on]]
        for name, _ in eco.loads.get(new_input, ()):
            master, pins = eco.cells[name]
            for pin in library.inputs(master):
                side = pins.get(pin)
                if side and side != new_input and not side.startswith("const"):
                    patch.conditions += [[on, (side, 1)], [on, (side, 0)]]

    # Each round tries every base net that matches a new net with the new
    # logic off, on a copy, and keeps the cheapest.
    pending = differing()
    rectified = []
    while pending and affected:
        reach = base.fanin([base_net for base_net, _ in pending])
        candidates = []
        for eco_net in affected:
            value = patch.eco_off.get(eco_net, 0)
            for wanted, inverted in ((value, False), (MASK ^ value, True)):
                if rare(wanted):
                    continue
                for base_net in sorted((net for net in patch.table.get(wanted, ())
                                        if net in reach and net in base.drivers and base.logic(base.drivers[net][0])
                                        and base.drivers[net][0] not in patch.added
                                        and net not in patch.new_nets and net not in rectified),
                                       key=patch.distance)[:4]:
                    if len(candidates) >= 12:
                        break
                    if prover.equal(base, patch.tag, base_net, eco, eco_net, inverted, patch.forced):
                        candidates.append((base_net, eco_net, inverted))
                        break
        if not candidates:
            break
        candidates = candidates[:12]
        costs = []
        for candidate in candidates:
            state = patch.snapshot()
            patch.rectify_net(*candidate)
            costs.append((len(patch.added) - len(state[2]), len(costs)))
            patch.restore(state)
            patch.generation += 1
        cost, index = min(costs)
        base_net, eco_net, inverted = candidates[index]
        patch.rectify_net(base_net, eco_net, inverted)
        print(f"eco patch: {base_net} takes the function of {'the inverse of ' if inverted else ''}{eco_net}, "
              f"{cost} cells (of {len(candidates)} places tried)")
        rectified.append(base_net)
        patch.simulate()
        pending = differing()

    # Where no new net matches, a base net of the changed units that feeds
    # the differing points is tried with the new logic's condition joined to
    # it by one gate, AND with its inverse or OR, on a copy of the simulation
    # with the new input on. The place that mends the most points is taken.
    while pending and patch.conditions:
        (new_input, off), = patch.forced.items()
        input_net = patch.built.get(new_input)
        if input_net is None:
            break
        base_on = base.simulate(values, {input_net: (1 - off) * MASK})
        eco_on = patch.eco_on
        wrong = [(base_net, eco_net) for base_net, eco_net in pending
                 if base_on.get(base_net, 0) != eco_on.get(eco_net, 0)]
        if not wrong:
            break
        places = [net for net in sorted(base.fanin([base_net for base_net, _ in wrong]))
                  if net in base.drivers and base.logic(base.drivers[net][0])
                  and patch.unit_of(base.drivers[net][0]) is not None
                  and base.drivers[net][0] not in patch.added and net not in patch.new_nets]
        scored = []
        for condition in patch.conditions:
            active = MASK
            for net, value in condition[1:]:
                active &= eco_on.get(net, 0) if value else MASK ^ eco_on.get(net, 0)
            for net in places:
                old = base_on.get(net, 0)
                for kind, new in (("and", old & (MASK ^ active)), ("or", old | active)):
                    if new == old:
                        continue
                    changed = base.resimulate(base_on, {net: new})
                    mended = sum(1 for base_net, eco_net in wrong
                                 if changed.get(base_net, base_on.get(base_net, 0)) == eco_on.get(eco_net, 0))
                    broken = sum(1 for base_net, eco_net in pending if (base_net, eco_net) not in wrong
                                 and changed.get(base_net, base_on.get(base_net, 0)) != eco_on.get(eco_net, 0))
                    if mended > broken:
                        scored.append(((mended - broken, len(condition)), len(scored), net, (kind, None, condition)))

        # the simulation sees the new logic on in every vector, so each
        # choice is kept only if the proofs then find fewer differing points
        accepted = False
        for score, _, net, plan in sorted(scored, reverse=True)[:6]:
            state = patch.snapshot()
            cells = len(patch.added)
            patch.inject(net, plan, net)
            patch.simulate()
            remaining = differing()
            if len(remaining) < len(pending) and set(remaining) <= set(pending):
                print(f"eco patch: {net} joined by {plan[0]} to the new logic's condition, "
                      f"{len(patch.added) - cells} cells, {len(pending) - len(remaining)} points mended")
                rectified.append(net)
                pending = remaining
                accepted = True
                break
            patch.restore(state)
            patch.simulate()
        if not accepted:
            break

    # what is left: unit outputs upstream first, then registers
    while True:
        level = {name: index for index, name in enumerate(base.order)}
        changed_outputs = sorted((level.get(base.drivers[net][0], -1), net) for net in unit_outputs - set(rectified)
                                 if net in base.drivers and patch.differs(net, net))
        if not changed_outputs:
            break
        net = changed_outputs[0][1]
        print(f"eco patch: new function on {net}")
        patch.rectify_net(net, net)
        rectified.append(net)
        patch.simulate()

    # registers of the changed units, then the new ones
    for name in eco_flops:
        base_name = renames[name]
        if patch.unit_of(name) is None or base_name not in base.cells or name in new_registers:
            continue
        if patch.differs(base.cells[base_name][1].get("D", "const0"), eco.cells[name][1].get("D", "const0")):
            cells = len(patch.added)
            patch.rectify_flop(base_name, name)
            print(f"eco patch: new next state of {base_name}, {len(patch.added) - cells} cells")
    for name in new_registers:
        if name not in patch.new_flops:
            patch.add_register(name)

    removed = patch.sweep(before_dead)
    patch.simulate()

    # every compare point by simulation, and by proof where the patch reaches
    base_points = base.compare_points()
    eco_points = eco.compare_points()
    missing = sorted(key for key in eco_points if key not in base_points)
    wrong = sorted(key for key, net in eco_points.items() if key in base_points
                   and patch.base_value.get(base_points[key], 0) != patch.eco_value.get(net, 0))
    touched = set()
    for name in patch.added:
        master, pins = base.cells[name]
        touched.update(pins[pin] for pin in library.outputs(master) if pin in pins)
    touched.update(net for net in rectified)
    reached = base.fanout(touched)
    proved = 0
    for key, net in sorted(base_points.items()):
        unit_register = key.startswith("flop ") and patch.unit_of(key[5:]) is not None
        if key in eco_points and key not in wrong and (net in reached or unit_register):
            if not prover.equal(base, patch.tag, net, eco, eco_points[key]):
                wrong.append(key)
            proved += 1
    print(f"eco patch: {len(patch.added)} cells added ({len(patch.new_flops)} registers), {len(removed)} removed, "
          f"{len(patch.rewired)} nets or pins given a new function")
    if missing or wrong:
        for key in (missing + wrong)[:20]:
            print(f"eco patch: differs after the patch: {key}")
        raise PatchError(f"{len(missing)} compare points missing and {len(wrong)} differing after the patch")
    print(f"eco patch: {len(eco_points)} compare points agree in simulation, {proved} of them proved "
          f"({prover.queries} z3 queries, {time.monotonic() - started:.0f} s)")
    prover.close()

    write_commands(arguments.commands, patch, layout)
    if arguments.json:
        arguments.json.write_text(json.dumps([[field if not isinstance(field, dict) else dict(sorted(field.items()))
                                               for field in command] for command in patch.commands], indent=0) + "\n")
    summary = {
        "changed_modules": changed,
        "added": sorted(patch.added),
        "registers": sorted(patch.new_flops),
        "removed": sorted(removed),
        "rewired": sorted(patch.rewired),
        "compare_points": len(eco_points),
        "proved": proved,
    }
    arguments.summary.write_text(json.dumps(summary, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"eco patch: ERROR {error}")
        sys.exit(1)
