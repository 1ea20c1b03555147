#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_plan.py : spare cell groups placed in a routed layout's free sites
# ----------------------------------------------------------------------------

import argparse
import bisect
import heapq
import math
import re
import sys
from pathlib import Path

PREFIX = "spare_"
LIBRARY = "sky130_fd_sc_hd__"
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w+|dlx\w+|dlrt\w+|dlrb\w+)_\d+$")
FREE = re.compile(r"^sky130_fd_sc_hd__(fill|decap)_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
DENSE_UNITS = ("u_regs.", "u_listener.", "u_pacer.", "u_unpacker.")

# role, cell; the delay cells follow the group's kind
GROUP_CELLS = [
    ("dff0", "sdfrtp_1"), ("dff1", "sdfrtp_1"), ("mux0", "mux2_1"),
    ("xor0", "xor2_1"), ("buf0", "buf_4"), ("clkbuf0", "clkbuf_4"),
    ("aoi0", "a21oi_1"), ("oai0", "o21ai_1"), ("nand0", "nand2_1"), ("nand1", "nand2_1"),
    ("nor0", "nor2_1"), ("nor1", "nor2_1"), ("inv0", "inv_1"), ("inv1", "inv_1"),
    ("diode0", "diode_2"), ("tie0", "conb_1"),
]
DELAY_CELL = "dlygate4sd3_1"
FABRIC_DELAYS = 3
OTHER_DELAYS = 1

CLOCK_OUTPUTS = {"X": "A", "Y": "A", "GCLK": "CLK"}


# ============================================================================
# Layout
# ============================================================================

def read_sizes(lefs):
    sizes = {}
    macro = None
    lines = [line for lef in lefs for line in Path(lef).read_text().splitlines()]
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end:
        sys.exit(f"spare_plan: FAIL, no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append({"x": int(match.group(2)), "y": int(match.group(3)), "orient": match.group(4),
                     "sites": int(match.group(5)), "step": int(match.group(6))})
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            sys.exit(f"spare_plan: FAIL, unparsed component: {entry[:120]}")
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
    blockages = []
    blocks = re.search(r"^BLOCKAGES \d+ ;$(.*?)^END BLOCKAGES$", text, re.M | re.S)
    if blocks:
        for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blocks.group(1)):
            blockages.append(tuple(int(value) for value in match.groups()))
    nets = {}
    pins = {}
    metal = {"clock": [], "signal": []}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        head = entry.split("+")[0]
        members = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in members]
        for inst, pin in nets[name]:
            pins[(inst, pin)] = name
        kind = "clock" if "+ USE CLOCK" in entry else "signal"
        metal[kind].extend(met1_boxes(entry))
    return units, rows, components, blockages, nets, pins, metal


# Boxes of a net's met1 wiring and of its vias with a met1 or li1 bottom,
# widened by a margin, from its routing statements.
def met1_boxes(entry, margin=250):
    boxes = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        words = statement.split()
        if not words or words[0] not in ("li1", "met1", "met2"):
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if not points:
            continue
        via = re.search(r"\)\s+(\w+_PR\w*)\s*$", statement.strip())
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
        if layer == "met1" and len(points) > 1 and not rect:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin, max(y0, y1) + margin))
        elif layer == "met1" and rect:
            x, y = points[-1]
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            boxes.append((x + dx0 - margin, y + dy0 - margin, x + dx1 + margin, y + dy1 + margin))
        elif via and (layer in ("li1", "met1")):
            x, y = points[-1]
            boxes.append((x - 2 * margin, y - 2 * margin, x + 2 * margin, y + 2 * margin))
    return boxes


# ============================================================================
# Clock domains
# ============================================================================

def clock_root(net, components, nets, pins, depth=0):
    if depth > 60:
        return None
    members = nets.get(net, [])
    for inst, pin in members:
        if inst == "PIN":
            return pin
    for inst, pin in members:
        master = components.get(inst, ("",))[0]
        if pin in CLOCK_OUTPUTS and re.search(r"__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|s?dlclkp)_\d+$", master):
            upstream = pins.get((inst, CLOCK_OUTPUTS[pin]))
            if upstream:
                return clock_root(upstream, components, nets, pins, depth + 1)
    return None


# ============================================================================
# Free sites
# ============================================================================

class Rows:
    def __init__(self, rows, components, blockages, sizes, units):
        self.rows = sorted(rows, key=lambda row: (row["y"], row["x"]))
        self.units = units
        self.busy = [bytearray(row["sites"]) for row in self.rows]
        self.by_y = {}
        for index, row in enumerate(self.rows):
            self.by_y.setdefault(row["y"], []).append(index)
        self.row_ys = sorted(self.by_y)
        for name, (master, x, y, orient) in components.items():
            if FREE.match(master):
                continue
            if master not in sizes:
                sys.exit(f"spare_plan: FAIL, no size for {master}")
            width, height = sizes[master]
            pad = 1 if master == TIE else 0
            self.occupy_box(x, y, round(width * units), round(height * units), pad)
        for x0, y0, x1, y1 in blockages:
            self.occupy_box(x0, y0, x1 - x0, y1 - y0, 0)

    def occupy_box(self, x, y, width, height, pad):
        row_height = 2720
        start = bisect.bisect_left(self.row_ys, y - row_height + 1)
        for row_y in self.row_ys[start:]:
            if row_y >= y + height:
                break
            for index in self.by_y[row_y]:
                row = self.rows[index]
                first = math.floor((x - row["x"]) / row["step"]) - pad
                last = math.ceil((x + width - row["x"]) / row["step"]) + pad
                for site in range(max(first, 0), min(last, row["sites"])):
                    self.busy[index][site] = 1

    def best_spot(self, width_sites, cx, cy, window_y):
        best = None
        for index, row in enumerate(self.rows):
            centre_y = row["y"] + 1360
            if abs(centre_y - cy) > window_y:
                continue
            busy = self.busy[index]
            target = round((cx - row["x"]) / row["step"] - width_sites / 2)
            # nearest free run around the target site
            for offset in range(0, 80):
                for start in {target - offset, target + offset}:
                    if start < 0 or start + width_sites > row["sites"]:
                        continue
                    if any(busy[start:start + width_sites]):
                        continue
                    x = row["x"] + start * row["step"]
                    cost = abs(x + width_sites * row["step"] / 2 - cx) + abs(centre_y - cy)
                    if best is None or cost < best[0]:
                        best = (cost, index, start)
                    break
                else:
                    continue
                break
        return best


# ============================================================================
# Groups
# ============================================================================

def plan_group(rows, sizes, cells, cx, cy, span_limit, units):
    placed = []
    saved = [bytearray(busy) for busy in rows.busy]
    for role, cell in cells:
        master = LIBRARY + cell
        width_sites = round(sizes[master][0] * units / 460)
        pad = 1 if master == TIE else 0
        spot = rows.best_spot(width_sites + 2 * pad, cx, cy, 12 * units)
        if spot is None:
            rows.busy = saved
            return None
        cost, index, start = spot
        for site in range(start, start + width_sites + 2 * pad):
            rows.busy[index][site] = 1
        row = rows.rows[index]
        placed.append((role, master, row["x"] + (start + pad) * row["step"], row["y"], row["orient"], width_sites))
    xs = [x for _, _, x, _, _, _ in placed] + [x + w * 460 for _, _, x, _, _, w in placed]
    ys = [y for _, _, _, y, _, _ in placed] + [y + 2720 for _, _, _, y, _, _ in placed]
    if max(xs) - min(xs) > span_limit * units or max(ys) - min(ys) > span_limit * units:
        rows.busy = saved
        return None
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach-um", type=float, default=150.0)
    parser.add_argument("--dense-um", type=float, default=120.0)
    parser.add_argument("--margin-um", type=float, default=12.0)
    parser.add_argument("--avoid", choices=["clock", "all"], default="clock")
    parser.add_argument("--place-margin-um", type=float, default=2.0)
    parser.add_argument("--span-um", type=float, default=24.0)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, row_list, components, blockages, nets, pins, metal = read_def(arguments.layout)
    if any(name.startswith(PREFIX) for name in components):
        sys.exit("spare_plan: FAIL, the layout holds spare cells already")

    # registers, their domain and the reach that each needs
    registers = []
    for name, (master, x, y, orient) in sorted(components.items()):
        if not REGISTER.match(master):
            continue
        clock_pin = "CLK"
        if "__dl" in master:
            clock_pin = "GATE_N" if "dlxtn" in master or "dlxbn" in master else "GATE"
        net = pins.get((name, clock_pin))
        root = clock_root(net, components, nets, pins) if net else None
        if root is None:
            sys.exit(f"spare_plan: FAIL, no clock root for {name} ({master})")
        width, height = sizes[master]
        reach = arguments.dense_um if name.startswith(DENSE_UNITS) else arguments.reach_um
        registers.append((name, x + width * units / 2, y + height * units / 2, root, reach))
    print(f"spare_plan: {len(registers)} registers, "
          f"{sum(1 for r in registers if r[3] == 'fabric_clk')} on fabric_clk")

    # candidates on a 10 um grid at register places
    grid = 10 * units
    candidates = sorted({(round(x / grid) * grid, round(y / grid) * grid) for _, x, y, _, _ in registers})
    bucket = 160 * units
    buckets = {}
    for index, (_, x, y, _, _) in enumerate(registers):
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)

    def covered_by(cx, cy, margin=arguments.margin_um):
        found = []
        bx, by = int(cx // bucket), int(cy // bucket)
        for i in range(bx - 1, bx + 2):
            for j in range(by - 1, by + 2):
                for index in buckets.get((i, j), []):
                    _, x, y, _, reach = registers[index]
                    if math.hypot(x - cx, y - cy) <= (reach - margin) * units:
                        found.append(index)
        return found

    # greedy cover, taking the place that serves most of the registers left
    cover = {candidate: set(covered_by(*candidate)) for candidate in candidates}
    heap = [(-len(cover[candidate]), candidate) for candidate in candidates]
    heapq.heapify(heap)
    rows = Rows(row_list, components, blockages, sizes, units)
    held = metal["clock"] + (metal["signal"] if arguments.avoid == "all" else [])
    for x0, y0, x1, y1 in held:
        rows.occupy_box(x0, y0, x1 - x0, y1 - y0, 0)
    print(f"spare_plan: sites under {len(held)} met1 shapes of {arguments.avoid} nets left out")
    uncovered = set(range(len(registers)))
    groups = []
    rejected = set()

    def try_group(candidate, served):
        fabric = any(registers[index][3] == "fabric_clk" for index in cover[candidate])
        delays = FABRIC_DELAYS if fabric else OTHER_DELAYS
        cells = GROUP_CELLS[:6] + [(f"dly{k}", DELAY_CELL) for k in range(delays)] + GROUP_CELLS[6:]
        placed = plan_group(rows, sizes, cells, candidate[0], candidate[1], arguments.span_um, units)
        if placed is None:
            rejected.add(candidate)
            return False
        # the group is measured from its own centre, so its reach is taken again there
        xs = [x for _, _, x, _, _, _ in placed] + [x + w * 460 for _, _, x, _, _, w in placed]
        ys = [y for _, _, _, y, _, _ in placed] + [y + 2720 for _, _, _, y, _, _ in placed]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        reached = set(covered_by(*centre, margin=arguments.place_margin_um))
        uncovered.difference_update(reached)
        groups.append({"centre": centre, "cells": placed, "fabric": fabric, "reach": reached})
        return True

    while uncovered and heap:
        count, candidate = heapq.heappop(heap)
        served = cover[candidate] & uncovered
        if not served:
            continue
        if heap and len(served) < -heap[0][0]:
            heapq.heappush(heap, (-len(served), candidate))
            continue
        try_group(candidate, served)

    # registers left where every nearby place was full: places around each on a finer grid
    for index in sorted(uncovered, key=lambda index: registers[index][0]):
        if index not in uncovered:
            continue
        _, x, y, _, reach = registers[index]
        step = 6 * units
        radius = (reach - arguments.margin_um) * units
        around = sorted(((x + i * step, y + j * step) for i in range(-15, 16) for j in range(-15, 16)
                         if math.hypot(i * step, j * step) <= radius),
                        key=lambda point: math.hypot(point[0] - x, point[1] - y))
        for candidate in around:
            cover[candidate] = set(covered_by(*candidate))
            if try_group(candidate, cover[candidate] & uncovered) and index not in uncovered:
                break
    if uncovered:
        names = sorted(registers[index][0] for index in uncovered)
        sys.exit(f"spare_plan: FAIL, {len(uncovered)} registers have no group in reach, such as {names[0]}")

    # groups that every register they reach can do without, fewest first
    while True:
        holders = {}
        for number, group in enumerate(groups):
            for index in group["reach"]:
                holders[index] = holders.get(index, 0) + 1
        spare_groups = [group for group in groups if all(holders[index] > 1 for index in group["reach"])]
        if not spare_groups:
            break
        groups.remove(min(spare_groups, key=lambda group: (len(group["reach"]), group["centre"])))
    for group in groups:
        group["served"] = len(group["reach"])

    # numbered from the south west, row by row of 300 um
    groups.sort(key=lambda group: (int(group["centre"][1] // (300 * units)), group["centre"][0]))
    lines = [f"# spare groups for {arguments.layout}: {len(groups)} groups, reach {arguments.reach_um:g} um, "
             f"{arguments.dense_um:g} um in the register block and control units"]
    for number, group in enumerate(groups, start=1):
        kind = "fabric" if group["fabric"] else "core"
        lines.append(f"group {number:02d} {group['centre'][0]:.0f} {group['centre'][1]:.0f} {kind} {group['served']}")
        for role, master, x, y, orient, _ in group["cells"]:
            lines.append(f"cell {PREFIX}g{number:02d}_{role} {master} {x} {y} {orient}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    count = sum(len(group["cells"]) for group in groups)
    fabric_groups = sum(1 for group in groups if group["fabric"])
    print(f"spare_plan: {len(groups)} groups ({fabric_groups} serve fabric registers), {count} cells, "
          f"{len(rejected)} places rejected for room, written to {arguments.out}")


if __name__ == "__main__":
    main()
