#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py : hold cells by the clocks of their paths
# ----------------------------------------------------------------------------
#
# python3 scripts/hold_classes.py --netlist FILE --liberty LIB [--liberty LIB ...]
#                                 [--out FILE]
#
# A hold cell's launches are the registers, macros and input ports in the
# fan-in of its input, and its captures the register, gate and macro pins and
# output ports in the fan-out of its output, both through combinational
# cells. A cell that feeds nothing but SCD pins is a scan hop. Otherwise each
# launch and functional capture makes a pair, and the cell takes the class of
# the pair that ranks first: a port, then a crossing between core_clk and
# fabric_clk, then one clock. Port budgets count from the mean arrival with a
# minimum delay of zero, and a register on the same clock rarely needs a hold
# cell, so that order guesses the path that was repaired. The cells classed
# by rank are listed with their launches and captures, because the rank is
# not timing.

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist_cells import LibertyError, NetlistError, Netlist, read_liberty

KINDS = [
    ("hold buffers",             re.compile(r"^hold\d+$")),
    ("synchronizer delay cells", re.compile(r"^sync_delay\d+$")),
    ("spare delay cells in use", re.compile(r"^spare_g\d+_dly\d+$")),
]
DOMAINS = {"core_clk": "core", "fabric_clk": "fabric"}
SCAN_DATA = "SCD"
CLASSES = [
    "fabric to fabric", "fabric to core", "core to fabric", "core to core",
    "input port to register", "register to output port", "port to port", "scan hop",
]


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        fail(message)


def fail(message):
    print(f"hold_classes: FAIL, {message}")
    sys.exit(1)


# ============================================================================
# Cones
# ============================================================================

class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.forward_memo = {}
        self.backward_memo = {}

    def domain(self, instance):
        clock = self.netlist.domain(instance)
        return DOMAINS.get(clock, "unclocked")

    # {(domain, pin is SCD)} of the captures below a net
    def forward(self, net):
        if net in self.forward_memo:
            return self.forward_memo[net]
        self.forward_memo[net] = frozenset()
        found = set()
        for instance, pin in self.netlist.loads.get(net, []):
            if instance == "port":
                found.add(("port", False))
                continue
            kind = self.netlist.kind(instance)
            if kind in ("flop", "latch", "clock gate", "macro"):
                if pin in self.netlist.cell(instance).clock_pins:
                    found.add(("clock pin", False))
                else:
                    found.add((self.domain(instance), pin == SCAN_DATA))
            elif kind != "physical":
                for output in self.netlist.output_nets(instance):
                    found |= self.forward(output)
        self.forward_memo[net] = frozenset(found)
        return self.forward_memo[net]

    # {domain} of the launches above a net; ties launch nothing
    def backward(self, net):
        if net in self.backward_memo:
            return self.backward_memo[net]
        self.backward_memo[net] = frozenset()
        found = set()
        driver = self.netlist.drivers.get(net)
        if driver is None:
            found.add("undriven")
        elif driver[0] == "port":
            found.add("port")
        else:
            instance = driver[0]
            kind = self.netlist.kind(instance)
            if kind in ("flop", "latch", "clock gate", "macro"):
                found.add(self.domain(instance))
            elif kind != "tie":
                for pin in self.netlist.cell(instance).inputs:
                    source = self.netlist.net(instance, pin)
                    if source:
                        found |= self.backward(source)
        self.backward_memo[net] = frozenset(found)
        return self.backward_memo[net]


def pair_class(launch, capture):
    if launch == "port" and capture == "port":
        return "port to port", 0
    if launch == "port":
        return "input port to register", 0
    if capture == "port":
        return "register to output port", 0
    return f"{launch} to {capture}", 1 if launch != capture else 2


def classify(launches, captures):
    bad = (launches | {domain for domain, _ in captures}) & {"unclocked", "undriven", "clock pin"}
    if bad:
        return None, f"reaches {', '.join(sorted(bad))}"
    if not launches or not captures:
        return None, "has no launch or no capture"
    functional = {domain for domain, scan in captures if not scan}
    if not functional:
        return "scan hop", ""
    ranked = {}
    for launch in launches:
        for capture in functional:
            name, rank = pair_class(launch, capture)
            ranked.setdefault(rank, set()).add(name)
    first = ranked[min(ranked)]
    if len(first) > 1:
        return None, f"lies on {' and '.join(sorted(first))} paths alike"
    return first.pop(), ""


def main():
    parser = Parser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        netlist = Netlist(arguments.netlist, read_liberty(arguments.liberty))
    except (LibertyError, NetlistError) as error:
        fail(f"{arguments.netlist}: {error}")
    cones = Cones(netlist)

    # ------------------------------------------------------------------------
    # Cells and classes
    # ------------------------------------------------------------------------

    classes = Counter()
    kinds = Counter()
    scan_pairs = Counter()
    ranked = Counter()
    faults = []
    for instance in netlist.masters:
        kind = next((name for name, pattern in KINDS if pattern.match(instance)), None)
        if kind is None:
            continue
        cell = netlist.cell(instance)
        source = netlist.net(instance, cell.inputs[0]) if len(cell.inputs) == 1 else None
        outputs = netlist.output_nets(instance)

        # spare delay cells on their tie are not in use
        if kind.startswith("spare") and (not outputs or source is None or not cones.backward(source)):
            continue
        if source is None or len(outputs) != 1:
            faults.append(f"{instance} ({netlist.masters[instance]}) is not a one-input cell")
            continue
        launches = cones.backward(source)
        captures = cones.forward(outputs[0])
        name, reason = classify(launches, captures)
        if name is None:
            faults.append(f"{instance} {reason}")
            continue
        kinds[kind] += 1
        classes[name] += 1
        if name == "scan hop":
            for launch in launches:
                scan_pairs[f"{launch} to {'/'.join(sorted({domain for domain, _ in captures}))}"] += 1
        elif len(launches) > 1 or len({domain for domain, scan in captures if not scan}) > 1:
            functional = sorted({domain for domain, scan in captures if not scan})
            ranked[f"{'+'.join(sorted(launches))} to {'+'.join(functional)}, {name}"] += 1

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    total = sum(kinds.values())
    lines = [f"hold cells of {arguments.netlist}", ""]
    lines.append(f"{'class':<26} {'cells':>6}")
    for name in CLASSES:
        lines.append(f"{name:<26} {classes[name]:>6}")
    lines.append(f"{'total':<26} {total:>6}")
    lines.append("")
    for name, count in sorted(scan_pairs.items()):
        lines.append(f"{'scan hop, ' + name:<26} {count:>6}")
    lines.append("")
    for name, count in sorted(ranked.items(), key=lambda item: -item[1]):
        lines.append(f"{'by rank, ' + name:<60} {count:>6}")
    lines.append("")
    for name, _ in KINDS:
        lines.append(f"{name:<26} {kinds[name]:>6}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text + "\n")

    for fault in faults[:20]:
        print(f"hold_classes: {fault}")
    if faults:
        fail(f"{len(faults)} hold cells cannot be classified")
    if total == 0:
        fail("no hold cell in the netlist")
    print("hold_classes: pass")


if __name__ == "__main__":
    main()
