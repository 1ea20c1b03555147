#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : functional patch from a new netlist to a layout
# ----------------------------------------------------------------------------

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(200000)

WIDTH = 8192
SEED = 1
WEAK_LEAF_DBU = 100000

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|[=(){},.;:\[\]]")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "SUM", "COUT", "dout0", "dout1"}
ANCHOR = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w+|dlx\w+|s?dlclkp)_\d+$|^sky130_sram_")
FLOP = re.compile(r"^sky130_fd_sc_hd__(e?df\w+)_\d+$")
SCAN_PINS = {"SCD", "SCE"}
CELL_PREFIX = "sky130_fd_sc_hd__"
TIE = CELL_PREFIX + "conb_1"
INVERTER = CELL_PREFIX + "inv_2"
DIODE = re.compile(r"diode")
SYNCHRONIZER = re.compile(r"\.stage[12](\[\d+\])?\$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def anchor_name(name):
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


# ============================================================================
# Netlist
# ============================================================================

class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.source = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.parse(Path(path).read_text())
        self.driver = {}
        self.loads = defaultdict(list)
        for cell in self.cells.values():
            for pin, bits in cell.pins.items():
                for index, bit in enumerate(bits):
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (cell.name, pin, index)
                    else:
                        self.loads[bit].append((cell.name, pin, index))

    def parse(self, text):
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("endmodule", "module"):
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "wire", "inout"):
                self.declare(keyword, tokens[1:])
            elif keyword == "assign":
                equal = tokens.index("=")
                left = self.expand(tokens[1:equal])
                right = self.expand(tokens[equal + 1:])
                for index, (target, source) in enumerate(zip(left, right)):
                    cell = Cell(f"$assign_{len(self.cells)}_{index}", "$assign")
                    cell.pins = {"A": [source], "X": [target]}
                    self.cells[cell.name] = cell
            else:
                self.instance(tokens)

    def declare(self, keyword, tokens):
        span = None
        if tokens and tokens[0] == "[":
            span = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = plain(token)
            if span:
                self.buses[name] = span
                bits = [f"{name}[{index}]" for index in bus_range(*span)]
            else:
                bits = [name]
            if keyword == "input":
                self.inputs += bits
            elif keyword == "output":
                self.outputs += bits

    def instance(self, tokens):
        cell = Cell(plain(tokens[1]), tokens[0])
        position = 3
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            end = position + 3
            depth = 1
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            cell.pins[pin] = self.expand(tokens[position + 3:end])
            position = end + 1
        self.cells[cell.name] = cell

    def expand(self, tokens):
        tokens = [token for token in tokens if token not in ("{", "}", ",")]
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if re.match(r"\d+'b", token):
                width, value = token.split("'b")
                bits += ["1'b" + digit for digit in value.replace("_", "").rjust(int(width), "0")]
                position += 1
                continue
            name = plain(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                high = int(tokens[position + 2])
                if tokens[position + 3] == ":":
                    bits += [f"{name}[{index}]" for index in bus_range(high, int(tokens[position + 4]))]
                    position += 6
                else:
                    bits.append(f"{name}[{high}]")
                    position += 4
                continue
            if name in self.buses:
                bits += [f"{name}[{index}]" for index in bus_range(*self.buses[name])]
            else:
                bits.append(name)
            position += 1
        return bits


def bus_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# ============================================================================
# Cell functions
# ============================================================================

TEXT_FUNCTIONS = {}


def liberty_functions(path, masters):
    text = Path(path).read_text()
    functions = {}
    for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in masters:
            continue
        depth = 0
        position = match.end() - 1
        start = position
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            group = body[pin.end():].split("pin (")[0]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', group)
            function = re.search(r'function\s*:\s*"([^"]+)"', group)
            if direction and direction.group(1) == "output" and function:
                text_form = function.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                text_form = re.sub(r"(\w+)'", r"(~\1)", text_form)
                pins[pin.group(1)] = compile(text_form, name, "eval")
                TEXT_FUNCTIONS[(name, pin.group(1))] = function.group(1)
        functions[name] = pins
    return functions


# ============================================================================
# Simulation
# ============================================================================

# Each word holds blocks of bits drawn at different densities. Sparse and
# dense blocks make wide comparisons and wide AND and OR terms come true,
# which evenly drawn bits almost never do, so that two functions that differ
# only there are told apart.
DENSITIES = [(1, 1), (1, 4), (1, 6), (2, 2), (2, 4), (2, 6), (1, 2), (2, 1)]


def random_word():
    block = WIDTH // len(DENSITIES)
    word = 0
    for index, (kind, count) in enumerate(DENSITIES):
        bits = random.getrandbits(block)
        for _ in range(count - 1):
            if kind == 1:
                bits &= random.getrandbits(block)
            else:
                bits |= random.getrandbits(block)
        word |= bits << (index * block)
    return word


# Both netlists are evaluated on the same random words, with every register,
# latch, clock gate and memory output and every input port as a free
# variable. Two nets with equal words are taken as equal; the sign-off
# equivalence check proves the patched layout afterwards.
class Evaluation:
    def __init__(self, netlist, functions, variables):
        self.netlist = netlist
        self.functions = functions
        self.variables = variables
        self.mask = (1 << WIDTH) - 1
        self.values = {}
        self.inputs = set(netlist.inputs)

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random_word()
        return self.variables[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net == "1'b0":
            return 0, None
        if net == "1'b1":
            return self.mask, None
        if net in self.inputs:
            return self.variable("port:" + net), None
        if net not in self.netlist.driver:
            return self.variable("open:" + net), None
        name, pin, index = self.netlist.driver[net]
        cell = self.netlist.cells[name]
        if ANCHOR.match(cell.master):
            base = anchor_name(name)
            if pin == "Q_N":
                return self.variable(f"{base}:Q:0") ^ self.mask, None
            return self.variable(f"{base}:{pin}:{index}"), None
        if cell.master == "$assign":
            source = cell.pins["A"][0]
            if source not in self.values:
                return None, [source]
            return self.values[source], None
        if cell.master == TIE:
            return (0 if pin == "LO" else self.mask), None
        pending = [bits[0] for input_pin, bits in cell.pins.items()
                   if input_pin not in OUTPUT_PINS and bits[0] not in self.values]
        if pending:
            return None, pending
        inputs = {input_pin: self.values[bits[0]] for input_pin, bits in cell.pins.items()
                  if input_pin not in OUTPUT_PINS}
        return eval(self.functions[cell.master][pin], {}, inputs) & self.mask, None

    # the next state of each register and the inputs of every other anchor
    def anchors(self):
        result = {}
        for cell in self.netlist.cells.values():
            if not ANCHOR.match(cell.master):
                continue
            base = anchor_name(cell.name)
            pins = {}
            for pin, bits in cell.pins.items():
                if pin in OUTPUT_PINS or pin in SCAN_PINS:
                    continue
                pins[pin] = tuple(self.value(bit) for bit in bits)
            if "DE" in pins:
                state = self.variable(f"{base}:Q:0")
                enable = pins.pop("DE")[0]
                pins["D"] = ((enable & pins["D"][0]) | ((enable ^ self.mask) & state),)
            result[base] = (cell, pins)
        return result


# ============================================================================
# Proof of matches
# ============================================================================

# A Liberty function as an SMT-LIB term over the given pin terms
def smt_term(text, pins):
    tokens = re.findall(r"\w+|[!&|^()'*+]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            term = f"(not {primary()})"
        elif token == "(":
            term = either()
            take()
        elif token in ("0", "1"):
            term = "false" if token == "0" else "true"
        else:
            term = pins[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def both():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", "^", ")") and peek() != "'"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


# Each check gets a fixed amount of the solver's work, not of time, so that
# the patch is the same on every run. A check that runs out counts as not
# proved.
class Prover:
    """Proves candidate pairs of nets equal with an SMT solver, anchors and
    ports taken as shared free variables."""

    def __init__(self, netlists):
        self.netlists = netlists
        self.lines = ["(set-option :produce-models false)", "(set-logic QF_UF)"]
        self.defined = set()
        self.declared = set()

    def symbol(self, side, net):
        return "|" + side + ":" + net.replace("|", "_") + "|"

    def free(self, key):
        name = "|v:" + key.replace("|", "_") + "|"
        if name not in self.declared:
            self.declared.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def define(self, side, net):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.defined:
                stack.pop()
                continue
            symbol = self.symbol(side, current)
            if current in ("1'b0", "1'b1"):
                body = "false" if current == "1'b0" else "true"
            elif current in netlist.inputs:
                body = self.free("port:" + current)
            elif current not in netlist.driver:
                body = self.free("open:" + side + ":" + current)
            else:
                name, pin, index = netlist.driver[current]
                cell = netlist.cells[name]
                if ANCHOR.match(cell.master):
                    base = anchor_name(name)
                    if pin == "Q_N":
                        body = f"(not {self.free(base + ':Q:0')})"
                    else:
                        body = self.free(f"{base}:{pin}:{index}")
                elif cell.master == TIE:
                    body = "false" if pin == "LO" else "true"
                else:
                    inputs = {input_pin: bits[0] for input_pin, bits in cell.pins.items()
                              if input_pin not in OUTPUT_PINS}
                    pending = [bit for bit in inputs.values() if (side, bit) not in self.defined]
                    if pending:
                        stack.extend(pending)
                        continue
                    if cell.master == "$assign":
                        body = self.symbol(side, inputs["A"])
                    else:
                        body = smt_term(TEXT_FUNCTIONS[(cell.master, pin)],
                                        {input_pin: self.symbol(side, bit) for input_pin, bit in inputs.items()})
            self.lines.append(f"(define-fun {symbol} () Bool {body})")
            self.defined.add((side, current))
            stack.pop()

    def prove(self, pairs, work):
        checks = []
        for new_net, layout_net, inverted in pairs:
            self.define("new", new_net)
            self.define("layout", layout_net)
            left = self.symbol("new", new_net)
            right = self.symbol("layout", layout_net)
            if inverted:
                right = f"(not {right})"
            checks.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
        script = Path(work)
        script.write_text("\n".join(self.lines + ["(set-option :rlimit 3000000)"] + checks) + "\n")
        result = subprocess.run(["z3", "-smt2", str(script)], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs):
            raise SystemExit(f"eco_patch: FAIL, the solver answered {len(answers)} of {len(pairs)} checks: "
                             f"{result.stderr.strip()[:200]}")
        return answers


# ============================================================================
# Layout
# ============================================================================

def placements(path):
    where = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                where[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not where:
        raise SystemExit(f"eco_patch: FAIL, no placed component in {path}")
    return where


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) (scan_in\[\d+\]) (\d+) flops", line)
        if header:
            chains.append({"input": header.group(2), "entries": [], "end": None})
        elif line.startswith("chain "):
            chains[-1]["end"] = line
        elif line.startswith("  lockup "):
            chains[-1]["entries"].append(("lockup", line))
        elif line.startswith("  "):
            name, clock = line.split()
            chains[-1]["entries"].append(("flop", name.replace("\\", ""), clock))
    return chains


def write_chains(chains, path):
    lines = []
    for index, chain in enumerate(chains):
        flops = [entry for entry in chain["entries"] if entry[0] == "flop"]
        lines.append(f"chain {index} {chain['input']} {len(flops)} flops")
        for entry in chain["entries"]:
            if entry[0] == "lockup":
                lines.append(entry[1])
            else:
                lines.append(f"  {escaped(entry[1])} {entry[2]}")
        lines.append(chain["end"])
    Path(path).write_text("\n".join(lines) + "\n")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ============================================================================
# Patch
# ============================================================================

class Patch:
    def __init__(self, new, layout, new_values, layout_values, where):
        self.new = new
        self.layout = layout
        self.new_values = new_values
        self.layout_values = layout_values
        self.where = where
        self.mask = (1 << WIDTH) - 1
        self.by_value = defaultdict(list)
        for net in set(layout.driver) | set(layout.inputs):
            driver = layout.driver.get(net)
            if driver and DIODE.search(layout.cells[driver[0]].master):
                continue
            self.by_value[layout_values.value(net)].append(net)
        self.ties = {}
        for cell in layout.cells.values():
            if cell.master == TIE:
                for pin, bits in cell.pins.items():
                    self.ties.setdefault(pin, bits[0])
        self.resolved = {}
        self.proven = {}
        self.branches = {}
        self.copied = set()
        self.cells = []
        self.connects = []
        self.new_anchor_nets = {}
        self.inverters = 0

    def location(self, name):
        return self.where.get(name, (0, 0))

    def driver_location(self, net):
        driver = self.layout.driver.get(net)
        if driver:
            return self.location(driver[0])
        return None

    def nearest(self, nets, near):
        def distance(net):
            spot = self.driver_location(net)
            if spot is None:
                return 1 << 62
            return abs(spot[0] - near[0]) + abs(spot[1] - near[1])
        return min(nets, key=lambda net: (distance(net), net))

    # a layout net equal to the new netlist's net, made from new cells where
    # the layout has none
    # A clock pin joins a leaf of the tree, a net that already clocks
    # flip-flops, and takes the nearest leaf buffer, so that its insertion
    # delay stays with its neighbours'. A weak buffer counts as 100 um
    # further away.
    def clock_leaf(self, net, near):
        value = self.new_values.value(net)
        leaves = [candidate for candidate in self.by_value.get(value, [])
                  if candidate in self.layout.driver
                  and any(pin == "CLK" and FLOP.match(self.layout.cells[load].master.replace("__s", "__", 1))
                          for load, pin, _ in self.layout.loads.get(candidate, []))]
        if not leaves:
            raise SystemExit(f"eco_patch: FAIL, no clock leaf for {net}")
        def rank(candidate):
            driver = self.layout.cells[self.layout.driver[candidate][0]]
            weak = not re.search(r"_(4|8|12|16)$", driver.master)
            spot = self.location(driver.name)
            return (abs(spot[0] - near[0]) + abs(spot[1] - near[1]) + (WEAK_LEAF_DBU if weak else 0), candidate)
        return min(leaves, key=rank)

    # Layout nets that simulation finds equal to a net of the new netlist,
    # or to its complement, each still to be proved
    def candidates(self, net):
        value = self.new_values.value(net)
        if value == 0:
            return [("1'b0", False)]
        if value == self.mask:
            return [("1'b1", False)]
        direct = sorted(self.by_value.get(value, []))[:6]
        inverted = sorted(self.by_value.get(value ^ self.mask, []))[:3]
        return [(candidate, False) for candidate in direct] + [(candidate, True) for candidate in inverted]

    def prove_cones(self, nets, prover, work):
        pairs = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for candidate, inverted in self.candidates(net):
                pairs.append((net, candidate, inverted))
            driver = self.new.driver.get(net)
            if driver and not ANCHOR.match(self.new.cells[driver[0]].master):
                cell = self.new.cells[driver[0]]
                stack += [bits[0] for pin, bits in cell.pins.items() if pin not in OUTPUT_PINS]
        verdicts = [answer == "unsat" for answer in prover.prove(pairs, work)]
        for (net, candidate, inverted), equal in zip(pairs, verdicts):
            if equal:
                self.proven.setdefault(net, []).append((candidate, inverted))
        return len(pairs), sum(verdicts)

    # New flops get a buffer of their own beside them, a copy of the nearest
    # leaf buffer on that buffer's input, so that they sit at the depth and
    # insertion delay of the leaf and load no existing leaf.
    def clock_branch(self, net, near):
        leaf = self.clock_leaf(net, near)
        buffer = self.layout.cells[self.layout.driver[leaf][0]]
        parent = buffer.pins["A"][0]
        key = (parent, buffer.master)
        if key not in self.branches:
            index = len(self.branches) + 1
            output = f"eco_clock_{index}"
            self.cells.append((f"eco_clock_buffer_{index}", buffer.master, near, {"A": parent, "X": output}))
            self.branches[key] = output
        return self.branches[key]

    def resolve(self, net, near):
        if net in self.resolved:
            return self.resolved[net]
        driver = self.new.driver.get(net)
        proven = self.proven.get(net, [])
        direct = [candidate for candidate, inverted in proven if not inverted]
        inverted = [candidate for candidate, inverted in proven if inverted]
        if driver and ANCHOR.match(self.new.cells[driver[0]].master) \
                and anchor_name(driver[0]) in self.new_anchor_nets:
            result = self.new_anchor_nets[anchor_name(driver[0])]
        elif direct == ["1'b0"]:
            result = self.ties["LO"]
        elif direct == ["1'b1"]:
            result = self.ties["HI"]
        elif direct:
            result = self.nearest(direct, near)
        elif inverted:
            source = self.nearest(inverted, near)
            self.inverters += 1
            result = f"eco_net_inv_{self.inverters}"
            self.cells.append((f"eco_inv_{self.inverters}", INVERTER, near,
                               {"A": source, "Y": result}))
        elif driver is None:
            raise SystemExit(f"eco_patch: FAIL, net {net} has no driver and no equal in the layout")
        else:
            name, pin, index = driver
            cell = self.new.cells[name]
            if ANCHOR.match(cell.master):
                raise SystemExit(f"eco_patch: FAIL, anchor {name} of the new netlist is not in the layout")
            result = "eco_net_" + re.sub(r"\W", "_", net)
            self.resolved[net] = result
            # a cell with two outputs (a full adder) is copied once
            if name in self.copied:
                return result
            self.copied.add(name)
            pins = {}
            for input_pin, bits in cell.pins.items():
                if input_pin in OUTPUT_PINS:
                    continue
                pins[input_pin] = self.resolve(bits[0], near)
            for output_pin, bits in cell.pins.items():
                if output_pin in OUTPUT_PINS:
                    pins[output_pin] = "eco_net_" + re.sub(r"\W", "_", bits[0])
            self.cells.append(("eco_" + re.sub(r"\W", "_", name), cell.master, near, pins))
        self.resolved[net] = result
        return result


def scan_master(master):
    match = FLOP.match(master)
    if not match:
        return master
    return master.replace(CELL_PREFIX, CELL_PREFIX + "s", 1)


def verilog_net(netlist, name):
    if name.startswith("1'b"):
        return name
    base = name.split("[")[0]
    if base in netlist.buses and name.endswith("]") and "[" in name and name.count("[") == 1:
        return name
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


# The layout netlist with the patch applied, for a quick simulation before
# the patch is placed. Gates that lose their loads stay, since they change
# no output.
def write_patched(layout, patch, created, scan_links, path):
    text = Path(layout.source).read_text()
    header = text[:text.index(";", text.index("module")) + 1]
    declarations = []
    for line in text.splitlines():
        if re.match(r"\s*(input|output|inout|wire)\b", line):
            declarations.append(line)
    connections = {name: {pin: list(bits) for pin, bits in cell.pins.items()}
                   for name, cell in layout.cells.items() if cell.master != "$assign"}
    masters = {name: cell.master for name, cell in layout.cells.items() if cell.master != "$assign"}
    new_nets = set()
    for name, master, near, pins in patch.cells + created:
        masters[name] = master
        connections[name] = {pin: [net] for pin, net in pins.items()}
        new_nets.update(pins.values())
    for instance, pin, net in patch.connects + scan_links:
        connections[instance][pin] = [net]
    lines = [header] + declarations
    for net in sorted(new_nets):
        if net not in layout.driver and net not in layout.loads and net not in layout.inputs:
            lines.append(f"  wire {verilog_net(layout, net)};")
    for name, cell in layout.cells.items():
        if cell.master == "$assign":
            lines.append(f"  assign {verilog_net(layout, cell.pins['X'][0])} = {verilog_net(layout, cell.pins['A'][0])};")
    for name in connections:
        pins = []
        for pin, bits in connections[name].items():
            nets = [verilog_net(layout, bit) for bit in bits]
            pins.append(f".{pin}({nets[0] if len(nets) == 1 else '{' + ', '.join(nets) + '}'})")
        lines.append(f"  {masters[name]} {verilog_net(layout, name)} ({', '.join(pins)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--chains", required=True, help="scan chain list of the routed layout")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True, help="patch commands written here")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--verilog", help="the layout netlist with the patch applied")
    args = parser.parse_args()

    random.seed(SEED)
    new = Netlist(args.netlist)
    layout = Netlist(args.layout)
    masters = {cell.master for cell in list(new.cells.values()) + list(layout.cells.values())}
    functions = liberty_functions(args.liberty, masters)
    for master in masters:
        if master.startswith(CELL_PREFIX) and not ANCHOR.match(master) and master not in functions:
            if any(pin in OUTPUT_PINS for cell in layout.cells.values() if cell.master == master for pin in cell.pins):
                raise SystemExit(f"eco_patch: FAIL, no function for {master}")
    if INVERTER not in functions:
        functions.update(liberty_functions(args.liberty, {INVERTER}))

    variables = {}
    new_values = Evaluation(new, functions, variables)
    layout_values = Evaluation(layout, functions, variables)
    new_anchors = new_values.anchors()
    layout_anchors = layout_values.anchors()

    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if new_values.value(port) != layout_values.value(port):
            raise SystemExit(f"eco_patch: FAIL, output {port} changes, which the patch does not handle")

    added = sorted(name for name in new_anchors if name not in layout_anchors)
    removed = sorted(name for name in layout_anchors
                     if name not in new_anchors and not name.startswith("scan_lockup_"))
    if removed:
        raise SystemExit(f"eco_patch: FAIL, registers removed, which the patch does not handle: {removed[:10]}")
    # Equal words do not prove a kept pin: a function that differs only when
    # a wide comparison comes true looks equal. Every pin that simulation
    # finds unchanged is proved, and one that is not proved counts as changed.
    kept = []
    for name, (cell, pins) in new_anchors.items():
        if name not in layout_anchors:
            continue
        layout_cell = layout.cells[layout_anchors[name][0].name]
        for pin, bits in cell.pins.items():
            if pin in OUTPUT_PINS or pin in SCAN_PINS or len(bits) != 1:
                continue
            current = layout_cell.pins.get(pin)
            if current and len(current) == 1 and layout_values.value(current[0]) == new_values.value(bits[0]):
                kept.append((name, pin, bits[0], current[0]))
    prover = Prover({"new": new, "layout": layout})
    # A pin whose proof runs out of work keeps its net, since its words agree
    # and only the sign-off equivalence check can decide it (the multipliers
    # of the dequantizer). A pin that the solver finds different is changed.
    answers = prover.prove([(new_net, layout_net, False) for _, _, new_net, layout_net in kept],
                           Path(args.tcl).with_suffix(".kept.smt2"))
    unproved = {(name, pin) for (name, pin, _, _), answer in zip(kept, answers) if answer == "sat"}
    undecided = sum(1 for answer in answers if answer not in ("sat", "unsat"))

    # A register is changed when any input pin differs, its load enable
    # included, even where the next state looks the same on the words.
    def pin_differs(name, pin, bits):
        current = layout.cells[layout_anchors[name][0].name].pins.get(pin)
        if not current or len(current) != len(bits):
            return True
        return any(layout_values.value(old) != new_values.value(bit) for old, bit in zip(current, bits))

    changed = []
    for name, (cell, pins) in new_anchors.items():
        if name in layout_anchors and (layout_anchors[name][1] != pins
                                       or any((name, pin) in unproved for pin in cell.pins)
                                       or any(pin_differs(name, pin, bits) for pin, bits in cell.pins.items()
                                              if pin not in OUTPUT_PINS and pin not in SCAN_PINS)):
            layout_cell = layout_anchors[name][0]
            if scan_master(cell.master).rsplit("_", 1)[0] != layout_cell.master.rsplit("_", 1)[0]:
                raise SystemExit(f"eco_patch: FAIL, {name} changes from {layout_cell.master} to {cell.master}")
            changed.append(name)
    changed.sort()

    where = placements(args.def_file)
    patch = Patch(new, layout, new_values, layout_values, where)
    chains = read_chains(args.chains)

    # new registers first get their output nets, so that cones can read them
    layout_flops = {anchor_name(name): name for name, cell in layout.cells.items() if ANCHOR.match(cell.master)}
    for name in added:
        cell = new_anchors[name][0]
        if not FLOP.match(cell.master):
            raise SystemExit(f"eco_patch: FAIL, new {cell.master} {name}, only new flip-flops are handled")
        patch.new_anchor_nets[name] = cell.pins["Q"][0]

    # place each new register beside the registers it reads and feeds
    def estimate(name):
        cell = new_anchors[name][0]
        spots = []
        seen = set()
        frontier = [bit for pin, bits in cell.pins.items() if pin not in ("CLK", "RESET_B", "SET_B") for bit in bits]
        while frontier and len(seen) < 400:
            bit = frontier.pop(0)
            if bit in seen:
                continue
            seen.add(bit)
            partners = list(new.loads.get(bit, []))
            if bit in new.driver:
                partners.append(new.driver[bit])
            for partner, _, _ in partners:
                base = anchor_name(partner)
                partner_cell = new.cells[partner]
                if ANCHOR.match(partner_cell.master):
                    if base in layout_flops and base != name:
                        spots.append(patch.location(layout_flops[base]))
                    continue
                frontier += [net for pins in partner_cell.pins.values() for net in pins]
        if not spots:
            return (0, 0)
        return (sum(spot[0] for spot in spots) // len(spots), sum(spot[1] for spot in spots) // len(spots))

    spot_of = {name: estimate(name) for name in added}

    # every net that the patch may need, proved against its candidates
    wanted = []
    for name in changed:
        layout_cell = layout.cells[layout_flops[name]]
        cell = new_anchors[name][0]
        for pin, bits in cell.pins.items():
            if pin in OUTPUT_PINS or pin in SCAN_PINS or len(bits) != 1:
                continue
            current = layout_cell.pins.get(pin)
            if current and (layout_values.value(current[0]) != new_values.value(bits[0])
                            or (name, pin) in unproved):
                wanted.append(bits[0])
    for name in added:
        cell = new_anchors[name][0]
        wanted += [bits[0] for pin, bits in cell.pins.items() if pin not in OUTPUT_PINS and pin != "CLK"]
    checked, equal = patch.prove_cones(wanted, prover, Path(args.tcl).with_suffix(".smt2"))

    rewired = []
    for name in changed:
        layout_cell = layout.cells[layout_flops[name]]
        near = patch.location(layout_cell.name)
        cell = new_anchors[name][0]
        for pin, bits in cell.pins.items():
            if pin in OUTPUT_PINS or pin in SCAN_PINS:
                continue
            current = layout_cell.pins.get(pin)
            if len(bits) != 1 or not current or len(current) != 1:
                raise SystemExit(f"eco_patch: FAIL, bus pin {name}/{pin}")
            # a pin whose net is proved to carry the new function keeps it
            if layout_values.value(current[0]) == new_values.value(bits[0]) and (name, pin) not in unproved:
                continue
            target = patch.resolve(bits[0], near)
            if target != current[0]:
                patch.connects.append((layout_cell.name, pin, target))
                rewired.append(f"{name}/{pin}")

    created = []
    for name in added:
        cell = new_anchors[name][0]
        near = spot_of[name]
        master = scan_master(cell.master)
        pins = {}
        for pin, bits in cell.pins.items():
            if pin in OUTPUT_PINS:
                pins[pin] = bits[0]
            elif pin == "CLK":
                pins[pin] = patch.clock_branch(bits[0], near)
            else:
                pins[pin] = patch.resolve(bits[0], near)
        created.append((cell.name, master, near, pins))

    # scan: each new flop follows the nearest flop of the same clock, in the
    # shortest chain that holds such a flop
    clock_of = {}
    for chain_index, chain in enumerate(chains):
        for entry in chain["entries"]:
            if entry[0] == "flop":
                clock_of[entry[1]] = (chain_index, entry[2])
    def clock_value_of(net):
        for (parent, _), output in patch.branches.items():
            if output == net:
                return layout_values.value(parent)
        return layout_values.value(net)

    def clock_chains(pins):
        clock_value = clock_value_of(pins["CLK"])
        return {clock_of[flop][0] for flop in clock_of
                if flop in layout.cells and layout_values.value(layout.cells[flop].pins["CLK"][0]) == clock_value}

    # new flops with the fewest chains to choose from go first, so that the
    # chains stay balanced
    scan_links = []
    taken = set()
    for name, master, near, pins in sorted(created, key=lambda item: (len(clock_chains(item[3])), item[0])):
        clock_value = clock_value_of(pins["CLK"])
        lengths = [sum(1 for entry in chain["entries"] if entry[0] == "flop") for chain in chains]
        candidates = []
        for flop_name, (chain_index, clock) in clock_of.items():
            layout_name = flop_name
            cell = layout.cells.get(layout_name)
            if cell is None or SYNCHRONIZER.search(layout_name) or flop_name in taken:
                continue
            if layout_values.value(cell.pins["CLK"][0]) != clock_value:
                continue
            entries = chains[chain_index]["entries"]
            position = next(i for i, entry in enumerate(entries) if entry[0] == "flop" and entry[1] == flop_name)
            if position == len(entries) - 1:
                continue
            spot = patch.location(layout_name)
            candidates.append((lengths[chain_index], abs(spot[0] - near[0]) + abs(spot[1] - near[1]),
                               flop_name, chain_index, position))
        if not candidates:
            raise SystemExit(f"eco_patch: FAIL, no scan flop of the same clock for {name}")
        _, _, previous, chain_index, position = min(candidates)
        taken.add(previous)
        entries = chains[chain_index]["entries"]
        following = entries[position + 1]
        if following[0] == "lockup":
            follower_name = following[1].split()[1]
            follower_pin = "D"
        else:
            follower_name = following[1]
            follower_pin = "SCD"
        follower = layout.cells[follower_name]
        pins["SCD"] = follower.pins[follower_pin][0]
        pins["SCE"] = layout.cells[previous].pins["SCE"][0]
        scan_links.append((follower_name, follower_pin, pins["Q"]))
        entries.insert(position + 1, ("flop", name, clock_of[previous][1]))
        clock_of[name] = (chain_index, clock_of[previous][1])

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    lines = ["# generated by scripts/eco_patch.py", "set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]"]
    nets = set()
    for _, _, _, pins in patch.cells + created:
        nets.update(net for net in pins.values())
    for _, _, net in patch.connects:
        nets.add(net)
    for net in sorted(nets):
        lines.append(f"eco_net {tcl_name(net)}")
    for name, master, near, pins in patch.cells + created:
        lines.append(f"eco_cell {tcl_name(name)} {master} {near[0]} {near[1]}")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}")
    for instance, pin, net in patch.connects:
        lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(net)}")
    for instance, pin, net in scan_links:
        lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(net)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    write_chains(chains, args.chains_out)
    if args.verilog:
        write_patched(layout, patch, created, scan_links, args.verilog)

    lengths = [sum(1 for entry in chain["entries"] if entry[0] == "flop") for chain in chains]
    report = [
        f"registers and gates compared {len(new_anchors)}",
        f"registers and gates changed  {len(changed)}",
        f"registers added              {len(added)}",
        f"pins rewired                 {len(rewired)}",
        f"kept pins proved             {len(kept) - len(unproved) - undecided} of {len(kept)}, "
        f"{len(unproved)} differ, {undecided} undecided",
        f"matches proved               {equal} of {checked}",
        f"logic cells added            {len(patch.cells) - len(patch.branches)}",
        f"clock buffers added          {len(patch.branches)}",
        f"inverters added              {patch.inverters}",
        f"scan chain lengths           {' '.join(str(length) for length in lengths)}",
        "",
        "added: " + " ".join(added),
        "changed: " + " ".join(changed),
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:10]))


if __name__ == "__main__":
    main()
