#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"
MACRO_MODELS = [ROOT / "tb" / "models" / "fakeram_256x64.v", ROOT / "tb" / "models" / "fakeram_256x128.v"]
CHAIN_REPORT = ROOT / "build" / "flow" / "reports" / "asap7" / "spmm" / "base" / "scan_chains.txt"
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

SHIFT_PERIOD_NS = 10.0
REGISTER_CLOCK_OFFSET_NS = 2.5
EXTRA_SHIFTS = 100

# shift mode holds the resets released, because every flop has a synchronous
# reset behind its D input and scan_en selects SI over D
HELD_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "reg_rst_n": 1}


class CheckError(Exception):
    pass


# liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise CheckError(f"cannot read liberty function '{text}'")
    return tree


def verilog_expression(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        return node[1]
    if kind == "not":
        return f"~{verilog_expression(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1])} {operator} {verilog_expression(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# liberty groups

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<simple>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))'
    r'|(?P<complex>\w+)\s*\((?P<complex_args>[^;{}]*)\)\s*;'
    r'|(?P<close>\})'
    r'|(?P<skip>\\\n|;))',
    re.S,
)


def parse_group(text, position):
    group = {"attributes": {}, "groups": []}
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read liberty text near '{text[position:position + 60]}'")
        position = match.end()
        if match.group("close"):
            return group, position
        if match.group("group"):
            child, position = parse_group(text, position)
            child["kind"] = match.group("group")
            child["name"] = match.group("group_args").strip().strip('"')
            group["groups"].append(child)
        elif match.group("simple"):
            group["attributes"][match.group("simple")] = match.group("value").strip().strip('"')


def read_liberty_cells(wanted):
    cells = {}
    by_vt = {}
    for name in wanted:
        suffix = name.rsplit("_", 1)[-1]
        if suffix in VT_NAMES:
            by_vt.setdefault(VT_NAMES[suffix], set()).add(name)
    for vt, names in sorted(by_vt.items()):
        paths = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
        if not paths:
            raise CheckError(f"no {vt} TT liberty files in {LIBERTY_DIR}")
        for path in paths:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in names and name not in cells:
                    cells[name], _ = parse_group(text, match.end())
    return cells


def physical_only_cells(wanted):
    found = set()
    for path in sorted(LEF_DIR.glob("*.lef")):
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if match.group(1) not in wanted:
                continue
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M)
            if all(re.search(r"\bUSE\s+(POWER|GROUND)\b", body) for _, body in pins):
                found.add(match.group(1))
    return found


# cell models

class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.state_complement = None
        self.next_state = None
        self.clock_pin = None
        self.clock_edge = "posedge"
        self.gate = None
        for child in group["groups"]:
            if child["kind"] != "pin":
                continue
            direction = child["attributes"].get("direction")
            if direction == "input":
                self.inputs.append(child["name"])
            elif direction == "output":
                function = child["attributes"].get("function")
                self.outputs[child["name"]] = parse_expression(function) if function else None
        for child in group["groups"]:
            if child["kind"] == "ff":
                for key in ("clear", "preset"):
                    if key in child["attributes"]:
                        raise CheckError(f"{name}: a flop with {key} is not modelled")
                self.state, self.state_complement = [part.strip() for part in child["name"].split(",")]
                self.next_state = parse_expression(child["attributes"]["next_state"])
                clock = parse_expression(child["attributes"]["clocked_on"])
                if clock[0] == "not" and clock[1][0] == "var":
                    self.clock_edge = "negedge"
                    clock = clock[1]
                if clock[0] != "var":
                    raise CheckError(f"{name}: clocked_on '{child['attributes']['clocked_on']}' is not modelled")
                self.clock_pin = clock[1]
            elif child["kind"] in ("latch", "ff_bank", "latch_bank"):
                raise CheckError(f"{name}: {child['kind']} groups are not modelled")
        gating = group["attributes"].get("clock_gating_integrated_cell")
        if gating:
            if gating != "latch_posedge_precontrol":
                raise CheckError(f"{name}: clock gate style {gating} is not modelled")
            roles = {}
            for child in group["groups"]:
                if child["kind"] == "pin":
                    for role in ("clock", "enable", "test", "out"):
                        if child["attributes"].get(f"clock_gate_{role}_pin") == "true":
                            roles[role] = child["name"]
            if set(roles) != {"clock", "enable", "test", "out"}:
                raise CheckError(f"{name}: clock gate pins not all named in liberty")
            self.gate = roles
            self.outputs = {roles["out"]: None}
        elif any(function is None for function in self.outputs.values()):
            raise CheckError(f"{name}: output without a function")

    def verilog(self):
        ports = [f"input {pin}" for pin in self.inputs] + [f"output {pin}" for pin in self.outputs]
        lines = [f"module {self.name} ({', '.join(ports)});"]
        if self.gate:
            clock = self.gate["clock"]
            lines += [
                "  reg enable_latch;",
                f"  always @({clock} or {self.gate['enable']} or {self.gate['test']})",
                f"    if (!{clock}) enable_latch = {self.gate['enable']} | {self.gate['test']};",
                f"  assign {self.gate['out']} = {clock} & enable_latch;",
            ]
        else:
            if self.state:
                lines += [
                    f"  reg {self.state};",
                    f"  wire {self.state_complement} = ~{self.state};",
                    f"  always @({self.clock_edge} {self.clock_pin}) {self.state} <= {verilog_expression(self.next_state)};",
                ]
            for pin, function in self.outputs.items():
                lines.append(f"  assign {pin} = {verilog_expression(function)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def pass_through(self):
        if self.state or self.gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        if function == ("var", self.inputs[0]):
            return 0
        if function == ("not", ("var", self.inputs[0])):
            return 1
        return None

    def scan_parity(self, output):
        if not self.state or "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        seen = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                values = {pin: 0 for pin in self.inputs}
                values.update({"SI": scan_in, "SE": 1, "D": data})
                state = evaluate(self.next_state, values)
                values.update({self.state: state, self.state_complement: 1 - state})
                seen.add(evaluate(self.outputs[output], values) ^ scan_in)
        return seen.pop() if len(seen) == 1 else None


# netlist

def split_identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)} ({' '.join(modules[:5])})")
    body = text[text.index("module"):]
    body = body[body.index(";") + 1:body.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in match.group(4).split(","):
                ports[name.strip()] = (match.group(1), match.group(2), match.group(3))
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((split_identifier(left), split_identifier(right)))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read statement '{statement[:80]}'")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", match.group(3)):
            connection = pin.group(2).strip()
            if connection and not connection.startswith("{"):
                pins[pin.group(1)] = split_identifier(connection + " ")
        instances[split_identifier(match.group(2))] = (match.group(1), pins)
    return ports, instances, assigns


def read_chain_report(path):
    chains = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 9 or fields[5] != "length" or fields[7] != "inverted":
                raise CheckError(f"{path}: cannot read '{line}'")
            chains.append({
                "index": int(fields[1]),
                "clock": fields[2],
                "scan_in": fields[3],
                "scan_out": fields[4],
                "length": int(fields[6]),
                "inverted": int(fields[8]),
                "flops": [],
            })
        elif chains:
            chains[-1]["flops"].append(line.replace("\\", ""))
        else:
            raise CheckError(f"{path}: flop listed before any chain")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['index']} states length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return chains


# structural trace

class Trace:
    def __init__(self, instances, cells, ports, assigns):
        self.instances = instances
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        for name, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                elif pin in cell.outputs:
                    self.drivers[net] = (name, pin)
        self.output_ports = set()
        for port, (direction, high, low) in ports.items():
            if direction == "output":
                bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
                self.output_ports.update(bits)
        self.alias = {}
        for left, right in assigns:
            self.alias.setdefault(right, []).append(left)

    def sinks(self, net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for other in self.alias.get(net, []):
                queue.append((other, parity))
            if net in self.output_ports:
                found.append(("port", net, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[self.instances[name][0]]
                if pin == "SI" and cell.state:
                    found.append(("flop", name, parity))
                    continue
                through = cell.pass_through()
                if through is not None:
                    output = next(iter(cell.outputs))
                    next_net = self.instances[name][1].get(output)
                    if next_net:
                        queue.append((next_net, parity ^ through))
        return found

    def clock_source(self, net):
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return net
            name, _ = driver
            cell = self.cells[self.instances[name][0]]
            pins = self.instances[name][1]
            if cell.gate:
                net = pins.get(cell.gate["clock"])
            elif cell.pass_through() is not None:
                net = pins.get(cell.inputs[0])
            else:
                return f"logic at {name}"
            if net is None:
                return f"open pin at {name}"
        return "a loop"

    def follow(self, chain):
        index = chain["index"]
        net = chain["scan_in"]
        parity = 0
        order = []
        parities = []
        visited = set()
        while True:
            found = self.sinks(net)
            flops = [item for item in found if item[0] == "flop"]
            outs = [item for item in found if item[0] == "port" and item[1].startswith("scan_out")]
            where = f"after {order[-1]}" if order else f"at {chain['scan_in']}"
            if len(flops) > 1:
                raise CheckError(f"chain {index}: forks {where} into {len(flops)} SI pins "
                                 f"({', '.join(item[1] for item in flops[:3])})")
            if flops and outs:
                raise CheckError(f"chain {index}: reaches both {outs[0][1]} and an SI pin {where}")
            if outs:
                if len(outs) > 1:
                    raise CheckError(f"chain {index}: drives several scan outputs {where}")
                if outs[0][1] != chain["scan_out"]:
                    raise CheckError(f"chain {index}: ends at {outs[0][1]} instead of {chain['scan_out']}")
                return order, parities, parity ^ outs[0][2]
            if not flops:
                raise CheckError(f"chain {index}: broken {where}, no SI pin or scan output follows")
            _, name, step = flops[0]
            if name in visited:
                raise CheckError(f"chain {index}: loops back to {name}")
            visited.add(name)
            cell = self.cells[self.instances[name][0]]
            pins = self.instances[name][1]
            outputs = [pin for pin in cell.outputs if pins.get(pin)]
            if len(outputs) != 1:
                raise CheckError(f"chain {index}: {name} has {len(outputs)} connected outputs")
            flop_parity = cell.scan_parity(outputs[0])
            if flop_parity is None:
                raise CheckError(f"chain {index}: cannot tell the scan polarity of {cell.name}")
            source = self.clock_source(pins.get(cell.clock_pin, ""))
            if source != chain["clock"]:
                raise CheckError(f"chain {index}: {name} is clocked from {source}, not {chain['clock']}")
            parity ^= step ^ flop_parity
            order.append(name)
            parities.append(parity)
            net = pins[outputs[0]]


# simulation

def write_testbench(path, ports, chains, shifts, patterns, peek_lists):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for port, (direction, high, low) in ports.items():
        width = "" if high is None else f"[{high}:{low}] "
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  spmm dut ({', '.join(connections)});")
    lines.append("")

    lines.append("  // ports held for shift")
    lines.append("  initial begin")
    for port, (direction, _, _) in ports.items():
        if direction == "input" and port not in ("clk", "reg_clk", "scan_in"):
            lines.append(f"    {port} = '{HELD_INPUTS.get(port, 0)};")
    lines.append("    clk = 0;")
    lines.append("    reg_clk = 0;")
    lines.append("  end")
    lines.append("")

    half = SHIFT_PERIOD_NS / 2
    lines.append(f"  always #{half} clk = ~clk;")
    lines.append(f"  initial #{REGISTER_CLOCK_OFFSET_NS} forever #{half} reg_clk = ~reg_clk;")
    lines.append("")

    for chain in chains:
        index = chain["index"]
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  localparam logic [{shifts - 1}:0] PATTERN_{index} = {shifts}'b{bits};")
        lines.append(f"  logic [{shifts}:0] observed_{index};")
    lines.append("")

    for clock in sorted({chain["clock"] for chain in chains}):
        members = [chain for chain in chains if chain["clock"] == clock]
        lines.append(f"  // shift on {clock}")
        lines.append(f"  integer {clock}_edges = 0;")
        lines.append(f"  always @(posedge {clock}) {clock}_edges <= {clock}_edges + 1;")
        lines.append("  initial begin")
        for chain in members:
            lines.append(f"    {chain['scan_in']} = PATTERN_{chain['index']}[0];")
        lines.append(f"    forever @(negedge {clock}) if ({clock}_edges <= {shifts}) begin")
        for chain in members:
            index = chain["index"]
            lines.append(f"      observed_{index}[{clock}_edges] = {chain['scan_out']};")
            lines.append(f"      if ({clock}_edges < {shifts}) {chain['scan_in']} = PATTERN_{index}[{clock}_edges];")
        lines.append(f"      if ({clock}_edges == {shifts}) begin")
        for chain in members:
            names = peek_lists.get(chain["index"])
            if names:
                references = ", ".join(f"dut.\\{name} .{pin}" for name, pin in names)
                lines.append(f"        $display(\"state {chain['index']} %b\", {{{references}}});")
        lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  // report once both clocks have shifted")
    finish = (shifts + 1) * SHIFT_PERIOD_NS + REGISTER_CLOCK_OFFSET_NS + SHIFT_PERIOD_NS
    lines.append("  initial begin")
    lines.append(f"    #{finish};")
    for chain in chains:
        index = chain["index"]
        lines.append(f"    $display(\"observed {index} %b\", observed_{index});")
    lines.append("    $display(\"done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "".join(pathlib.Path(log).read_text().splitlines(True)[-15:])
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}\n{tail}")


def best_match(observed, patterns, shifts):
    for source, pattern in patterns.items():
        for shift in range(1, shifts - 16):
            for inverted in (0, 1):
                if all(observed[k] == str(pattern[k - shift] ^ inverted) for k in range(shift, shifts + 1)):
                    return source, shift, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, default=CHAIN_REPORT)
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = arguments.work or ROOT / "build" / "scan" / arguments.netlist.stem
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    failures = []

    # inputs
    ports, instances, assigns = read_netlist(arguments.netlist)
    chains = read_chain_report(arguments.chains)
    used = {cell for cell, _ in instances.values()}
    macro_names = {path.stem for path in MACRO_MODELS}
    cells = {name: Cell(name, group) for name, group in read_liberty_cells(used - macro_names).items()}
    physical = physical_only_cells(used - macro_names - set(cells))
    unknown = used - macro_names - set(cells) - physical
    if unknown:
        raise CheckError(f"no liberty or LEF view for {', '.join(sorted(unknown))}")
    for name, (cell_name, pins) in instances.items():
        if cell_name in physical and pins:
            raise CheckError(f"physical-only cell {name} ({cell_name}) has signal connections")
    flop_count = sum(1 for cell, _ in instances.values() if cell in cells and cells[cell].state)
    print(f"netlist {arguments.netlist}: {len(instances)} instances, {flop_count} flops, "
          f"{sum(1 for cell, _ in instances.values() if cell in physical)} physical-only")
    print(f"chains {arguments.chains}: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")

    chained = sum(chain["length"] for chain in chains)
    if chained != flop_count:
        failures.append(f"the report chains {chained} flops but the netlist holds {flop_count}")
    for expected, chain in enumerate(chains):
        if chain["scan_in"] != f"scan_in[{expected}]" or chain["scan_out"] != f"scan_out[{expected}]":
            failures.append(f"chain {chain['index']}: report names {chain['scan_in']} to {chain['scan_out']}")

    # trace
    trace = Trace(instances, cells, ports, assigns)
    traced = {}
    for chain in chains:
        index = chain["index"]
        try:
            order, parities, inverted = trace.follow(chain)
        except CheckError as error:
            failures.append(f"trace: {error}")
            continue
        traced[index] = parities
        if len(order) != chain["length"]:
            failures.append(f"trace: chain {index} holds {len(order)} flops, the report states {chain['length']}")
        elif order != chain["flops"]:
            position = next(i for i, (a, b) in enumerate(zip(order, chain["flops"])) if a != b)
            failures.append(f"trace: chain {index} departs from the report at position {position + 1} "
                            f"(netlist {order[position]}, report {chain['flops'][position]})")
        if inverted != chain["inverted"]:
            failures.append(f"trace: chain {index} is {'' if inverted else 'not '}inverted, "
                            f"the report states inverted {chain['inverted']}")
    trace_seconds = time.monotonic() - start
    print(f"trace: {len(traced)} of {len(chains)} chains followed from scan_in to scan_out ({trace_seconds:.1f} s)")

    # models and testbench
    models = work / "cells.v"
    models.write_text("".join(cells[name].verilog() for name in sorted(cells)) +
                      "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical)))
    shifts = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    generator = random.Random(arguments.seed)
    patterns = {chain["index"]: [generator.randint(0, 1) for _ in range(shifts)] for chain in chains}
    peek_lists = {}
    for chain in chains:
        present = [name for name in chain["flops"] if name in instances]
        if len(present) != len(chain["flops"]):
            missing = next(name for name in chain["flops"] if name not in instances)
            failures.append(f"chain {chain['index']}: report flop {missing} is not in the netlist")
            continue
        peek_lists[chain["index"]] = [
            (name, next(pin for pin in cells[instances[name][0]].outputs if instances[name][1].get(pin)))
            for name in present
        ]
    testbench = work / "scan_tb.sv"
    write_testbench(testbench, ports, chains, shifts, patterns, peek_lists)
    sources = [str(testbench), str(arguments.netlist.resolve()), str(models)] + [str(path) for path in MACRO_MODELS]

    # build and run
    build_start = time.monotonic()
    if arguments.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "--top-module", "scan_tb",
                   "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-ZERODLY", "-CFLAGS", "-O1", "-Mdir", str(work / "obj"), "-o", "scan_tb"]
        run(command + sources, work / "build.log")
        simulate = [str(work / "obj" / "scan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    else:
        run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(work / "scan_tb.vvp")] + sources, work / "build.log")
        simulate = ["vvp", "-n", str(work / "scan_tb.vvp")]
    build_seconds = time.monotonic() - build_start
    run_start = time.monotonic()
    run(simulate, work / "run.log")
    run_seconds = time.monotonic() - run_start
    print(f"{arguments.simulator}: build {build_seconds:.1f} s, {shifts} shifts on each clock {run_seconds:.1f} s")

    # compare
    observed = {}
    states = {}
    for line in (work / "run.log").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("observed", "state"):
            target = observed if fields[0] == "observed" else states
            target[int(fields[1])] = fields[2][::-1] if fields[0] == "observed" else fields[2]
    if "done" not in (work / "run.log").read_text().split():
        raise CheckError(f"simulation stopped before the end, see {work / 'run.log'}")
    if len(observed) != len(chains):
        raise CheckError(f"simulation reported {len(observed)} of {len(chains)} chains, see {work / 'run.log'}")
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        pattern = patterns[index]
        bits = observed[index]
        expected = [str(pattern[k - length] ^ chain["inverted"]) for k in range(length, shifts + 1)]
        mismatches = sum(1 for k, bit in zip(range(length, shifts + 1), expected) if bits[k] != bit)
        label = f"chain {index} ({chain['clock']}, {chain['scan_in']} to {chain['scan_out']}, " \
                f"length {length}, inverted {chain['inverted']})"
        if mismatches:
            match = best_match(bits, patterns, shifts)
            if match:
                source, shift, inverted = match
                found = f"it carries chain {source}'s pattern after {shift} clocks{' inverted' if inverted else ''}"
            else:
                found = "no chain's pattern appears at any shift"
            failures.append(f"shift: {label}: {mismatches} of {len(expected)} scan_out bits wrong, {found}")
            print(f"{label}: FAIL")
            continue
        state = states.get(index)
        if state is not None:
            parities = traced.get(index) or [(position + 1) % 2 for position in range(length)]
            wrong = [position for position in range(length)
                     if state[position] != str(pattern[shifts - 1 - position] ^ parities[position])]
            if wrong:
                failures.append(f"shift: {label}: {len(wrong)} flops hold bits out of report order, "
                                f"first {chain['flops'][wrong[0]]} at position {wrong[0] + 1}")
                print(f"{label}: FAIL")
                continue
        print(f"{label}: pass, {len(expected)} bits at scan_out, {length} flop states")

    print(f"total {time.monotonic() - start:.1f} s")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"SCAN SHIFT FAIL: {len(failures)} findings")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {chained} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(2)
