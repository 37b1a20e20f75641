#!/usr/bin/env python3
"""Copy the kit's sequential Liberty files with the ICG clock arc made unconditional.

OpenSTA disables an ICG's unconditional CLK to GCLK arc, which holds the rising
edge, as soon as the `when` of a conditional arc on the same pins is held true.
With ENA or SE held at 1 by case analysis (SE is test_mode in shift) the gate
then passes no clock, and the flops behind it have none. Dropping that `when`
from the falling arc keeps the rising edge through a held enable, while the
arc for ENA and SE both low still closes the gate.
"""

import argparse
import os
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def fail(message):
    sys.exit(f"icg_liberty: {message}")


def adjust(path):
    lines = open(path).read().splitlines(keepends=True)
    result, dropped = [], {}
    cell, gated, pin, timing, depth = None, False, None, None, 0
    for line in lines:
        stripped = line.strip()
        found = re.match(r"cell \((\S+)\) \{", stripped)
        if found and depth == 1:
            cell, gated = found.group(1), False
        if stripped.startswith("clock_gating_integrated_cell") and depth == 2:
            gated = True
            dropped[cell] = 0
        found = re.match(r"pin \((\w+)\) \{", stripped)
        if found and depth == 2:
            pin = found.group(1)
        if stripped.startswith("timing ()") and depth == 3:
            timing = []
        if timing is not None:
            timing.append(stripped)

        keep = True
        if gated and pin == "GCLK" and timing is not None and depth == 4 and stripped == CONDITION:
            if 'related_pin : "CLK";' in timing and "timing_type : combinational_fall;" in timing:
                keep = False
                dropped[cell] += 1
        if keep:
            result.append(line)

        depth += line.count("{") - line.count("}")
        if depth <= 3:
            timing = None
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell, gated = None, False

    if not dropped:
        fail(f"{path} has no integrated clock gate")
    wrong = sorted(name for name, count in dropped.items() if count != 1)
    if wrong:
        fail(f"{path}: no single conditional GCLK fall arc in {' '.join(wrong)}")
    return "".join(result), len(dropped)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output_dir")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.output_dir, exist_ok=True)
    for path in arguments.libraries:
        text, cells = adjust(path)
        with open(os.path.join(arguments.output_dir, os.path.basename(path)), "w") as stream:
            stream.write(text)
        print(f"{os.path.basename(path)}: clock arc of {cells} ICG cells made unconditional")


if __name__ == "__main__":
    main()
