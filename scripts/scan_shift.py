#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 4
SIM_MAKEFILE = "tools/sim_checks.mk"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "LO", "HI", "SUM", "COUT"}
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
LOCKUP_CELL = re.compile(r"^sky130_fd_sc_hd__dlxtn_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
TIE_CELL = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
SPARE_PREFIX = "spare_"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\").strip()


# ============================================================================
# Chain list
# ============================================================================

def read_chain_list(path):
    if not Path(path).is_file():
        sys.exit(f"scan_shift: FAIL, no chain list {path}")
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) scan_in\[\d+\] (\d+) flops", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"length": int(header.group(2)), "flops": [], "lockups": []}
        elif line.startswith("chain "):
            current = None
        elif current is not None and line.startswith("  lockup "):
            chains[current]["lockups"].append(line.split()[1])
        elif current is not None and line.startswith("  "):
            chains[current]["flops"].append(line.split()[0].replace("\\[", "[").replace("\\]", "]"))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift: FAIL, {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["flops"]):
            sys.exit(f"scan_shift: FAIL, chain {chain} header gives {entry['length']} flops, "
                     f"{len(entry['flops'])} are listed")
    return chains


# ============================================================================
# Netlist
# ============================================================================

def parse_netlist(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), net_name(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = {"cell": cell, "pins": pins, "span": match.span()}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return instances, drivers, aliases


# Walk back from scan_out[i] through buffers, lockup latches and the SCD pin
# of each scan flop until scan_in[i] is reached. Repair may rebuffer a chain
# or the scan_en tree with inverter pairs, so inverters are passed and
# counted, and an odd count between two flops breaks the chain.
def trace_chain(chain, instances, drivers, aliases):
    flops = []
    lockups = []
    net = f"scan_out[{chain}]"
    seen = set()
    inverted = False
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            if inverted:
                return flops, lockups, f"an odd number of inverters after scan_in[{chain}]"
            flops.reverse()
            lockups.reverse()
            return flops, lockups, None
        if net in seen:
            return flops, lockups, f"net {net} closes a loop"
        seen.add(net)
        if net not in drivers:
            return flops, lockups, f"net {net} has no driver ({len(flops)} flops from scan_out)"
        name, pin = drivers[net]
        instance = instances[name]
        if "SCD" in instance["pins"] and pin == "Q":
            if inverted:
                return flops, lockups, f"an odd number of inverters after {name}"
            flops.append(name)
            net = instance["pins"]["SCD"]
            if not net:
                return flops, lockups, f"{name} has an open scan input ({len(flops)} flops from scan_out)"
        elif LOCKUP_CELL.match(instance["cell"]):
            lockups.append(name)
            net = instance["pins"].get("D", "")
        elif BUFFER_CELL.match(instance["cell"]):
            net = instance["pins"].get("A", "")
        elif INVERTER_CELL.match(instance["cell"]):
            inverted = not inverted
            net = instance["pins"].get("A", "")
        else:
            return flops, lockups, f"net {net} is driven by {name} ({instance['cell']}), which is no scan path"


def from_scan_enable(net, instances, drivers, aliases):
    inverted = False
    while True:
        while net in aliases:
            net = aliases[net]
        if net == "scan_en":
            return not inverted
        if net not in drivers:
            return False
        name, _ = drivers[net]
        cell = instances[name]["cell"]
        if INVERTER_CELL.match(cell):
            inverted = not inverted
        elif not BUFFER_CELL.match(cell):
            return False
        net = instances[name]["pins"].get("A", "")


# A clock gate whose test enable is not scan_en can hold its registers during
# shift. The simulation judges; this only names the cause.
def gates_without_test_enable(flops, instances, drivers, aliases):
    blocked = {}
    for flop in flops:
        net = instances[flop]["pins"].get("CLK", "")
        for _ in range(64):
            while net in aliases:
                net = aliases[net]
            if net not in drivers:
                break
            name, _ = drivers[net]
            cell = instances[name]["cell"]
            pins = instances[name]["pins"]
            if GATE_CELL.match(cell):
                if not from_scan_enable(pins.get("SCE", ""), instances, drivers, aliases):
                    blocked.setdefault(name, []).append(flop)
                net = pins.get("CLK", "")
            elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                net = pins.get("A", "")
            else:
                break
    return blocked


def clock_tied(flop, instances, drivers, aliases):
    net = instances[flop]["pins"].get("CLK", "")
    while net in aliases:
        net = aliases[net]
    return net in drivers and TIE_CELL.match(instances[drivers[net][0]]["cell"]) is not None


# A spare flop outside the chains whose clock is still on a tie cell is left
# out. Every other scan flop, a spare that a change has clocked among them,
# must be in a chain.
def check_outside(chained, instances, drivers, aliases):
    faults = []
    flops = [name for name, instance in instances.items() if "SCD" in instance["pins"]]
    outside = [name for name in flops if name not in chained]
    spares = [name for name in outside if name.startswith(SPARE_PREFIX)]
    used = [name for name in spares if not clock_tied(name, instances, drivers, aliases)]
    others = [name for name in outside if not name.startswith(SPARE_PREFIX)]
    spares_chained = sum(1 for name in chained if name.startswith(SPARE_PREFIX))
    print(f"scan_shift: {len(flops)} scan flops in the netlist, {len(chained)} in the chains, "
          f"{len(outside)} outside them")
    print(f"scan_shift: spare flops: {spares_chained} chained, {len(spares) - len(used)} left out "
          f"with a tied clock, {len(used)} used outside the chains")
    for name in others[:10]:
        faults.append(f"scan flop {name} is in no chain")
    if len(others) > 10:
        faults.append(f"{len(others) - 10} more scan flops are in no chain")
    for name in used:
        faults.append(f"spare flop {name} is used but not chained")
    return faults


def check_structure(chains, netlist):
    instances, drivers, aliases = parse_netlist(netlist)
    faults = []
    chained = set()
    broken = False
    for chain in range(CHAINS):
        blocked = gates_without_test_enable(chains[chain]["flops"], instances, drivers, aliases)
        if blocked:
            count = len({flop for members in blocked.values() for flop in members})
            print(f"scan_shift: chain {chain} has {count} flops behind {len(blocked)} clock gates "
                  f"whose test enable is not scan_en, such as {sorted(blocked)[0]}")
    for chain in range(CHAINS):
        listed = chains[chain]["flops"]
        flops, lockups, problem = trace_chain(chain, instances, drivers, aliases)
        if problem:
            faults.append(f"chain {chain}: {problem}")
            print(f"scan_shift: chain {chain} broken in the netlist, {problem}")
            broken = True
            continue
        chained.update(flops)
        print(f"scan_shift: chain {chain} has {len(flops)} flops and {len(lockups)} lockup latches "
              f"in the netlist, {len(listed)} flops in the list")
        if len(flops) != len(listed):
            faults.append(f"chain {chain}: {len(flops)} flops in the netlist, {len(listed)} in the list")
        for position, (found, expected) in enumerate(zip(flops, listed)):
            if found != expected:
                faults.append(f"chain {chain}: position {position} is {found} in the netlist, "
                              f"{expected} in the list")
                break

    # flops outside the chains
    if broken:
        print("scan_shift: flops outside the chains not counted, a chain is broken")
    else:
        faults += check_outside(chained, instances, drivers, aliases)
    return faults


# ============================================================================
# Broken copies
# ============================================================================

def set_pin(netlist, instance, pin, net):
    start, end = instance["span"]
    body = netlist[start:end]
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"scan_shift: no pin {pin} on the instance to break")
    return netlist[:start] + body + netlist[end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


# cut: the flop's SCD is left open
# skip: the flop's SCD takes the net before its predecessor, one flop short
def break_chain(netlist, chains, kind, chain, position):
    instances, _, _ = parse_netlist(netlist)
    flops = chains[chain]["flops"]
    if not 1 <= position < len(flops):
        sys.exit(f"scan_shift: position {position} is outside chain {chain}")
    target = instances[flops[position]]
    if kind == "cut":
        print(f"scan_shift: fault, SCD of {flops[position]} (chain {chain}, position {position}) left open")
        return set_pin(netlist, target, "SCD", "")
    before = instances[flops[position - 1]]["pins"]["SCD"]
    print(f"scan_shift: fault, SCD of {flops[position]} (chain {chain}, position {position}) "
          f"joined to the scan input of {flops[position - 1]}")
    return set_pin(netlist, target, "SCD", escaped(before))


# ============================================================================
# Run
# ============================================================================

def make(target, variables, log):
    command = ["make", "--no-print-directory", "-f", SIM_MAKEFILE, target]
    command += [f"{name}={value}" for name, value in variables.items()]
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/7_detail/vdec.odb")
    parser.add_argument("--netlist", help="a stitched Verilog netlist instead of the database")
    parser.add_argument("--chains", default="build/flow/6_scan_stitch.chains")
    parser.add_argument("--out", default="build/sim_checks/scan")
    parser.add_argument("--fault", choices=["cut", "skip"])
    parser.add_argument("--fault-chain", type=int, default=1)
    parser.add_argument("--fault-position", type=int, default=700)
    arguments = parser.parse_args()

    start = time.time()
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    chains = read_chain_list(arguments.chains)

    # netlist
    netlist_path = out / "vdec.v"
    if arguments.netlist:
        shutil.copy(arguments.netlist, netlist_path)
    else:
        status = make("scan-netlist", {"SCAN_DB": arguments.db, "SCAN_NETLIST": netlist_path}, out / "make_netlist.log")
        if status != 0 or not netlist_path.exists():
            print((out / "make_netlist.log").read_text(), end="")
            sys.exit(f"scan_shift: FAIL, no netlist written from {arguments.db}")
    netlist = netlist_path.read_text()
    if arguments.fault:
        netlist = break_chain(netlist, chains, arguments.fault, arguments.fault_chain, arguments.fault_position)
        netlist_path = out / f"vdec_{arguments.fault}.v"
        netlist_path.write_text(netlist)

    # structure
    faults = check_structure(chains, netlist)

    # shift
    lengths = " ".join(f"+length{chain}={chains[chain]['length']}" for chain in range(CHAINS))
    status = make("scan-sim", {"SCAN_NETLIST": netlist_path, "SCAN_RUN": out, "SCAN_ARGS": lengths},
                  out / "make_sim.log")
    log_path = out / "sim.log"
    log = log_path.read_text(errors="replace") if log_path.exists() else ""
    for line in log.splitlines():
        if line.startswith("scan_shift:") or line.startswith("FATAL") or "error" in line.lower():
            print(line)
    if status != 0:
        faults.append(f"the simulation run failed (make exit {status}), see {log_path}")
    if "scan_shift: PASS" not in log:
        faults.append("the shift did not pass")

    elapsed = time.time() - start
    if faults:
        for fault in faults:
            print(f"scan_shift: FAIL, {fault}")
        print(f"scan_shift: FAIL after {elapsed:.0f} s")
        sys.exit(1)
    print(f"scan_shift: PASS, {CHAINS} chains after {elapsed:.0f} s")


if __name__ == "__main__":
    main()
