#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Clock-tree share and ungated flops by window
# ----------------------------------------------------------------------
import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="power report stem of a window, e.g. out/power_full")
parser.add_argument("--idle-power", required=True, help="power report stem of the idle window")
parser.add_argument("--gated", required=True, help="gated_flops.tcl report")
parser.add_argument("--ungated", required=True, help="gated_flops.tcl list of ungated flops")
parser.add_argument("--netlist", required=True, help="synthesized netlist with source attributes")
parser.add_argument("--reasons", required=True, help="register groups and reasons")
parser.add_argument("--output", required=True)
args = parser.parse_args()

WINDOWS = (("full", args.power), ("idle", args.idle_power))
GROUPS = ("Clock", "Sequential", "Combinational", "Macro")
CLASS_GROUP = {"flop": "Sequential", "flop ungated": "Sequential", "combinational": "Combinational",
               "macro": "Macro", "no outputs": None}


class Failure(Exception):
    pass


def read_table(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader((line for line in source if not line.startswith("#")), delimiter="\t"))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_window(stem):
    with open(stem + ".json") as source:
        report = json.load(source)
    groups = {}
    for name in GROUPS:
        entry = report.get(name, report.get(name.lower()))
        if entry is None:
            raise Failure(f"{stem}.json: group {name} missing")
        groups[name] = float(entry["total"])
    classes = {}
    for row in read_table(stem + "_classes.tsv"):
        classes[row["class"]] = {key: (int(value) if key == "cells" else float(value))
                                 for key, value in row.items() if key != "class"}
    flops = {row["flop"]: row for row in read_table(stem + "_flops.tsv")}

    # The classes must add up to report_power's own groups
    sums = dict.fromkeys(GROUPS, 0.0)
    for name, figures in classes.items():
        group = "Clock" if name.startswith("clock ") else CLASS_GROUP.get(name, "unknown")
        if group == "unknown":
            raise Failure(f"{stem}_classes.tsv: unknown class {name}")
        if group:
            sums[group] += figures["total"]
    for group in GROUPS:
        if abs(sums[group] - groups[group]) > max(1e-3 * groups[group], 1e-8):
            raise Failure(f"{stem}: {group} classes add up to {sums[group]:.6e} W, report_power gives "
                          f"{groups[group]:.6e} W")
    return classes, flops


def read_sources(path):
    sources = {}
    attribute = None
    cell_line = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s+\($")
    with open(path) as source:
        for line in source:
            match = re.match(r'^\s*\(\* src = "([^"]+)" \*\)$', line)
            if match:
                attribute = match.group(1)
                continue
            match = cell_line.match(line)
            if match:
                sources[match.group(2).lstrip("\\")] = attribute or ""
                attribute = None
    if not any(sources.values()):
        raise Failure(f"{path}: no source attributes read")
    return sources


def source_line(where):
    if not where:
        return "(no source attribute)"
    file_name, _, place = where.split("|")[0].partition(":")
    return f"{file_name.replace('rtl/', '')}:{place.split('.')[0]}"


def mw(value):
    return f"{1e3 * value:10.4f}"


try:
    windows = {name: read_window(stem) for name, stem in WINDOWS}
    reasons = read_table(args.reasons)
    for row in reasons:
        row["rule"] = re.compile(row["pattern"])
    listed = {row["flop"].replace("\\", ""): row for row in read_table(args.ungated)}
    sources = read_sources(args.netlist)
    with open(args.gated) as source:
        gated_text = source.read()
    gated_line = re.search(r"^(PASS|FAIL)  gated_flops: ([0-9.]+)% of flops behind a clock gate "
                           r"\((\d+) of (\d+)\)", gated_text, re.M)
    if not gated_line:
        raise Failure(f"{args.gated}: no gated_flops verdict")
    header = {}
    with open(args.power + ".rpt") as source:
        for line in source:
            key, _, value = line.partition(" ")
            header[key] = value.strip()
    for key in ("database", "parasitics"):
        if not header.get(key):
            raise Failure(f"{args.power}.rpt: no {key} line")
    flops_total = int(gated_line.group(4))
    flops_gated = int(gated_line.group(3))

    # Both tools must name the same ungated flops
    for name, (_, flops) in windows.items():
        if set(flops) != set(listed):
            missing = sorted(set(listed) ^ set(flops))
            raise Failure(f"{name} window and gated_flops differ on ungated flops: {' '.join(missing[:4])}")
    if len(listed) != flops_total - flops_gated:
        raise Failure(f"{len(listed)} ungated flops listed, gated_flops counts {flops_total - flops_gated}")

    groups = {row["group"]: [] for row in reasons}
    for flop in sorted(listed):
        where = sources.get(flop)
        if where is None:
            raise Failure(f"{flop}: not in {args.netlist}")
        matches = [row["group"] for row in reasons if row["rule"].search(f"{flop} {where}")]
        if len(matches) != 1:
            raise Failure(f"{flop} ({where}) matches {len(matches)} register groups")
        groups[matches[0]].append((flop, where))
    for group, members in groups.items():
        if not members:
            raise Failure(f"register group '{group}' matches no ungated flop")
except (Failure, OSError, KeyError, ValueError, re.error) as error:
    print(f"FAIL  idle_power: breakdown: {error}")
    sys.exit(1)

# ----------------------------------------------------------------------
# Standard cells by class
# ----------------------------------------------------------------------
full_classes = windows["full"][0]
idle_classes = windows["idle"][0]
names = sorted(set(full_classes) | set(idle_classes))
labels = {"gate": "clock gates", "trunk": "clock buffers, ungated trunk",
          "branch": "clock buffers behind a gate", "dummy": "clock dummy loads"}


def figure(classes, name, part="total"):
    return classes.get(name, {}).get(part, 0.0)


lines = [f"database     {header['database']}", f"parasitics   {header['parasitics']}", "",
         "Standard-cell power by class (mW; clock nets are the switching power of the clock cells)"]
lines.append(f"{'class':<40}{'cells':>7}{'full load':>10}{'idle':>10}")
clock_names = [name for name in names if name.startswith("clock ")]
for name in clock_names:
    kind, root = name.split()[1], name.split()[-1]
    lines.append(f"{labels[kind] + ' (' + root + ')':<40}{int(figure(full_classes, name, 'cells')):>7}"
                 f"{mw(figure(full_classes, name))}{mw(figure(idle_classes, name))}")
totals = {}
for window, classes in (("full", full_classes), ("idle", idle_classes)):
    clock = [classes[name] for name in clock_names if name in classes]
    totals[window] = {
        "clock": sum(entry["total"] for entry in clock),
        "nets": sum(entry["switching"] for entry in clock),
        "cells": sum(entry["internal"] + entry["leakage"] for entry in clock),
        "flops": figure(classes, "flop") + figure(classes, "flop ungated"),
        "rest": figure(classes, "flop") + figure(classes, "flop ungated") + figure(classes, "combinational"),
    }
    totals[window]["all"] = totals[window]["clock"] + totals[window]["rest"]
full = totals["full"]
idle = totals["idle"]
clock_cells = sum(int(figure(full_classes, name, "cells")) for name in clock_names)
lines.append(f"{'clock tree':<40}{clock_cells:>7}{mw(full['clock'])}{mw(idle['clock'])}")
lines.append(f"{'  clock nets':<40}{'':>7}{mw(full['nets'])}{mw(idle['nets'])}")
lines.append(f"{'  clock cells, internal and leakage':<40}{'':>7}{mw(full['cells'])}{mw(idle['cells'])}")
for name, label in (("flop", "flops behind a gate"), ("flop ungated", "flops on an ungated clock"),
                    ("combinational", "combinational")):
    lines.append(f"{label:<40}{int(figure(full_classes, name, 'cells')):>7}"
                 f"{mw(figure(full_classes, name))}{mw(figure(idle_classes, name))}")
lines.append(f"{'rest (flops and combinational)':<40}{'':>7}{mw(full['rest'])}{mw(idle['rest'])}")
lines.append(f"{'standard cells':<40}{'':>7}{mw(full['all'])}{mw(idle['all'])}")
lines.append(f"{'clock tree share':<40}{'':>7}{100 * full['clock'] / full['all']:>9.1f}%"
             f"{100 * idle['clock'] / idle['all']:>9.1f}%")
lines.append("The flops' own clock-pin power is counted with the flops, and the clk and hclk port nets")
lines.append("ahead of the first buffer have no driving cell and are not counted.")
lines.append("")

# ----------------------------------------------------------------------
# Gated and ungated flops
# ----------------------------------------------------------------------
lines.append(f"gated flops  {gated_line.group(2)}% behind a clock gate ({flops_gated} of {flops_total}), "
             f"gated_flops {gated_line.group(1)}")
lines.append("")
lines.append("Ungated flops by register group (power in uW)")
lines.append(f"{'group':<30}{'flops':>6}{'clock':>11}{'full load':>11}{'idle':>9}")
full_flops = windows["full"][1]
idle_flops = windows["idle"][1]
for row in reasons:
    members = groups[row["group"]]
    roots = sorted({full_flops[flop]["root"] for flop, _ in members})
    full_power = sum(float(full_flops[flop]["total"]) for flop, _ in members)
    idle_power = sum(float(idle_flops[flop]["total"]) for flop, _ in members)
    lines.append(f"{row['group']:<30}{len(members):>6}{'/'.join(roots):>11}{1e6 * full_power:>11.2f}"
                 f"{1e6 * idle_power:>9.2f}")
    sources_seen = sorted({source_line(where) for _, where in members})
    lines.append(f"    flops    {' '.join(flop for flop, _ in members)}")
    lines.append(f"    source   {' '.join(sources_seen)}")
    lines.append(f"    reason   {row['reason']}")
lines.append("")

lines.append(f"KEY  clock tree {1e3 * full['clock']:.4f} of {1e3 * full['all']:.4f} mW at full load "
             f"({100 * full['clock'] / full['all']:.1f}%), {1e3 * idle['clock']:.4f} of {1e3 * idle['all']:.4f} mW "
             f"idle ({100 * idle['clock'] / idle['all']:.1f}%)")
lines.append(f"KEY  clock nets {1e3 * full['nets']:.4f} mW at full load, {1e3 * idle['nets']:.4f} mW idle")
lines.append(f"KEY  gated flops {gated_line.group(2)}% ({flops_gated} of {flops_total}), "
             f"{len(listed)} ungated in {len(groups)} register groups")

with open(args.output, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
