# ----------------------------------------------------------------------------
# netlist_cells.py : flat netlist with cell kinds and clock domains
# ----------------------------------------------------------------------------

import re

from gate_enables import NetlistError, Reader

CLOCK_PORTS = ("core_clk", "fabric_clk")

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = None
        self.gate = False
        self.memory = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def kind(self):
        if self.memory:
            return "macro"
        if self.gate:
            return "clock gate"
        if self.sequential:
            return self.sequential
        outputs = self.outputs
        if not outputs:
            return "physical"
        if all(self.functions.get(pin) in ("0", "1") for pin in outputs):
            return "tie"
        if len(outputs) == 1 and len(self.inputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function == self.inputs[0]:
                return "buffer"
            if function == "!" + self.inputs[0]:
                return "inverter"
        return "logic"


# Pins and buses directly under a cell give the directions. The pins listed
# inside a bus group repeat the bus and are skipped.
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LibertyError(str(error)) from None
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        stack = []
        cell = None
        found = 0
        for line in text.splitlines():
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                    found += 1
                elif cell is not None and kind in ("ff", "ff_bank"):
                    cell.sequential = "flop"
                elif cell is not None and kind in ("latch", "latch_bank"):
                    cell.sequential = cell.sequential or "latch"
                elif cell is not None and kind == "memory":
                    cell.memory = True
                opened = line.count("{") - 1
                closed = line.count("}")
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and len(stack) >= 2:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    owner_kind, owner = stack[-1]
                    under_cell = stack[-2][0] == "cell"
                    if key == "clock_gating_integrated_cell":
                        cell.gate = True
                    elif owner_kind in ("pin", "bus") and under_cell:
                        if key == "direction":
                            cell.directions[owner] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(owner)
                        elif key == "function":
                            cell.functions[owner] = value
                opened = line.count("{")
                closed = line.count("}")
            for _ in range(opened):
                stack.append(("", ""))
            for _ in range(closed):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
        if not found:
            raise LibertyError(f"{path}: no cell")
    return cells


# ============================================================================
# Netlist
# ============================================================================

def bit_name(bit):
    signal, index = bit
    return signal if index is None else f"{signal}[{index}]"


class Netlist:
    def __init__(self, path, cells):
        try:
            with open(path) as file:
                reader = Reader(file.read())
            reader.read()
        except (OSError, UnicodeDecodeError, IndexError) as error:
            raise NetlistError(str(error)) from None
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.cells = cells

        # instance pins by direction
        for master, instance, pins in reader.instances:
            cell = cells.get(master)
            if cell is None:
                # taps, fill and decap carry no Liberty and connect no signal
                if any(bits for bits in pins.values()):
                    raise NetlistError(f"instance {instance}: no Liberty for {master}")
                cell = cells[master] = Cell(master)
            self.masters[instance] = master
            self.pins[instance] = {}
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    if pin in ("VPWR", "VGND", "VPB", "VNB") or not bits:
                        continue
                    raise NetlistError(f"instance {instance} ({master}): pin {pin} is not in its Liberty")
                names = [None if bit is None else bit_name(bit) for bit in bits]
                self.pins[instance][pin] = names
                for name in names:
                    if name is None:
                        continue
                    if direction == "output":
                        if name in self.drivers:
                            raise NetlistError(f"net {name} has two drivers")
                        self.drivers[name] = (instance, pin)
                    else:
                        self.loads.setdefault(name, []).append((instance, pin))

        # ports, and assignments as aliases of the driving net
        self.inputs = set()
        self.outputs = set()
        for signal, direction in reader.directions.items():
            declared = reader.ranges.get(signal)
            names = [signal] if declared is None else \
                [f"{signal}[{index}]" for index in range(min(declared), max(declared) + 1)]
            for name in names:
                if direction == "input":
                    self.inputs.add(name)
                    self.drivers[name] = ("port", name)
                else:
                    self.outputs.add(name)
        assigned = set()
        for target, source in reader.assigns:
            for target_bit, source_bit in zip(reversed(target), reversed(source)):
                if target_bit is None or source_bit is None:
                    continue
                assigned.add(bit_name(target_bit))
                self.loads.setdefault(bit_name(source_bit), []).append(("port", bit_name(target_bit)))
        for name in self.outputs - assigned:
            self.loads.setdefault(name, []).append(("port", name))
        self._domains = {}

    def kind(self, instance):
        return self.cells[self.masters[instance]].kind

    def cell(self, instance):
        return self.cells[self.masters[instance]]

    def net(self, instance, pin):
        names = self.pins[instance].get(pin)
        return names[0] if names else None

    def output_nets(self, instance):
        cell = self.cell(instance)
        return [name for pin in cell.outputs for name in self.pins[instance].get(pin, []) if name]

    # The clock port that a net comes from, through buffers, inverters and
    # clock gates, or None when it leads elsewhere (a tie, logic).
    def clock_source(self, net):
        seen = []
        while net is not None and net not in self._domains:
            seen.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                net = None
                break
            instance, pin = driver
            if instance == "port":
                self._domains[net] = pin if pin in CLOCK_PORTS else None
                break
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                net = self.net(instance, self.cell(instance).inputs[0])
            elif kind == "clock gate":
                clock_pins = self.cell(instance).clock_pins
                net = self.net(instance, sorted(clock_pins)[0]) if clock_pins else None
            else:
                self._domains[net] = None
                break
        result = self._domains.get(net) if net is not None else None
        for name in seen:
            self._domains[name] = result
        return result

    # the clock port of a register, latch, gate or macro, by its clock pins
    def domain(self, instance):
        sources = {self.clock_source(self.net(instance, pin)) for pin in self.cell(instance).clock_pins
                   if self.net(instance, pin)}
        sources.discard(None)
        if len(sources) > 1:
            raise NetlistError(f"{instance} is clocked from {', '.join(sorted(sources))}")
        return sources.pop() if sources else None

    # every net of the clock networks, from each clock port through
    # buffers, inverters and clock gates, with the tree cells on it
    def clock_networks(self):
        networks = {}
        for port in CLOCK_PORTS:
            if port not in self.inputs:
                raise NetlistError(f"no input port {port}")
            nets = set()
            cells = {}
            pending = [port]
            while pending:
                net = pending.pop()
                if net in nets:
                    continue
                nets.add(net)
                for instance, pin in self.loads.get(net, []):
                    if instance == "port":
                        continue
                    kind = self.kind(instance)
                    through = kind in ("buffer", "inverter") or \
                        (kind == "clock gate" and pin in self.cell(instance).clock_pins)
                    if through:
                        cells[instance] = kind
                        pending.extend(self.output_nets(instance))
            networks[port] = (nets, cells)
        return networks
