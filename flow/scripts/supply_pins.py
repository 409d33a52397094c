#!/usr/bin/env python3
# ----------------------------------------------------------------------
# supply_pins.py
# Supply strap pins for the abstract LEF
# ----------------------------------------------------------------------
"""Give the supply straps of the routed block as PIN ports of its abstract LEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SUPPLY_TYPES = ("POWER", "GROUND")


def read_straps(path):
    straps = defaultdict(list)
    types = {}
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 2 or header[0] != "units":
            sys.exit(f"error: {path}: first line is not 'units N'")
        units = int(header[1])
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 7 or fields[1] not in SUPPLY_TYPES:
                sys.exit(f"error: {path}:{number}: cannot read '{line.rstrip()}'")
            net, kind, layer = fields[:3]
            box = tuple(int(value) for value in fields[3:])
            types[net] = kind
            straps[(net, layer)].append(box)
    return units, types, straps


def microns(value, units):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def split_macro(text):
    """Return the lines before the first PIN, the PIN blocks by name, the
    OBS block and the closing lines."""
    lines = text.splitlines()
    head, pins, obs, order = [], {}, [], []
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        block = [lines[index]]
        index += 1
        while index < len(lines) and lines[index] != f"  END {name}":
            block.append(lines[index])
            index += 1
        if index == len(lines):
            sys.exit(f"error: PIN {name} has no END")
        block.append(lines[index])
        index += 1
        pins[name] = block
        order.append(name)
    if index < len(lines) and lines[index] == "  OBS":
        while index < len(lines) and lines[index] != "  END":
            obs.append(lines[index])
            index += 1
        obs.append(lines[index])
        index += 1
    tail = lines[index:]
    if not tail or not tail[0].startswith("END "):
        sys.exit("error: unexpected line after the pins and obstructions: "
                 + (tail[0] if tail else "end of file"))
    return head, order, pins, obs, tail


def pin_rects(block):
    rects, layer = [], None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, tuple(float(value) for value in words[1:5])))
    return rects


def supply_pin(net, kind, layer, boxes, units):
    block = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {kind} ;", "    PORT",
             f"      LAYER {layer} ;"]
    for box in sorted(boxes):
        block.append("        RECT  " + " ".join(microns(value, units) for value in box) + " ;")
    block += ["    END", f"  END {net}"]
    return block


def drop_layer(obs, layer):
    kept, skip = [], False
    for line in obs:
        words = line.split()
        if words[:1] == ["LAYER"]:
            skip = words[1] == layer
        elif words == ["END"]:
            skip = False
        if not skip:
            kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="LEF from write_abstract_lef")
    parser.add_argument("straps", help="strap list from abstract_view.tcl")
    parser.add_argument("out", help="abstract LEF to write")
    parser.add_argument("--header", action="append", default=[], help="comment line to put first")
    parser.add_argument("--summary", help="file for the pin summary")
    args = parser.parse_args()

    units, types, straps = read_straps(args.straps)
    for kind in SUPPLY_TYPES:
        if kind not in types.values():
            sys.exit(f"error: {args.straps}: the database has no {kind} strap, "
                     "so the abstract would carry no supply pin")
    layers = {layer for _, layer in straps}
    if len(layers) != 1:
        sys.exit(f"error: straps on several layers: {sorted(layers)}")
    strap_layer = layers.pop()

    with open(args.raw) as handle:
        head, order, pins, obs, tail = split_macro(handle.read())
    size = next((line.split() for line in head if line.strip().startswith("SIZE ")), None)
    if size is None:
        sys.exit(f"error: {args.raw}: no SIZE line")
    width, height = float(size[1]), float(size[3])

    # Supply pins
    notes = []
    for (net, layer), boxes in sorted(straps.items()):
        block = supply_pin(net, types[net], layer, boxes, units)
        if net in pins and sorted(pin_rects(pins[net])) == sorted(pin_rects(block)):
            notes.append(f"{net} ports from write_abstract_lef equal its straps")
        elif net in pins:
            notes.append(f"note: {net} ports replaced by its {len(boxes)} {layer} straps "
                         f"(write_abstract_lef gave {len(pin_rects(pins[net]))} shapes)")
        else:
            notes.append(f"note: {net} added with its {len(boxes)} {layer} straps")
            order.append(net)
        pins[net] = block

    # Obstructions
    # write_abstract_lef covers the strap layer with one obstruction. The
    # straps are ports now, so it goes and the top level can route between them.
    obs = drop_layer(obs, strap_layer)
    obs_layers = [line.split()[1] for line in obs if line.split()[:1] == ["LAYER"]]
    if not obs_layers:
        sys.exit(f"error: {args.raw}: no obstruction left")

    with open(args.out, "w") as handle:
        for line in args.header:
            handle.write(f"# {line}\n")
        for line in head:
            handle.write(line + "\n")
        for name in [name for name in order if name not in types] + sorted(types):
            handle.write("\n".join(pins[name]) + "\n")
        handle.write("\n".join(obs + tail) + "\n")

    # Summary
    sides = Counter()
    for name in order:
        if name in types:
            continue
        for layer, (x1, y1, x2, y2) in pin_rects(pins[name]):
            side = ("west" if x1 <= 0 else "east" if x2 >= width else
                    "south" if y1 <= 0 else "north" if y2 >= height else "inside")
            sides[(side, layer)] += 1
    lines = [f"size {size[1]} x {size[3]} um",
             f"signal pins {sum(1 for name in order if name not in types)}"]
    lines += [f"  {side:<6} {layer:<5} {count}" for (side, layer), count in sorted(sides.items())]
    for (net, layer), boxes in sorted(straps.items()):
        lines.append(f"supply pin {net} USE {types[net]} {len(boxes)} rectangles on {layer}")
    lines.append("obstructions " + " ".join(obs_layers))
    lines += notes
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
