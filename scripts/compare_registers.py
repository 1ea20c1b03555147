#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_registers.py : cycle-by-cycle comparison of two register traces
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\d+) ([01xzXZ]) ([01xzXZ]) ([0-9a-fA-FxzXZ]{8})$")


class TraceError(Exception):
    pass


def read_trace(path):
    if not path.is_file():
        raise TraceError(f"no trace {path}")
    rows = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("#"):
            continue
        match = ROW.match(line)
        if match is None:
            raise TraceError(f"{path} line {number} not parsed: {line!r}")
        cycle = int(match.group(1))
        if rows and cycle != rows[-1][0] + 1:
            raise TraceError(f"{path} line {number}: cycle {cycle} after cycle {rows[-1][0]}")
        rows.append((cycle, match.group(2), match.group(3), match.group(4)))
    if not rows:
        raise TraceError(f"no cycle in {path}")
    return rows


def run_faults(label, log_path, status_path):
    faults = []
    if status_path is not None:
        status = status_path.read_text().strip() if status_path.is_file() else "missing"
        if status != "0":
            faults.append(f"{label} run exit {status}")
    if log_path is not None:
        log = log_path.read_text(errors="replace") if log_path.is_file() else ""
        verdicts = [line for line in log.splitlines() if line.startswith("BENCH")]
        if "BENCH PASS" not in verdicts or any(line.startswith("BENCH FAIL") for line in verdicts):
            faults.append(f"{label} testbench did not pass: " + ("; ".join(verdicts) or "no verdict"))
    return faults


def describe(label, row):
    if row is None:
        return f"{label} trace ended"
    cycle, irq, ready, data = row
    return f"{label} irq {irq} hreadyout {ready} hrdata {data}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--name", default="registers")
    parser.add_argument("--labels", nargs=2, default=["sky130", "ihp"])
    parser.add_argument("--logs", nargs=2, type=Path)
    parser.add_argument("--status", nargs=2, type=Path)
    arguments = parser.parse_args()
    name = arguments.name

    # both runs must pass on their own
    faults = []
    for side in range(2):
        faults += run_faults(arguments.labels[side],
                             arguments.logs[side] if arguments.logs else None,
                             arguments.status[side] if arguments.status else None)

    traces = []
    for path in (arguments.reference, arguments.candidate):
        try:
            traces.append(read_trace(path))
        except TraceError as error:
            faults.append(str(error))

    if faults:
        for fault in faults:
            print(f"compare_registers: {name}: {fault}")
        print(f"compare_registers: FAIL, {name}: not compared")
        sys.exit(1)

    # cycle by cycle, the cycle number included
    reference, candidate = traces
    longest = max(len(reference), len(candidate))
    differing = [index for index in range(longest)
                 if index >= len(reference) or index >= len(candidate) or reference[index] != candidate[index]]

    if differing:
        index = differing[0]
        left = reference[index] if index < len(reference) else None
        right = candidate[index] if index < len(candidate) else None
        cycle = (left or right)[0]
        print(f"compare_registers: FAIL, {name}: first difference at cycle {cycle}, "
              f"{describe(arguments.labels[0], left)}, {describe(arguments.labels[1], right)}, "
              f"{len(differing)} of {longest} cycles differ")
        sys.exit(1)

    irq_high = sum(1 for row in reference if row[1] == "1")
    waits = sum(1 for row in reference if row[2] == "0")
    unknown = sum(1 for row in reference if not re.fullmatch(r"[01] [01] [0-9a-fA-F]{8}", " ".join(row[1:])))
    print(f"compare_registers: PASS, {name}: {len(reference)} cycles identical "
          f"(cycles {reference[0][0]} to {reference[-1][0]}, irq high in {irq_high}, "
          f"hreadyout low in {waits}, unknown bits in {unknown})")


if __name__ == "__main__":
    main()
