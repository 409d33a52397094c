#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_ratio.py
# Idle over full-load standard-cell power
# ----------------------------------------------------------------------
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--full", required=True, help="report_power JSON of the full-load window")
parser.add_argument("--idle", required=True, help="report_power JSON of the idle window")
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--output", required=True)
args = parser.parse_args()

groups = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_groups(path):
    with open(path) as source:
        report = json.load(source)
    figures = {}
    for name in groups:
        entry = report.get(name, report.get(name.lower()))
        if entry is None:
            sys.exit(f"error: group {name} missing from {path}")
        figures[name] = float(entry["total"])
    # Standard cells exclude the macros and pads
    figures["Cells"] = figures["Total"] - figures["Macro"] - figures["Pad"]
    if figures["Cells"] <= 0.0:
        sys.exit(f"error: no standard-cell power in {path}")
    return figures


full = read_groups(args.full)
idle = read_groups(args.idle)
ratio = 100.0 * idle["Cells"] / full["Cells"]
passed = ratio <= args.limit_pct and full["Cells"] > idle["Cells"]

lines = [f"{'group':<16}{'full load (mW)':>16}{'idle (mW)':>16}"]
for name, label in (("Cells", "cells total"), ("Clock", "clock"), ("Sequential", "sequential"),
                    ("Combinational", "combinational"), ("Macro", "macros (apart)")):
    lines.append(f"{label:<16}{1e3 * full[name]:>16.4f}{1e3 * idle[name]:>16.4f}")
lines.append("")
verdict = "PASS" if passed else "FAIL"
lines.append(f"{verdict}  idle_power: idle standard-cell power {ratio:.2f}% of full load "
             f"({1e3 * idle['Cells']:.4f} of {1e3 * full['Cells']:.4f} mW), limit {args.limit_pct:.0f}%")
with open(args.output, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
