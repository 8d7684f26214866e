#!/usr/bin/env python3
"""Choose the places of the spare islands from the globally placed cells.

Islands of the cluster mix go into the ECO cluster in a 2 x 2 grid. Islands
of the spread mix go where the floorplan leaves room outside the logic: the
strips of the FMA band above and below the lane columns, the channels and
strips of the macro rows, and the edges of the north and south bands. They are
chosen greedily, each where it serves the most cells that no island yet
reaches within the selection radius, until every cell is served. The radius
that the check applies later (radius_um) is larger, for the cells that
detailed placement and repair move.

Writes a JSON list of islands with their centre and mix, for
flow/hooks/spares.tcl to build and legalize.
"""
import argparse
import json
import math
import sys
from collections import defaultdict

import numpy


def inside(point, rect, margin=0.0):
    x, y = point
    return rect[0] + margin <= x <= rect[2] - margin and rect[1] + margin <= y <= rect[3] - margin


def zones(floorplan, edge):
    """rectangles where spread islands may stand, by name"""
    bands = {band["name"]: band["rect"] for band in floorplan["bands"]}
    halo = floorplan["row_halo"]
    macros = [(m["origin"][0] - halo, m["origin"][1] - halo,
               m["origin"][0] + m["size"][0] + halo, m["origin"][1] + m["size"][1] + halo)
              for m in floorplan["macros"]]
    lanes = [lane["rect"] for lane in floorplan["lanes"]]
    lane_bottom = min(rect[1] for rect in lanes)
    lane_top = max(rect[3] for rect in lanes)
    found = []
    fma = bands["fma"]
    found.append(("fma_top", [fma[0], lane_top, fma[2], fma[3]]))
    found.append(("fma_bottom", [fma[0], fma[1], fma[2], lane_bottom]))
    for name in ("x_row", "y_row"):
        found.append((name, list(bands[name])))
    for name in ("north", "south"):
        rect = bands[name]
        found.append((f"{name}_low", [rect[0], rect[1], rect[2], min(rect[3], rect[1] + edge)]))
        found.append((f"{name}_high", [rect[0], max(rect[1], rect[3] - edge), rect[2], rect[3]]))
        found.append((f"{name}_west", [rect[0], rect[1], min(rect[2], rect[0] + edge), rect[3]]))
        found.append((f"{name}_east", [max(rect[0], rect[2] - edge), rect[1], rect[2], rect[3]]))
    return found, macros, lanes


def candidates(floorplan, settings):
    edge = settings["edge_um"]
    step = settings["step_um"]
    margin = settings["margin_um"]
    found, macros, lanes = zones(floorplan, edge)
    cluster = floorplan["cluster"]["rect"]
    points = {}
    for name, rect in found:
        x = rect[0] + margin
        while x <= rect[2] - margin:
            y = rect[1] + margin
            while y <= rect[3] - margin:
                point = (round(x, 3), round(y, 3))
                blocked = any(inside(point, macro, -margin) for macro in macros) or \
                    any(inside(point, lane, -0.5) for lane in lanes) or inside(point, cluster, -margin)
                if not blocked:
                    points.setdefault(point, (name, rect))
                y += step
            x += step
    return points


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

    # cells in bins; a bin is served when its farthest corner lies within the radius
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

    points = candidates(floorplan, spread)
    place_list = sorted(points)
    bin_list = sorted(bins)
    place_xy = numpy.array(place_list)
    bin_xy = (numpy.array(bin_list, dtype=float) + 0.5) * size
    weight = numpy.array([bins[key] for key in bin_list], dtype=float)
    # covers[i, j]: place i serves bin j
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

    # The lanes' middle lies about 36 um from either strip of the FMA band,
    # so each strip first gets islands at an even pitch that keeps every
    # point of the middle within reach; the greedy choice serves the rest.
    lanes = [lane["rect"] for lane in floorplan["lanes"]]
    middle = (min(rect[1] for rect in lanes) + max(rect[3] for rect in lanes)) / 2
    west, east = min(rect[0] for rect in lanes), max(rect[2] for rect in lanes)
    for strip in ("fma_top", "fma_bottom"):
        options = [point for point in place_list if points[point][0] == strip]
        if not options:
            sys.exit(f"spare plan: no candidate place in {strip}")
        nearest_y = min({point[1] for point in options}, key=lambda y: abs(y - middle))
        across = math.sqrt(max(reach * reach - (nearest_y - middle) ** 2, 0.0)) - 0.5
        if across <= 1.0:
            sys.exit(f"spare plan: {strip} lies too far from the lanes' middle for the reach {reach:.1f} um")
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
    # an island whose cells all have another island within reach goes again,
    # the least needed first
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
                        "rect": [round(value, 3) for value in points[point][1]], "x": point[0], "y": point[1], "mix": spread["mix"], "first_served": gained})

    with open(args.out, "w") as handle:
        json.dump({"select_radius_um": radius, "cells": len(cells), "candidates": len(points),
                   "islands": islands}, handle, indent=1)
    print(f"spare plan: {len(cells)} cells, {len(points)} candidate places, "
          f"{sum(1 for i in islands if i['kind'] == 'cluster')} cluster and "
          f"{sum(1 for i in islands if i['kind'] == 'spread')} spread islands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
