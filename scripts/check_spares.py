#!/usr/bin/env python3
"""Check the spare islands of a placed or final database.

Fails on: a standard cell with no island within the radius of
flow/spares.json; an island whose cells differ from its mix; more spare cells
than the share of the logic cells; a spread island inside a lane column or a
cluster island outside the ECO cluster; a spare gate that is not dont_touch
and FIRM, has an input that no tie cell drives, or drives anything; a spare
flop that is not FIRM, has D untied, SE off scan_en, or a clock that reaches
the clk port through anything but buffers. With --start, also on a spare
that is missing, moved, turned or of another master than in the start
database. With --used (the ECO revision), the spares named there may have
new nets on their pins, but must keep place and master; a cell that the
ECO retired (--retired) must have every input tied and its output open.
"""
import argparse
import json
import math
import pathlib
import sys
from collections import Counter, defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_pins import run_openroad_python  # noqa: E402

DUMP = """
import json, odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
names = set(sys.argv[2].split(",")) if sys.argv[2] else set()

def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None

def clock_path(net):
    cells = []
    for _ in range(64):
        if net is None:
            return cells, None
        bterms = net.getBTerms()
        if bterms:
            return cells, bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return cells, None
        inst = driver.getInst()
        cells.append(inst.getMaster().getName())
        found = None
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                if found is None or iterm.getMTerm().getName() == "CLK":
                    found = iterm
        net = found.getNet() if found else None
    return cells, None

cells = []
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    name = inst.getName()
    kind = "block" if master.isBlock() else master.getType()
    entry = [name, master.getName(), kind, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
    if not name.startswith("spare_") and name not in names:
        cells.append(entry)
        continue
    pins = {}
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        record = {"direction": mterm.getIoType(), "net": net.getName() if net else None}
        if net is not None:
            driver = driver_of(net)
            record["driver"] = driver.getInst().getMaster().getName() if driver else None
            record["driver_inst"] = driver.getInst().getName() if driver else None
            record["loads"] = sum(1 for other in net.getITerms() if other.isInputSignal()) + \\
                sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
            if mterm.getName() in ("CLK", "SE"):
                record["path_cells"], record["path_port"] = clock_path(net)
        pins[mterm.getName()] = record
    spares.append(entry + [inst.getPlacementStatus(), bool(inst.isDoNotTouch()), inst.getOrient(), pins])
regions = {}
for group in block.getGroups():
    region = group.getRegion()
    if region is not None:
        regions[group.getName()] = [[b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]
                                    for b in region.getBoundaries()]
with open(sys.argv[-1], "w") as handle:
    json.dump({"cells": cells, "spares": spares, "regions": regions}, handle)
"""

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP", "FILLERxp")
FLOP_PREFIX = "SDFH"
TIE_PREFIX = "TIELO"


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def inside(box, rect):
    return box[0] >= rect[0] - 1e-6 and box[1] >= rect[1] - 1e-6 and box[2] <= rect[2] + 1e-6 and box[3] <= rect[3] + 1e-6


def main():
    parser = argparse.ArgumentParser(description="check the spare islands")
    parser.add_argument("design", help="database (.odb)")
    parser.add_argument("--config", default="flow/spares.json")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--start", help="database that the spares must be unchanged against")
    parser.add_argument("--used", default="", help="file of spares that the ECO uses, one a line")
    parser.add_argument("--retired", default="", help="file of cells that the ECO retired, one a line")
    parser.add_argument("--radius", type=float, help="in place of the configuration's radius")
    parser.add_argument("--report", help="file for the island table")
    args = parser.parse_args()

    config = json.loads(pathlib.Path(args.config).read_text())
    floorplan = json.loads(pathlib.Path(args.floorplan).read_text())
    radius = args.radius if args.radius is not None else config["spread"]["radius_um"]
    vt = config["vt"]
    used = set(pathlib.Path(args.used).read_text().split()) if args.used else set()
    retired = set(pathlib.Path(args.retired).read_text().split()) if args.retired else set()
    dump = run_openroad_python(DUMP, args.design, ",".join(sorted(retired)))
    errors = []

    print(f"rule: every standard cell (tap, filler and decap cells aside) has a spare island within {radius:g} um "
          "of its centre, measured to the nearest point of the island's outline")
    print("rule: each island holds its mix of flow/spares.json and one tie cell for every "
          f"{config['tie_inputs']} tied inputs or fewer")
    print(f"rule: spare cells, tie cells included, are at most {config['max_share']:.0%} of the other logic cells")
    spare_rows = [row["rect"] for row in floorplan.get("spare_rows", [])]
    if spare_rows:
        print("rule: spread islands lie outside the lane columns or inside a spare row across them "
              f"({', '.join(str(rect) for rect in spare_rows)}), cluster islands inside the ECO cluster")
    else:
        print("rule: spread islands lie outside the lane columns, cluster islands inside the ECO cluster")
    print("rule: spare gates are FIRM and dont_touch, inputs on a tie cell, outputs open; a used gate has no input "
          "left on a tie cell")
    print("rule: spare flops are FIRM scan flops, D on a tie cell (used spares aside), SE on scan_en, "
          "clocked from clk through buffers only")

    # islands by name
    islands = defaultdict(list)
    spare_by_name = {}
    for entry in dump["spares"]:
        name = entry[0]
        spare_by_name[name] = entry
        if name.startswith("spare_"):
            islands[name.split("_")[1]].append(entry)
    if not islands:
        errors.append("no spare islands in the database")

    # mix of each island
    table = []
    spare_cells = 0
    for island, members in sorted(islands.items()):
        kind = "cluster" if island.startswith("c") else "spread"
        mix = config["cluster" if kind == "cluster" else "spread"]["mix"]
        found = Counter()
        ties = 0
        tied_inputs = 0
        for entry in members:
            master = entry[1]
            base = master.rsplit("_ASAP7_75t_", 1)
            if len(base) != 2 or base[1] != vt:
                errors.append(f"{entry[0]}: master {master} is not of the {vt} flavour")
                continue
            if base[0] == config["tie"]:
                ties += 1
            else:
                found[base[0]] += 1
                tied_inputs += sum(1 for pin, record in entry[10].items() if record["direction"] == "INPUT"
                                   and pin not in ("CLK", "SE", "SI"))
        if dict(found) != mix:
            errors.append(f"island {island}: cells {dict(found)}, mix {mix}")
        if ties != max(1, math.ceil(tied_inputs / config["tie_inputs"])):
            errors.append(f"island {island}: {ties} tie cells for {tied_inputs} inputs")
        spare_cells += len(members)
        boxes = [entry[3:7] for entry in members]
        outline = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
        table.append((island, kind, outline, len(members)))

    # places: lanes and cluster
    cluster = floorplan["cluster"]["rect"]
    lanes = [lane["rect"] for lane in floorplan["lanes"]]
    for island, kind, outline, _ in table:
        if kind == "cluster" and not inside(outline, cluster):
            errors.append(f"island {island} at {outline} is outside the ECO cluster {cluster}")
        if kind == "spread" and not any(inside(outline, rect) for rect in spare_rows):
            for lane in lanes:
                if outline[0] < lane[2] and outline[2] > lane[0] and outline[1] < lane[3] and outline[3] > lane[1]:
                    errors.append(f"island {island} at {outline} reaches into the lane column {lane}")

    # every spare's state
    tie_nets = {}
    for entry in dump["spares"]:
        name, master, _, x0, y0, x1, y1, status, dont_touch, orient, pins = entry
        if not name.startswith("spare_") or not master.startswith(TIE_PREFIX):
            continue
        if status != "FIRM" or not dont_touch:
            errors.append(f"{name}: status {status}, dont_touch {dont_touch}")
        net = pins.get("L", {}).get("net")
        if net is None:
            errors.append(f"{name}: tie output open")
        else:
            tie_nets[net] = name
    counts = Counter()
    for entry in dump["spares"]:
        name, master, _, x0, y0, x1, y1, status, dont_touch, orient, pins = entry
        if name in retired:
            for pin, record in pins.items():
                if record["direction"] == "INPUT" and record["net"] not in tie_nets:
                    errors.append(f"retired {name}/{pin} is on {record['net']}, not on a tie cell")
                if record["direction"] == "OUTPUT" and record["net"] is not None and record.get("loads", 0):
                    errors.append(f"retired {name}/{pin} drives {record['loads']} loads")
            counts["retired"] += 1
            continue
        if master.startswith(TIE_PREFIX):
            continue
        is_flop = master.startswith(FLOP_PREFIX)
        is_used = name in used
        counts[("used " if is_used else "free ") + ("flops" if is_flop else "gates")] += 1
        if status != "FIRM":
            errors.append(f"{name}: placement status {status}, not FIRM")
        if not is_flop and not dont_touch and not is_used:
            errors.append(f"{name}: not dont_touch")
        for pin, record in pins.items():
            if record["direction"] == "INPUT":
                if pin in ("CLK", "SE"):
                    port = {"CLK": "clk", "SE": "scan_en"}[pin]
                    if record.get("path_port") != port or any(not cell.startswith(("BUF", "CLKBUF"))
                                                              for cell in record.get("path_cells", [])):
                        errors.append(f"{name}/{pin} reaches {record.get('path_port')} through "
                                      f"{record.get('path_cells')}, not {port} through buffers")
                elif pin == "SI":
                    if record["net"] is None:
                        errors.append(f"{name}/SI is open: the flop is in no scan chain")
                elif not is_used and record["net"] not in tie_nets:
                    errors.append(f"{name}/{pin} is on {record['net']}, not on a tie cell")
                elif is_used and record["net"] is None:
                    errors.append(f"used {name}/{pin} is open")
                elif is_used and not is_flop and record["net"] in tie_nets:
                    errors.append(f"used {name}/{pin} is still on the tie net {record['net']}")
            elif record["direction"] == "OUTPUT" and not is_flop and not is_used and record["net"] is not None \
                    and record.get("loads", 0):
                errors.append(f"{name}/{pin} drives {record['loads']} loads")
            elif record["direction"] == "OUTPUT" and is_used and (record["net"] is None or not record.get("loads")):
                errors.append(f"used {name}/{pin} drives nothing")
    missing_used = sorted(name for name in used if name not in spare_by_name)
    if missing_used:
        errors.append(f"used spares not in the database: {', '.join(missing_used[:5])}")

    # unchanged against the start database
    if args.start:
        start = run_openroad_python(DUMP, args.start, "")
        before = {entry[0]: entry for entry in start["spares"] if entry[0].startswith("spare_")}
        now = {name: entry for name, entry in spare_by_name.items() if name.startswith("spare_")}
        for name in sorted(set(before) - set(now)):
            errors.append(f"{name} of the start database is gone")
        for name in sorted(set(now) - set(before)):
            errors.append(f"{name} is not in the start database")
        for name in sorted(set(before) & set(now)):
            old, new = before[name], now[name]
            if old[1] != new[1] or old[3:7] != new[3:7] or old[9] != new[9]:
                errors.append(f"{name}: {old[1]} at {old[3:5]} {old[9]} became {new[1]} at {new[3:5]} {new[9]}")
        print(f"start: {len(before)} spare cells in {args.start}, {len(set(before) & set(now))} found unchanged in "
              "master, place and orientation")

    # share of the logic cells
    logic = sum(1 for entry in dump["cells"] if entry[2] == "CORE" and not entry[1].startswith(PHYSICAL_PREFIXES))
    share = spare_cells / logic if logic else 1.0
    if share > config["max_share"]:
        errors.append(f"{spare_cells} spare cells are {share:.2%} of {logic} logic cells")

    # reach: every standard cell within the radius of an island
    outlines = [outline for _, _, outline, _ in table]
    worst = (0.0, None)
    far = []
    if outlines:
        bucket = 20.0
        grid = defaultdict(list)
        for outline in outlines:
            for gx in range(int(outline[0] // bucket) - 2, int(outline[2] // bucket) + 3):
                for gy in range(int(outline[1] // bucket) - 2, int(outline[3] // bucket) + 3):
                    grid[(gx, gy)].append(outline)
        for entry in dump["cells"]:
            name, master, kind = entry[:3]
            if kind != "CORE" or master.startswith(PHYSICAL_PREFIXES):
                continue
            x = (entry[3] + entry[5]) / 2
            y = (entry[4] + entry[6]) / 2
            near = grid.get((int(x // bucket), int(y // bucket)), [])
            distance = min((box_distance(x, y, outline) for outline in near), default=None)
            if distance is None or distance > 2 * bucket:
                distance = min(box_distance(x, y, outline) for outline in outlines)
            if distance > worst[0]:
                worst = (distance, name, x, y)
            if distance > radius:
                far.append((distance, name, x, y))
    checked = sum(1 for entry in dump["cells"] if entry[2] == "CORE" and not entry[1].startswith(PHYSICAL_PREFIXES))
    for distance, name, x, y in sorted(far, reverse=True)[:10]:
        errors.append(f"{name} at ({x:.1f}, {y:.1f}) has no island within {radius:g} um (nearest {distance:.1f} um)")
    if len(far) > 10:
        errors.append(f"{len(far)} cells in all have no island within {radius:g} um")

    print(f"islands: {len(table)} ({sum(1 for t in table if t[1] == 'cluster')} cluster, "
          f"{sum(1 for t in table if t[1] == 'spread')} spread); spare cells {spare_cells}, "
          f"{share:.2%} of {logic} other logic cells")
    print("spares: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    if worst[1] is not None:
        print(f"reach: {checked} cells checked, farthest from an island {worst[0]:.1f} um ({worst[1]} at "
              f"({worst[2]:.1f}, {worst[3]:.1f}))")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("# island kind x0 y0 x1 y1 cells\n")
            for island, kind, outline, members in table:
                handle.write(f"{island} {kind} {' '.join(f'{v:.3f}' for v in outline)} {members}\n")
    for error in errors:
        print(f"FAIL {error}")
    print(f"check_spares: {'FAIL' if errors else 'PASS'} ({len(errors)} problems)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
