#!/usr/bin/env python3
# deliberate test bug: scan chain 3 cut in front of its last flop
# ----------------------------------------------------------------------
# cut_scan_chain.py
# Scan chain cut in the final netlist
# ----------------------------------------------------------------------
# The netlist is rewritten in place. A path to another netlist of the
# same run can be given as the argument.
import re
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/sky130hd/hunter_sync/base/6_final.v"
report = "build/flow/reports/sky130hd/hunter_sync/base/scan_chains.rpt"
chain = "3"

# Last flop of the chain, as the stitch report names it
last = None
with open(report) as source:
    for line in source:
        words = line.split()
        if words and words[0] == chain:
            last = words[-1].replace("\\", "")
if last is None:
    sys.exit(f"error: chain {chain} not in {report}")

# Scan data input tied low
with open(netlist) as source:
    text = source.read()
instance = re.compile(r"\\" + re.escape(last) + r" +\((?:(?!\);).)*?\.SCD\(([^)]*)\)", re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"error: {last} with an SCD pin not found in {netlist}")
text = text[:match.start(1)] + "1'b0" + text[match.end(1):]

with open(netlist, "w") as target:
    target.write(text)
print(f"{last}/SCD tied to 0 in {netlist}")
