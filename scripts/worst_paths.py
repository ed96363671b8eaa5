#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, a dozen lines each.

Usage: worst_paths.py RUN_DIR [LABEL]
Reads RUN_DIR/timing/MODE/CORNER/setup.rpt and hold.rpt (OpenSTA's
report_checks, as sign-off writes them) and prints the path with the least
setup slack in func at the slow corner and the path with the least hold
slack over every mode and corner: start and end points, the launching clock
pin, the last data-path lines, and arrival, required time and slack. Fails
when a report is missing or holds no path.
"""

import glob
import os
import re
import sys


def paths(report):
    text = open(report).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if match:
            found.append((float(match.group(1)), block))
    return found


def excerpt(block):
    lines = [line.rstrip() for line in block.split("\n")]
    head = [line for line in lines[:8] if line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type"))]
    body = []
    clock_pin = None
    data = []
    tail = []
    in_data = False
    start = lines[0].split()[1]
    for line in lines:
        launch = (f" {start}/" in line and re.search(r"/\S*CLK\S* \(", line)) or f" {start} (in)" in line
        if clock_pin is None and launch:
            clock_pin = line
            in_data = True
            continue
        if "data arrival time" in line:
            in_data = False
            tail.append(line)
            continue
        if in_data and re.search(r"\S+/\S+ \(", line):
            data.append(line)
        if "data required time" in line or "slack (" in line:
            tail.append(line)
    body = head + ([clock_pin] if clock_pin else []) + (["     ..."] if len(data) > 5 else []) + data[-5:]
    arrival = next((line for line in tail if "data arrival time" in line), None)
    required = next((line for line in tail if "data required time" in line), None)
    slack = next((line for line in tail if "slack (" in line), None)
    return body + [line for line in (arrival, required, slack) if line]


def main():
    run = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) > 2 else os.path.basename(run.rstrip("/"))
    setup_report = os.path.join(run, "timing", "func", "slow_1p08V_125C", "setup.rpt")
    if not os.path.exists(setup_report):
        sys.exit(f"FAIL no {setup_report}")
    setup = paths(setup_report)
    if not setup:
        sys.exit(f"FAIL no path in {setup_report}")
    holds = []
    for report in sorted(glob.glob(os.path.join(run, "timing", "*", "*", "hold.rpt"))):
        mode, corner = report.split(os.sep)[-3:-1]
        holds += [(slack, block, f"{mode}, {corner}") for slack, block in paths(report)]
    if not holds:
        sys.exit(f"FAIL no hold path under {run}/timing")
    slack, block = min(setup, key=lambda pair: pair[0])
    print(f"{label}: worst setup path, func, slow_1p08V_125C (slack {slack:+.4f} ns)")
    print("\n".join("  " + line for line in excerpt(block)))
    slack, block, where = min(holds, key=lambda item: item[0])
    print(f"{label}: worst hold path, {where} (slack {slack:+.4f} ns)")
    print("\n".join("  " + line for line in excerpt(block)))


if __name__ == "__main__":
    main()
