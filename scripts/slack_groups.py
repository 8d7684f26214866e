#!/usr/bin/env python3
"""Groups an OpenSTA endpoint report by register and prints each group's worst slack."""

import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+\((MET|VIOLATED)\)$")

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--show", type=int, default=25)
parser.add_argument("--below", type=float, default=0.0, help="count endpoints with slack below this (ps)")
arguments = parser.parse_args()

groups = {}
endpoints = 0
for line in open(arguments.report):
    match = ENDPOINT.match(line.strip())
    if not match:
        continue
    endpoints += 1
    name = re.sub(r"/[A-Za-z0-9_]+$", "", match.group(1))
    name = re.sub(r"\\", "", name)
    name = re.sub(r"\$_.*", "", name)
    name = re.sub(r"_\d+_$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    if match.group(5) is None:
        continue
    slack = float(match.group(4))
    worst, count, below = groups.get(name, (slack, 0, 0))
    groups[name] = (min(worst, slack), count + 1, below + (slack < arguments.below))

if endpoints == 0:
    sys.exit(f"FAIL no endpoint lines in {arguments.report}")
failing = sum(group[2] for group in groups.values())
print(f"{endpoints} endpoints, {failing} with slack below {arguments.below:g} ps, in {len(groups)} groups")
print(f"{'worst':>8} {'below':>6} {'count':>6}  group")
for name, (worst, count, below) in sorted(groups.items(), key=lambda item: item[1][0])[:arguments.show]:
    print(f"{worst:8.1f} {below:6d} {count:6d}  {name}")
