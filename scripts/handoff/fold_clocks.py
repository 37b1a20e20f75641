#!/usr/bin/env python3
"""Turn a flat SDC from write_sdc into one with every clock at the block's pins.

A generated clock that divides by one is folded into the clock of its source
port: its name is replaced by the source clock's, and its own definition,
uncertainty and propagation go. A clock-to-clock exception between a folded
clock and its source would then run from a clock to itself, so that pair is
stated instead by the registers and ports of its paths, as listed by the flat
session (constraints.tcl).
"""

import argparse
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
CLOCK_LIST = r"(?:\[get_clocks \{[^}]+\}\]|\[list (?:\[get_clocks \{[^}]+\}\]\s*)+\])"


def fail(message):
    sys.exit(f"fold_clocks: {message}")


def commands(text):
    joined, pending = [], ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(re.sub(r"\s+", " ", pending + line).strip() if pending else line)
        pending = ""
    if pending:
        fail("the file ends inside a continued line")
    return joined


def clock_names(words):
    return re.findall(r"\[get_clocks \{([^}]+)\}\]", words)


def clock_words(names):
    if len(names) == 1:
        return f"[get_clocks {{{names[0]}}}]"
    return "[list " + " ".join(f"[get_clocks {{{name}}}]" for name in names) + "]"


def read_crossings(path):
    # (from clock, to clock) to its start and end objects, as (kind, name)
    crossings = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and fields[2] == "paths" and fields[3].isdigit():
                crossings.setdefault((fields[0], fields[1]), {"start": [], "end": []})
            elif len(fields) == 5 and fields[2] in ("start", "end") and fields[3] in ("cell", "pin", "port"):
                crossings[(fields[0], fields[1])][fields[2]].append((fields[3], fields[4]))
            else:
                fail(f"{path}: can't read '{line.strip()}'")
    return crossings


def object_words(objects):
    words = [f"[get_{kind}s {{{name}}}]" for kind, name in sorted(objects)]
    return words[0] if len(words) == 1 else "[list " + " ".join(words) + "]"


def fold(lines, drop_driving_cell, crossings):
    port_clocks = {}
    for line in lines:
        found = re.match(r"create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]$", line)
        if found:
            port_clocks[found.group(2)] = found.group(1)

    # Folded clocks and their sources
    sources = {}
    for line in lines:
        if not line.startswith("create_generated_clock"):
            continue
        found = re.match(r"create_generated_clock -name (\S+) -source \[get_ports \{([^}]+)\}\] "
                         r"-divide_by 1 \[get_pins \{[^}]+\}\]$", line)
        if not found:
            fail(f"can't fold a generated clock other than a divide by one from a port: {line}")
        if found.group(2) not in port_clocks:
            fail(f"no clock is defined on {found.group(2)}, the source of {found.group(1)}")
        sources[found.group(1)] = port_clocks[found.group(2)]

    def folded(name):
        return sources.get(name, name)

    # The folded clock must carry its source's uncertainty, since that is what it gets
    uncertainty = {}
    for line in lines:
        found = re.match(r"set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$", line)
        if found:
            uncertainty[(found.group(1), found.group(3))] = found.group(2)
    for name, source in sources.items():
        for side in ("-setup", "-hold"):
            if uncertainty.get((side, name)) != uncertainty.get((side, source)):
                fail(f"{name} and {source} differ in {side} uncertainty")

    result, restated = [], 0
    for line in lines:
        if line.startswith("create_generated_clock"):
            continue
        if any(re.match(rf"set_clock_uncertainty -\w+ \S+ {re.escape(name)}$", line) for name in sources):
            continue
        if any(line == f"set_propagated_clock [get_clocks {{{name}}}]" for name in sources):
            continue
        if drop_driving_cell and line.startswith("set_driving_cell"):
            continue

        ends = re.match(rf"(.*) -from ({CLOCK_LIST}) -to ({CLOCK_LIST})(.*)$", line) if line.startswith(EXCEPTIONS) else None
        if not ends:
            for name, source in sources.items():
                line = line.replace(f"[get_clocks {{{name}}}]", f"[get_clocks {{{source}}}]")
            result.append(line)
            continue

        # Pairs that fold onto one clock go by register, the others stay by clock
        head, starts, stops, tail = ends.groups()
        kept = {}
        for start in dict.fromkeys(clock_names(starts)):
            for stop in dict.fromkeys(clock_names(stops)):
                if start == stop or folded(start) != folded(stop):
                    kept.setdefault(folded(start), {})[folded(stop)] = None
                    continue
                if (start, stop) not in crossings:
                    fail(f"no crossings from {start} to {stop} are listed, for: {line}")
                objects = crossings[(start, stop)]
                if objects["start"] and objects["end"]:
                    result.append(f"# {start} to {stop}, folded onto {folded(start)}")
                    result.append(f"{head} -from {object_words(objects['start'])} -to {object_words(objects['end'])}{tail}")
                    restated += 1
        groups = {}
        for start, stops_kept in kept.items():
            groups.setdefault(tuple(stops_kept), []).append(start)
        for stops_kept, starts_kept in groups.items():
            result.append(f"{head} -from {clock_words(starts_kept)} -to {clock_words(list(stops_kept))}{tail}")

    for name in sources:
        if any(re.search(rf"\b{re.escape(name)}\b", line) for line in result
               if "get_clocks" in line and not line.startswith("#")):
            fail(f"{name} is still named after folding")
    if drop_driving_cell and any(line.startswith("set_driving_cell") for line in result):
        fail("a driving cell is left")
    return result, sources, restated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat", help="SDC written by write_sdc")
    parser.add_argument("output")
    parser.add_argument("--title", required=True, help="first line of the output, after '# '")
    parser.add_argument("--crossings", required=True, help="registers and ports of the folded pairs, from constraints.tcl")
    parser.add_argument("--no-driving-cell", action="store_true")
    arguments = parser.parse_args()

    with open(arguments.flat) as stream:
        lines = commands(stream.read())
    if not any(line.startswith("create_clock") for line in lines):
        fail(f"{arguments.flat} defines no clock")
    result, sources, restated = fold(lines, arguments.no_driving_cell, read_crossings(arguments.crossings))

    with open(arguments.output, "w") as stream:
        stream.write(f"# {arguments.title}\n")
        for folded, source in sources.items():
            stream.write(f"# {folded} is timed as {source}, the clock at its source pin.\n")
        stream.write("\n".join(line for line in result if not line.startswith("#####")) + "\n")
    print(f"{arguments.output}: {len(sources)} clocks folded, {restated} exceptions stated by register")


if __name__ == "__main__":
    main()
