#!/usr/bin/env python3
"""Compare each gate's input drivers between two netlists of steatite_ll.

    driver_compare.py SYNTH.v FINAL.v

Every instance that both netlists hold is compared by the cells that drive its
inputs, traced back through buffers and hold cells, so the layout's buffering
drops out. Clock, scan and gate-enable pins are skipped, since the tree stage
and scan rewire them, and so are tie cells, which placement duplicates, and the
macros, whose bus pins the netlists join by concatenation. A driver that is
not an instance pin (a port, or a macro output read through such a bus) is left
out of the comparison. Pin swaps are allowed. Prints one MISMATCH line per differing instance and a count.
"""
import collections
import re
import sys

DRIVER_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L'}
SKIPPED_PINS = {'CLK', 'SE', 'SI', 'GCLK', 'ENA'}


def parse(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)', body, re.S)}
        name = name.lstrip('\\')
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in DRIVER_PINS or pin.startswith('rd_out'):
                drivers[net] = (name, pin)
    for target, source in re.findall(r'assign\s+(\S+)\s*=\s*(\S+);', text):
        drivers.setdefault(target, ('assign:' + source, '-'))
    return instances, drivers


def source(net, instances, drivers):
    for _ in range(100):
        driver = drivers.get(net)
        if driver is None:
            return 'port:' + net
        name, pin = driver
        if name.startswith('assign:'):
            net = name[len('assign:'):]
            continue
        master = instances[name][0]
        if master.startswith(('BUF', 'HB')):
            net = instances[name][1]['A']
            continue
        if master.startswith('TIE'):
            return 'tie:' + pin
        return name + '/' + pin
    return 'unresolved:' + net


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    synth, synth_drivers = parse(sys.argv[1])
    final, final_drivers = parse(sys.argv[2])
    if not synth or not final:
        sys.exit('driver_compare: no instances read')
    checked = 0
    mismatched = 0
    for name, (master, pins) in synth.items():
        if master.startswith(('BUF', 'TIE', 'fakeram')) or name not in final:
            continue
        final_pins = final[name][1]
        inputs = [pin for pin in pins if pin not in SKIPPED_PINS and pin not in DRIVER_PINS and not pin.startswith('rd_out')]
        before = collections.Counter(source(pins[pin], synth, synth_drivers) for pin in inputs)
        after = collections.Counter(source(final_pins.get(pin, ''), final, final_drivers) for pin in inputs)
        for counter in (before, after):
            for key in [key for key in counter if key.startswith('port:')]:
                del counter[key]
        checked += 1
        if before != after:
            mismatched += 1
            print('MISMATCH', name, master, dict(before - after), '->', dict(after - before))
    print(f'checked {checked} instances, {mismatched} mismatched')
    return 1 if mismatched else 0


if __name__ == '__main__':
    sys.exit(main())
