#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from check_pins import run_openroad_python

TARGET = 0.52
TOLERANCE = 0.01
SCAN_TWIN = (re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$"), r"SDFHx\1_ASAP7_75t_\2")
FILL_NAMES = re.compile(r"^(FILLER|DECAP)")

DUMP_AREAS = """
import json, odb, sys
from collections import Counter
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDefUnits()
masters = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        masters[master.getName()] = [master.getWidth() * master.getHeight() / dbu / dbu,
                                     master.getType(), master.isBlock()]
counts = Counter(inst.getMaster().getName() for inst in block.getInsts())
core = block.getCoreArea()
rows = 0.0
for row in block.getRows():
    site = row.getSite()
    rows += row.getSiteCount() * site.getWidth() * site.getHeight() / dbu / dbu
with open(sys.argv[2], "w") as handle:
    json.dump({"masters": masters, "counts": counts, "rows": rows,
               "core": [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu]}, handle)
"""


def measure(path, scan_twins=False):
    dump = run_openroad_python(DUMP_AREAS, path)
    masters = dump["masters"]
    cells = fill = macros = 0.0
    for master, count in dump["counts"].items():
        area, kind, is_block = masters[master]
        if is_block:
            macros += area * count
            continue
        if kind == "CORE_SPACER" or FILL_NAMES.match(master):
            fill += area * count
            continue
        if scan_twins:
            twin = SCAN_TWIN[0].sub(SCAN_TWIN[1], master)
            if twin in masters:
                area = masters[twin][0]
        cells += area * count
    x0, y0, x1, y1 = dump["core"]
    return {"cells": cells, "fill": fill, "macros": macros, "core": dump["core"],
            "core_area": (x1 - x0) * (y1 - y0), "rows": dump["rows"]}


def main():
    parser = argparse.ArgumentParser(description="report core utilization and check the starting figure")
    parser.add_argument("--floorplan", required=True, help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--synth", required=True, help="synthesized database (1_synth.odb)")
    parser.add_argument("--start", required=True, help="floorplan database (2_floorplan.odb)")
    parser.add_argument("--placed", help="placed database (3_place.odb)")
    parser.add_argument("--final", help="final database (6_final.odb)")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    summary = plan["summary"]
    x0, y0, x1, y1 = plan["core"]
    core_area = (x1 - x0) * (y1 - y0)

    print("rule: utilization is standard-cell and macro area over core area, as flow/floorplan.py sizes the outline")
    print("rule: row utilization is standard-cell area over the row area left beside the macros and their halos")
    print("rule: filler and decap cells are left out, tap cells count as standard cells")
    print("rule: at the start, flops count at the area of their scan twins, as flow/floorplan.py counts them")

    failures = []
    synthesized = measure(args.synth, scan_twins=True)
    start = (synthesized["cells"] + synthesized["macros"]) / core_area
    rows = [("start (synthesized cells)", synthesized["cells"], synthesized["macros"], core_area, None, start)]

    stages = [("floorplan", args.start), ("placed", args.placed), ("final", args.final)]
    for label, path in stages:
        if path is None:
            continue
        figures = measure(path)
        if label == "floorplan" and max(abs(a - b) for a, b in zip(figures["core"], plan["core"])) > 0.01:
            failures.append(f"{os.path.relpath(path)} has core {figures['core']}, {os.path.relpath(args.floorplan)} "
                            f"has {plan['core']}")
        utilization = (figures["cells"] + figures["macros"]) / figures["core_area"]
        row_share = figures["cells"] / figures["rows"] if figures["rows"] else None
        rows.append((f"{label} ({os.path.basename(path)})", figures["cells"], figures["macros"], figures["core_area"], figures["rows"], utilization,
                     row_share))

    print(f"{'database':30s} {'cells um2':>10s} {'macros um2':>10s} {'core um2':>10s} {'rows um2':>10s} "
          f"{'utilization':>11s} {'row util':>8s}")
    for label, cells, macros, core, row_area, utilization, *row_share in rows:
        row_text = f"{row_area:10.1f}" if row_area else f"{'':10s}"
        share = f"{row_share[0]:8.1%}" if row_share and row_share[0] is not None else ""
        print(f"{label:30s} {cells:10.1f} {macros:10.1f} {core:10.1f} {row_text} {utilization:11.1%} {share}")
    print(f"floorplan.json gives {summary['cell_area']:.1f} um2 of cells, {summary['macro_area']:.1f} um2 of macros, "
          f"utilization {summary['utilization']:.1%}")

    if abs(start - TARGET) > TOLERANCE:
        failures.append(f"starting utilization {start:.1%} is not {TARGET:.0%} within {TOLERANCE * 100:.0f} point")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS starting utilization {start:.1%}, {TARGET:.0%} within {TOLERANCE * 100:.0f} point")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
