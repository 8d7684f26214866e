#!/usr/bin/env python3
"""Map the functional patch onto the base revision's spare cells.

scripts/eco_patch.py finds the patch as library cells of any kind. Here its
new gates are synthesized again with the spare mix of flow/spares.json as the
only cells (Yosys and ABC on the slow LVT Liberty), each new gate goes to a
free spare gate of its kind and each new flop to a free spare flop, nearest
to what it connects to, and a cell that the patch removes is retired
instead: its pins leave their nets, its inputs go to the nearest spare tie
cell, its output stays open. Nothing is added, moved, resized or removed.

A used spare flop keeps its clock and its scan input; its D leaves the tie
net for the new logic, and its QN net, which carries the scan chain on, also
feeds the new logic. Its scan chain and its leaf of the clock tree therefore
stay as they are.

Writes the Tcl commands for scripts/eco_apply.tcl and a summary: the spares
used, the cell retired and the kinds and counts of the mapped gates.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift  # noqa: E402
from eco_patch import Layout, escaped  # noqa: E402

IMPROVE_PASSES = 4


class SpareError(Exception):
    pass


def verilog_name(net):
    return "\\" + net + " "


def read_commands(path):
    commands = json.loads(pathlib.Path(path).read_text())
    nets, cells, flops, connects, disconnects, removes = [], {}, {}, [], [], []
    for command in commands:
        kind = command[0]
        if kind == "net":
            nets.append(command[1])
        elif kind == "cell":
            cells[command[1]] = (command[2], dict(command[3]))
        elif kind == "flop":
            flops[command[1]] = (command[2], dict(command[3]))
        elif kind == "connect":
            # a pin of a new cell takes its net here; a base pin is rewired
            if command[1] in cells:
                cells[command[1]][1][command[2]] = command[3]
            elif command[1] in flops:
                flops[command[1]][1][command[2]] = command[3]
            else:
                connects.append((command[1], command[2], command[3]))
        elif kind == "disconnect":
            disconnects.append((command[1], command[2]))
        elif kind == "remove":
            removes.append(command[1])
        else:
            raise SpareError(f"unknown patch command {command}")
    return nets, cells, flops, connects, disconnects, removes


def resynthesize(cells, library, spare_masters, liberty_files, work, needed):
    """the new gates as a netlist of spare masters: (gates, aliases)

    gates: list of (name, master, {pin: net}); aliases: {output net: net}
    for outputs that the mapping joins to another net."""
    drivers = {}
    readers = defaultdict(list)
    for name, (master, pins) in cells.items():
        cell = library[master]
        for pin, net in pins.items():
            if pin in cell.outputs:
                drivers[net] = name
            else:
                readers[net].append(name)
    inputs = sorted({net for name, (master, pins) in cells.items() for pin, net in pins.items()
                     if pin in library[master].inputs and net not in drivers})
    # only nets that something outside the new gates reads leave the module
    outputs = sorted(net for net in drivers if net in needed)
    masters = sorted({master for master, _ in cells.values()})
    lines = []
    for master in masters:
        lines.append(library[master].verilog())
    ports = [f"input {verilog_name(net)}" for net in inputs] + [f"output {verilog_name(net)}" for net in outputs]
    lines.append(f"module eco_logic ({', '.join(ports)});")
    internal = sorted({net for _, pins in cells.values() for net in pins.values()} - set(inputs) - set(outputs))
    for net in internal:
        lines.append(f"  wire {verilog_name(net)};")
    for index, (name, (master, pins)) in enumerate(sorted(cells.items())):
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} g{index} ({connections});")
    lines.append("endmodule")
    source = work / "eco_logic.v"
    source.write_text("\n".join(lines) + "\n")

    # a Liberty file of the spare mix alone, for ABC
    spare_lib = work / "spare_mix.lib"
    write_spare_liberty(liberty_files, spare_masters, spare_lib)
    mapped = work / "eco_mapped.v"
    script = [f"read_verilog {source}", "hierarchy -top eco_logic", "flatten", "proc", "opt_clean",
              "synth -top eco_logic -flatten -run begin:fine", "opt -full", "techmap", "opt -fast",
              f"abc -D 1176 -liberty {spare_lib}",
              "opt_clean -purge", "setundef -undriven -zero", "stat",
              f"write_verilog -noattr -noexpr {mapped}"]
    (work / "eco_logic.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "eco_logic.log"), "-s", str(work / "eco_logic.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SpareError(f"yosys failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    spare_pins = {name: set(cell.inputs) | set(cell.outputs)
                  for name, cell in ((name, scan_shift.Cell(name, group)) for name, group in
                                     scan_shift.read_liberty_cells(set(spare_masters)).items())}
    return read_mapped(mapped, set(inputs), set(outputs), spare_masters, spare_pins)


def write_spare_liberty(liberty_files, masters, path):
    """the first file's header and the cell groups of the masters, from
    whichever file holds them (the files share their templates)"""
    header = None
    groups = {}
    for library in liberty_files:
        text = pathlib.Path(library).read_text(errors="replace")
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if first is None:
            raise SpareError(f"{library}: no cell groups")
        if header is None:
            header = text[:first.start()]
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
            if match.group(1) not in masters or match.group(1) in groups:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        groups[match.group(1)] = text[match.start():index + 1]
                        break
    missing = sorted(set(masters) - set(groups))
    if missing:
        raise SpareError(f"spare masters not in the Liberty files: {missing}")
    path.write_text(header + "\n".join(groups[name] for name in masters) + "\n}\n")


def read_mapped(path, inputs, outputs, spare_masters, spare_pins):
    text = re.sub(r"//.*", "", path.read_text())
    body = text[text.index("eco_logic"):]
    names = {}

    def plain(token):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:].strip()
        return token

    aliases = {}
    for left, right in re.findall(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        left, right = plain(left), plain(right)
        if right in ("1'h0", "1'b0", "1'h1", "1'b1"):
            raise SpareError(f"the mapped patch drives {left} with a constant")
        aliases[left] = right
    gates = []
    for master, name, connections in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in spare_masters:
            raise SpareError(f"the mapped patch has a {master}, not a spare master")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]$.]+)\s*\)", connections):
            pins[pin] = plain(net)
        if set(pins) != spare_pins[master]:
            raise SpareError(f"mapped gate {plain(name)} ({master}) has pins {sorted(pins)}, "
                             f"its cell {sorted(spare_pins[master])}; a pin on a constant is not read")
        gates.append((plain(name), master, pins))
    # yosys's own wires become new nets with a prefix of their own
    def outer(net):
        if net in inputs or net in outputs:
            return net
        return "eco_spare_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
    aliases = {outer(left): outer(right) for left, right in aliases.items()}
    gates = [(name, master, {pin: outer(net) for pin, net in pins.items()}) for name, master, pins in gates]
    return gates, aliases


def main():
    parser = argparse.ArgumentParser(description="map the functional patch onto spare cells")
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="dump of the base database")
    parser.add_argument("--patch", type=pathlib.Path, required=True, help="the patch's commands as JSON")
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("flow/spares.json"))
    parser.add_argument("--liberty", nargs="+", required=True, help="slow Liberty files that hold the spare mix")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--commands", type=pathlib.Path, required=True)
    parser.add_argument("--summary", type=pathlib.Path, required=True)
    parser.add_argument("--used", type=pathlib.Path, required=True, help="file of the spares used, one a line")
    parser.add_argument("--retired", type=pathlib.Path, required=True, help="file of the cells retired")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    config = json.loads(arguments.config.read_text())
    vt = config["vt"]
    layout = Layout(arguments.layout)
    nets, cells, flops, connects, disconnects, removes = read_commands(arguments.patch)
    print(f"eco spares: the patch adds {len(cells)} gates and {len(flops)} flops, removes {len(removes)}")

    gate_kinds = sorted(kind for kind in config["cluster"]["mix"] if kind != config["flop"])
    spare_masters = [f"{kind}_ASAP7_75t_{vt}" for kind in gate_kinds]
    flop_master = f"{config['flop']}_ASAP7_75t_{vt}"
    tie_master = f"{config['tie']}_ASAP7_75t_{vt}"
    used_masters = {master for master, _ in cells.values()}
    library = {name: scan_shift.Cell(name, group)
               for name, group in scan_shift.read_liberty_cells(used_masters).items()}
    for master in used_masters:
        if master not in library or library[master].state or library[master].gate:
            raise SpareError(f"patch gate master {master} is not a plain gate")

    # nets of the new gates that base pins, new flops or ports read
    needed = {net for _, _, net in connects} | {pins["D"] for _, pins in flops.values() if "D" in pins}
    needed |= {net for _, net in layout.ports.values()}
    for name, (master, pins) in layout.cells.items():
        if name in removes:
            continue
        for pin, net in pins.items():
            if layout.masters[master]["pins"].get(pin) == "input":
                needed.add(net)
    gates, aliases = resynthesize(cells, library, spare_masters, arguments.liberty, arguments.work, needed)
    kinds = Counter(master for _, master, _ in gates)
    print(f"eco spares: mapped to {len(gates)} gates: " +
          ", ".join(f"{master.split('_')[0]} {count}" for master, count in sorted(kinds.items())))

    # free spares and their places (lower left corners, dbu)
    # a spare is free while its tied inputs are on a tie net and its output
    # drives nothing
    ties = [(name, pins.get("L")) for name, (master, pins) in layout.cells.items()
            if name.startswith("spare_") and master == tie_master]
    tie_nets = {net for _, net in ties}
    loads = Counter(net for _, pins in layout.cells.values() for pin, net in pins.items())
    free = defaultdict(list)
    for name, (master, pins) in layout.cells.items():
        if not name.startswith("spare_") or master == tie_master:
            continue
        directions = layout.masters[master]["pins"]
        tied = all(pins.get(pin) in tie_nets for pin, direction in directions.items()
                   if direction == "input" and pin not in ("CLK", "SE", "SI"))
        if master == flop_master:
            open_output = True
        else:
            open_output = all(pins.get(pin) is None or loads[pins[pin]] <= 1
                              for pin, direction in directions.items() if direction == "output")
        if tied and open_output:
            free[master].append(name)
    place = {name: layout.places[name][:2] for name in layout.cells}
    for master in spare_masters + [flop_master]:
        if master not in free:
            raise SpareError(f"no spare {master} in the base")
    need = Counter(master for _, master, _ in gates)
    need[flop_master] += len(flops)
    short = {master: (count, len(free[master])) for master, count in need.items() if count > len(free[master])}
    if short:
        raise SpareError(f"too few spares (wanted, free): {short}")

    # nets: the patch's new nets and yosys's own become new nets; a patch
    # flop's QN net becomes the chosen spare flop's QN net
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # pins of each net that are fixed in place: base cells
    fixed_pins = defaultdict(list)
    for name, (master, pins) in layout.cells.items():
        if name.startswith("spare_"):
            continue
        for pin, net in pins.items():
            fixed_pins[net].append(place[name])

    movable = [(name, master, pins) for name, master, pins in gates]
    flop_items = [(name, flop_master, {"D": pins["D"], "QN": pins["QN"]}) for name, (master, pins) in
                  sorted(flops.items())]
    items = flop_items + movable
    nets_of = {name: [resolve(net) for net in pins.values()] for name, _, pins in items}
    members = defaultdict(list)
    for name, _, _ in items:
        for net in nets_of[name]:
            members[net].append(name)

    assignment = {}

    def cost(name, spare):
        x, y = place[spare]
        total = 0.0
        for net in nets_of[name]:
            points = list(fixed_pins.get(net, []))
            points += [place[assignment[other]] for other in members[net] if other != name and other in assignment]
            if not points:
                continue
            xs = [p[0] for p in points] + [x]
            ys = [p[1] for p in points] + [y]
            total += (max(xs) - min(xs)) + (max(ys) - min(ys))
        return total

    taken = set()
    for name, master, _ in items:
        choices = [spare for spare in free[master] if spare not in taken]
        best = min(choices, key=lambda spare: (cost(name, spare), spare))
        assignment[name] = best
        taken.add(best)
    for _ in range(IMPROVE_PASSES):
        moved = 0
        for name, master, _ in items:
            current = assignment[name]
            choices = [spare for spare in free[master] if spare not in taken or spare == current]
            best = min(choices, key=lambda spare: (cost(name, spare), spare))
            if best != current:
                taken.discard(current)
                taken.add(best)
                assignment[name] = best
                moved += 1
        if not moved:
            break

    # the spare flops' QN nets stand for the patch flops' QN nets
    renamed = {}
    for name, _, pins in flop_items:
        spare = assignment[name]
        spare_qn = layout.cells[spare][1].get("QN")
        if spare_qn is None:
            raise SpareError(f"spare flop {spare} has no QN net")
        renamed[resolve(pins["QN"])] = spare_qn

    def final(net):
        net = resolve(net)
        return renamed.get(net, net)

    def net_word(net):
        return "{" + layout.raw.get(("net", net), escaped(net)) + "}"

    def inst_word(name):
        return "{" + layout.raw.get(name, escaped(name)) + "}"

    base_nets = {net for _, pins in layout.cells.values() for net in pins.values()} | \
        {net for _, net in layout.ports.values()}
    new_nets = set()
    lines = ["# generated by scripts/eco_spares.py: the patch mapped onto spare cells"]
    for name, _, pins in gates:
        for net in pins.values():
            net = final(net)
            if net not in base_nets and net not in new_nets:
                new_nets.add(net)
    for name, _, pins in flop_items:
        net = final(pins["D"])
        if net not in base_nets and net not in new_nets:
            new_nets.add(net)
    for net in sorted(new_nets):
        lines.append(f"eco_net {net_word(net)}")
    used = []
    for name, master, pins in sorted(gates):
        spare = assignment[name]
        used.append(spare)
        words = " ".join(f"{pin} {net_word(final(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_use {inst_word(spare)} {{{words}}}")
    for name, _, pins in flop_items:
        spare = assignment[name]
        used.append(spare)
        lines.append(f"eco_use {inst_word(spare)} {{D {net_word(final(pins['D']))}}}")
    for inst, pin in disconnects:
        lines.append(f"eco_disconnect {inst_word(inst)} {pin}")
    for inst, pin, net in connects:
        lines.append(f"eco_connect {inst_word(inst)} {pin} {net_word(final(net))}")

    # An output that the mapping joins to another net gets no spare of its
    # own: the base pins that read it move to that net.
    moved = set((inst, pin) for inst, pin, _ in connects)
    for net in sorted(aliases):
        if net not in base_nets or final(net) == net:
            continue
        if any(port_net == net for _, port_net in layout.ports.values()):
            raise SpareError(f"the mapping joins the port net {net} to {final(net)}")
        for name, (master, pins) in sorted(layout.cells.items()):
            for pin, pin_net in sorted(pins.items()):
                if pin_net != net or (name, pin) in moved or name in removes:
                    continue
                if layout.masters[master]["pins"].get(pin) != "input":
                    continue
                lines.append(f"eco_connect {inst_word(name)} {pin} {net_word(final(net))}")

    # retired cells: inputs to the nearest tie net
    retired = []
    for name in removes:
        if name not in layout.cells:
            raise SpareError(f"the patch removes {name}, which is not in the base")
        if layout.cells[name][0].startswith(("SDF", "DFF", "ICG")):
            raise SpareError(f"the patch removes the flop or clock gate {name}, which a metal-only change "
                             "cannot retire without touching the clock tree")
        x, y = place[name]
        tie, tie_net = min(((tie, net) for tie, net in ties),
                           key=lambda item: abs(place[item[0]][0] - x) + abs(place[item[0]][1] - y))
        lines.append(f"eco_retire {inst_word(name)} {net_word(tie_net)}")
        retired.append(name)
    arguments.commands.write_text("\n".join(lines) + "\n")
    arguments.used.write_text("".join(f"{name}\n" for name in sorted(used)))
    arguments.retired.write_text("".join(f"{name}\n" for name in sorted(retired)))

    distance = {}
    for name, master, _ in items:
        spare = assignment[name]
        distance[spare] = round(cost(name, spare) / 1000.0, 2)
    outside = sorted(name for name in used if not name.startswith("spare_c"))
    summary = {
        "patch_gates": len(cells),
        "patch_flops": len(flops),
        "mapped": {master.split("_ASAP7")[0]: count for master, count in sorted(kinds.items())},
        "flops": len(flop_items),
        "used": sorted(used),
        "outside_cluster": outside,
        "retired": retired,
        "new_nets": len(new_nets),
        "wire_estimate_um": distance,
    }
    arguments.summary.write_text(json.dumps(summary, indent=1) + "\n")
    print(f"eco spares: {len(used)} spares used ({len(flop_items)} flops, {len(outside)} outside the cluster), "
          f"{len(retired)} cells retired, {len(new_nets)} new nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpareError, scan_shift.CheckError) as error:
        print(f"eco spares: ERROR {error}")
        sys.exit(1)
