#!/usr/bin/env python3
"""Elapsed time and peak memory of each flow stage, read from its ORFS logs."""
import argparse
import pathlib
import re
import sys

STAGE_LINE = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)(\s+\S+)?\s*$")
ELAPSED_LINE = re.compile(r"^Elapsed time: ([\d:.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")
ROUTE_LINE = re.compile(r"elapsed time = ([\d:]+), memory = ([\d.]+) \(MB\), peak = ([\d.]+) \(MB\)")


def stage_figures(log):
    lines = log.read_text(errors="replace").splitlines()
    for index, line in enumerate(lines):
        if line.startswith("Log") and "Peak Memory/MB" in line:
            rows = []
            for row in lines[index + 1:]:
                match = STAGE_LINE.match(row)
                if not match:
                    break
                rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
            return rows
    for line in reversed(lines):
        match = ELAPSED_LINE.match(line)
        if match:
            seconds = 0.0
            for part in match.group(1).split(":"):
                seconds = seconds * 60 + float(part)
            return [(log.stem, int(seconds), int(match.group(2)) // 1024)]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="ORFS log folders")
    parser.add_argument("--route", action="store_true", help="also list the detailed route's memory by step")
    args = parser.parse_args()

    failed = False
    for folder in args.logs:
        logs = sorted(folder.glob("*.log"))
        if not logs:
            print(f"FAIL {folder}: no logs")
            failed = True
            continue
        print(f"{folder}")
        print(f"  {'stage':28} {'minutes':>8} {'peak GiB':>9}")
        for log in logs:
            if log.name.endswith(".tmp.log"):
                continue
            rows = stage_figures(log)
            if rows is None:
                print(f"  {log.stem:28} {'no summary (unfinished or not a stage)':>18}")
                continue
            for name, seconds, megabytes in rows:
                print(f"  {name:28} {seconds / 60:8.1f} {megabytes / 1024:9.1f}")
        route = folder / "5_2_route.log"
        if args.route and route.exists():
            print("  detailed route by step (elapsed, memory and peak in GiB)")
            for line in route.read_text(errors="replace").splitlines():
                match = ROUTE_LINE.search(line)
                if match:
                    print(f"    {match.group(1):>10} {float(match.group(2)) / 1024:7.1f} {float(match.group(3)) / 1024:7.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
