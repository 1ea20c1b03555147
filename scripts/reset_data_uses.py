#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_data_uses.py : fabric registers reading the core reset as data
# ----------------------------------------------------------------------------
#
# Exits 1 when a fabric register or clock gate is listed, and 2 when the
# netlist or a library cannot be read or lacks a cell, pin, net or source.
# Liberty files give the role of each sequential pin, and a register's domain
# is found by tracing its clock pin back to the clock ports.

import argparse
import os
import re
import sys
from collections import deque

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

# Scan data and scan enable pins act only in shift mode, with the resets held
# by the tester, so a chain that passes the synchronizer is no data use.
SCAN_PINS = {"SCD", "SCE"}
DEFAULT_LIBERTY = os.path.join(
    PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<continuation>\\\n)
  | (?P<symbol>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.gate_clock_pins = set()
        self.sequential = False
        self.clock_gate = False

    def input_role(self, pin):
        if pin in self.clock_pins or pin in self.gate_clock_pins:
            return "clock"
        if pin in self.async_pins:
            return "reset"
        if pin in SCAN_PINS and (self.sequential or self.clock_gate):
            return "scan"
        return "data"


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


def liberty_tokens(text, path):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: cannot read the text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space", "continuation"):
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1]
        yield kind, value
    if position != len(text):
        raise CheckError(f"{path}: cannot read the text at offset {position}")


def read_liberty(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    tokens = list(liberty_tokens(text, path))
    stack = []
    index = 0
    count = len(tokens)

    def current(kind):
        for group, argument, record in reversed(stack):
            if group == kind:
                return argument, record
        return None, None

    while index < count:
        kind, value = tokens[index]
        if kind == "symbol" and value == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if kind == "symbol" and value == ";":
            index += 1
            continue
        if kind not in ("word", "string"):
            raise CheckError(f"{path}: unexpected '{value}'")
        name = value
        following = tokens[index + 1][1] if index + 1 < count else None

        # attribute
        if following == ":":
            end = index + 2
            parts = []
            while end < count and tokens[end][1] not in (";", "}") and \
                    not (end + 1 < count and tokens[end + 1][1] == ":"):
                parts.append(tokens[end][1])
                end += 1
            attribute_value = " ".join(parts)
            cell_name, cell = current("cell")
            group = stack[-1][0] if stack else None
            if cell is not None:
                if group in ("pin", "bus", "bundle") and name == "direction":
                    for pin in stack[-1][2]:
                        cell.directions[pin] = attribute_value
                elif group in ("pin", "bus") and name == "clock" and attribute_value == "true":
                    for pin in stack[-1][2]:
                        cell.clock_pins.add(pin)
                elif group in ("pin", "bus") and name == "clock_gate_clock_pin" and attribute_value == "true":
                    cell.clock_gate = True
                    for pin in stack[-1][2]:
                        cell.gate_clock_pins.add(pin)
                elif group == "cell" and name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif group in ("ff", "ff_bank", "latch", "latch_bank"):
                    if name in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                        cell.clock_pins |= pin_names(attribute_value)
                    elif name in ("clear", "preset"):
                        cell.async_pins |= pin_names(attribute_value)
            index = end
            continue

        # group or complex attribute
        if following == "(":
            end = index + 2
            arguments = []
            while end < count and tokens[end][1] != ")":
                if tokens[end][1] != ",":
                    arguments.append(tokens[end][1])
                end += 1
            if end >= count:
                raise CheckError(f"{path}: unterminated '{name} ('")
            end += 1
            if end < count and tokens[end][1] == "{":
                record = None
                cell_name, cell = current("cell")
                if name == "cell":
                    record = Cell(arguments[0] if arguments else "")
                    cells[record.name] = record
                elif cell is not None and name in ("pin", "bus", "bundle"):
                    # a pin inside a bus takes the bus's name and direction
                    bus_name, bus_pins = current("bus")
                    if bus_pins is not None:
                        record = bus_pins
                    else:
                        record = [re.sub(r"\[.*$", "", argument) for argument in arguments]
                        for pin in record:
                            cell.directions.setdefault(pin, None)
                elif cell is not None and name == "pg_pin":
                    for argument in arguments:
                        cell.directions[argument] = "power"
                elif cell is not None and name in ("ff", "ff_bank", "latch", "latch_bank",
                                                   "statetable", "memory"):
                    cell.sequential = True
                stack.append((name, arguments[0] if arguments else "", record))
                index = end + 1
            else:
                index = end
            continue

        raise CheckError(f"{path}: cannot read the statement at '{name}'")

    if stack:
        raise CheckError(f"{path}: unbalanced braces")


def finish_cells(cells):
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = True
        if cell.clock_pins:
            cell.sequential = True
        for pin, direction in cell.directions.items():
            if direction is None:
                raise CheckError(f"cell {cell.name}: pin {pin} has no direction")


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def netlist_tokens(text, path):
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: cannot read the text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, match.group(match.lastgroup)))
    if position != len(text):
        raise CheckError(f"{path}: cannot read the text at offset {position}")
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at] if at < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise CheckError(f"{self.path}: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise CheckError(f"{self.path}: expected a number, found '{value}'")
        return int(value)


def read_range(reader):
    if reader.peek()[1] != "[":
        return None
    reader.take("[")
    msb = reader.number()
    reader.take(":")
    lsb = reader.number()
    reader.take("]")
    return msb, lsb


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_expression(reader, netlist):
    """Bits of an expression, most significant first; constants as None."""
    kind, value = reader.peek()
    if value == "{":
        reader.take("{")
        if reader.peek()[0] == "number" and reader.peek(1)[1] == "{":
            times = reader.number()
            inner = read_expression(reader, netlist)
            reader.take("}")
            return inner * times
        bits = read_expression(reader, netlist)
        while reader.peek()[1] == ",":
            reader.take(",")
            bits += read_expression(reader, netlist)
        reader.take("}")
        return bits
    if kind == "number":
        reader.take()
        size = value.split("'")[0] if "'" in value else ""
        return [None] * (int(size) if size else 1)
    if kind == "name":
        reader.take()
        if value not in netlist.widths:
            raise CheckError(f"{reader.path}: net {value} is not declared")
        width = netlist.widths[value]
        if reader.peek()[1] == "[":
            reader.take("[")
            msb = reader.number()
            lsb = msb
            if reader.peek()[1] == ":":
                reader.take(":")
                lsb = reader.number()
            reader.take("]")
            if width is None:
                raise CheckError(f"{reader.path}: net {value} is not a vector")
            low, high = sorted(width)
            for bit in (msb, lsb):
                if bit < low or bit > high:
                    raise CheckError(f"{reader.path}: bit {bit} of {value} is not declared")
            return bits_of(value, (msb, lsb))
        return bits_of(value, width)
    raise CheckError(f"{reader.path}: cannot read the expression at '{value}'")


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    reader = Reader(netlist_tokens(text, path), path)
    modules = []
    netlist = None

    while reader.peek()[0] is not None:
        if reader.peek()[1] != "module":
            raise CheckError(f"{path}: expected 'module', found '{reader.peek()[1]}'")
        reader.take("module")
        current = Netlist()
        current.top = reader.name()
        modules.append(current.top)
        if reader.peek()[1] == "(":
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take()
            reader.take(")")
        reader.take(";")

        while reader.peek()[1] != "endmodule":
            kind, value = reader.peek()
            if value in DECLARATIONS:
                direction = reader.name()
                if reader.peek()[1] in ("wire", "reg"):
                    reader.take()
                width = read_range(reader)
                while True:
                    name = reader.name()
                    current.widths[name] = width
                    if direction in ("input", "output", "inout"):
                        current.ports[name] = direction
                    if reader.peek()[1] != ",":
                        break
                    reader.take(",")
                reader.take(";")
            elif value == "assign":
                reader.take("assign")
                left = read_expression(reader, current)
                reader.take("=")
                right = read_expression(reader, current)
                reader.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: an assign joins {len(left)} bits to {len(right)}")
                current.aliases.extend(zip(left, right))
            elif kind == "name":
                cell = reader.name()
                if reader.peek()[1] == "#":
                    raise CheckError(f"{path}: parameters on instance of {cell} are not read")
                instance = reader.name()
                reader.take("(")
                connections = []
                while reader.peek()[1] != ")":
                    if reader.peek()[1] != ".":
                        raise CheckError(f"{path}: {instance} connects its pins by position")
                    reader.take(".")
                    pin = reader.name()
                    reader.take("(")
                    bits = [] if reader.peek()[1] == ")" else read_expression(reader, current)
                    reader.take(")")
                    connections.append((pin, bits))
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                current.instances.append((cell, instance, connections))
            else:
                raise CheckError(f"{path}: cannot read the statement at '{value}'")
        reader.take("endmodule")
        if current.top == top or (top is None and netlist is None):
            netlist = current

    if netlist is None:
        raise CheckError(f"{path}: module {top} not found")
    if len(modules) > 1:
        raise CheckError(f"{path}: {len(modules)} modules, the check reads a flat netlist")
    return netlist


# ============================================================================
# Graph
# ============================================================================

class Graph:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.kinds = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.ports = netlist.ports

        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)
        self.net = find

        for name, direction in netlist.ports.items():
            for bit in bits_of(name, netlist.widths[name]):
                if direction in ("input", "inout"):
                    self.drivers.setdefault(find(bit), []).append(("port", name))

        for cell_name, instance, connections in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None and not connections:
                # taps, fill and decap of a routed netlist have no signal pin
                continue
            if cell is None:
                raise CheckError(f"cell {cell_name} of {instance} is in no Liberty file")
            self.kinds[instance] = cell
            pins = {}
            for pin, bits in connections:
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{instance}: cell {cell_name} has no pin {pin}")
                nets = [find(bit) for bit in bits if bit is not None]
                pins[pin] = (direction, nets)
                for net in nets:
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(net, []).append((instance, pin))
                    if direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((instance, pin))
            self.pins[instance] = pins

    def inputs(self, instance, roles=None):
        cell = self.kinds[instance]
        for pin, (direction, nets) in self.pins[instance].items():
            if direction not in ("input", "inout"):
                continue
            if roles is not None and cell.input_role(pin) not in roles:
                continue
            for net in nets:
                yield pin, net

    def outputs(self, instance):
        for pin, (direction, nets) in self.pins[instance].items():
            if direction in ("output", "inout"):
                for net in nets:
                    yield pin, net

    # ------------------------------------------------------------------------
    # Clock domains
    # ------------------------------------------------------------------------

    def clock_roots(self, net, seen=None):
        """Clock ports that reach a net through logic and clock gates."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        roots = set()
        for driver, pin in self.drivers.get(net, []):
            if driver == "port":
                roots.add(pin)
                continue
            cell = self.kinds[driver]
            if cell.clock_gate:
                for _, source in self.inputs(driver, roles={"clock"}):
                    roots |= self.clock_roots(source, seen)
            elif not cell.sequential:
                for _, source in self.inputs(driver):
                    roots |= self.clock_roots(source, seen)
        return roots

    def domain(self, instance, cache):
        roots = set()
        for _, net in self.inputs(instance, roles={"clock"}):
            if net not in cache:
                cache[net] = self.clock_roots(net)
            roots |= cache[net]
        return roots

    # ------------------------------------------------------------------------
    # Fanout of a source
    # ------------------------------------------------------------------------

    def sequential_pins_reached(self, sources):
        """(instance, pin) of every sequential input behind combinational logic."""
        reached = {}
        seen = set(sources)
        queue = deque(sources)
        while queue:
            net = queue.popleft()
            for instance, pin in self.loads.get(net, []):
                cell = self.kinds[instance]
                if cell.sequential:
                    reached.setdefault(instance, set()).add(pin)
                    continue
                for _, output in self.outputs(instance):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return reached


# ============================================================================
# Check
# ============================================================================

def register_name(instance):
    return instance.split("$", 1)[0]


def bank_name(instance):
    return re.sub(r"\[\d+\]$", "", register_name(instance))


def main():
    parser = argparse.ArgumentParser(
        description="List fabric_clk registers and clock gates that read the core reset as data.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append",
                        help=f"Liberty file, repeated for macros (default {DEFAULT_LIBERTY})")
    parser.add_argument("--top", default="vdec")
    parser.add_argument("--source", default="u_regs.u_core_reset_fabric.stage2",
                        help="register whose output is the synchronizer's output")
    parser.add_argument("--source-port", default="core_rst_n",
                        help="port that the synchronizer's scan bypass passes on, or '' for none")
    parser.add_argument("--clock", default="fabric_clk")
    parser.add_argument("--bits", action="store_true",
                        help="list every flop, not one line for each register")
    parser.add_argument("--exclude", action="append", default=None,
                        help="register allowed to read the source, the first stage of its "
                             "synchronized copy (default u_regs.u_core_running_sync.stage1)")
    args = parser.parse_args()
    libraries = args.liberty or [DEFAULT_LIBERTY]
    excluded = args.exclude if args.exclude is not None else ["u_regs.u_core_running_sync.stage1"]

    try:
        cells = {}
        for path in libraries:
            read_liberty(path, cells)
        finish_cells(cells)
        netlist = read_netlist(args.netlist, args.top)
        graph = Graph(netlist, cells)

        if graph.ports.get(args.clock) != "input":
            raise CheckError(f"clock port {args.clock} is not an input of {args.top}")

        source_registers = [instance for instance in graph.kinds
                            if register_name(instance) == args.source and graph.kinds[instance].sequential]
        if not source_registers:
            raise CheckError(f"no register {args.source} in {args.netlist}")
        sources = [net for instance in source_registers for _, net in graph.outputs(instance)]
        if not sources:
            raise CheckError(f"{args.source} drives no net")
        if args.source_port:
            if graph.ports.get(args.source_port) != "input":
                raise CheckError(f"source port {args.source_port} is not an input of {args.top}")
            sources.append(graph.net(args.source_port))

        reached = graph.sequential_pins_reached(sources)
    except CheckError as error:
        print(f"reset_data_uses: {error}", file=sys.stderr)
        return 2

    cache = {}
    listed = []
    allowed = []
    other = []
    for instance in sorted(reached):
        cell = graph.kinds[instance]
        pins = sorted(reached[instance])
        roles = sorted({cell.input_role(pin) for pin in pins})
        if set(roles) <= {"reset", "scan"}:
            continue
        roots = graph.domain(instance, cache)
        row = (instance, cell.name, ",".join(pins), "+".join(sorted(roots)) or "none")
        if args.clock not in roots:
            other.append(row)
        elif register_name(instance) in excluded:
            allowed.append(row)
        else:
            listed.append(row)

    print(f"netlist  {args.netlist}")
    print(f"source   {', '.join(source_registers)}"
          + (f" and port {args.source_port}" if args.source_port else ""))
    print(f"clock    {args.clock}")
    print()

    def table(title, rows):
        print(title)
        if not rows:
            print("  none")
            return
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
        for row in rows:
            cells = [f"{value:<{width}}" for value, width in zip(row, widths)]
            print("  " + "  ".join(cells + [row[-1]]))

    def by_register(rows):
        groups = {}
        for instance, cell, pins, roots in rows:
            group = groups.setdefault(bank_name(instance), [0, set(), set(), roots])
            group[0] += 1
            group[1].add(cell)
            group[2].update(pins.split(","))
        return [(name, f"{count} bits" if count > 1 else "1 bit", ",".join(sorted(cells)),
                 ",".join(sorted(pins)), roots)
                for name, (count, cells, pins, roots) in sorted(groups.items())]

    shown = listed if args.bits else by_register(listed)
    table(f"{args.clock} registers and clock gates reading the source as data:", shown)
    print()
    table("allowed, first stage of the synchronized copy:", allowed)
    if other:
        print()
        table("in other domains, not judged:", other if args.bits else by_register(other))

    registers = len(by_register(listed))
    print()
    print(f"reset_data_uses: {len(listed)} {args.clock} flops and gates in {registers} registers"
          f" read the core reset as data")
    return 1 if listed else 0


if __name__ == "__main__":
    sys.exit(main())
