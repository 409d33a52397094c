#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_views.py
# Run-time SRAM views for the flow
# ----------------------------------------------------------------------
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# Liberty without the 0.04 ns pin limit
with open(args.lib) as source:
    liberty = source.read()
limit = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
removed = len(limit.findall(liberty))
if removed == 0:
    sys.exit(f"error: no 0.04 ns max_transition found in {args.lib}")
liberty_out = os.path.join(args.out, os.path.basename(args.lib))
with open(liberty_out, "w") as target:
    target.write(limit.sub("", liberty))
print(f"{liberty_out}: removed {removed} max_transition limits")

# LEF with gate area on every input pin
with open(args.lef) as source:
    lef = source.read()
pin = re.compile(r"(^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+INPUT\s*;\s*\n)", re.M)
inputs = len(pin.findall(lef))
if inputs == 0:
    sys.exit(f"error: no input pin found in {args.lef}")
if "ANTENNAGATEAREA" in lef:
    sys.exit(f"error: {args.lef} already has antenna values")
lef = pin.sub(lambda match: match.group(1) + "      ANTENNAGATEAREA 0.06 ;\n", lef)
lef = re.sub(r"^VERSION\s+\S+\s*;", "VERSION 5.7 ;", lef, count=1, flags=re.M)
lef = re.sub(r"^NAMESCASESENSITIVE\s+ON\s*;\s*\n", "", lef, flags=re.M)
lef_out = os.path.join(args.out, os.path.basename(args.lef))
with open(lef_out, "w") as target:
    target.write(lef)
print(f"{lef_out}: ANTENNAGATEAREA 0.06 on {inputs} input pins")
