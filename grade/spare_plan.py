#!/usr/bin/env python3
"""Choose the places of the spare islands of the 1.0 GHz grade.

The plan is the base's (scripts/spare_plan.py), with the floorplan's spare
rows (grade/floorplan_rows.py) as one more zone. A spare row cuts through the
lane columns, which are split around it so that its places are not blocked,
and it takes the even-pitch islands that the FMA band's strips take in the
base, because the strips lie beyond reach of the lanes' middle.
"""
import argparse
import importlib.util
import json
import math
import pathlib
import sys
from collections import defaultdict

import numpy

spec = importlib.util.spec_from_file_location(
    "spare_plan", pathlib.Path(__file__).resolve().parent.parent / "scripts" / "spare_plan.py")
base = importlib.util.module_from_spec(spec)
spec.loader.exec_module(base)
base_zones = base.zones


def zones(floorplan, edge):
    found, macros, lanes = base_zones(floorplan, edge)
    rows = floorplan.get("spare_rows", [])
    if not rows:
        sys.exit("spare plan: the floorplan has no spare rows")
    split = []
    for lane in lanes:
        pieces = [lane]
        for row in rows:
            rect = row["rect"]
            cut = []
            for piece in pieces:
                if rect[1] >= piece[3] or rect[3] <= piece[1]:
                    cut.append(piece)
                    continue
                if rect[1] > piece[1]:
                    cut.append([piece[0], piece[1], piece[2], rect[1]])
                if rect[3] < piece[3]:
                    cut.append([piece[0], rect[3], piece[2], piece[3]])
            pieces = cut
        split.extend(pieces)
    found.extend((row["name"], list(row["rect"])) for row in rows)
    return found, macros, split


def main():
    parser = argparse.ArgumentParser(description="places of the spare islands")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--cells", required=True, help="centres of the placed standard cells, x y in um a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    with open(args.config) as handle:
        config = json.load(handle)
    spread = config["spread"]
    radius = spread["select_radius_um"]
    size = spread["bin_um"]

    cells = []
    with open(args.cells) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"spare plan: cannot read '{line.strip()}' in {args.cells}")
            cells.append((float(fields[0]), float(fields[1])))
    if not cells:
        sys.exit("spare plan: no cells")

    bins = defaultdict(int)
    for x, y in cells:
        bins[(int(x // size), int(y // size))] += 1
    reach = radius - size * math.sqrt(2) / 2

    islands = []
    cluster = floorplan["cluster"]["rect"]
    count = config["cluster"]["islands"]
    columns = 2
    rows = math.ceil(count / columns)
    for index in range(count):
        column, row = index % columns, index // columns
        x = cluster[0] + (cluster[2] - cluster[0]) * (2 * column + 1) / (2 * columns)
        y = cluster[1] + (cluster[3] - cluster[1]) * (2 * row + 1) / (2 * rows)
        islands.append({"name": f"c{index}", "kind": "cluster", "zone": "eco_cluster", "rect": cluster,
                        "x": round(x, 3), "y": round(y, 3), "mix": config["cluster"]["mix"]})

    base.zones = zones
    points = base.candidates(floorplan, spread)
    place_list = sorted(points)
    bin_list = sorted(bins)
    place_xy = numpy.array(place_list)
    bin_xy = (numpy.array(bin_list, dtype=float) + 0.5) * size
    weight = numpy.array([bins[key] for key in bin_list], dtype=float)
    covers = numpy.zeros((len(place_list), len(bin_list)), dtype=bool)
    for i, (x, y) in enumerate(place_xy):
        covers[i] = (bin_xy[:, 0] - x) ** 2 + (bin_xy[:, 1] - y) ** 2 <= reach * reach
    unreachable = ~covers.any(axis=0)
    if unreachable.any():
        worst = bin_xy[unreachable][:5].tolist()
        sys.exit(f"spare plan: {int(unreachable.sum())} bins of cells have no candidate place within {radius} um, "
                 f"for example at {worst}")
    left = numpy.ones(len(bin_list), dtype=bool)
    chosen = []

    # even pitch along each spare row, then the greedy choice for the rest
    lanes = [lane["rect"] for lane in floorplan["lanes"]]
    west, east = min(rect[0] for rect in lanes), max(rect[2] for rect in lanes)
    for row in floorplan["spare_rows"]:
        options = [point for point in place_list if points[point][0] == row["name"]]
        if not options:
            sys.exit(f"spare plan: no candidate place in {row['name']}")
        middle = (row["rect"][1] + row["rect"][3]) / 2
        nearest_y = min({point[1] for point in options}, key=lambda y: abs(y - middle))
        across = reach - 0.5
        count = math.ceil((east - west) / (2 * across))
        for index in range(count):
            x = west + (index + 0.5) * (east - west) / count
            point = min((point for point in options if point[1] == nearest_y), key=lambda p: abs(p[0] - x))
            position = place_list.index(point)
            chosen.append((point, int((weight * (covers[position] & left)).sum())))
            left &= ~covers[position]
    while left.any():
        gains = covers @ (weight * left)
        best = int(numpy.argmax(gains))
        chosen.append((place_list[best], int(gains[best])))
        left &= ~covers[best]
    while True:
        indices = [place_list.index(point) for point, _ in chosen]
        counts = covers[indices].sum(axis=0)
        unique = [float((weight * (covers[index] & (counts == 1))).sum()) for index in indices]
        redundant = [position for position, value in enumerate(unique) if value == 0]
        if not redundant:
            break
        del chosen[redundant[0]]
    indices = [place_list.index(point) for point, _ in chosen]
    if not covers[indices].any(axis=0).all():
        sys.exit("spare plan: the pruned islands leave cells unserved")
    for index, (point, gained) in enumerate(sorted(chosen, key=lambda item: (-item[0][1], item[0][0]))):
        islands.append({"name": f"s{index:02d}", "kind": "spread", "zone": points[point][0],
                        "rect": [round(value, 3) for value in points[point][1]], "x": point[0], "y": point[1],
                        "mix": spread["mix"], "first_served": gained})

    with open(args.out, "w") as handle:
        json.dump({"select_radius_um": radius, "cells": len(cells), "candidates": len(points),
                   "islands": islands}, handle, indent=1)
    print(f"spare plan: {len(cells)} cells, {len(points)} candidate places, "
          f"{sum(1 for i in islands if i['kind'] == 'cluster')} cluster and "
          f"{sum(1 for i in islands if i['kind'] == 'spread')} spread islands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
