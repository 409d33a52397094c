#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_mutant.py
# Netlist copy with broken connections
# ----------------------------------------------------------------------
# Usage:
#   netlist_mutant.py IN OUT tie0|tie1 INSTANCE PIN [PIN ...]   pins tied
#   netlist_mutant.py IN OUT swap INSTANCE INSTANCE PIN         nets exchanged
import re
import sys


def instance_span(text, name):
    """Start and end of the connection list of one instance."""
    name = name.lstrip("\\")
    pattern = "(?:" + re.escape(name) + "|" + re.escape("\\" + name + " ") + r")\s*\("
    matches = list(re.finditer(r"(?m)^\s*\S+\s+" + pattern, text))
    if len(matches) != 1:
        sys.exit(f"error: instance {name} found {len(matches)} times")
    end = text.index(");", matches[0].end())
    return matches[0].end(), end


def pin_span(text, span, pin):
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, span[0], span[1])
    if match is None:
        sys.exit(f"error: pin {pin} not connected in the instance")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


source, target, operation, *names = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

if operation in ("tie0", "tie1"):
    instance, *pins = names
    value = "1'b" + operation[-1]
    for pin in pins:
        start, end = pin_span(text, instance_span(text, instance), pin)
        print(f"{instance} .{pin}({text[start:end].strip()}) tied to {value}")
        text = text[:start] + value + text[end:]
elif operation == "swap":
    first, second, pin = names
    first_pin = pin_span(text, instance_span(text, first), pin)
    second_pin = pin_span(text, instance_span(text, second), pin)
    first_net = text[first_pin[0]:first_pin[1]]
    second_net = text[second_pin[0]:second_pin[1]]
    edits = sorted([(first_pin, second_net), (second_pin, first_net)], reverse=True)
    for (start, end), net in edits:
        text = text[:start] + net + text[end:]
    print(f"{first} .{pin}({first_net.strip()}) and {second} .{pin}({second_net.strip()}) exchanged")
else:
    sys.exit(f"error: unknown operation {operation}")

with open(target, "w") as netlist:
    netlist.write(text)
