#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_views.py : run-time copies of the SRAM's Liberty and LEF views
# ----------------------------------------------------------------------------
"""Write the SRAM views that the flow and sign-off read.

The Liberty copy raises the 0.04 ns transition limit of the address and mask
pins, which no cell meets, to the macro's own default of 0.5 ns, and writes
that limit on every other input, so that each macro input is held to 0.5 ns
in repair and sign-off. The LEF copy gives each
input pin the gate area that it drives inside the macro, summed over the
transistor gates on its net in the kit's SPICE netlist of the macro.
"""

import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
PIN_LIMIT = "0.5"


# ============================================================================
# Liberty
# ============================================================================

def liberty_copy(source, target):
    with open(source) as handle:
        text = handle.read()
    default = re.search(r"default_max_transition\s*:\s*([\d.]+)\s*;", text)
    if not default or float(default.group(1)) != float(PIN_LIMIT):
        sys.exit(f"sram_views: default_max_transition of {source} is not {PIN_LIMIT} ns")
    text, raised = re.subn(r"(\n\s*max_transition\s*:\s*)0\.04(\s*;)",
                           rf"\g<1>{PIN_LIMIT}\g<2>", text)
    if raised == 0:
        sys.exit(f"sram_views: no 0.04 ns limit found in {source}")

    # The timer applies no library default to a macro pin, so every input
    # group gets the limit written out.
    lines = text.split("\n")
    out = []
    added = 0
    for index, line in enumerate(lines):
        out.append(line)
        if not re.match(r"\s*direction\s*:\s*input\s*;", line):
            continue
        group = []
        for following in lines[index + 1:]:
            if "{" in following or "}" in following:
                break
            group.append(following)
        if not any("max_transition" in following for following in group):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}max_transition : {PIN_LIMIT};")
            added += 1
    if added == 0:
        sys.exit(f"sram_views: no input group without a limit in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return raised + added


# ============================================================================
# Gate area from the SPICE netlist
# ============================================================================

def read_subcircuits(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"ports": words[2:], "instances": []}
            subcircuits[words[1]] = current
        elif keyword == ".ends":
            current = None
        elif current is not None and keyword.startswith("x"):
            current["instances"].append(words)
    return subcircuits


def gate_area(subcircuits, name, net, memo):
    """Gate area in um2 on one net of a subcircuit, through its hierarchy."""
    key = (name, net)
    if key in memo:
        return memo[key]
    total = 0.0
    for words in subcircuits[name]["instances"]:
        nodes = [word for word in words[1:] if "=" not in word]
        model = nodes.pop()
        if model.startswith("sky130_fd_pr__") and "fet_" in model:
            if len(nodes) != 4:
                sys.exit(f"sram_views: transistor {words[0]} of {name} has {len(nodes)} terminals")
            if nodes[1] == net:
                values = {}
                for word in words[1:]:
                    if "=" in word:
                        key_name, value = word.split("=", 1)
                        values[key_name.lower()] = float(value)
                total += values["w"] * values["l"] * values.get("m", 1.0)
        elif model in subcircuits:
            ports = subcircuits[model]["ports"]
            if len(ports) != len(nodes):
                sys.exit(f"sram_views: instance {words[0]} of {name} does not match {model}")
            for index, node in enumerate(nodes):
                if node == net:
                    total += gate_area(subcircuits, model, ports[index], memo)
        elif model.startswith("sky130_fd_pr__"):
            continue
        else:
            sys.exit(f"sram_views: {name} instantiates {model}, which the netlist does not define")
    memo[key] = total
    return total


def input_gate_areas(path):
    subcircuits = read_subcircuits(path)
    if MACRO not in subcircuits:
        sys.exit(f"sram_views: no subcircuit {MACRO} in {path}")
    memo = {}
    return {port: gate_area(subcircuits, MACRO, port, memo)
            for port in subcircuits[MACRO]["ports"]}


# ============================================================================
# LEF
# ============================================================================

def lef_copy(source, target, areas):
    lines = open(source).read().split("\n")
    out = []
    pin = None
    direction = None
    added = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            direction = None
        elif words[:1] == ["DIRECTION"] and pin:
            direction = words[1]
        elif words[:1] == ["PORT"] and pin and direction == "INPUT":
            area = areas.get(pin, 0.0)
            if area <= 0.0:
                sys.exit(f"sram_views: input pin {pin} drives no gate in the SPICE netlist")
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {area:.4f} ;")
            added[pin] = area
            direction = None
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        out.append(line)
    if not added:
        sys.exit(f"sram_views: no input pin found in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return added


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_views.py OUTDIR")
    outdir = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(outdir, exist_ok=True)
    limits = liberty_copy(os.path.join(kit, "lib", f"{MACRO}_TT_1p8V_25C.lib"),
                          os.path.join(outdir, f"{MACRO}_TT_1p8V_25C.lib"))
    areas = input_gate_areas(os.path.join(kit, "spice", f"{MACRO}.spice"))
    pins = lef_copy(os.path.join(kit, "lef", f"{MACRO}.lef"),
                    os.path.join(outdir, f"{MACRO}.lef"), areas)
    classes = {}
    for pin, area in pins.items():
        classes.setdefault(re.sub(r"\[\d+\]$", "", pin), set()).add(round(area, 4))
    print(f"sram_views: {limits} input transition limits set to {PIN_LIMIT} ns, "
          f"{len(pins)} input pins given their gate area")
    for name in sorted(classes):
        print(f"sram_views:   {name:8s} {', '.join(f'{a:.4f}' for a in sorted(classes[name]))} um2")


if __name__ == "__main__":
    main()
