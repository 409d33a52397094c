#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_window.py
# Window SAIF from the simulator's trace pair
# ----------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="SAIF dumped once at the window start")
parser.add_argument("--window", required=True, help="SAIF traced over the window")
parser.add_argument("--begin", type=int, required=True, help="window start in SAIF time units")
parser.add_argument("--end", type=int, required=True, help="window end in SAIF time units")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# The simulator's SAIF counts a toggle for every bit that is high when the
# trace opens, and gives the absolute end time as DURATION. The start file
# holds exactly those opening toggles, so they are subtracted here and the
# duration is set to the window length.
entry = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
scope_line = re.compile(r"^\s*\(INSTANCE (\S+)$")
duration = args.end - args.begin
if duration <= 0:
    sys.exit(f"error: window {args.begin} to {args.end} is empty")


# Scope depth follows the indentation, one space per level.
def walk(path):
    scopes = []
    with open(path) as source:
        for line in source:
            stripped = line.rstrip("\n")
            depth = len(stripped) - len(stripped.lstrip(" "))
            match = scope_line.match(stripped)
            if match:
                del scopes[depth - 1:]
                scopes.append(match.group(1))
            yield stripped, scopes


opening = {}
for line, scopes in walk(args.start):
    match = entry.match(line)
    if match:
        opening["/".join(scopes) + "/" + match.group(2)] = int(match.group(5))
if not opening:
    sys.exit(f"error: no nets read from {args.start}")

nets = 0
unmatched = 0
with open(args.output, "w") as target:
    for line, scopes in walk(args.window):
        if line.startswith("(DURATION "):
            target.write(f"(DURATION {duration})\n")
            continue
        match = entry.match(line)
        if not match:
            target.write(line + "\n")
            continue
        indent, name, _, high, toggles = match.groups()
        key = "/".join(scopes) + "/" + name
        if key not in opening:
            unmatched += 1
        toggles = int(toggles) - opening.get(key, 0)
        high = int(high)
        if toggles < 0 or high > duration:
            sys.exit(f"error: {key} has {toggles} toggles and {high} high time in a window of {duration}")
        nets += 1
        target.write(f"{indent}({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")

if nets == 0 or unmatched:
    sys.exit(f"error: {nets} nets written, {unmatched} without an opening count")
print(f"{args.output}: {nets} bits over {duration} time units")
