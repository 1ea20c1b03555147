#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_wiring.py : splice and compare the net wiring of DEFs
# ----------------------------------------------------------------------------

# Every NETS entry of a compared or spliced DEF is checked against the DEF
# grammar, so a statement that the reader does not know fails the run instead
# of being compared as text only.

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SHOWN = 5
WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_VALUE = {"SHIELDNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FREQUENCY", "ORIGINAL", "USE", "PATTERN",
             "ESTCAP", "WEIGHT"}
HELD_KEYS = ("DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS")

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}

# Tech vias of the sky130 LEF, by name prefix, as (bottom, cut, top). Vias
# of the DEF's own VIAS section take their layers from it.
TECH_VIAS = {
    "L1M1_PR": ("li1", "mcon", "met1"),
    "M1M2_PR": ("met1", "via", "met2"),
    "M2M3_PR": ("met2", "via2", "met3"),
    "M3M4_PR": ("met3", "via3", "met4"),
    "M4M5_PR": ("met4", "via4", "met5"),
}

TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|#[^\n]*|\S+')
ESCAPE = re.compile(r"\\(.)")

# The NETS grammar again as one pattern, on an entry whose tokens are joined
# by single blanks. Every entry is checked with it, which is several times
# faster than the parser below, and the parser then reads only the entries
# whose wiring is measured or compared.
INTEGER = r"-?\d+"
VALUE = r"(?![+;](?: |$))\S+"
POINT = rf"\( (?:{INTEGER}|\*) (?:{INTEGER}|\*)(?: {INTEGER})? \)"
VIA = r"(?!(?:NEW|MASK|RECT|VIRTUAL)\b)[^\s()+;*]\S*(?: (?:N|S|E|W|FN|FS|FE|FW)(?= ))?"
ELEMENT = (rf"(?:(?:MASK \d+ )?{POINT}|(?:MASK \d+ )?{VIA}"
           rf"|(?:\+ )?RECT (?:MASK \d+ )?\( {INTEGER} {INTEGER} {INTEGER} {INTEGER} \)|(?:\+ )?VIRTUAL {POINT})")
PATH = rf"{VALUE}(?: TAPER| TAPERRULE {VALUE})?(?: STYLE \d+)? \( {INTEGER} {INTEGER}(?: {INTEGER})? \)(?: {ELEMENT})*"
WIRING = rf"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) {PATH}(?: NEW {PATH})*"
CONNECTION = rf"(?:MUSTJOIN )?\( {VALUE} {VALUE}(?: \+ SYNTHESIZED)? \)"
ATTRIBUTE = (rf"(?:{WIRING}|\+ (?:{'|'.join(sorted(ONE_VALUE))}) {VALUE}|\+ FIXEDBUMP"
             rf"|\+ PROPERTY(?: {VALUE})*)")
NET_ENTRY = re.compile(rf"- {VALUE}(?: {CONNECTION})*(?: {ATTRIBUTE})* ;")


class WiringError(Exception):
    pass


def canonical(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def tokens(text, base=0):
    found = []
    for match in TOKEN.finditer(text):
        word = match.group()
        if word[0] == "#":
            continue
        if word[0] == '"' and (len(word) < 2 or word[-1] != '"'):
            raise WiringError(f"unterminated string {word[:20]!r}")
        found.append((word, base + match.start(), base + match.end()))
    return found


def words(text):
    if '"' in text or "#" in text:
        return [word for word, _, _ in tokens(text)]
    return text.split()


def normal(text):
    return " ".join(words(text))


# ============================================================================
# DEF reader
# ============================================================================

class Entry:
    __slots__ = ("name", "start", "end")

    def __init__(self, name, start, end):
        self.name, self.start, self.end = name, start, end


class Design:
    def __init__(self, path):
        self.path = path
        try:
            self.text = Path(path).read_bytes().decode("latin-1")
        except OSError as error:
            raise WiringError(f"cannot read {path}: {error.strerror}") from None
        self.blocks = []
        self.units = None
        self.tracks = {}
        self.vias = {}
        self.via_layers = {}
        self.rules = set()
        self.nets = {}
        self.special = {}
        self.read()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, offset, message):
        raise WiringError(f"{self.path}:{self.line(offset)}: {message}")

    # top-level statements and sections
    def read(self):
        text = self.text
        position = 0
        seen = set()
        while True:
            match = TOKEN.search(text, position)
            while match and match.group()[0] == "#":
                match = TOKEN.search(text, match.end())
            if not match:
                self.fail(len(text), "no END DESIGN")
            keyword, start = match.group(), match.start()
            if keyword == "END":
                rest = text[match.end():].split()
                if rest[:1] != ["DESIGN"] or len(rest) > 1:
                    self.fail(start, "END without DESIGN, or text after END DESIGN")
                break
            if keyword in SECTIONS:
                if keyword in seen:
                    self.fail(start, f"second {keyword} section")
                seen.add(keyword)
                position = self.section(keyword, start)
            elif keyword == "BEGINEXT":
                close = re.compile(r"\bENDEXT\b").search(text, start)
                if not close:
                    self.fail(start, "BEGINEXT without ENDEXT")
                self.blocks.append((keyword, start, close.end()))
                position = close.end()
            elif keyword in STATEMENTS:
                statement, position = self.statement(start)
                self.blocks.append((keyword, start, position))
                if keyword == "UNITS":
                    if statement[:3] != ["UNITS", "DISTANCE", "MICRONS"] or not statement[3].isdigit():
                        self.fail(start, "unparsed UNITS statement")
                    self.units = int(statement[3])
                elif keyword == "TRACKS" and statement[-3] == "LAYER" and statement[5] == "STEP":
                    self.tracks[(statement[1], statement[-2])] = int(statement[6])
            else:
                self.fail(start, f"unknown statement {keyword}")
        if self.units is None:
            raise WiringError(f"{self.path}: no UNITS statement")
        if "NETS" not in seen:
            raise WiringError(f"{self.path}: no NETS section")

    def statement(self, start):
        found = []
        for match in TOKEN.finditer(self.text, start):
            word = match.group()
            if word[0] == "#":
                continue
            if word[0] == '"' and (len(word) < 2 or word[-1] != '"'):
                self.fail(match.start(), f"unterminated string {word[:20]!r}")
            found.append(word)
            if word == ";":
                return found, match.end()
            if len(found) > 100000:
                break
        self.fail(start, f"{found[0]} statement without ;")

    def section(self, keyword, start):
        text = self.text
        if keyword == "PROPERTYDEFINITIONS":
            header, body = [keyword], start + len(keyword)
        else:
            header, body = self.statement(start)
            if len(header) != 3 or not header[1].isdigit():
                self.fail(start, f"unparsed {keyword} count line")
        close_start, close_end = self.section_end(keyword, start, body)
        self.blocks.append((keyword, start, close_end))
        if keyword == "PROPERTYDEFINITIONS":
            return close_end
        declared = int(header[1])
        if keyword in ("NETS", "SPECIALNETS"):
            found = self.entries(body, close_start)
            target = self.nets if keyword == "NETS" else self.special
            for entry in found:
                name = canonical(entry.name)
                if name in target:
                    self.fail(entry.start, f"net {entry.name} twice in {keyword}")
                target[name] = entry
            count = len(found)
        else:
            count = words(text[body:close_start]).count("-")
        if count != declared:
            self.fail(start, f"{keyword} count line says {declared}, the section holds {count}")
        if keyword == "NONDEFAULTRULES":
            self.rules = {entry.name for entry in self.entries(body, close_start)}
        if keyword == "VIAS":
            for entry in self.entries(body, close_start):
                statement = words(text[entry.start:entry.end])
                self.vias[entry.name] = " ".join(statement)
                if "LAYERS" in statement:
                    index = statement.index("LAYERS")
                    self.via_layers[entry.name] = tuple(statement[index + 1:index + 4])
                else:
                    self.via_layers[entry.name] = tuple(sorted({statement[index + 1] for index, word
                                                                in enumerate(statement) if word == "RECT"}))
        return close_end

    def section_end(self, keyword, start, body):
        text = self.text
        needle = f"END {keyword}"
        position = body
        while True:
            found = text.find(needle, position)
            if found < 0:
                self.fail(start, f"{keyword} without END {keyword}")
            line_start = text.rfind("\n", 0, found) + 1
            line_end = text.find("\n", found)
            line_end = len(text) if line_end < 0 else line_end
            if text[line_start:line_end].split() == ["END", keyword]:
                return line_start, line_end
            position = found + 1

    # Most lines of a net carry neither ';' nor a quote, so only the others
    # are split with offsets.
    def entries(self, body, end):
        found = []
        current = None
        offset = body
        for line in self.text[body:end].split("\n"):
            line_start = offset
            offset += len(line) + 1
            plain = '"' not in line and "#" not in line
            if plain and current is not None and current.name is not None:
                if ";" not in line:
                    continue
                split = line.split()
                if split[-1] == ";" and split.count(";") == 1:
                    current.end = line_start + line.rindex(";") + 1
                    found.append(current)
                    current = None
                    continue
            elif plain and current is None:
                split = line.split()
                if not split:
                    continue
                if split[0] == "-" and len(split) > 1 and ";" not in split[:-1]:
                    current = Entry(split[1], line_start + line.index("-"), None)
                    if split[-1] == ";" and len(split) > 2:
                        current.end = line_start + line.rindex(";") + 1
                        found.append(current)
                        current = None
                    continue
            for word, start, stop in tokens(line, line_start):
                if current is None:
                    if word != "-":
                        self.fail(start, f"unparsed text {word!r}, an entry must start with -")
                    current = Entry(None, start, None)
                elif current.name is None:
                    current.name = word
                elif word == ";":
                    current.end = stop
                    found.append(current)
                    current = None
        if current is not None:
            self.fail(current.start, f"entry {current.name} not ended by ;")
        return found

    def entry_text(self, entry):
        return self.text[entry.start:entry.end]

    def parse(self, entry, offsets=False):
        source = self.entry_text(entry)
        if offsets:
            located = tokens(source, entry.start)
            statement = [word for word, _, _ in located]
        else:
            located = None
            statement = words(source)
        try:
            net = Net(statement)
        except (IndexError, ValueError, WiringError) as error:
            detail = f", {error}" if isinstance(error, WiringError) else ""
            self.fail(entry.start, f"unparsed NETS entry of {entry.name}{detail}")
        net.located = located
        return net

    def check_nets(self):
        for entry in self.nets.values():
            if not NET_ENTRY.fullmatch(normal(self.entry_text(entry))):
                self.parse(entry)
                self.fail(entry.start, f"unparsed NETS entry of {entry.name}")

    def keyed_blocks(self):
        grouped = defaultdict(list)
        for keyword, start, end in self.blocks:
            if keyword not in ("NETS", "SPECIALNETS"):
                grouped[keyword].append(self.text[start:end])
        return grouped

    def layers_of(self, via):
        if via in self.via_layers:
            return self.via_layers[via]
        for prefix, layers in TECH_VIAS.items():
            if via.startswith(prefix):
                return layers
        return ()


# ============================================================================
# NETS entry
# ============================================================================

class Net:
    def __init__(self, statement):
        self.tokens = statement
        if statement[0] != "-" or statement[-1] != ";" or len(statement) < 3:
            raise WiringError("entry must run from - to ;")
        self.name = statement[1]
        self.connections = []
        self.attributes = []
        self.runs = []
        self.paths = []
        self.rule = None
        last = len(statement) - 1
        index = 2
        while index < last and statement[index] in ("(", "MUSTJOIN"):
            if statement[index] == "MUSTJOIN":
                index += 1
                if statement[index] != "(":
                    raise WiringError("MUSTJOIN without (")
            component, pin = statement[index + 1], statement[index + 2]
            index += 3
            if statement[index] == "+":
                if statement[index + 1] != "SYNTHESIZED":
                    raise WiringError(f"unknown pin option {statement[index + 1]}")
                index += 2
            if statement[index] != ")":
                raise WiringError(f"connection ( {component} {pin} not closed")
            self.connections.append((canonical(component), canonical(pin)))
            index += 1
        while index < last:
            if statement[index] != "+":
                raise WiringError(f"unparsed {statement[index]!r}")
            keyword = statement[index + 1]
            if keyword in WIRE_TYPES:
                stop = self.wiring(index)
                self.runs.append((index, stop))
            elif keyword in ONE_VALUE:
                stop = index + 3
                if keyword == "NONDEFAULTRULE":
                    self.rule = statement[index + 2]
            elif keyword == "FIXEDBUMP":
                stop = index + 2
            elif keyword == "PROPERTY":
                stop = index + 2
                while statement[stop] not in ("+", ";"):
                    stop += 1
            else:
                raise WiringError(f"unknown or unsupported net statement + {keyword}")
            if stop > last or statement[stop - 1] in ("+", ";"):
                raise WiringError(f"+ {keyword} without its value")
            self.attributes.append((keyword, index, stop))
            index = stop

    def wiring(self, index):
        statement = self.tokens
        wire_type = statement[index + 1]
        index += 2
        while True:
            layer = statement[index]
            if layer in ("(", ")", "+", ";", "NEW", "RECT", "VIRTUAL", "MASK"):
                raise WiringError(f"wiring without a layer at {layer!r}")
            index += 1
            width = self.rule
            if statement[index] == "TAPER":
                width = None
                index += 1
            elif statement[index] == "TAPERRULE":
                width = statement[index + 1]
                index += 2
            if statement[index] == "STYLE":
                width = f"{width} style {statement[index + 1]}"
                index += 2
            elements = []
            first = index
            index = self.points(index, elements)
            self.paths.append((wire_type, layer, width, elements, first))
            if statement[index] == "NEW":
                index += 1
                continue
            return index

    def points(self, index, elements):
        statement = self.tokens
        x = y = None
        while True:
            word = statement[index]
            if word == "+" and statement[index + 1] in ("RECT", "VIRTUAL"):
                index += 1
                word = statement[index]
            if word == "(":
                first, second = statement[index + 1], statement[index + 2]
                if statement[index + 3] == ")":
                    extension = None
                    index += 4
                elif statement[index + 4] == ")":
                    extension = int(statement[index + 3])
                    index += 5
                else:
                    raise WiringError("routing point not closed")
                if x is None and (first == "*" or second == "*"):
                    raise WiringError("* in the first point of a path")
                x = x if first == "*" else int(first)
                y = y if second == "*" else int(second)
                elements.append(("point", x, y, extension))
            elif word == "MASK":
                int(statement[index + 1])
                index += 2
            elif word == "RECT":
                if statement[index + 1] == "MASK":
                    index += 2
                if statement[index + 1] != "(" or statement[index + 6] != ")" or x is None:
                    raise WiringError("unparsed RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
                elements.append(("rect", min(x + dx1, x + dx2), min(y + dy1, y + dy2),
                                 max(x + dx1, x + dx2), max(y + dy1, y + dy2)))
                index += 7
            elif word == "VIRTUAL":
                if statement[index + 1] != "(" or statement[index + 4] != ")":
                    raise WiringError("unparsed VIRTUAL")
                first, second = statement[index + 2], statement[index + 3]
                x = x if first == "*" else int(first)
                y = y if second == "*" else int(second)
                elements.append(("virtual", x, y))
                index += 5
            elif word in ("NEW", "+", ";"):
                if not elements:
                    raise WiringError("wiring path without points")
                return index
            else:
                if x is None or word == ")":
                    raise WiringError(f"unparsed {word!r} in wiring")
                orient = None
                if statement[index + 1] in ORIENTS:
                    orient = statement[index + 1]
                    index += 1
                elements.append(("via", word, x, y, orient))
                index += 1

    def wiring_words(self):
        return " ".join(" ".join(self.tokens[start:stop]) for start, stop in self.runs)

    # wiring paths as texts
    def segments(self):
        found = [" ".join(self.tokens[:2] + [f"{len(self.connections)} connections"])]
        for start, stop in self.runs:
            piece = []
            for word in self.tokens[start:stop]:
                if word == "NEW" and piece:
                    found.append(" ".join(piece))
                    piece = []
                piece.append(word)
            found.append(" ".join(piece))
        return found


# ============================================================================
# Geometry
# ============================================================================

# length by layer, vias by name, shapes by mask layer
def geometry(design, net):
    length = Counter()
    vias = Counter()
    shapes = defaultdict(Counter)
    for _, layer, width, elements, _ in net.paths:
        current = layer
        previous = None
        for element in elements:
            kind = element[0]
            if kind == "point":
                if previous is not None:
                    length[current] += abs(element[1] - previous[1]) + abs(element[2] - previous[2])
                    ends = tuple(sorted((previous[1:4], element[1:4]), key=str))
                    shapes[("layer", current)][("wire", width, ends)] += 1
                previous = element
            elif kind == "virtual":
                previous = ("point", element[1], element[2], None)
            elif kind == "rect":
                shapes[("layer", current)][("rect", element[1:])] += 1
            else:
                name, x, y, orient = element[1:]
                vias[name] += 1
                shapes[("via", name)][(x, y, orient)] += 1
                for mask in design.layers_of(name):
                    shapes[("layer", mask)][("via", name, x, y, orient)] += 1
                bottom_top = design.layers_of(name)
                if bottom_top and current in (bottom_top[0], bottom_top[-1]):
                    current = bottom_top[-1] if current == bottom_top[0] else bottom_top[0]
                else:
                    current = f"above {name}"
    return length, vias, shapes


# Special wiring is cut into its elements as texts, which is enough to
# tell the layers whose shapes changed.
def special_shapes(design, entry):
    statement = words(design.entry_text(entry))
    shapes = defaultdict(Counter)
    piece = []
    inside = False

    def close():
        if not piece:
            return
        layer = piece[1] if piece[0] in ("RECT", "POLYGON", "VIA") else piece[0]
        key = " ".join(piece)
        shapes[("layer", layer)][key] += 1
        for word in piece:
            if design.layers_of(word):
                shapes[("via", word)][key] += 1
                for mask in design.layers_of(word):
                    shapes[("layer", mask)][key] += 1
        piece.clear()

    index = 0
    while index < len(statement):
        word = statement[index]
        following = statement[index + 1] if index + 1 < len(statement) else ";"
        if word == "+" and following in SPECIAL_WIRE_TYPES | {"RECT", "POLYGON", "VIA"}:
            close()
            inside = True
            index += 3 if following == "SHIELD" else 2
            if following in ("RECT", "POLYGON", "VIA"):
                piece.append(following)
            continue
        if word == "NEW" and inside:
            close()
        elif word == ";" or (word == "+" and following not in ("SHAPE", "MASK", "STYLE", "(")):
            close()
            inside = False
        elif inside:
            piece.append(word)
        index += 1
    close()
    return shapes


def micrometres(design, value):
    return value / design.units


def length_text(design, length):
    if not length:
        return "no wiring"
    return ", ".join(f"{layer} {micrometres(design, length[layer]):.2f}" for layer in sorted(length))


def length_table(before_design, before, after_design, after):
    layers = sorted(set(before) | set(after))
    return ", ".join(f"{layer} {micrometres(before_design, before.get(layer, 0)):.2f} -> "
                     f"{micrometres(after_design, after.get(layer, 0)):.2f}" for layer in layers) or "no wiring"


def add_shapes(total, shapes, sign):
    for layer, found in shapes.items():
        for key, count in found.items():
            total[layer][key] += sign * count


def changed_layers(total):
    found = [key for key, shapes in total.items() if any(shapes.values())]
    layers = sorted(name for kind, name in found if kind == "layer")
    vias = sorted(name for kind, name in found if kind == "via")
    return layers, vias


# ============================================================================
# Net lists
# ============================================================================

def read_names(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise WiringError(f"cannot read {path}: {error.strerror}") from None
    names = []
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            if len(line.split()) != 1:
                raise WiringError(f"{path}: {line!r} is not one net name")
            if canonical(line) not in names:
                names.append(canonical(line))
    return names


# ============================================================================
# splice
# ============================================================================

def merged_runs(net):
    merged = []
    for start, stop in net.runs:
        if merged and merged[-1][1] == start:
            merged[-1] = (merged[-1][0], stop)
        else:
            merged.append((start, stop))
    return merged


# The wiring is taken with the blanks around it, from the end of the token
# before it to the start of the token after it, and replaces the same gap of
# the patched entry, so that a routed entry whose wiring was cut out comes
# back byte for byte.
def routed_text(design, net, unfix=False):
    located = net.located
    runs = merged_runs(net)
    text = "".join(design.text[located[start - 1][2]:located[stop - 1][2]] for start, stop in runs)
    last = runs[-1][1]
    text += design.text[located[last - 1][2]:located[last][1]]
    if unfix:
        text = unfixed(text)
    return text


# A kept net comes back from the router as its FIXED base wiring and a
# ROUTED branch, and goes into the layout as one ROUTED run.
def unfixed(text):
    first = [True]

    def one(match):
        if first[0]:
            first[0] = False
            return match.group(1) + "+ ROUTED "
        return match.group(1) + "NEW "

    return re.sub(r"(\s)\+ (?:FIXED|ROUTED) ", one, text)


def splice_edits(patched, routed, name, unfix=False):
    if name not in patched.nets:
        raise WiringError(f"net {name} is not in {patched.path}, and adding it would change the NETS count")
    if name not in routed.nets:
        raise WiringError(f"net {name} is not in the NETS section of {routed.path}")
    if name in routed.special:
        raise WiringError(f"net {name} is a special (held) net in {routed.path}, so it was not routed there")
    before = patched.parse(patched.nets[name], offsets=True)
    after = routed.parse(routed.nets[name], offsets=True)
    if sorted(before.connections) != sorted(after.connections):
        lost = sorted(set(before.connections) - set(after.connections))
        gained = sorted(set(after.connections) - set(before.connections))
        raise WiringError(f"net {name} has other connections in {routed.path}: "
                          f"missing {lost[:SHOWN]}, extra {gained[:SHOWN]}")
    if not after.paths:
        raise WiringError(f"net {name} has no wiring in {routed.path}")
    if before.rule != after.rule:
        raise WiringError(f"net {name} has NONDEFAULTRULE {after.rule} in {routed.path} and {before.rule} "
                          f"in {patched.path}")
    for start, stop in after.runs:
        for index in range(start, stop):
            if after.tokens[index] == "TAPERRULE" and after.tokens[index + 1] not in patched.rules:
                raise WiringError(f"net {name} tapers to rule {after.tokens[index + 1]}, which "
                                  f"{patched.path} does not define")
    for _, _, _, elements, _ in after.paths:
        for element in elements:
            if element[0] == "via" and element[1] in routed.vias:
                if patched.vias.get(element[1]) != routed.vias[element[1]]:
                    raise WiringError(f"net {name} uses via {element[1]} of the VIAS section of "
                                      f"{routed.path}, which {patched.path} does not define the same")

    wiring = routed_text(routed, after, unfix)
    located = before.located
    edits = []
    runs = merged_runs(before)
    if runs:
        start, stop = runs[0]
        edits.append((located[start - 1][2], located[stop][1], wiring))
        for start, stop in runs[1:]:
            edits.append((located[start - 1][2], located[stop - 1][2], ""))
    else:
        # Put the wiring where the router wrote it, before the attributes
        # that followed it there.
        last_run = after.runs[-1][1]
        following = {keyword for keyword, start, _ in after.attributes if start >= last_run}
        place = len(before.tokens) - 1
        for keyword, start, _ in before.attributes:
            if keyword in following:
                place = start
                break
        edits.append((located[place - 1][2], located[place][1], wiring))
    return edits, before, after


def run_splice(args):
    names = read_names(args.nets)
    if not names:
        raise WiringError(f"{args.nets} lists no net")
    kept = set(read_names(args.kept)) if args.kept else set()
    patched = Design(args.patched)
    routed = Design(args.routed)

    edits = []
    summary = []
    for name in names:
        found, before, after = splice_edits(patched, routed, name, name in kept)
        edits += found
        length, vias, _ = geometry(routed, after)
        summary.append(f"  {after.name}: {len(after.paths)} paths, {sum(vias.values())} vias, "
                       f"{length_text(routed, length)} um")
    edits.sort()
    pieces = []
    position = 0
    for start, end, text in edits:
        if start < position:
            raise WiringError("two spliced nets overlap in the patched DEF")
        pieces += [patched.text[position:start], text]
        position = end
    pieces.append(patched.text[position:])
    output = Path(args.out)
    unchecked = output.with_name(output.name + ".unchecked")
    unchecked.write_bytes("".join(pieces).encode("latin-1"))

    # Reading the result back checks every entry of the patched DEF as well.
    try:
        result = Design(str(unchecked))
        result.check_nets()
        for name in names:
            spliced = result.parse(result.nets[name]).wiring_words()
            expected = routed.parse(routed.nets[name]).wiring_words()
            if name in kept:
                expected = unfixed(" " + expected)[1:]
            if spliced != expected:
                raise WiringError(f"net {name} in {unchecked} does not hold the routed wiring")
        if len(result.nets) != len(patched.nets):
            raise WiringError(f"{unchecked} holds {len(result.nets)} nets, {patched.path} {len(patched.nets)}")
    except WiringError:
        unchecked.unlink()
        raise
    unchecked.replace(output)
    print("\n".join(summary))
    print(f"def_wiring: PASS, splice of {len(names)} nets from {args.routed} into {args.out}")


# ============================================================================
# compare
# ============================================================================

def first_difference(base, final):
    if base.connections != final.connections:
        lost = sorted(set(base.connections) - set(final.connections))
        gained = sorted(set(final.connections) - set(base.connections))
        if lost or gained:
            return f"connections: missing {lost[:3]}, extra {gained[:3]}"
    before, after = base.segments(), final.segments()
    for index in range(max(len(before), len(after))):
        left = before[index] if index < len(before) else "(none)"
        right = after[index] if index < len(after) else "(none)"
        if left != right:
            return f"segment {index}: base '{left}' final '{right}'"
    return "order or blanks of the attributes"


def run_compare(args):
    changed = read_names(args.changed)
    listed = set(changed)
    base = Design(args.base)
    final = Design(args.final)
    base.check_nets()
    final.check_nets()
    report = [f"def_wiring: compare {args.final} against {args.base}"]
    problems = []

    missing = [name for name in changed if name not in base.nets and name not in final.nets]
    if missing:
        problems.append(f"{len(missing)} listed nets are in neither DEF, first {missing[:SHOWN]}")

    # held sections
    base_blocks, final_blocks = base.keyed_blocks(), final.keyed_blocks()
    for keyword in sorted(set(base_blocks) | set(final_blocks)):
        before, after = base_blocks.get(keyword, []), final_blocks.get(keyword, [])
        if before == after:
            continue
        before = " ".join(normal(text) for text in before).split(" ; ")
        after = " ".join(normal(text) for text in after).split(" ; ")
        for index in range(max(len(before), len(after))):
            left = before[index] if index < len(before) else "(none)"
            right = after[index] if index < len(after) else "(none)"
            if left != right:
                problems.append(f"{keyword} differs, base '{left[:100]}' final '{right[:100]}'")
                break
    kept = [keyword for keyword in HELD_KEYS if keyword in base_blocks]
    others = sorted(set(base_blocks) - set(HELD_KEYS))
    report.append(f"  sections compared     {' '.join(kept + others)}")

    # special nets
    total = defaultdict(Counter)
    special_differ = []
    for name in sorted(set(base.special) | set(final.special)):
        if name not in base.special or name not in final.special:
            special_differ.append(name)
        elif normal(base.entry_text(base.special[name])) != normal(final.entry_text(final.special[name])):
            special_differ.append(name)
        else:
            continue
        if name in base.special:
            add_shapes(total, special_shapes(base, base.special[name]), -1)
        if name in final.special:
            add_shapes(total, special_shapes(final, final.special[name]), 1)
    report.append(f"  special nets compared {len(base.special)}, {len(special_differ)} differ")
    if special_differ:
        problems.append(f"{len(special_differ)} special nets differ, first {special_differ[:SHOWN]}")

    # untouched nets
    compared = 0
    differ = []
    for name, entry in base.nets.items():
        if name in listed:
            continue
        compared += 1
        other = final.nets.get(name)
        if other is None:
            differ.append((name, "missing in the final DEF"))
            add_shapes(total, geometry(base, base.parse(entry))[2], -1)
            continue
        text, other_text = base.entry_text(entry), final.entry_text(other)
        if text == other_text or normal(text) == normal(other_text):
            continue
        before, after = base.parse(entry), final.parse(other)
        add_shapes(total, geometry(base, before)[2], -1)
        add_shapes(total, geometry(final, after)[2], 1)
        differ.append((name, first_difference(before, after) if len(differ) < SHOWN else ""))
    added = [name for name in final.nets if name not in base.nets and name not in listed]
    for name in added:
        differ.append((name, "not in the base DEF and not listed as changed"))
        add_shapes(total, geometry(final, final.parse(final.nets[name]))[2], 1)
    report.append(f"  untouched nets        {compared} compared, {len(differ)} differ")
    for name, detail in differ[:SHOWN]:
        report.append(f"    {name}: {detail}")

    # changed nets
    report.append(f"  changed nets          {len(changed)}")
    for name in changed:
        lengths = []
        for design in (base, final):
            if name in design.nets:
                net = design.parse(design.nets[name])
                length, vias, shapes = geometry(design, net)
                add_shapes(total, shapes, -1 if design is base else 1)
                lengths.append((length, sum(vias.values())))
            else:
                lengths.append((Counter(), 0))
        state = "new" if name not in base.nets else "removed" if name not in final.nets else "changed"
        if state == "changed" and normal(base.entry_text(base.nets[name])) == \
                normal(final.entry_text(final.nets[name])):
            state = "unchanged"
        report.append(f"    {state:9s} {name}: vias {lengths[0][1]} -> {lengths[1][1]}, "
                      f"{length_table(base, lengths[0][0], final, lengths[1][0])} um")
    layers, vias = changed_layers(total)
    report.append(f"  layers with changed shapes  {' '.join(layers) or 'none'}")
    report.append(f"  vias with changed shapes    {' '.join(vias) or 'none'}")

    # A net that keeps its driver keeps its base wiring, less the trim.
    if args.kept:
        if not args.trimmed:
            raise WiringError("--kept needs --trimmed")
        trimmed = Design(args.trimmed)
        kept = read_names(args.kept)
        report.append(f"  kept nets             {len(kept)}")
        for name in kept:
            if name not in listed:
                problems.append(f"kept net {name} is not listed as changed")
                continue
            lost, foreign, cut, branch = kept_difference(base, trimmed, final, name)
            report.append(f"    {name}: {cut} base elements trimmed, {branch} elements of new branch")
            if lost:
                problems.append(f"kept net {name} lost {len(lost)} elements of its remaining base wiring, "
                                f"first {sorted(lost, key=str)[0]}")
            if foreign:
                problems.append(f"kept net {name} holds {len(foreign)} trimmed elements that the base lacks")

    if differ:
        first = differ[0]
        problems.insert(0, f"{len(differ)} untouched nets differ, first {[name for name, _ in differ[:SHOWN]]}, "
                           f"{first[0]} {first[1]}")
    if problems:
        report.append(f"def_wiring: FAIL, {'; '.join(problems)}")
    else:
        report.append(f"def_wiring: PASS, {compared} untouched nets, {len(base.special)} special nets and the "
                      f"held sections equal, {len(changed)} changed nets")
    finish(report, args.report)
    return 1 if problems else 0


def finish(report, path):
    text = "\n".join(report) + "\n"
    print(text, end="")
    if path:
        Path(path).write_text(text)


# ============================================================================
# nets
# ============================================================================

def run_nets(args):
    base = Design(args.base)
    final = Design(args.final)
    base.check_nets()
    final.check_nets()
    report = [f"def_wiring: nets of {args.final} whose wiring differs from {args.base}"]
    states = Counter()
    total = defaultdict(Counter)
    for name in list(base.nets) + [name for name in final.nets if name not in base.nets]:
        entries = (base.nets.get(name), final.nets.get(name))
        if entries[0] and entries[1] and base.entry_text(entries[0]) == final.entry_text(entries[1]):
            continue
        nets = [design.parse(entry) if entry else None for design, entry in zip((base, final), entries)]
        if nets[0] is None:
            state = "added"
        elif nets[1] is None:
            state = "removed"
        elif nets[0].wiring_words() != nets[1].wiring_words():
            state = "moved"
        elif sorted(nets[0].connections) != sorted(nets[1].connections):
            state = "reconnected"
        else:
            continue
        found = [geometry(design, net) if net else (Counter(), Counter(), {})
                 for design, net in zip((base, final), nets)]
        shapes = defaultdict(Counter)
        add_shapes(shapes, found[0][2], -1)
        add_shapes(shapes, found[1][2], 1)
        add_shapes(total, shapes, 1)
        layers, vias = changed_layers(shapes)

        # The router writes the same paths in another order at times.
        if state == "moved" and not layers and not vias:
            state = "reordered"
        states[state] += 1
        report.append(f"  {state:11s} {name}: shapes on {' '.join(layers + vias) or 'no layer'}, "
                      f"vias {sum(found[0][1].values())} -> {sum(found[1][1].values())}, "
                      f"{length_table(base, found[0][0], final, found[1][0])} um")
    for name in sorted(set(base.special) | set(final.special)):
        entries = (base.special.get(name), final.special.get(name))
        if entries[0] and entries[1] and normal(base.entry_text(entries[0])) == normal(final.entry_text(entries[1])):
            continue
        for design, entry, sign in ((base, entries[0], -1), (final, entries[1], 1)):
            if entry:
                add_shapes(total, special_shapes(design, entry), sign)
        state = "special added" if not entries[0] else "special removed" if not entries[1] else "special moved"
        states[state] += 1
        report.append(f"  {state:11s} {name}")
    layers, vias = changed_layers(total)
    report.append(f"  layers with changed shapes  {' '.join(layers) or 'none'}")
    report.append(f"  vias with changed shapes    {' '.join(vias) or 'none'}")
    summary = ", ".join(f"{count} {state}" for state, count in sorted(states.items())) or "none"
    report.append(f"def_wiring: nets, {len(base.nets)} nets in the base, {len(final.nets)} in the final, "
                  f"wiring differs: {summary}")
    others = sum(count for state, count in states.items() if state != "added")
    if args.added_only and others:
        report.append(f"def_wiring: FAIL, {others} nets of {args.base} differ in {args.final}, "
                      f"where only added nets may")
        finish(report, args.report)
        return 1
    finish(report, args.report)
    return 0



# ============================================================================
# trim
# ============================================================================

# Drawn widths of the routing layers, for the touch test of the trim. Wires
# of one net touch where their drawn shapes meet.
WIDTHS = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
LAYER_ABOVE = {"li1": "met1"}


def wiring_elements(design, net):
    """Every wire, via and patch of a net, as (key, text of a path of its own)."""
    found = []
    for _, layer, width, elements, _ in net.paths:
        if width not in (None, net.rule):
            raise WiringError(f"net {net.name} has a tapered or styled path, which is not taken apart")
        current = layer
        previous = None
        for element in elements:
            kind = element[0]
            if kind == "point":
                if previous is not None and previous[1:3] != element[1:3]:
                    ends = tuple(sorted((previous[1:4], element[1:4]), key=str))
                    found.append((("wire", current, ends), f"{current} {point_text(ends[0])} {point_text(ends[1])}"))
                previous = element
            elif kind == "virtual":
                previous = ("point", element[1], element[2], None)
            elif kind == "rect":
                x0, y0, x1, y1 = element[1:]
                found.append((("rect", current, (x0, y0, x1, y1)),
                              f"{current} ( {x0} {y0} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )"))
            else:
                name, x, y, orient = element[1:]
                bottom_top = design.layers_of(name)
                if not bottom_top:
                    raise WiringError(f"net {net.name}: via {name} has no known layers")
                text = f"{bottom_top[0]} ( {x} {y} ) {name}" + (f" {orient}" if orient else "")
                found.append((("via", name, x, y, orient), text))
                if current in (bottom_top[0], bottom_top[-1]):
                    current = bottom_top[-1] if current == bottom_top[0] else bottom_top[0]
                else:
                    raise WiringError(f"net {net.name}: via {name} on layer {current}")
    return found


def point_text(point):
    x, y, extension = point
    return f"( {x} {y} {extension} )" if extension is not None else f"( {x} {y} )"


def element_shapes(design, key):
    """(layer, box) pieces of an element; a via is a point on each of its layers."""
    kind = key[0]
    if kind == "wire":
        layer, ((x0, y0, _), (x1, y1, _)) = key[1], key[2]
        half = WIDTHS.get(layer, 0) // 2
        return [(layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))]
    if kind == "rect":
        return [(key[1], key[2])]
    bottom_top = design.layers_of(key[1])
    x, y = key[2], key[3]
    return [(bottom_top[0], (x, y, x, y)), (bottom_top[-1], (x, y, x, y))]


def boxes_touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def shapes_touch(first, second):
    return any(layer == other and boxes_touch(box, other_box)
               for layer, box in first for other, other_box in second)


def read_pins(path):
    pins = defaultdict(list)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise WiringError(f"cannot read {path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 8 or words[1] not in ("stays", "leaves", "gains"):
            raise WiringError(f"{path}:{number}: unparsed pin line {line!r}")
        net, state, pin, layer = canonical(words[0]), words[1], words[2], words[3]
        pins[net].append((state, pin, layer, tuple(int(value) for value in words[4:8])))
    return pins


def trim_net(design, net, pins):
    elements = wiring_elements(design, net)
    shapes = [element_shapes(design, key) for key, _ in elements]
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if shapes_touch(shapes[first], shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    touches = defaultdict(set)
    for state, pin, layer, box in pins:
        for index in range(count):
            if shapes_touch(shapes[index], [(layer, box)]):
                touches[index].add((state, pin))

    # Wiring that reached a pin leaving the net goes, back to the first
    # element that still joins two others or a staying pin.
    removed = {index for index in range(count) if any(state == "leaves" for state, _ in touches[index])}

    covering = set()

    # Wiring of the net on the layer above a leaving pin would shut the
    # pin's new net out of it, so that goes too, even where it joins two
    # parts of the net, which the router then joins again.
    for state, pin, layer, box in pins:
        above = LAYER_ABOVE.get(layer)
        if state != "leaves" or above is None:
            continue
        for index in range(count):
            if shapes_touch(shapes[index], [(above, box)]):
                covering.add(index)
    for index in removed:
        kept_pins = [pin for state, pin in touches[index] if state == "stays"]
        if kept_pins:
            raise WiringError(f"net {net.name}: the wiring on a leaving pin also touches {kept_pins[0]}")
    # The cut-back runs from the pin. Where the covering wiring cut the net
    # apart, the wiring past it still leads to other pins and stays for the
    # router to join again. Where it did not, the cut-back runs from there
    # as well.
    removed_first = cut_back(elements, neighbours, touches, removed, covering, removed)
    joined = staying_pieces(net, count, neighbours, touches, pins, removed_first)
    if len(joined) > 1:
        removed = removed_first
        seeds = removed | covering
    else:
        removed = cut_back(elements, neighbours, touches, removed, covering, removed | covering)
        joined = staying_pieces(net, count, neighbours, touches, pins, removed)
        seeds = removed
    gap = None
    if len(joined) > 1:
        boxes = [box for index in seeds for _, box in shapes[index]]
        gap = (min(box[0] for box in boxes), min(box[1] for box in boxes),
               max(box[2] for box in boxes), max(box[3] for box in boxes))
    return elements, removed, len(joined), gap



def cut_back(elements, neighbours, touches, pinned, covering, seeds):
    removed = set(pinned) | covering
    trimmed = set(seeds)
    grown = True
    while grown:
        grown = False
        for index in range(len(elements)):
            if index in removed or not neighbours[index] & trimmed:
                continue
            if any(state == "stays" for state, _ in touches[index]):
                continue
            others = [other for other in neighbours[index] - removed if elements[other][0][0] != "rect"]
            if len(others) <= 1 or elements[index][0][0] == "rect" and not neighbours[index] - removed:
                removed.add(index)
                trimmed.add(index)
                grown = True
    return removed


def staying_pieces(net, count, neighbours, touches, pins, removed):
    """Pieces of the remaining wiring that hold staying pins."""
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index in range(count):
        if index in removed:
            continue
        for other in neighbours[index] - removed:
            parent[root(index)] = root(other)

    # a staying pin joins the wiring that lands on it
    pieces = set()
    for state, pin, _, _ in pins:
        if state != "stays":
            continue
        landed = [index for index in range(count) if index not in removed and ("stays", pin) in touches[index]]
        if not landed:
            raise WiringError(f"net {net.name}: no wiring touches the staying pin {pin} after the trim")
        for index in landed[1:]:
            parent[root(index)] = root(landed[0])
    for state, pin, _, _ in pins:
        if state == "stays":
            pieces |= {root(index) for index in range(count) if index not in removed and ("stays", pin) in touches[index]}
    return pieces


def fixed_wiring(net, texts):
    return "+ FIXED " + "\n      NEW ".join(texts)


def run_trim(args):
    design = Design(args.patched)
    pins = read_pins(args.pins)
    kept = read_names(args.kept)
    edits = []
    report = [f"def_wiring: trim of {args.patched}"]
    removed_lines = []
    gaps = []
    for name in kept:
        if name not in design.nets:
            raise WiringError(f"kept net {name} is not in {args.patched}")
        net = design.parse(design.nets[name], offsets=True)
        if not net.runs:
            raise WiringError(f"kept net {name} has no wiring in {args.patched}")
        if len(merged_runs(net)) != 1:
            raise WiringError(f"kept net {name} has its wiring in more than one run")
        leaving = [pin for state, pin, _, _ in pins[name] if state == "leaves"]
        if leaving:
            elements, removed, pieces, gap = trim_net(design, net, pins[name])
            texts = [text for index, (_, text) in enumerate(elements) if index not in removed]
            for index in sorted(removed):
                removed_lines.append(f"{name} {elements[index][1]}")
            report.append(f"  {name}: {len(removed)} of {len(elements)} elements removed with "
                          f"{' '.join(leaving)}" + (f", {pieces} pieces to join again" if gap else ""))
            if gap:
                gaps.append(f"{name} {' '.join(str(value) for value in gap)}")
        else:
            texts = None
            report.append(f"  {name}: nothing leaves, wiring kept whole")
        start, stop = merged_runs(net)[0]
        located = net.located
        if texts is None:
            wiring = design.text[located[start][1]:located[stop - 1][2]]
            wiring = re.sub(r"^\+ ROUTED", "+ FIXED", wiring)
        elif texts:
            wiring = fixed_wiring(net, texts)
        else:
            raise WiringError(f"kept net {name} keeps no wiring after the trim")
        if not wiring.startswith("+ FIXED"):
            raise WiringError(f"kept net {name}: wiring type not set to FIXED")
        if re.search(r"\+ (ROUTED|COVER|NOSHIELD)", wiring):
            raise WiringError(f"kept net {name} has more than one wiring type")
        edits.append((located[start][1], located[stop - 1][2], wiring))
    edits.sort()
    pieces = []
    position = 0
    for start, end, text in edits:
        pieces += [design.text[position:start], text]
        position = end
    pieces.append(design.text[position:])
    Path(args.out).write_bytes("".join(pieces).encode("latin-1"))
    result = Design(args.out)
    result.check_nets()
    if args.removed:
        Path(args.removed).write_text("".join(line + "\n" for line in removed_lines))
    Path(args.gaps).write_text("".join(line + "\n" for line in gaps))
    report.append(f"def_wiring: PASS, {len(kept)} kept nets written with FIXED wiring to {args.out}, "
                  f"{len(removed_lines)} elements trimmed")
    finish(report, args.report)
    return 0


def kept_difference(base, trimmed, final, name):
    """Base elements that a kept net lost beyond its trim, and the trimmed ones it never had."""
    sets = []
    for design in (base, trimmed, final):
        if name not in design.nets:
            raise WiringError(f"kept net {name} is not in {design.path}")
        sets.append({key for key, _ in wiring_elements(design, design.parse(design.nets[name]))})
    base_set, trim_set, final_set = sets
    return trim_set - final_set, trim_set - base_set, len(base_set - trim_set), len(final_set - trim_set)

# ============================================================================
# perturb
# ============================================================================

def run_perturb(args):
    design = Design(args.input)
    skip = set(read_names(args.changed)) if args.changed else set()
    if args.net:
        name = canonical(args.net)
        if name not in design.nets:
            raise WiringError(f"net {args.net} is not in {args.input}")
        candidates = [name]
    else:
        candidates = [name for name in design.nets if name not in skip]
    layer = args.layer or {"x": "met2", "y": "met1"}[args.axis]
    axis = args.axis.upper()
    step = design.tracks.get((axis, layer))
    if step is None:
        raise WiringError(f"{args.input} has no TRACKS {axis} of layer {layer}")
    for name in candidates:
        net = design.parse(design.nets[name], offsets=True)
        for _, path_layer, _, _, first in net.paths:
            if path_layer != layer:
                continue
            word, begin, end = net.located[first + (1 if axis == "X" else 2)]
            moved = str(int(word) + step)
            text = design.text[:begin] + moved + design.text[end:]
            Path(args.out).write_bytes(text.encode("latin-1"))
            print(f"def_wiring: perturb, net {net.name} {layer} point {args.axis} {word} -> {moved} "
                  f"({step} DEF units, one track), line {design.line(begin)}, written to {args.out}")
            return 0
    raise WiringError(f"no net with a path on {layer} to move")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice = commands.add_parser("splice", help="put the routed wiring of the changed nets into the patched DEF")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    splice.add_argument("--kept", help="nets whose FIXED base wiring and ROUTED branch become one ROUTED run")
    compare = commands.add_parser("compare", help="fail on any change outside the changed nets")
    compare.add_argument("--base", required=True)
    compare.add_argument("--final", required=True)
    compare.add_argument("--changed", required=True)
    compare.add_argument("--report")
    compare.add_argument("--kept", help="nets that keep their driver and their base wiring less the trim")
    compare.add_argument("--trimmed", help="the patched DEF after the trim")
    trim = commands.add_parser("trim", help="cut back kept nets' wiring to pins that leave them")
    trim.add_argument("--patched", required=True)
    trim.add_argument("--pins", required=True)
    trim.add_argument("--kept", required=True)
    trim.add_argument("--out", required=True)
    trim.add_argument("--removed")
    trim.add_argument("--gaps", required=True, help="nets that the trim cut apart, with the box of the cut")
    trim.add_argument("--report")
    nets = commands.add_parser("nets", help="list the nets whose wiring differs")
    nets.add_argument("--base", required=True)
    nets.add_argument("--final", required=True)
    nets.add_argument("--report")
    nets.add_argument("--added-only", action="store_true", help="fail unless every differing net is new")
    perturb = commands.add_parser("perturb", help="move one routing point of one net")
    perturb.add_argument("--in", dest="input", required=True)
    perturb.add_argument("--out", required=True)
    perturb.add_argument("--net")
    perturb.add_argument("--changed")
    perturb.add_argument("--axis", choices=("x", "y"), default="x")
    perturb.add_argument("--layer", help="met2 for x and met1 for y unless given")
    args = parser.parse_args()

    runs = {"splice": run_splice, "compare": run_compare, "nets": run_nets, "perturb": run_perturb,
            "trim": run_trim}
    try:
        status = runs[args.command](args)
    except WiringError as error:
        status = 1
        finish([f"def_wiring: FAIL, {error}"], getattr(args, "report", None))
    sys.exit(status or 0)


if __name__ == "__main__":
    main()
