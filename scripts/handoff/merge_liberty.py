#!/usr/bin/env python3
"""Merge the per-mode Liberty models of one corner into one library with modes.

Every timing group is tagged with its mode under one mode_definition, so that a
tool that selects modes sees each mode's arcs and clock insertion delays alone.
Pins keep their direction and capacitance, which must agree between the modes.
"""

import argparse
import re
import sys

MODE_GROUP = "steatite_mode"


def fail(message):
    sys.exit(f"merge_liberty: {message}")


class Group:
    def __init__(self, header, indent):
        self.header = header
        self.indent = indent
        self.items = []

    @property
    def kind(self):
        return re.match(r"\s*(\w+)", self.header).group(1)

    @property
    def name(self):
        found = re.match(r"\s*\w+\s*\(\s*\"?([^\")]*)\"?\s*\)", self.header)
        return found.group(1) if found else ""

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def attributes(self):
        return [item.strip() for item in self.items if isinstance(item, str) and item.strip()]

    def lines(self):
        yield self.header
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield " " * self.indent + "}"


def parse(path):
    root = Group("", 0)
    stack = [root]
    with open(path) as stream:
        for line in stream.read().splitlines():
            stripped = line.strip()
            if stripped.endswith("{"):
                group = Group(line, len(line) - len(line.lstrip()))
                stack[-1].items.append(group)
                stack.append(group)
            elif stripped == "}":
                if len(stack) == 1:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
            else:
                stack[-1].items.append(line)
    if len(stack) != 1:
        fail(f"{path}: unclosed group")
    libraries = root.groups("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def template_body(group):
    return tuple(group.attributes())


def merge_pin(base, modes):
    # Attributes first, then every mode's timing groups
    attributes = []
    for mode, pin in modes:
        for item in pin.attributes():
            key = item.split(":")[0].strip()
            known = [line for line in attributes if line.split(":")[0].strip() == key]
            if not known:
                attributes.append(item)
            elif known[0] != item and key != "clock":
                fail(f"pin {base.name}: '{known[0]}' in one mode, '{item}' in {mode}")
    merged = Group(base.header, base.indent)
    child_indent = " " * (base.indent + 2)
    merged.items = [child_indent + item for item in attributes]

    subpins = {}
    for mode, pin in modes:
        for sub in pin.groups("pin"):
            subpins.setdefault(sub.name, []).append((mode, sub))
        for timing in pin.groups("timing"):
            tagged = Group(timing.header, timing.indent)
            tagged.items = [" " * (timing.indent + 2) + f"mode ({MODE_GROUP}, \"{mode}\");"] + timing.items
            merged.items.append(tagged)
        others = [group.kind for group in pin.groups() if group.kind not in ("pin", "timing")]
        if others:
            fail(f"pin {base.name}: unexpected groups {others}")
    for name, found in subpins.items():
        merged.items.append(merge_pin(found[0][1], found))
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--library", required=True, help="name of the merged library")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "LIB"))
    arguments = parser.parse_args()

    libraries = [(mode, parse(path)) for mode, path in arguments.mode]
    first = libraries[0][1]

    # One set of table templates, renamed in every table that uses one
    templates, renames = [], {}
    for mode, library in libraries:
        for group in library.groups("lu_table_template"):
            body = template_body(group)
            known = [index for index, found in enumerate(templates) if template_body(found) == body]
            if not known:
                templates.append(group)
                known = [len(templates) - 1]
            renames[(mode, group.name)] = f"template_{known[0] + 1}"

    for index, group in enumerate(templates):
        group.header = re.sub(r"\(\s*\w+\s*\)", f"(template_{index + 1})", group.header, count=1)

    def rename(mode, group):
        for index, item in enumerate(group.items):
            if isinstance(item, Group) and item.kind != "lu_table_template":
                table = re.match(r"(\s*\w+)\((\w+)\)(\s*\{)$", item.header)
                if table and (mode, table.group(2)) in renames:
                    item.header = f"{table.group(1)}({renames[(mode, table.group(2))]}){table.group(3)}"
                rename(mode, item)

    for mode, library in libraries:
        rename(mode, library)

    # Bus types must agree
    types = {}
    for mode, library in libraries:
        for group in library.groups("type"):
            if group.name in types and template_body(types[group.name]) != template_body(group):
                fail(f"bus type {group.name} differs in {mode}")
            types.setdefault(group.name, group)

    cells = []
    for mode, library in libraries:
        found = library.groups("cell")
        if len(found) != 1:
            fail(f"{mode}: expected one cell")
        cells.append((mode, found[0]))
    names = {cell.name for mode, cell in cells}
    if len(names) != 1:
        fail(f"the modes hold different cells: {sorted(names)}")

    base_cell = cells[0][1]
    cell = Group(base_cell.header, base_cell.indent)
    cell.items = [item for item in base_cell.items if isinstance(item, str)]
    indent = base_cell.indent + 2
    definition = Group(" " * indent + f"mode_definition ({MODE_GROUP}) {{", indent)
    for mode, _ in libraries:
        value = Group(" " * (indent + 2) + f"mode_value ({mode}) {{", indent + 2)
        definition.items.append(value)
    cell.items.append(definition)

    pins = {}
    for mode, source in cells:
        for group in source.groups():
            if group.kind not in ("pin", "bus"):
                fail(f"{mode}: unexpected group {group.kind} in the cell")
            pins.setdefault((group.kind, group.name), []).append((mode, group))
    for (kind, name), found in pins.items():
        if len(found) != len(cells):
            fail(f"{kind} {name} is missing in some mode")
        cell.items.append(merge_pin(found[0][1], found))

    library = Group(re.sub(r"\(\s*\w+\s*\)", f"({arguments.library})", first.header, count=1), first.indent)
    library.items = [item for item in first.items if isinstance(item, str) and item.strip()]
    library.items += templates + list(types.values()) + [cell]

    with open(arguments.output, "w") as stream:
        stream.write("/* Steatite-LL timing model with modes " + ", ".join(mode for mode, _ in libraries)
                     + ", merged by scripts/handoff/merge_liberty.py */\n")
        stream.write("\n".join(library.lines()) + "\n")


if __name__ == "__main__":
    main()
