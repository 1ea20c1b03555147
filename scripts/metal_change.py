#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_change.py : chain list and clock gates of a metal-only change
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import parse_netlist  # noqa: E402

CLOCK_BUFFER = re.compile(r"^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf\w*)_\d+$")
CLOCK_INVERTER = re.compile(r"^sky130_fd_sc_hd__(clkinv|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
DELAY_CELL = re.compile(r"^sky130_fd_sc_hd__(dlygate\w*|dlymetal\w*|clkdlybuf\w*|buf|clkbuf)_\d+$")
REGISTER_CLOCK = {"CLK", "GATE", "GATE_N"}
SPARE = "spare_"


def plain(name):
    return name.replace("\\", "")


def read_change(path):
    statements = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("join", "chain", "flop"):
            statements.append((number, words))
        else:
            sys.exit(f"metal_change: FAIL, line {number} of {path} is not a statement: {line}")
    return statements


# ============================================================================
# Chain list
# ============================================================================

def read_chains(path):
    chains = {}
    order = []
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^chain (\d+) (scan_in\[\d+\]) (\d+) flops$", line)
        trailer = re.match(r"^chain (\d+) ends at (\S+) after (\S+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"port": header.group(2), "entries": [], "end": None}
            order.append(current)
        elif trailer:
            chains[int(trailer.group(1))]["end"] = trailer.group(2)
            current = None
        elif current is not None and line.startswith("  "):
            chains[current]["entries"].append(line)
        else:
            sys.exit(f"metal_change: FAIL, unread line in {path}: {line}")
    return chains, order


def flop_of(entry):
    words = entry.split()
    return None if words[0] == "lockup" else words[0]


def write_chains(chains, order, path):
    lines = []
    for chain in order:
        entries = chains[chain]["entries"]
        flops = [flop_of(entry) for entry in entries if flop_of(entry)]
        lines.append(f"chain {chain} {chains[chain]['port']} {len(flops)} flops")
        lines.extend(entries)
        lines.append(f"chain {chain} ends at {chains[chain]['end']} after {flops[-1]}")
    Path(path).write_text("\n".join(lines) + "\n")


def apply_chains(arguments):
    chains, order = read_chains(arguments.chains)
    for number, words in read_change(arguments.change):
        if words[0] != "chain":
            continue
        if words[1] == "insert" and len(words) == 6 and words[4] == "after":
            chain, flop, before = int(words[2]), words[3], words[5]
            entries = chains[chain]["entries"]
            index = [flop_of(entry) for entry in entries].index(before) if before in map(flop_of, entries) else -1
            if index < 0:
                sys.exit(f"metal_change: FAIL, line {number}: {before} is not in chain {chain}")
            domain = entries[index].split()[1]
            entries.insert(index + 1, f"  {flop} {domain}")
            print(f"metal_change: {flop} joins chain {chain} after {before} ({domain})")
        elif words[1] == "move" and len(words) == 4:
            source, target = int(words[2]), int(words[3])
            entries = chains[source]["entries"]
            if not entries or not flop_of(entries[0]):
                sys.exit(f"metal_change: FAIL, line {number}: chain {source} does not start on a flop")
            moved = entries.pop(0)
            # the target keeps its last flop, which has a reset
            chains[target]["entries"].insert(len(chains[target]["entries"]) - 1, moved)
            print(f"metal_change: {flop_of(moved)} moves from the start of chain {source} "
                  f"to the end of chain {target}, ahead of its last flop")
        else:
            sys.exit(f"metal_change: FAIL, line {number}: unknown chain statement {' '.join(words)}")
    write_chains(chains, order, arguments.out)
    for chain in order:
        count = sum(1 for entry in chains[chain]["entries"] if flop_of(entry))
        print(f"metal_change: chain {chain} has {count} flops")


# ============================================================================
# Clock gates of used flops
# ============================================================================

def clock_path(pin_net, instances, drivers):
    """Buffers from a clock pin up to the first gate or port."""
    path = []
    net = pin_net
    for _ in range(100):
        if net not in drivers:
            return path, None, net
        name, pin = drivers[net]
        cell = instances[name]["cell"]
        path.append((name, cell, net))
        if CLOCK_GATE.match(cell):
            return path, name, net
        if CLOCK_BUFFER.match(cell) or CLOCK_INVERTER.match(cell):
            net = instances[name]["pins"].get("A", "")
            continue
        return path, None, net
    return path, None, net


def behind_delays(net, instances, drivers):
    """The net ahead of a run of delay cells and buffers that ends on this net."""
    for _ in range(20):
        name = drivers.get(net, (None, None))[0]
        if name is None or not DELAY_CELL.match(instances[name]["cell"]):
            return net
        net = instances[name]["pins"].get("A", "")
    return net


def check_gates(arguments):
    text = Path(arguments.netlist).read_text()
    instances, drivers, aliases = parse_netlist(text)
    if arguments.bad_source:
        flop, net = arguments.bad_source.split("=")
        buffer = drivers[instances[plain(flop)]["pins"]["CLK"]][0]
        instances[buffer]["pins"]["A"] = net
        print(f"metal_change: bad input, {buffer}/A moved to {net}")
    loads = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            loads.setdefault(net, []).append((name, pin))

    faults = []
    checked = 0
    for number, words in read_change(arguments.change):
        if words[0] != "flop":
            continue
        if len(words) != 4 or words[2] != "gate_of":
            sys.exit(f"metal_change: FAIL, line {number}: flop statement is FLOP gate_of REGISTER")
        flop, register = plain(words[1]), plain(words[3])
        if flop not in instances or register not in instances:
            faults.append(f"{flop} or {register} is not in the netlist")
            continue
        checked += 1
        path, gate, top = clock_path(instances[flop]["pins"]["CLK"], instances, drivers)
        reference_path, reference_gate, reference_top = clock_path(instances[register]["pins"]["CLK"],
                                                                   instances, drivers)

        # the group's own clock buffer, fed from a branch and not from a leaf
        if not path or not path[0][0].startswith(SPARE) or "clkbuf_4" not in path[0][1]:
            faults.append(f"{flop} is not clocked through its group's clkbuf_4")
            continue
        source = instances[path[0][0]]["pins"].get("A", "")
        sinks = [(name, pin) for name, pin in loads.get(source, [])
                 if pin in REGISTER_CLOCK and not CLOCK_GATE.match(instances[name]["cell"])]
        if sinks:
            faults.append(f"{flop} hangs on {source}, a leaf with {len(sinks)} register clocks such as {sinks[0][0]}")

        if gate is not None:
            if gate != reference_gate:
                faults.append(f"{flop} is clocked behind {gate}, not behind {reference_gate}, the gate of {register}")
            else:
                enable = instances[gate]["pins"].get("GATE", "")
                print(f"metal_change: {flop} is clocked behind {gate} (enable {enable}), the gate of {register}, "
                      f"through {' '.join(name for name, _, _ in path)}")
        else:
            # An ungated leaf: the group's mux holds the flop unless its
            # select loads it. Delay cells for hold may stand on either side.
            data = behind_delays(instances[flop]["pins"].get("D", ""), instances, drivers)
            mux = drivers.get(data, (None, None))[0]
            held = [behind_delays(instances[mux]["pins"].get(pin, ""), instances, drivers)
                    for pin in ("A0", "A1")] if mux is not None else []
            if mux is None or not instances[mux]["cell"].startswith("sky130_fd_sc_hd__mux2_") \
                    or instances[flop]["pins"].get("Q") not in held:
                faults.append(f"{flop} has an ungated clock from {top} and no mux holding its state")
            else:
                print(f"metal_change: {flop} is ungated, loaded through {mux} "
                      f"(select {instances[mux]['pins'].get('S')})")

    if checked == 0:
        faults.append(f"no used flop is named in {arguments.change}")
    if faults:
        for fault in faults:
            print(f"metal_change: FAIL, {fault}")
        sys.exit(1)
    print(f"metal_change: PASS, {checked} used flops clocked behind the gates of their registers")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains", help="write the chain list after the change")
    chains.add_argument("--change", required=True)
    chains.add_argument("--chains", required=True)
    chains.add_argument("--out", required=True)
    gates = commands.add_parser("gates", help="check the gate of each used flop")
    gates.add_argument("--change", required=True)
    gates.add_argument("--netlist", required=True)
    gates.add_argument("--bad-source", help="FLOP=NET: its clock buffer is fed from NET, a bad input")
    arguments = parser.parse_args()
    if arguments.command == "chains":
        apply_chains(arguments)
    else:
        check_gates(arguments)


if __name__ == "__main__":
    main()
