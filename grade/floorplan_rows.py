#!/usr/bin/env python3
"""Adds the spare row across the middle of the FMA band to the grade's floorplan.

The 1.0 GHz grade's FMA band is about 89 um tall, so the middle of the lane
columns lies about 42 um from the strips above and below them, beyond the
spare islands' reach of 40 um. A row across the band's middle, through the
lane columns, is added as "spare_rows" for the spare plan and its check.
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("floorplan")
parser.add_argument("--height", type=float, default=4.32, help="row height in um, a multiple of the cell row")
arguments = parser.parse_args()

with open(arguments.floorplan) as handle:
    floorplan = json.load(handle)

lanes = [lane["rect"] for lane in floorplan.get("lanes", [])]
if not lanes:
    sys.exit(f"FAIL {arguments.floorplan} has no lane columns")
row = floorplan["site"]["height"]
core = floorplan["core"]
bottom, top = min(rect[1] for rect in lanes), max(rect[3] for rect in lanes)
middle = core[1] + round(((bottom + top) / 2 - core[1]) / row) * row
half = round(arguments.height / row / 2) * row
rect = [min(r[0] for r in lanes), round(middle - half, 3), max(r[2] for r in lanes), round(middle + half, 3)]
floorplan["spare_rows"] = [{"name": "fma_middle", "rect": rect}]

with open(arguments.floorplan, "w") as handle:
    json.dump(floorplan, handle, indent=1)
print(f"spare row fma_middle: {rect}, {middle - bottom:.2f} um above the lanes' bottom and {top - middle:.2f} um "
      "below their top")
