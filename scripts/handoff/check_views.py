#!/usr/bin/env python3
"""Check the hand-off views against each other and against the sign-off files."""

import argparse
import filecmp
import os
import re
import subprocess
import sys

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read(path):
    with open(path) as stream:
        return stream.read()


def netlist_ports(text):
    # Bit-blasted port names of the top module
    module = re.search(r"module steatite_ll\s*\((.*?)\);(.*?)\n\s*(?:wire|[A-Za-z_]\w* [^\s(]+ \()", text, re.S)
    if not module:
        return None
    ports = set()
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2)):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def connected(text):
    # Port and net names that some instance pin or assignment uses
    names = set(re.findall(r"\.\w+\(([^()]+?)\)", text))
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
        names.update((left, right.strip()))
    return names


def without_comments(text):
    return "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("//"))


def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", text, re.S):
        pins[name] = set(re.findall(r"LAYER (\S+) ;", body))
    return pins


def liberty_pins(text):
    # Pin name to its timing groups as (related pin, timing type, mode)
    pins = {}
    current = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            current = found.group(1)
            pins[current] = []
            continue
        if re.match(r"\s*timing\(\)", line):
            pins[current].append({})
        elif current and pins[current]:
            for key in ("related_pin", "timing_type"):
                found = re.match(rf'\s*{key} : "?([^";]+)"?;', line)
                if found:
                    pins[current][-1][key] = found.group(1)
            found = re.match(r'\s*mode \(\w+, "(\w+)"\);', line)
            if found:
                pins[current][-1]["mode"] = found.group(1)
            found = re.match(r'\s*values\("([-\d.]+)"\);', line)
            if found and "value" not in pins[current][-1]:
                pins[current][-1]["value"] = float(found.group(1))
    return pins


def tree_latency(pins, clock, kind):
    values = []
    for timing in pins.get(clock, []):
        if timing.get("timing_type") == kind:
            values.append(timing)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--odb-gds", required=True, help="the GDS that sign-off reads")
    parser.add_argument("--final-netlist", required=True, help="the flow's final netlist")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    views = arguments.dir

    def view(name):
        return os.path.join(views, name)

    # GDS
    check(filecmp.cmp(view("steatite_ll.gds"), arguments.odb_gds, shallow=False),
          "steatite_ll.gds is the GDS that sign-off reads")
    shown = subprocess.run(["klayout", "-b", "-r", os.path.join(os.path.dirname(__file__), "gds_top.py"),
                            "-rd", f"gds={view('steatite_ll.gds')}"], capture_output=True, text=True)
    top = re.search(r"top (\S+) ([\d.]+) ([\d.]+)", shown.stdout)
    check(top is not None and top.group(1) == "steatite_ll",
          f"GDS reads in KLayout with top cell steatite_ll ({top.groups() if top else shown.stderr.strip()[-200:]})")

    # Netlists
    plain = read(view("steatite_ll.v"))
    powered = read(view("steatite_ll_pg.v"))
    ports = netlist_ports(plain)
    used = connected(plain)
    check(bool(ports), f"steatite_ll.v has a top module with {len(ports or ())} port bits")
    check(without_comments(plain) == without_comments(read(arguments.final_netlist)),
          "steatite_ll.v equals the flow's final netlist")
    powered_ports = netlist_ports(powered) or set()
    check(powered_ports - (ports or set()) == {"VDD", "VSS"}, "steatite_ll_pg.v adds exactly the ports VDD and VSS")
    check(".VDD(VDD)" in powered and ".VDD(" not in plain, "only steatite_ll_pg.v connects cell supplies")

    # Abstract
    lef = read(view("steatite_ll.lef"))
    pins = lef_pins(lef)
    check(set(pins) - {"VDD", "VSS"} == ports, f"LEF pins are the netlist's ports and the supplies ({len(pins)})")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
    obstructions = re.search(r"\n\s*OBS\n(.*?)\n\s*END\b", lef, re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstructions.group(1))) if obstructions else set()
    check({f"M{level}" for level in range(1, 8)} <= blocked, f"LEF obstructions cover M1 to M7 ({' '.join(sorted(blocked))})")

    # Pin order
    rows = [line.split() for line in read(view("steatite_ll_pins.txt")).splitlines()
            if line and not line.startswith("#") and not line.startswith("pin ")]
    die = re.search(r"# die ([\d.]+) x ([\d.]+) um", read(view("steatite_ll_pins.txt")))
    check(size is not None and die is not None and size.groups() == die.groups(),
          f"LEF size {size.groups() if size else None} is the die {die.groups() if die else None}")
    check(sorted(row[0] for row in rows) == sorted(ports), f"pin order lists every port once ({len(rows)} rows)")
    check(all(row[1] in ("north", "east", "south", "west") for row in rows), "every pin has a side")
    check(all(pins.get(row[0]) == {row[2]} for row in rows), "every pin's layer is its LEF layer")

    # Constraints
    sdc_clocks = {}
    for mode in arguments.modes:
        text = read(view(f"steatite_ll_{mode}.sdc"))
        model = read(os.path.join(views, "work", f"{mode}_model.sdc"))
        clocks = re.findall(r"^create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]$", text, re.M)
        sdc_clocks[mode] = [port for name, port in clocks]
        check(bool(clocks) and "create_generated_clock" not in text and text.count("create_clock") == len(clocks),
              f"{mode}: every clock is at a port ({' '.join(name for name, port in clocks)})")
        check("set_driving_cell" not in model, f"{mode}: the model's SDC has no driving cell")

    # Liberty models
    latency = {}
    for corner in arguments.corners:
        merged = liberty_pins(read(view(f"steatite_ll_{corner}.lib")))
        total = 0
        for mode in arguments.modes:
            name = f"steatite_ll_{corner}_{mode}.lib"
            lib = liberty_pins(read(view(name)))
            flat = read(os.path.join(views, "work", f"{mode}_flat.sdc"))
            check(set(lib) - {"VDD", "VSS"} == ports, f"{name}: a pin for every port")
            # An input that drives nothing has no arc to give
            inputs = set(re.findall(r"^set_input_delay .*-max .*\[get_ports \{([^}]+)\}\]$", flat, re.M)) & used
            outputs = set(re.findall(r"^set_output_delay .*-max .*\[get_ports \{([^}]+)\}\]$", flat, re.M))
            no_setup = sorted(pin for pin in inputs
                              if not any(t.get("timing_type", "").startswith("setup") for t in lib.get(pin, [])))
            no_hold = sorted(pin for pin in inputs
                             if not any(t.get("timing_type", "").startswith("hold") for t in lib.get(pin, [])))
            no_delay = sorted(pin for pin in outputs
                              if not any(t.get("related_pin") and not t.get("timing_type", "").startswith(("setup", "hold"))
                                         for t in lib.get(pin, [])))
            check(not no_setup, f"{name}: setup arcs at all {len(inputs)} inputs with a budget {no_setup[:4]}")
            check(not no_hold, f"{name}: hold arcs at all {len(inputs)} inputs with a budget {no_hold[:4]}")
            check(not no_delay, f"{name}: delay arcs at all {len(outputs)} outputs with a budget {no_delay[:4]}")
            # Every clock that times a port gives its insertion delay
            timing_clocks = {t.get("related_pin") for timings in lib.values() for t in timings} & set(sdc_clocks[mode])
            for clock in sorted(timing_clocks):
                tree = {kind: tree_latency(lib, clock, kind) for kind in ("min_clock_tree_path", "max_clock_tree_path")}
                check(all(len(found) == 1 for found in tree.values()), f"{name}: insertion delay of {clock}")
            arcs = sum(len(timings) for timings in lib.values())
            total += arcs
            tagged = sum(1 for timings in merged.values() for t in timings if t.get("mode") == mode)
            check(tagged == arcs, f"steatite_ll_{corner}.lib: {tagged} arcs in {mode}, as its own model")
            latency[(corner, mode)] = {clock: [t["value"] for t in tree_latency(lib, clock, "max_clock_tree_path")]
                                       for clock in timing_clocks}
        check(sum(len(t) for t in merged.values()) == total, f"steatite_ll_{corner}.lib holds the arcs of every mode")

    # Corners in order: the slow model's insertion delay above the typical one, that above the fast one
    for mode in arguments.modes:
        for clock in sorted(latency[(arguments.corners[0], mode)]):
            values = [(latency[(corner, mode)].get(clock) or [float("nan")])[0] for corner in arguments.corners]
            check(all(a > b for a, b in zip(values, values[1:])),
                  f"{mode}: {clock} insertion delay falls from {' to '.join(arguments.corners)} ({values} ps)")

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
