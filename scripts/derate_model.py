#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derate_model.py : OCV derate on a timing model's delay tables
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_"
                         r"(rising|falling|high_high|high_low|low_high|low_low)$"
                         r"|^(min_pulse_width|minimum_period)$")
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge",
               "falling_edge", "three_state_enable", "three_state_disable", "preset", "clear"}
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
SLEW_TABLES = {"rise_transition", "fall_transition"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class Group:
    def __init__(self, name, argument, parent):
        self.name = name
        self.argument = argument.strip().strip('"')
        self.parent = parent
        self.children = []
        self.attributes = {}
        self.values = []


def fail(message):
    sys.exit(f"derate_model: {message}")


# ============================================================================
# Reading
# ============================================================================

# Groups, simple attributes and the spans of every values() statement. Quoted
# strings and comments are skipped, so braces inside them do not count.
def parse(text):
    root = Group("", "", None)
    group = root
    start = 0
    position = 0
    while position < len(text):
        if text.startswith("/*", position):
            position = text.index("*/", position) + 2
            start = position
            continue
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1) + 1
            continue
        if character == "{":
            header = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", text[start:position], re.S)
            if not header:
                fail(f"no group name before the brace at offset {position}")
            child = Group(header.group(1), header.group(2), group)
            group.children.append(child)
            group = child
            start = position + 1
        elif character == "}":
            if group.parent is None:
                fail(f"unmatched brace at offset {position}")
            group = group.parent
            start = position + 1
        elif character == ";":
            statement = text[start:position]
            simple = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*$", statement, re.S)
            if simple:
                group.attributes[simple.group(1)] = (simple.group(2).strip('"'), start, position)
            elif re.match(r"\s*values\s*\(", statement):
                group.values.append((start, position))
            start = position + 1
        position += 1
    if group is not root:
        fail("the file ends inside a group")
    return root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def numbers(text, span):
    return [float(value) for value in NUMBER.findall(text[span[0]:span[1]].split("(", 1)[1])]


# ============================================================================
# Arcs
# ============================================================================

# Each delay arc comes as a pair of groups, the early one marked with an
# sdf_cond. An arc without its pair cannot carry both derates, so it stops the
# run, as does an early table above its late one.
def derate_sides(text, pin):
    arcs = {}
    for timing in (child for child in pin.children if child.name == "timing"):
        kind = timing.attributes.get("timing_type", ("combinational",))[0]
        if CHECK_TYPES.match(kind):
            continue
        if kind in TREE_TYPES:
            yield timing, TREE_TYPES[kind]
            continue
        if kind not in DELAY_TYPES:
            fail(f"pin {pin.argument} has an arc of unknown type {kind}")
        related = timing.attributes.get("related_pin", ("",))[0]
        condition = timing.attributes.get("when", ("",))[0]
        arcs.setdefault((related, kind, condition), []).append(timing)
    for (related, kind, condition), groups in arcs.items():
        early = [group for group in groups if "sdf_cond" in group.attributes]
        late = [group for group in groups if "sdf_cond" not in group.attributes]
        if len(early) != 1 or len(late) != 1:
            fail(f"pin {pin.argument} {kind} from {related} has {len(early)} early and "
                 f"{len(late)} late groups, 1 of each expected")
        for name in DELAY_TABLES:
            early_tables = [table for table in early[0].children if table.name == name]
            late_tables = [table for table in late[0].children if table.name == name]
            if len(early_tables) != len(late_tables):
                fail(f"pin {pin.argument} {kind} has {name} tables in one group of its pair only")
            for early_table, late_table in zip(early_tables, late_tables):
                if len(early_table.values) != 1 or len(late_table.values) != 1:
                    fail(f"pin {pin.argument} {kind} {name} has no single values statement")
                pairs = zip(numbers(text, early_table.values[0]), numbers(text, late_table.values[0]))
                if any(low > high + 1e-9 for low, high in pairs):
                    fail(f"pin {pin.argument} {kind} {name}: the early table lies above the late one")
        yield early[0], "early"
        yield late[0], "late"


def scaled(text, span, factor):
    statement = text[span[0]:span[1]]
    head, body = statement.split("(", 1)
    body = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
        lambda number: f"{float(number.group()) * factor:.5f}", quoted.group()), body)
    return f"{head}({body}"


# ============================================================================
# Writing
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    if not 0 < arguments.early <= 1 <= arguments.late:
        fail(f"derates early {arguments.early} and late {arguments.late} are out of order")
    factors = {"early": arguments.early, "late": arguments.late}

    with open(arguments.source) as handle:
        text = handle.read()
    root = parse(text)
    libraries = [group for group in root.children if group.name == "library"]
    if len(libraries) != 1:
        fail(f"{len(libraries)} library groups in {arguments.source}")
    library = libraries[0]

    edits = []
    counts = {"early": 0, "late": 0}
    tables = 0
    checks = 0
    for pin in walk(library):
        if pin.name != "pin":
            continue
        checks += sum(1 for timing in pin.children if timing.name == "timing"
                      and CHECK_TYPES.match(timing.attributes.get("timing_type", ("",))[0]))
        for timing, side in derate_sides(text, pin):
            counts[side] += 1
            for table in timing.children:
                if table.name in SLEW_TABLES:
                    continue
                if table.name not in DELAY_TABLES:
                    fail(f"pin {pin.argument} has a {table.name} table in a delay arc")
                if len(table.values) != 1:
                    fail(f"pin {pin.argument} {table.name} has {len(table.values)} values statements")
                span = table.values[0]
                edits.append((span, scaled(text, span, factors[side])))
                tables += 1
    if tables == 0:
        fail(f"no delay table in {arguments.source}")

    note = (f"delay arcs derated for OCV by derate_model.py, late {arguments.late:g}, "
            f"early {arguments.early:g}")
    if "comment" in library.attributes:
        value, start, end = library.attributes["comment"]
        edits.append(((start, end), f"\n  comment : \"{note}\""))
    else:
        opening = text.index("{", text.index("library")) + 1
        edits.append(((opening, opening), f"\n  comment : \"{note}\";"))

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"{counts['late']} late arcs scaled by {arguments.late:g} and {counts['early']} early "
          f"arcs by {arguments.early:g} ({tables} tables), {checks} check arcs kept")


if __name__ == "__main__":
    main()
