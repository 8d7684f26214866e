#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from check_pins import run_openroad_python

SLVT_LIMIT = 0.28
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP_MASTERS = """
import json, odb, sys
from collections import Counter
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
counts = Counter()
kinds = {}
for inst in block.getInsts():
    master = inst.getMaster()
    counts[master.getName()] += 1
    kinds[master.getName()] = [master.getType(), master.isBlock()]
with open(sys.argv[2], "w") as handle:
    json.dump({"counts": counts, "kinds": kinds}, handle)
"""


def main():
    parser = argparse.ArgumentParser(description="count standard cells by threshold voltage")
    parser.add_argument("design", help="routed database (.odb)")
    args = parser.parse_args()

    dump = run_openroad_python(DUMP_MASTERS, args.design)
    everything, logic = Counter(), Counter()
    macros, unknown = 0, []
    for master, count in dump["counts"].items():
        kind, is_block = dump["kinds"][master]
        if is_block:
            macros += count
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            unknown.append(f"{master} ({count})")
            continue
        vt = VT_NAMES[match.group(1)]
        everything[vt] += count
        if kind not in PHYSICAL_TYPES and not PHYSICAL_NAMES.match(master):
            logic[vt] += count

    print("rule: every instance of a standard cell counts once, whatever its size; macros are left out")
    print("rule: logic cells are the standard cells other than tap, filler and decap cells")
    print(f"rule: SLVT may be at most {SLVT_LIMIT:.0%} of the logic cells")
    print(f"macros left out: {macros}")
    print(f"{'cells':14s} {'total':>8s} {'LVT':>8s} {'RVT':>8s} {'SLVT':>8s} {'SLVT share':>11s}")
    shares = {}
    for label, counts in (("all standard", everything), ("logic", logic)):
        total = sum(counts.values())
        shares[label] = counts["SLVT"] / total if total else None
        share = f"{shares[label]:.2%}" if total else "none"
        print(f"{label:14s} {total:8d} {counts['LVT']:8d} {counts['RVT']:8d} {counts['SLVT']:8d} {share:>11s}")

    failures = []
    if unknown:
        failures.append(f"standard cells without an ASAP7 Vt suffix: {', '.join(sorted(unknown)[:10])}")
    if shares["logic"] is None:
        failures.append("no logic cells found")
    elif shares["logic"] > SLVT_LIMIT:
        failures.append(f"SLVT is {shares['logic']:.2%} of the logic cells, above {SLVT_LIMIT:.0%}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS SLVT is {shares['logic']:.2%} of the logic cells, at most {SLVT_LIMIT:.0%}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
