#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_coupling.py : capacitance of one net in two parasitic files
# ----------------------------------------------------------------------------
#
# Usage: spef_coupling.py BEFORE.spef AFTER.spef NET [COUNT]
#
# Prints the net's total capacitance in each file, then the COUNT neighbours
# (10 by default) whose coupling capacitance to the net changed the most.
# It was written to find why a clock arrival moved between two releases whose
# wiring of that net is the same. It exits with 1 if a file cannot be read,
# has no name map, or lacks the net, or if a capacitance line of the net does
# not parse.

import re
import sys


class SpefError(Exception):
    pass


def read_net(path, net):
    names = {}
    in_map = False
    seen_map = False
    current = None
    section = None
    total = None
    coupling = {}
    ground = 0.0
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            text = line.strip()
            if text.startswith("*NAME_MAP"):
                in_map = seen_map = True
                continue
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)$", text)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if not text:
                    continue
                in_map = False
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    raise SpefError(f"{path}:{number}: unparsed *D_NET line")
                current = names.get(fields[1], fields[1].replace("\\", ""))
                section = None
                if current == net:
                    total = float(fields[2])
                continue
            if current != net:
                continue
            if text.startswith("*CAP"):
                section = "cap"
            elif text.startswith("*"):
                section = None
            elif section == "cap" and text:
                fields = text.split()

                def owner(node):
                    name = node.split(":")[0]
                    return names.get(name, name.replace("\\", ""))

                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    first, second = owner(fields[1]), owner(fields[2])
                    other = second if first == net else first
                    coupling[other] = coupling.get(other, 0.0) + float(fields[3])
                else:
                    raise SpefError(f"{path}:{number}: unparsed capacitance line")
    if not seen_map:
        raise SpefError(f"{path}: no *NAME_MAP section")
    if total is None:
        raise SpefError(f"{path}: no net {net}")
    return total, ground, coupling


def main(argv):
    if len(argv) not in (4, 5):
        print("usage: spef_coupling.py BEFORE.spef AFTER.spef NET [COUNT]")
        print("spef_coupling: FAIL, wrong arguments")
        return 1
    before_path, after_path, net = argv[1:4]
    count = int(argv[4]) if len(argv) == 5 else 10
    try:
        before = read_net(before_path, net)
        after = read_net(after_path, net)
    except (OSError, SpefError, ValueError) as error:
        print(f"spef_coupling: FAIL, {error}")
        return 1
    print(f"net {net}")
    print(f"total (pF)     {before[0]:.6f}  {after[0]:.6f}")
    print(f"ground (pF)    {before[1]:.6f}  {after[1]:.6f}")
    others = set(before[2]) | set(after[2])
    ranked = sorted(others, key=lambda name: -abs(after[2].get(name, 0.0) - before[2].get(name, 0.0)))
    print("coupling (pF)  before    after     neighbour")
    for name in ranked[:count]:
        print(f"               {before[2].get(name, 0.0):.6f}  {after[2].get(name, 0.0):.6f}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
