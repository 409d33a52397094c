#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lib_compare.py
# Compares two timing models of the block, as make views writes them
# ----------------------------------------------------------------------
# For each timing type (setup, hold, clock to output, clock insertion)
# the script prints the arcs found in each model, the worst value of
# each, and the arc that moved most. An arc is a pin, its related pin
# and its timing type; its value is the larger of the rise and fall
# values (scalar models, or the first entry of a table). An arc that is
# in one model only, or a line that the parser cannot read, stops the
# script with exit status 1.
#
#   lib_compare.py OLD.lib NEW.lib [--old-name A] [--new-name B]

import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTR = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^"]*)"')
COMPLEX = re.compile(r'^\s*\w+\s*\(.*\)\s*;\s*$')
TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')
KINDS = (
    ('setup_rising', 'setup before clk, ns'),
    ('setup_falling', 'setup before a falling edge, ns'),
    ('hold_rising', 'hold after clk, ns'),
    ('hold_falling', 'hold after a falling edge, ns'),
    ('rising_edge', 'clock to output, ns'),
    ('max_clock_tree_path', 'clock insertion, late, ns'),
    ('min_clock_tree_path', 'clock insertion, early, ns'),
)


def read_arcs(path):
    """Returns {(pin, related_pin, timing_type): value} of one model."""
    arcs = {}
    stack = []
    pin = None
    timing = None
    table = None
    with open(path) as handle:
        text = handle.read()
    # Comments and line continuations
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2)
            stack.append(kind)
            if kind == 'pin':
                pin = name
            elif kind == 'timing':
                timing = {'related_pin': '', 'timing_type': 'combinational', 'values': []}
            elif kind in TABLES and timing is not None:
                table = kind
            continue
        if line.strip() == '}':
            if not stack:
                sys.exit(f'{path}:{number}: unbalanced brace')
            kind = stack.pop()
            if kind == 'timing' and timing is not None:
                if not timing['values']:
                    sys.exit(f'{path}:{number}: timing group of pin {pin} without values')
                key = (pin, timing['related_pin'], timing['timing_type'])
                arcs[key] = max(arcs.get(key, float('-inf')), max(timing['values']))
                timing = None
            elif kind == 'pin':
                pin = None
            elif kind in TABLES:
                table = None
            continue
        values = VALUES.match(line)
        if values:
            if timing is not None and table is not None:
                first = values.group(1).split(',')[0]
                timing['values'].append(float(first))
            continue
        attr = ATTR.match(line)
        if attr:
            if timing is not None and attr.group(1) in ('related_pin', 'timing_type'):
                timing[attr.group(1)] = attr.group(2).strip()
            continue
        if COMPLEX.match(line):
            continue
        sys.exit(f'{path}:{number}: line not understood: {line.strip()}')
    if stack:
        sys.exit(f'{path}: {len(stack)} groups left open')
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--old-name', default='old')
    parser.add_argument('--new-name', default='new')
    args = parser.parse_args()
    old = read_arcs(args.old)
    new = read_arcs(args.new)
    if not old or not new:
        sys.exit('no timing arcs read')
    missing = sorted(set(old) ^ set(new))
    if missing:
        for key in missing[:10]:
            side = args.old_name if key in old else args.new_name
            print(f'only in {side}: {key[0]} from {key[1] or "-"} ({key[2]})')
        sys.exit(f'{len(missing)} arcs are in one model only')
    print(f'{"timing type":34s} {"arcs":>5s} {"worst " + args.old_name:>12s} {"worst " + args.new_name:>12s}'
          f' {"mean change":>12s}  largest change')
    seen = set()
    for kind, label in KINDS:
        keys = [key for key in old if key[2] == kind]
        seen.add(kind)
        if not keys:
            continue
        pick = min if kind.startswith('min_') else max
        delta = [new[key] - old[key] for key in keys]
        largest = max(keys, key=lambda key: abs(new[key] - old[key]))
        print(f'{label:34s} {len(keys):5d} {pick(old[key] for key in keys):12.3f}'
              f' {pick(new[key] for key in keys):12.3f} {sum(delta) / len(delta):+12.3f}'
              f'  {largest[0]} {old[largest]:.3f} to {new[largest]:.3f}')
    other = sorted({key[2] for key in old} - seen)
    if other:
        sys.exit(f'timing types not compared: {", ".join(other)}')


if __name__ == '__main__':
    main()
