#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py : sign-off power by cell group and by unit
# ----------------------------------------------------------------------------
#
# python3 scripts/power_groups.py --signoff OUT --config CONFIG --netlist FILE
#                                 --liberty LIB [--liberty LIB ...] [--out FILE]

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from netlist_cells import LibertyError, NetlistError, Netlist, read_liberty

TOLERANCE = 0.005
SPARE = "spare_"

# names that the router's repair steps give their cells
HOLD = re.compile(r"^(hold|sync_delay)\d+$")
REPAIR_KINDS = [
    ("port buffers",                 re.compile(r"^(input|output)\d+$")),
    ("slew, cap, fanout, rebuffer",  re.compile(r"^(load_slew|max_cap|max_length|fanout|rebuffer|split|wire|clone)\d+$")),
    ("antenna diodes and buffers",   re.compile(r"^(ANTENNA_\d+|antbuf\d+)$")),
]
SCAN_ENABLE = re.compile(r"^scan_en_buf_")

GROUPS = [
    "registers", "clock gates", "clock buffers and inverters",
    *[kind for kind, _ in REPAIR_KINDS],
    "hold cells", "scan enable buffers", "spare cells", "other logic",
    "fill, decap and tap", "macros, Liberty", "macros, fixed per SRAM",
]


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        fail(message)


def fail(message):
    print(f"power_groups: FAIL, {message}")
    sys.exit(1)


# ============================================================================
# Sign-off inputs
# ============================================================================

def read_instances(path):
    rows = {}
    try:
        with open(path, newline="") as file:
            table = csv.reader(file, delimiter="\t")
            header = next(table, None)
            if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
                fail(f"{path} has no header with instance, cell and total_w")
            column = header.index("total_w")
            for number, row in enumerate(table, 2):
                try:
                    rows[row[0]] = (row[1], float(row[column]) * 1e3)
                except (IndexError, ValueError):
                    fail(f"{path}:{number} cannot be read")
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_total(path):
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    total = figures.get("power_mw")
    if not isinstance(total, (int, float)):
        fail(f"{path} holds no power_mw figure")
    return total, figures


# fixed power per macro master from the configuration and its includes
def macro_power(config, root):
    fixed = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            data = tomllib.load(open(root / path, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"{path}: {error}")
        include = data.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            fixed[master] = float(value)
    return fixed


# ============================================================================
# Groups and units
# ============================================================================

def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if len(parts) > 2 and re.match(r"^u_\w+_ram\d+$", parts[1]):
        return "SRAM wrappers"
    return parts[0]


def group_of(name, master, netlist, tree_cells):
    if name in tree_cells:
        return "clock gates" if tree_cells[name] == "clock gate" else "clock buffers and inverters"
    if name.startswith(SPARE):
        return "spare cells"
    kind = netlist.cells[master].kind if master in netlist.cells else "physical"
    if kind == "macro":
        return "macros, Liberty"
    if kind == "clock gate":
        return "clock gates"
    if kind in ("flop", "latch"):
        return "registers"
    if HOLD.match(name):
        return "hold cells"
    for group, pattern in REPAIR_KINDS:
        if pattern.match(name):
            return group
    if SCAN_ENABLE.match(name):
        return "scan enable buffers"
    if kind == "physical":
        return "fill, decap and tap"
    return "other logic"


# Units that a cell drives, through cells that belong to no unit, stopping
# at the first named cell on each branch.
def driven_units(netlist, start, memo):
    stack = [(start, False)]
    active = set()
    while stack:
        instance, expanded = stack.pop()
        if instance in memo:
            continue
        loads = [load for net in netlist.output_nets(instance) for load, _ in netlist.loads.get(net, [])]
        if not expanded:
            active.add(instance)
            stack.append((instance, True))
            for load in loads:
                if load != "port" and unit_of(load) is None and load not in memo and load not in active:
                    stack.append((load, False))
            continue
        units = set()
        for load in loads:
            if load == "port":
                continue
            unit = unit_of(load)
            units |= {unit} if unit else memo.get(load, set())
        memo[instance] = units
        active.discard(instance)
    return memo[start]


def main():
    parser = Parser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--root", default=".", help="the project's root")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    signoff = Path(arguments.signoff)
    rows = read_instances(signoff / "power" / "instances.tsv")
    total, figures = read_total(signoff / "report.json")
    fixed = macro_power(arguments.config, Path(arguments.root))
    try:
        netlist = Netlist(arguments.netlist, read_liberty(arguments.liberty))
        networks = netlist.clock_networks()
    except (LibertyError, NetlistError) as error:
        fail(f"{arguments.netlist}: {error}")

    # every cell of the netlist must have a row, and every other row must
    # be fill or decap, which the netlist leaves out
    missing = [name for name in netlist.masters if name not in rows]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, {missing[0]} first")
    tree_cells = {}
    for nets, cells in networks.values():
        tree_cells.update(cells)

    # ------------------------------------------------------------------------
    # Power by group
    # ------------------------------------------------------------------------

    power = Counter()
    count = Counter()
    by_unit = Counter()
    unit_count = Counter()
    memo = {}
    for name, (master, milliwatts) in rows.items():
        if name not in netlist.masters:
            if not re.search(r"__(fill|decap)", master):
                fail(f"power row {name} ({master}) is not in the netlist")
            group = "fill, decap and tap"
        else:
            group = group_of(name, master, netlist, tree_cells)
        power[group] += milliwatts
        count[group] += 1

        # unit of the cell, or of what it drives
        unit = unit_of(name)
        if group in ("macros, Liberty", "fill, decap and tap"):
            unit = "SRAM macros" if group.startswith("macros") else group
        elif unit is None and group == "spare cells":
            unit = "top"
        elif unit is None:
            units = driven_units(netlist, name, memo)
            if len(units) == 1:
                unit = next(iter(units))
            else:
                unit = "clock tree" if name in tree_cells else "top"
        by_unit[unit] += milliwatts
        unit_count[unit] += 1

    macros = Counter(master for master, _ in rows.values() if master in fixed)
    for master, number in macros.items():
        power["macros, fixed per SRAM"] += number * fixed[master]
        by_unit["SRAM macros"] += number * fixed[master]
    count["macros, fixed per SRAM"] = sum(macros.values())
    measured = sum(power.values())

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    lines = [f"power of {arguments.netlist}, rows of {signoff / 'power' / 'instances.tsv'}", ""]
    lines.append(f"{'group':<30} {'cells':>7} {'mW':>9} {'share':>7}")
    for group in GROUPS:
        lines.append(f"{group:<30} {count[group]:>7} {power[group]:>9.3f} {100 * power[group] / measured:>6.1f}%")
    lines.append(f"{'sum':<30} {sum(count[group] for group in GROUPS if 'fixed' not in group):>7} {measured:>9.3f}")
    lines.append("")
    lines.append(f"{'unit':<30} {'cells':>7} {'mW':>9} {'share':>7}")
    for unit, milliwatts in sorted(by_unit.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:<30} {unit_count[unit]:>7} {milliwatts:>9.3f} {100 * milliwatts / measured:>6.1f}%")
    lines.append("")
    for port, (nets, cells) in networks.items():
        kinds = Counter(cells.values())
        lines.append(f"{port:<11} tree: {kinds['buffer'] + kinds['inverter']} buffers and inverters, "
                     f"{kinds['clock gate']} clock gates")
    for master, number in sorted(macros.items()):
        lines.append(f"fixed       {number} x {fixed[master]:.3f} mW for {master}")
    for key in ("sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key in figures:
            lines.append(f"sign-off    {key:<24} {figures[key]:9.3f}")
    difference = (measured - total) / total
    lines.append(f"total       {measured:.3f} mW here, {total:.3f} mW in the sign-off, {100 * difference:+.3f}%")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text + "\n")

    if abs(difference) > TOLERANCE:
        fail(f"the groups sum to {measured:.3f} mW against {total:.3f} mW, more than {100 * TOLERANCE:.1f}% apart")
    print("power_groups: pass")


if __name__ == "__main__":
    main()
