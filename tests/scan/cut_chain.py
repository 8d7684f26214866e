#!/usr/bin/env python3
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
REPORT = ROOT / "build" / "flow" / "reports" / "asap7" / "spmm" / "base" / "scan_chains.txt"
CUT_CHAIN = 3
CUT_POSITION = 500
SOURCE_CHAIN = 5
SOURCE_POSITION = 200


def chain_flops(report):
    chains = {}
    current = None
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
            chains[current] = []
        elif fields:
            chains[current].append(line.strip().replace("\\", ""))
    return chains


def instance_span(text, name):
    start = text.index(f"\\{name} ")
    return start, text.index(";", start)


def main():
    netlist = pathlib.Path(sys.argv[1])
    work = ROOT / "build" / "scan" / "cut_chain"
    work.mkdir(parents=True, exist_ok=True)
    chains = chain_flops(REPORT)
    victim = chains[CUT_CHAIN][CUT_POSITION - 1]
    source = chains[SOURCE_CHAIN][SOURCE_POSITION - 1]

    # move the victim's SI onto the source flop's output net
    text = netlist.read_text()
    start, end = instance_span(text, source)
    source_net = re.search(r"\.QN\(([^)]*?)\s*\)", text[start:end]).group(1)
    start, end = instance_span(text, victim)
    statement = re.sub(r"\.SI\([^)]*?\s*\)", lambda match: f".SI({source_net} )", text[start:end])
    cut = work / "cut.v"
    cut.write_text(text[:start] + statement + text[end:])
    print(f"cut chain {CUT_CHAIN} at {victim}: SI now on {source_net.strip()} (QN of chain {SOURCE_CHAIN} flop {source})")

    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), str(cut),
                             "--work", str(work / "sim")], stdout=subprocess.PIPE, text=True)
    print(result.stdout, end="")
    if result.returncode == 1 and f"chain {CUT_CHAIN} " in result.stdout:
        print(f"CUT CHAIN PASS: the check fails on the cut netlist and names chain {CUT_CHAIN}")
        return 0
    print(f"CUT CHAIN FAIL: the check returned {result.returncode} on the cut netlist")
    return 1


if __name__ == "__main__":
    sys.exit(main())
