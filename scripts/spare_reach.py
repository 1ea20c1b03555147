#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py : distance from every register to a spare group
# ----------------------------------------------------------------------------

# Spares are found by their name alone, so a spare whose name does not follow
# the pattern fails the check instead of being taken for logic.

import argparse
import math
import os
import re
import sys
from pathlib import Path

PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d\d)_([a-z]+\d)$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?e?df[a-z]+|dl[xr][a-z]+|lpflow_inputisolatch)_\d+$")
DENSE_UNITS = ("u_regs.", "u_listener.", "u_pacer.", "u_unpacker.")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
OTHER_KEYS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "PROPERTY", "EEQMASTER",
              "GENERATE", "FOREIGN"}

# role and the masters that may fill it
ROLES = {
    "dff0":    r"sdfrtp_\d",
    "dff1":    r"sdfrtp_\d",
    "mux0":    r"mux2i?_\d",
    "nand0":   r"nand2_\d",
    "nand1":   r"nand2_\d",
    "nor0":    r"nor2_\d",
    "nor1":    r"nor2_\d",
    "inv0":    r"inv_\d",
    "inv1":    r"inv_\d",
    "xor0":    r"xor2_\d",
    "aoi0":    r"a21oi_\d",
    "oai0":    r"o21ai_\d",
    "buf0":    r"buf_4",
    "clkbuf0": r"clkbuf_4",
    "dly0":    r"dlygate4sd3_1",
    "dly1":    r"dlygate4sd3_1",
    "dly2":    r"dlygate4sd3_1",
    "diode0":  r"diode_2",
    "tie0":    r"conb_1",
}
OPTIONAL_ROLES = {"dly1", "dly2"}
REQUIRED_ROLES = [role for role in ROLES if role not in OPTIONAL_ROLES]

DEFAULT_DEF = "build/sp/flow/final/vdec.def"
HISTOGRAM_STEP_UM = 25


def fail(message):
    print(f"spare_reach: FAIL, {message}")
    sys.exit(1)


# ============================================================================
# Layout
# ============================================================================

def default_lef():
    root = os.environ.get("PDK_ROOT")
    if not root:
        return None
    return Path(root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lef" / "sky130_fd_sc_hd.lef"


def read_sizes(path, stop=fail):
    if path is None or not Path(path).is_file():
        stop(f"no cell LEF {path} (set PDK_ROOT or give --lef)")
    sizes = {}
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            if len(words) < 4 or words[2] != "BY":
                stop(f"unreadable SIZE of {macro} in {path}: '{line.strip()}'")
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
    if not sizes:
        stop(f"no SIZE in {path}")
    return sizes


def parse_component(text):
    """Return (name, master, kind, x, y, orientation) or None when the entry cannot be read."""
    if not text.endswith(";"):
        return None
    words = text[:-1].split()
    if len(words) < 3 or words[0] != "-" or words[1] == "+" or words[2] == "+":
        return None
    name, master = words[1].replace("\\", ""), words[2]
    place = None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            return None
        key = words[index + 1]
        index += 2
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        if key in PLACEMENTS:
            if place or len(values) != 5 or values[0] != "(" or values[3] != ")":
                return None
            if not re.fullmatch(r"-?\d+", values[1]) or not re.fullmatch(r"-?\d+", values[2]):
                return None
            if values[4] not in ORIENTATIONS:
                return None
            place = (key, int(values[1]), int(values[2]), values[4])
        elif key not in OTHER_KEYS or not values:
            return None
    if place is None:
        return None
    return (name, master) + place


def read_components(path, stop=fail):
    """Units and every component of a DEF, read up to END COMPONENTS."""
    if not Path(path).is_file():
        stop(f"no layout {path}")
    units = None
    declared = None
    components = []
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            if line.startswith("UNITS "):
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                if not match:
                    stop(f"unreadable units line {number}: '{line.strip()}'")
                units = int(match.group(1))
            elif line.startswith("COMPONENTS "):
                match = re.fullmatch(r"COMPONENTS (\d+) ;", line.strip())
                if not match:
                    stop(f"unreadable line {number}: '{line.strip()}'")
                declared = int(match.group(1))
                break
        if units is None:
            stop(f"no UNITS DISTANCE MICRONS line before COMPONENTS in {path}")
        if declared is None:
            stop(f"no COMPONENTS section in {path}")

        entry, first = [], 0
        ended = False
        for line in handle:
            number += 1
            text = line.strip()
            if text == "END COMPONENTS":
                ended = True
                break
            if not text:
                continue
            if text.startswith("- ") and entry:
                stop(f"component at line {first} does not end with ';': '{' '.join(entry)[:160]}'")
            if not entry:
                if not text.startswith("- "):
                    stop(f"unreadable line {number} in COMPONENTS: '{text[:160]}'")
                first = number
            entry.append(text)
            if text.endswith(";"):
                parsed = parse_component(" ".join(entry))
                if parsed is None:
                    stop(f"unreadable component at line {first}: '{' '.join(entry)[:160]}'")
                components.append(parsed)
                entry = []
        if not ended:
            stop(f"no END COMPONENTS in {path}")
        if entry:
            stop(f"COMPONENTS ends inside the entry at line {first}")
    if len(components) != declared:
        stop(f"COMPONENTS declares {declared} entries and holds {len(components)}")
    return units, components


def extent(sizes, master, orientation, units, stop=fail):
    if master not in sizes:
        stop(f"no SIZE for {master} in the cell LEF")
    width, height = sizes[master]
    if orientation in ROTATED:
        width, height = height, width
    return width * units, height * units


# ============================================================================
# Spare groups
# ============================================================================

def spare_groups(components, sizes, units, stop=fail):
    """Group number to its cells, each cell (name, role, master, x, y, orientation, box)."""
    groups = {}
    for name, master, _, x, y, orientation in components:
        if not name.startswith(PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            stop(f"spare {name} is not named spare_g<NN>_<role>")
        width, height = extent(sizes, master, orientation, units, stop)
        box = (x, y, x + width, y + height)
        groups.setdefault(match.group(1), []).append((name, match.group(2), master, x, y, orientation, box))
    return groups


def group_box(cells):
    return (min(cell[6][0] for cell in cells), min(cell[6][1] for cell in cells),
            max(cell[6][2] for cell in cells), max(cell[6][3] for cell in cells))


def group_centre(cells):
    left, bottom, right, top = group_box(cells)
    return (left + right) / 2, (bottom + top) / 2


def group_problems(number, cells, span_um, units):
    problems = []
    roles = {}
    for name, role, master, *_ in cells:
        if role not in ROLES:
            problems.append(f"{name} has no known role ({role})")
            continue
        roles[role] = master
        if not re.fullmatch(r"sky130_fd_sc_hd__" + ROLES[role], master):
            problems.append(f"{name} is a {master}, which does not fill role {role}")
    missing = [role for role in REQUIRED_ROLES if role not in roles]
    if missing:
        problems.append(f"group {number} has no {', '.join(missing)}")
    left, bottom, right, top = group_box(cells)
    width, height = (right - left) / units, (top - bottom) / units
    if width > span_um or height > span_um:
        problems.append(f"group {number} spreads over {width:.1f} x {height:.1f} um, more than {span_um:g} um")
    return problems


# ============================================================================
# Figures
# ============================================================================

def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def histogram(distances, limit_um):
    edges = list(range(0, int(math.ceil(limit_um)), HISTOGRAM_STEP_UM)) + [limit_um]
    lines = []
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for value in distances if low <= value < high or (high == limit_um and value == high))
        lines.append((f"{low:g} to {high:g} um", count))
    lines.append((f"over {limit_um:g} um", sum(1 for value in distances if value > limit_um)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Distance from every register to its nearest spare group.")
    parser.add_argument("--def", dest="layout", default=DEFAULT_DEF, metavar="DEF")
    parser.add_argument("--lef", default=default_lef(), metavar="LEF")
    parser.add_argument("--limit-um", type=float, default=150.0, metavar="UM")
    parser.add_argument("--dense-um", type=float, default=100.0, metavar="UM")
    parser.add_argument("--dense-enforce", action="store_true")
    parser.add_argument("--group-span-um", type=float, default=30.0, metavar="UM")
    parser.add_argument("--drop-group", action="append", default=[], metavar="NN")
    parser.add_argument("--drop-groups", default="", metavar="NN,NN")
    parser.add_argument("--report", type=Path, metavar="FILE")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, components = read_components(args.layout)
    groups = spare_groups(components, sizes, units)

    # groups taken out on request
    dropped = set()
    for text in args.drop_group + [text for text in args.drop_groups.split(",") if text.strip()]:
        if not re.fullmatch(r"\s*\d{1,2}\s*", text):
            fail(f"group to drop '{text}' is not a group number")
        number = f"{int(text):02d}"
        if number not in groups:
            fail(f"group {number} to drop is not in {args.layout}")
        dropped.add(number)
    for number in dropped:
        del groups[number]
    dropped = sorted(dropped)

    spares = sum(len(cells) for cells in groups.values())
    problems = []
    if not groups:
        fail(f"no spare group in {args.layout}")
    for number in sorted(groups):
        problems += group_problems(number, groups[number], args.group_span_um, units)
    centres = {number: group_centre(cells) for number, cells in groups.items()}

    # registers and their nearest group
    registers = []
    for name, master, _, x, y, orientation in components:
        if name.startswith(PREFIX) or not REGISTER.match(master):
            continue
        width, height = extent(sizes, master, orientation, units)
        cx, cy = x + width / 2, y + height / 2
        distance, nearest = min((math.hypot(cx - gx, cy - gy) / units, number)
                                for number, (gx, gy) in centres.items())
        registers.append((distance, name, nearest))
    if not registers:
        fail(f"no register in {args.layout}")
    dense = [register for register in registers if register[1].startswith(DENSE_UNITS)]
    if not dense:
        fail(f"no register of {', '.join(unit.rstrip('.') for unit in DENSE_UNITS)} in {args.layout}")
    distances = [register[0] for register in registers]
    worst = max(registers)
    dense_worst = max(dense)
    far = sorted((register for register in registers if register[0] > args.limit_um), reverse=True)
    fabric_groups = sum(1 for cells in groups.values() if sum(1 for cell in cells if cell[1].startswith("dly")) >= 3)

    # figures
    lines = [
        f"layout      {args.layout}",
        f"groups      {len(groups)} ({fabric_groups} with three delay cells), {spares} spare cells"
        + (f", group {', '.join(dropped)} dropped" if dropped else ""),
        f"registers   {len(registers)}",
        f"worst       {worst[1]} at {worst[0]:.1f} um from group {worst[2]}",
        f"dense       {len(dense)} registers of {', '.join(unit.rstrip('.') for unit in DENSE_UNITS)}, "
        f"worst {dense_worst[1]} at {dense_worst[0]:.1f} um from group {dense_worst[2]} "
        f"(bar {args.dense_um:g} um, {'enforced' if args.dense_enforce else 'reported only'})",
        "percentiles " + ", ".join(f"{label} {percentile(distances, share):.1f} um"
                                   for label, share in (("50%", 0.5), ("90%", 0.9), ("99%", 0.99), ("max", 1.0))),
        "distance to the nearest group:",
    ]
    lines += [f"  {label:<16} {count:>6}" for label, count in histogram(distances, args.limit_um)]
    for line in lines:
        print(f"spare_reach: {line}")

    # verdict
    if far:
        names = ", ".join(f"{name} ({distance:.1f} um)" for distance, name, _ in far[:5])
        problems.append(f"{len(far)} registers farther than {args.limit_um:g} um from every group, such as {names}")
    if args.dense_enforce and dense_worst[0] > args.dense_um:
        count = sum(1 for register in dense if register[0] > args.dense_um)
        problems.append(f"{count} registers of the register block and control units farther than "
                        f"{args.dense_um:g} um, such as {dense_worst[1]} ({dense_worst[0]:.1f} um)")
    for problem in problems[:-1]:
        print(f"spare_reach: {problem}")
    if problems:
        verdict = f"spare_reach: FAIL, {problems[-1]}"
        if len(problems) > 1:
            verdict += f" ({len(problems)} problems in all)"
    else:
        verdict = (f"spare_reach: PASS, every register of the design has a group within {args.limit_um:g} um "
                   f"(worst {worst[0]:.1f} um, {len(registers)} registers, {len(groups)} groups)")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("".join(f"{line}\n" for line in lines + problems[:-1] + [verdict]))
    print(verdict)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
