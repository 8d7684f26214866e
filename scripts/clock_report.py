#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": ("SS", "SLOW_LIB_FILES"), "fast": ("FF", "FAST_LIB_FILES")}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}


def liberty_lists(work):
    # the same lists that the flow reads, from the platform and flow/config.mk
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    names = [variable for _, variable in CORNERS.values()]
    result = subprocess.run(["make", "--no-print-directory", "-C", flow_home,
                             f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={work}",
                             *[f"print-{name}" for name in names]],
                            capture_output=True, text=True)
    lists = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            lists[name] = value.split()
    missing = [name for name in names if not lists.get(name)]
    if result.returncode != 0 or missing:
        sys.exit(f"FAIL no Liberty list for {', '.join(missing) or 'the corners'} from {flow_home}:\n"
                 f"{result.stderr[-2000:]}")
    return lists


def parasitics_for(args, label):
    if args.placement:
        return "placement"
    if os.path.isdir(args.spef):
        return os.path.join(args.spef, f"{label}.spef")
    return args.spef


def run(session):
    corner, mode, environment, threads, log = session
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads),
                                 os.path.join(ROOT, "scripts", "clock_report.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return corner, mode, result.returncode, log


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and skew at each corner and mode")
    parser.add_argument("database", help="routed database (.odb), or 4_cts.odb with --placement")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--spef", help="one SPEF for every corner, or a folder holding SS.spef and FF.spef")
    source.add_argument("--placement", action="store_true", help="estimate parasitics from placement")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lists = liberty_lists(os.path.join(args.out, "orfs"))
    sessions = []
    for corner, (label, variable) in CORNERS.items():
        for mode, sdc in MODES.items():
            report = os.path.join(args.out, f"{corner}_{mode}.txt")
            if os.path.exists(report):
                os.remove(report)
            environment = dict(os.environ,
                               CLOCK_DATABASE=os.path.abspath(args.database),
                               CLOCK_SDC=os.path.join(ROOT, sdc),
                               CLOCK_LIBERTY=" ".join(lists[variable]),
                               CLOCK_PARASITICS=parasitics_for(args, label),
                               CLOCK_CORNER=f"{corner} ({label})",
                               CLOCK_MODE=mode,
                               CLOCK_REPORT=report)
            sessions.append((corner, mode, environment, args.threads, os.path.join(args.out, f"{corner}_{mode}.log")))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, sessions))

    failures = 0
    sections = []
    for corner, mode, returncode, log in results:
        report = os.path.join(args.out, f"{corner}_{mode}.txt")
        if returncode != 0 or not os.path.exists(report):
            failures += 1
            with open(log, errors="replace") as handle:
                reasons = [line.rstrip() for line in handle if line.startswith(("FAIL", "Error", "[ERROR"))]
            print(f"FAIL {corner} {mode}: {'; '.join(reasons[-3:]) or 'openroad exited with ' + str(returncode)}"
                  f" (see {os.path.relpath(log)})")
            continue
        with open(report) as handle:
            sections.append(handle.read())
    if not args.placement and not os.path.isdir(args.spef):
        sections.insert(0, f"note: {args.spef} is read at every corner\n")

    summary = os.path.join(args.out, "clock_report.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(sections))
    print("\n".join(sections))
    print(f"{len(results) - failures} of {len(results)} corner and mode sessions reported, in {os.path.relpath(summary)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
