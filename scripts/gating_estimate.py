#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gating_estimate.py : clock gating saving per bank from 1.5 power
# ----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from register_banks import REGISTER, SUFFIX, NetlistError, bank_of, read_netlist, trace_clock  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CORE_HZ = 75e6


def fail(message):
    print(f"gating_estimate: FAIL, {message}")
    sys.exit(1)


def read_power(path):
    power = {}
    try:
        with open(path) as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            for row in rows:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["total_w"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    if not power:
        fail(f"no instance in {path}")
    return power


def read_activity(path):
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    # the table of pins ends where the loop that applies it begins
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path} line {number} is not an activity line")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def gated_registers(path):
    instances, drivers, aliases = read_netlist(path)
    gated = set()
    cache = {}
    for name, (cell, connections) in instances.items():
        if not REGISTER.match(cell):
            continue
        pin = connections.get("CLK") or connections.get("CLK_N")
        if pin not in cache:
            cache[pin] = trace_clock(pin, instances, drivers, aliases)
        if cache[pin][1]:
            gated.add(SUFFIX.sub("", name))
    return gated


def main():
    parser = argparse.ArgumentParser(description="Saving of new bank gates from the 1.5 power report and activity.")
    parser.add_argument("--power", required=True, help="power per instance (instance, cell, internal_w, ..., total_w)")
    parser.add_argument("--activity", required=True, help="workload activity per pin")
    parser.add_argument("--banks", required=True, help="bank table of the new synthesis (register_banks.py --csv)")
    parser.add_argument("--netlist", help="the new synthesis, needed when a bank is only partly gated")
    parser.add_argument("--enable", action="append", default=[],
                        help="BANK=PIN_PATTERN[:pulses] for a bank whose registers have no enable pin")
    parser.add_argument("--max-bits", type=int, default=30, help="bits behind one gate")
    parser.add_argument("--goal-mw", type=float, default=4.26)
    parser.add_argument("--csv", help="write the table to this file")
    arguments = parser.parse_args()

    power = read_power(arguments.power)
    activity = read_activity(arguments.activity)
    try:
        with open(arguments.banks) as handle:
            banks = {row["bank"]: row for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        fail(f"{arguments.banks}: {error}")
    if not banks:
        fail(f"no bank in {arguments.banks}")

    enables = {}
    for item in arguments.enable:
        bank, _, pattern = item.partition("=")
        pattern, _, measure = pattern.partition(":")
        if not bank or not pattern or measure not in ("", "pulses"):
            fail(f"--enable {item} is not BANK=PIN_PATTERN[:pulses]")
        enables[bank] = (pattern, measure)

    # a low-duty core gate of 1.5 stands for the cost of each new gate
    gate_w = min(total for name, (cell, _, total) in power.items()
                 if "sdlclkp" in cell and "u_clock_gate" in name and "ram" not in name)

    # registers of 1.5 by bank, with their clock-pin gating state from the activity
    registers = defaultdict(list)
    for name, (cell, internal, _) in power.items():
        if re.search(r"__s?e?df", cell) and not name.startswith("spare_"):
            registers[bank_of(name)].append((name, internal))

    # Of a bank that is only partly gated, the gated registers alone count.
    partly = [bank for bank, row in banks.items() if row["clock"] == "core_clk" and row["state"] == "part"]
    if partly and not arguments.netlist:
        fail(f"bank {partly[0]} is partly gated ({len(partly)} in all), and no --netlist tells which registers count")
    gated = gated_registers(arguments.netlist) if partly else set()

    rows = []
    for bank, row in sorted(banks.items()):
        if row["clock"] != "core_clk" or row["state"] == "ungated":
            continue
        members = registers.get(bank)
        if not members:
            fail(f"bank {bank} has no register in {arguments.power}")
        if row["state"] == "part":
            members = [member for member in members if SUFFIX.sub("", member[0]) in gated]
            if len(members) != int(row["gated_bits"]):
                fail(f"bank {bank} has {row['gated_bits']} gated bits, of which {len(members)} are found in "
                     f"{arguments.power}")
        clock = [activity.get(f"{name}.CLK") for name, _ in members]
        if None in clock:
            fail(f"bank {bank} has a register with no clock activity")
        if all(toggles < 0.99 * 2 * CORE_HZ for toggles, _ in clock):
            continue
        named = [key for key in enables if fnmatch.fnmatchcase(bank, key)]
        if named:
            pattern, measure = enables[named[0]]
            pins = [value for key, value in activity.items() if fnmatch.fnmatchcase(key, pattern)]
            if not pins:
                fail(f"no activity pin matches {pattern}")
            if measure == "pulses":
                duty = sum(toggles / 2 / CORE_HZ for toggles, _ in pins) / len(pins)
            else:
                duty = sum(probability for _, probability in pins) / len(pins)
            source = pattern
        else:
            pins = [activity.get(f"{name}.DE") for name, _ in members]
            if None in pins:
                # No enable pin to read, so the bank is taken to load every cycle and
                # its gate counts as a cost alone.
                duty = 1.0
                source = "no enable pin, taken as 1"
            else:
                duty = sum(probability for _, probability in pins) / len(pins)
                source = "enable pins"
        internal = sum(value for _, value in members)
        gates = math.ceil(len(members) / arguments.max_bits)
        saving = internal * (1 - duty) - gates * gate_w
        rows.append([bank, len(members), f"{duty:.4f}", f"{internal * 1e3:.3f}", gates,
                     f"{saving * 1e3:.3f}", source])

    if not rows:
        fail("no bank of the new synthesis is newly gated")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["bank", "bits", "duty", "internal_mw", "gates", "saving_mw", "duty_from"])
            writer.writerows(rows)
    for row in rows:
        print(f"{row[0]:45s} {row[1]:5d} bits  duty {row[2]}  {row[3]} mW  {row[4]} gates  saving {row[5]} mW")
    total = sum(float(row[5]) for row in rows)
    print(f"gating_estimate: {len(rows)} banks, saving {total:.2f} mW against {arguments.goal_mw} mW, "
          f"each gate taken at {gate_w * 1e3:.4f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        fail(str(error))
