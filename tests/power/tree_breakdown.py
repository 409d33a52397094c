#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tree_breakdown.py
# Clock-tree cells and power by role, cell and gate
# ----------------------------------------------------------------------
import argparse
import csv
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--roles", required=True, help="clock_tree_roles.tcl table")
parser.add_argument("--roles-report", required=True, help="clock_tree_roles.tcl summary")
parser.add_argument("--full", required=True, help="tree_power.tcl table, full-load window")
parser.add_argument("--idle", required=True, help="tree_power.tcl table, idle window")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def read(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL  tree_breakdown: {path} has no rows")
    return rows


roles = read(args.roles)
power = {}
for window, path in (("full", args.full), ("idle", args.idle)):
    power[window] = {row["cell"]: float(row["total"]) * 1e3 for row in read(path)}
    missing = [row["cell"] for row in roles if row["cell"] not in power[window]]
    if missing or len(power[window]) != len(roles):
        sys.exit(f"FAIL  tree_breakdown: {path} does not list the same cells as {args.roles}")

lines = [line.rstrip("\n") for line in open(args.roles_report)]
if not any(line.startswith("arrival clk") for line in lines):
    sys.exit(f"FAIL  tree_breakdown: no clk arrival in {args.roles_report}")


def table(title, key):
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for row in roles:
        entry = groups[key(row)]
        entry[0] += 1
        entry[1] += power["full"][row["cell"]]
        entry[2] += power["idle"][row["cell"]]
    out = [title, f"{'':44s} {'cells':>6s} {'full mW':>9s} {'idle mW':>9s}"]
    for name, (count, full, idle) in sorted(groups.items()):
        out.append(f"{name:44s} {count:6d} {full:9.4f} {idle:9.4f}")
    return out


def side(row):
    return "ahead of every gate" if row["gate"] == "none" else "behind a gate"


def drive(row):
    return row["master"].replace("sky130_fd_sc_hd__", "")


report = lines + [""]
report += table("Tree cells by clock, place and role", lambda row: f"{row['clock']:5s} {side(row):20s} {row['role']}")
report.append("")
report += table("Tree cells by clock, place and cell", lambda row: f"{row['clock']:5s} {side(row):20s} {drive(row)}")
report.append("")
report += table("clk tree cells by unit gate above them", lambda row: row["unit"] if row["clock"] == "clk" else "hclk")
report.append("")
full = sum(power["full"].values())
idle = sum(power["idle"].values())
report.append(f"tree total  {len(roles)} cells  full load {full:.4f} mW  idle {idle:.4f} mW")
with open(args.output, "w") as sink:
    sink.write("\n".join(report) + "\n")
print(f"KEY  clock tree {len(roles)} cells, {full:.4f} mW at full load, {idle:.4f} mW idle")
