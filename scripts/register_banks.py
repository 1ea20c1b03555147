#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_banks.py : register banks of a netlist and their clock gates
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("core_clk", "fabric_clk")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w*)_\d+$")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|"
                          r"clkinv|clkinvlp|inv)_\d+$")
GATE = re.compile(r"^sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", re.S)
SUFFIX = re.compile(r"\$_\w+$")
BIT = re.compile(r"\[\d+\]$")


class NetlistError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\")


def bank_of(instance):
    return BIT.sub("", SUFFIX.sub("", instance))


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = text.find("module vdec")
    if start < 0:
        raise NetlistError(f"no module vdec in {path}")
    end = text.find("endmodule", start)
    if end < 0:
        raise NetlistError(f"module vdec has no end in {path}")
    body = text[start:end]
    header, _, body = body.partition(";")

    instances = {}
    drivers = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if word == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise NetlistError(f"unparsed assignment: {statement[:80]}")
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins + " ")}
        if not connections and pins.strip():
            raise NetlistError(f"unparsed connections of {name}")
        instances[name] = (cell, connections)
        for pin in OUTPUT_PINS:
            if pin in connections and connections[pin]:
                drivers[connections[pin]] = name
    return instances, drivers, aliases


def trace_clock(net, instances, drivers, aliases):
    gate = None
    seen = set()
    while net not in CLOCK_PORTS:
        if net in seen:
            raise NetlistError(f"clock loop at net {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver")
        name = drivers[net]
        cell, connections = instances[name]
        if GATE.match(cell):
            if gate is None:
                gate = name
            net = connections.get("CLK")
        elif PASS_THROUGH.match(cell):
            net = connections.get("A")
        else:
            raise NetlistError(f"net {net} is driven by {name} ({cell}), which is no clock cell")
        if not net:
            raise NetlistError(f"{name} has no clock input")
    return net, gate


# ============================================================================
# Banks
# ============================================================================

def list_banks(path, skip):
    instances, drivers, aliases = read_netlist(path)
    banks = defaultdict(lambda: {"bits": 0, "gated": 0, "clocks": set(), "gates": set()})
    registers = 0
    skipped = 0
    cache = {}
    for name, (cell, connections) in instances.items():
        if not REGISTER.match(cell):
            continue
        if skip and name.startswith(skip):
            skipped += 1
            continue
        pin = connections.get("CLK") or connections.get("CLK_N")
        if not pin:
            raise NetlistError(f"register {name} has no clock pin")
        if pin not in cache:
            cache[pin] = trace_clock(pin, instances, drivers, aliases)
        clock, gate = cache[pin]
        bank = banks[bank_of(name)]
        bank["bits"] += 1
        bank["clocks"].add(clock)
        if gate:
            bank["gated"] += 1
            bank["gates"].add(gate)
        registers += 1
    if registers == 0:
        raise NetlistError(f"no register found in {path}")
    return banks, registers, skipped


def state_of(bank):
    if bank["gated"] == bank["bits"]:
        return "gated"
    return "ungated" if bank["gated"] == 0 else "part"


def read_reasons(path):
    reasons = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(line for line in handle if not line.startswith("#")))
    except OSError as error:
        raise NetlistError(str(error))
    if not rows or rows[0] != ["bank", "bits", "reason"]:
        raise NetlistError(f"{path} does not start with the line bank,bits,reason")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or not row[0] or not row[1].isdigit() or not row[2].strip():
            raise NetlistError(f"{path} line {number} is not bank,bits,reason")
        if row[0] in reasons:
            raise NetlistError(f"{path} lists {row[0]} twice")
        reasons[row[0]] = (int(row[1]), row[2])
    return reasons


def check_reasons(banks, reasons):
    faults = []
    for name, bank in sorted(banks.items()):
        ungated = bank["bits"] - bank["gated"]
        if ungated == 0:
            if name in reasons:
                faults.append(f"{name} is listed but has no ungated bit")
            continue
        if name not in reasons:
            faults.append(f"{name} ({ungated} ungated bits) has no reason")
        elif reasons[name][0] != ungated:
            faults.append(f"{name} is listed with {reasons[name][0]} bits but has {ungated} ungated")
    for name in sorted(set(reasons) - set(banks)):
        faults.append(f"{name} is listed but is not in the netlist")
    return faults


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Register banks of a sky130 netlist by clock and clock gate.")
    parser.add_argument("netlist")
    parser.add_argument("--csv", help="write the table of banks to this file")
    parser.add_argument("--reasons", help="CSV (bank,bits,reason) of the ungated banks of both clocks")
    parser.add_argument("--skip-prefix", default="spare_",
                        help="instances left out, such as spare flops with a tied clock")
    arguments = parser.parse_args()

    try:
        banks, registers, skipped = list_banks(arguments.netlist, arguments.skip_prefix)
        reasons = read_reasons(arguments.reasons) if arguments.reasons else None
    except NetlistError as error:
        print(f"register_banks: FAIL, {error}")
        return 1

    rows = []
    for name, bank in sorted(banks.items()):
        rows.append([name, bank["bits"], bank["gated"], " ".join(sorted(bank["clocks"])),
                     " ".join(sorted(bank["gates"])) or "none", state_of(bank)])
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["bank", "bits", "gated_bits", "clock", "gate", "state"])
            writer.writerows(rows)

    for clock in CLOCK_PORTS:
        mine = [bank for bank in banks.values() if clock in bank["clocks"]]
        bits = sum(bank["bits"] for bank in mine)
        gated = sum(bank["gated"] for bank in mine)
        print(f"register_banks: {clock}: {len(mine)} banks, {bits} bits, {gated} gated, {bits - gated} ungated")
    print(f"register_banks: {registers} registers, {skipped} left out by prefix")

    if reasons is not None:
        faults = check_reasons(banks, reasons)
        for fault in faults:
            print(f"register_banks: {fault}")
        if faults:
            print(f"register_banks: FAIL, {len(faults)} faults against {arguments.reasons}")
            return 1
        print(f"register_banks: PASS, every ungated bank has its reason in {arguments.reasons}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
