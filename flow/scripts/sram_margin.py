#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sram_margin.py
# SRAM timing margins from the worst macro paths
# ----------------------------------------------------------------------
import argparse
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--setup", required=True, help="sram_margin.tcl paths of the setup corner")
parser.add_argument("--hold", required=True, help="sram_margin.tcl paths of the hold corner")
parser.add_argument("--macros", type=int, default=10)
parser.add_argument("--min-slack", type=float, default=0.0, help="lowest slack (ns) that passes")
parser.add_argument("--output", required=True)
args = parser.parse_args()

READ_GROUPS = ("dout0", "dout1")
INPUT_GROUPS = ("addr0", "din0", "wmask0", "csb0", "web0", "addr1", "csb1")

number = r"(-?\d+\.\d+)"
line_rules = [
    ("ignore", re.compile(r"^$")),
    ("ignore", re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks clk and hclk\.$")),
    ("start", re.compile(r"^Startpoint: (\S+) \((.*)\)$")),
    ("end", re.compile(r"^Endpoint: (\S+) \((.*)\)$")),
    ("ignore", re.compile(r"^Path Group: \S+$")),
    ("type", re.compile(r"^Path Type: (max|min)$")),
    ("ignore", re.compile(r"^\s*Delay\s+Time\s+Description$")),
    ("ignore", re.compile(r"^-+$")),
    ("pin", re.compile(rf"^\s*{number}\s+{number} [v^] (\S+) \((\S+)\)$")),
    ("edge", re.compile(rf"^\s*{number}\s+{number}\s+clock (\S+) \((rise|fall) edge\)$")),
    ("event", re.compile(rf"^\s*{number}\s+{number}\s+(clock source latency|clock uncertainty|"
                         r"clock reconvergence pessimism|library setup time|library hold time)$")),
    ("total", re.compile(rf"^\s*{number}\s+data (arrival|required) time$")),
    ("slack", re.compile(rf"^\s*{number}\s+slack \((MET|VIOLATED)\)$")),
    ("none", re.compile(r"^No paths found\.$")),
]


class Failure(Exception):
    pass


def parse_path(lines, where):
    path = {"pins": [], "events": {}, "totals": {}, "edges": []}
    for text in lines:
        for kind, rule in line_rules:
            match = rule.match(text)
            if match:
                break
        else:
            raise Failure(f"{where}: unparsed line '{text}'")
        if kind == "start":
            path["start"] = match.group(1)
        elif kind == "end":
            path["end"] = match.group(1)
        elif kind == "type":
            path["type"] = match.group(1)
        elif kind == "pin":
            path["pins"].append((float(match.group(1)), float(match.group(2)), match.group(3),
                                 "required" in path["totals"] or "arrival" in path["totals"]))
        elif kind == "edge":
            path["edges"].append(match.group(4))
        elif kind == "event":
            path["events"][match.group(3)] = float(match.group(1))
        elif kind == "total":
            path["totals"].setdefault(match.group(2), float(match.group(1)))
        elif kind == "slack":
            path["slack"] = float(match.group(1))
        elif kind == "none":
            path["none"] = True
    return path


# Drivers that the SPEF left without parasitics, which no reported path may use
def read_unannotated(file_name):
    with open(file_name) as source:
        lines = source.read().split("\n")
    match = re.match(r"^Found (\d+) unannotated drivers\.$", lines[0])
    names = {line.strip().replace("\\", "") for line in lines[1:] if line.startswith(" ")}
    if not match or int(match.group(1)) != len(names):
        raise Failure(f"{file_name}: unannotated drivers not listed in full")
    return names


def read_paths(file_name, side):
    with open(file_name) as source:
        text = source.read().split("\n")
    header = {}
    sections = {}
    title = None
    for line in text:
        if line.startswith("#### "):
            title = line[5:]
            sections[title] = []
        elif title is None:
            if line:
                key, _, value = line.partition(" ")
                header[key] = value
        else:
            sections[title].append(line)
    if header.get("side") != side:
        raise Failure(f"{file_name}: side {header.get('side')}, expected {side}")
    if int(header.get("macros", "0")) != args.macros:
        raise Failure(f"{file_name}: {header.get('macros')} macros, expected {args.macros}")
    unannotated = read_unannotated(os.path.splitext(file_name)[0] + "_unannotated.txt")

    results = {}
    for title, lines in sections.items():
        name, group, pins = title.split()
        entry = {"pins": int(pins), "unconnected": 0, "tied": "", "tied_count": 0, "path": None}
        body = []
        for line in lines:
            if line.startswith("unconnected "):
                entry["unconnected"] = int(line.split()[1])
            elif line.startswith("unannotated "):
                entry["unannotated"] = int(line.split()[1])
            elif line.startswith("tied "):
                fields = line.split()
                entry["tied"] = " ".join(fields[1:-1])
                entry["tied_count"] = int(fields[-1])
            else:
                body.append(line)
        open_pins = entry["pins"] - entry["unconnected"] - entry["tied_count"]
        if not name.startswith("tap_") and entry.get("unannotated") != 0:
            raise Failure(f"{file_name} {title}: {entry.get('unannotated', 'no')} count of nets without parasitics")
        path = parse_path(body, f"{file_name} {title}")
        if open_pins > 0:
            if path.get("none") or "slack" not in path:
                raise Failure(f"{file_name} {title}: {open_pins} connected pins and no timed path")
            check_path(path, name, group, side, f"{file_name} {title}")
            bare = [pin for _, _, pin, _ in path["pins"] if pin in unannotated]
            if bare:
                raise Failure(f"{file_name} {title}: no parasitics on the net of {bare[0]}")
            entry["path"] = path
        elif "slack" in path:
            raise Failure(f"{file_name} {title}: a path on a group without connected pins")
        results[(name, group)] = entry
    return header, results


def check_path(path, name, group, side, where):
    if path.get("type") != side:
        raise Failure(f"{where}: path type {path.get('type')}")
    arrival = path["totals"].get("arrival")
    required = path["totals"].get("required")
    if arrival is None or required is None:
        raise Failure(f"{where}: no arrival or required time")
    expected = required - arrival if side == "max" else arrival - required
    if abs(expected - path["slack"]) > 0.0005:
        raise Failure(f"{where}: slack {path['slack']} against {expected:.4f} from the times")
    if "clock uncertainty" not in path["events"]:
        raise Failure(f"{where}: no clock uncertainty line")
    if name.startswith("tap_"):
        return
    if group.startswith("dout"):
        if path.get("start") != name:
            raise Failure(f"{where}: path starts at {path.get('start')}")
        clock_pin = f"{name}/clk{group[-1]}"
        points = [pin for pin in path["pins"] if not pin[3]]
        for index, (delay, _, pin, _) in enumerate(points):
            if pin.startswith(f"{name}/{group}[") and index > 0 and points[index - 1][2] == clock_pin:
                path["arc"] = delay
                break
        else:
            raise Failure(f"{where}: no {clock_pin} to {group} arc in the path")
    else:
        if path.get("end") != name:
            raise Failure(f"{where}: path ends at {path.get('end')}")
        check = "library setup time" if side == "max" else "library hold time"
        if check not in path["events"]:
            raise Failure(f"{where}: no {check} line")
        # Required times carry the setup time negated, the hold time as is
        path["check"] = -path["events"][check] if side == "max" else path["events"][check]


def short(name):
    return name.replace("u_delay_line.", "").replace(".u_macro", "")


# How many times its own delay the macro arc may take before the path fails
def factor(slack, delay):
    if delay <= 0.0:
        return "-"
    return f"x{(delay + slack) / delay:.2f}"


# A read cannot get faster than no delay at all
def shrink(slack, delay):
    if delay <= 0.0 or slack >= delay:
        return "any"
    return f"{100.0 * slack / delay:.0f}%"


try:
    setup_header, setup = read_paths(args.setup, "max")
    hold_header, hold = read_paths(args.hold, "min")
    if set(setup) != set(hold):
        raise Failure("the two corners list different macros or groups")
    macros = sorted({name for name, group in setup if not name.startswith("tap_")})
    if len(macros) != args.macros:
        raise Failure(f"{len(macros)} macros in the paths, expected {args.macros}")
    for name in macros:
        for group in READ_GROUPS + INPUT_GROUPS:
            if (name, group) not in setup:
                raise Failure(f"{name} {group} missing")
    taps = sorted({name for name, group in setup if name.startswith("tap_")})
    if len(taps) != 3:
        raise Failure(f"{len(taps)} tap sections, expected 3")
    for name in taps:
        for table in (setup, hold):
            if next(entry for (tap, _), entry in table.items() if tap == name)["path"] is None:
                raise Failure(f"no path for {name}")
    if not any(setup[(name, group)]["path"] for name in macros for group in READ_GROUPS):
        raise Failure("no read path on any macro")
except (Failure, OSError, ValueError, KeyError) as error:
    print(f"FAIL  sram_margin: {error}")
    sys.exit(1)

setup_corner = setup_header["corner"]
hold_corner = hold_header["corner"]
lines = [f"setup paths  {setup_corner}, parasitics {setup_header['spef']}",
         f"hold paths   {hold_corner}, parasitics {hold_header['spef']}",
         ""]
worst = {}
violations = []
uncertainty = {}


def note(kind, name, path, delay):
    if kind not in worst or path["slack"] < worst[kind][0]:
        worst[kind] = (path["slack"], name, delay)
    if path["slack"] < args.min_slack:
        violations.append(f"{short(name)} {kind} {path['slack']:.3f}")
    role = "read" if kind.startswith("dout") else "tap" if kind.startswith("tap_") else "input"
    side = "setup" if path["type"] == "max" else "hold"
    uncertainty.setdefault(f"{role} {side}", set()).add(abs(path["events"]["clock uncertainty"]))


# ----------------------------------------------------------------------
# Read paths
# ----------------------------------------------------------------------
lines.append("Read paths, macro clock to dout into the column capture registers")
lines.append(f"{'macro':<20}{'group':<7}{'setup':>8}{'clk-dout':>10}{'factor':>8}"
             f"{'hold':>8}{'clk-dout':>10}{'shrink':>8}  endpoint at {setup_corner}")
lines.append(f"{'':<27}{'(ns)':>8}{'(ns)':>10}{'':>8}{'(ns)':>8}{'(ns)':>10}")
unused = set()
for name in macros:
    for group in READ_GROUPS:
        late = setup[(name, group)]["path"]
        early = hold[(name, group)]["path"]
        if late is None:
            unused.add((group, f"{setup[(name, group)]['unconnected']} outputs without loads"))
            continue
        lines.append(f"{short(name):<20}{group:<7}{late['slack']:>8.3f}{late['arc']:>10.3f}"
                     f"{factor(late['slack'], late['arc']):>8}{early['slack']:>8.3f}{early['arc']:>10.3f}"
                     f"{shrink(early['slack'], early['arc']):>8}  {short(late['end'])}")
        note(f"{group} setup", name, late, late["arc"])
        note(f"{group} hold", name, early, early["arc"])
for group, state in sorted(unused):
    lines.append(f"{'every macro':<20}{group:<7}  {state}, no path")
lines.append("")

# ----------------------------------------------------------------------
# Input paths
# ----------------------------------------------------------------------
lines.append("Input paths into the macro pins, against the macro's own setup and hold times")
lines.append(f"{'macro':<20}{'group':<7}{'setup':>8}{'t_su':>8}{'factor':>8}"
             f"{'hold':>8}{'t_h':>8}  startpoint at {setup_corner}")
lines.append(f"{'':<27}{'(ns)':>8}{'(ns)':>8}{'':>8}{'(ns)':>8}{'(ns)':>8}")
tied = set()
for name in macros:
    for group in INPUT_GROUPS:
        entry = setup[(name, group)]
        late = entry["path"]
        early = hold[(name, group)]["path"]
        if late is None:
            tied.add((group, f"tied {entry['tied']}" if entry["tied_count"] else "unconnected"))
            continue
        lines.append(f"{short(name):<20}{group:<7}{late['slack']:>8.3f}{late['check']:>8.3f}"
                     f"{factor(late['slack'], late['check']):>8}{early['slack']:>8.3f}{early['check']:>8.3f}"
                     f"  {short(late['start'])}")
        note(f"{group} setup", name, late, late["check"])
        note(f"{group} hold", name, early, early["check"])
for group, state in sorted(tied):
    lines.append(f"{'every macro':<20}{group:<7}  {state}, no path")
lines.append("")

# ----------------------------------------------------------------------
# Tap reads
# ----------------------------------------------------------------------
# The capture registers are shared by the three taps, so a tap's read is
# the worst read of any macro, and only the stage after them is its own.
read_slack, read_macro, read_arc = worst["dout1 setup"]
lines.append("Tap reads, through port 1 of any macro and the column capture, then the tap's own stage")
lines.append(f"{'tap':<6}{'read setup':>12}{'clk-dout':>10}{'factor':>8}{'next setup':>12}{'next hold':>11}  worst macro")
lines.append(f"{'':<6}{'(ns)':>12}{'(ns)':>10}{'':>8}{'(ns)':>12}{'(ns)':>11}")
for name in ("tap_N", "tap_GN", "tap_G"):
    late = next(entry for (tap, _), entry in setup.items() if tap == name)["path"]
    early = next(entry for (tap, _), entry in hold.items() if tap == name)["path"]
    lines.append(f"{name[4:]:<6}{read_slack:>12.3f}{read_arc:>10.3f}{factor(read_slack, read_arc):>8}"
                 f"{late['slack']:>12.3f}{early['slack']:>11.3f}  {short(read_macro)}")
    note(f"{name} setup", name, late, 0.0)
    note(f"{name} hold", name, early, 0.0)
lines.append("")

# ----------------------------------------------------------------------
# Margins of the macro delays
# ----------------------------------------------------------------------
read_unc = max(uncertainty["read setup"])
input_unc = min(uncertainty["input setup"])
guard = input_unc - read_unc
lines.append(f"Margins of the macro delays at {setup_corner} (setup) and {hold_corner} (hold)")
lines.append(f"{'class':<14}{'slack':>8}{'delay':>8}{'limit':>8}{'factor':>8}  worst macro")
lines.append(f"{'':<14}{'(ns)':>8}{'(ns)':>8}{'(ns)':>8}")
for kind in sorted(worst):
    if kind.startswith("tap_"):
        continue
    slack, name, delay = worst[kind]
    if kind.startswith("dout") and kind.endswith("hold"):
        limit = max(delay - slack, 0.0)
    else:
        limit = delay + slack
    shown = f"x{limit / delay:.2f}" if delay > 0.0 else "-"
    lines.append(f"{kind:<14}{slack:>8.3f}{delay:>8.3f}{limit:>8.3f}{shown:>8}  {short(name)}")
lines.append("")
lines.extend(textwrap.wrap(
    "delay is the macro's own figure in the path: its clock-to-dout arc with the SDC's cell derate "
    "(1.10 late, 0.90 early), or its setup or hold time. limit is the value at which the path fails "
    "(a read's hold fails only if its arc falls below it), and factor is limit / delay, which holds for "
    "the view's own delay before the derate as well. The input setup slacks carry the SDC's guard band "
    f"of {guard:.2f} ns ({input_unc:.2f} ns uncertainty at the macro clock pins against {read_unc:.2f} ns), "
    "so an input path itself fails only that much later.", 100))
lines.append("")

input_worst = min((value for kind, value in worst.items()
                   if kind.endswith("setup") and not kind.startswith(("dout", "tap_"))), key=lambda item: item[0])
hold_worst = min((value for kind, value in worst.items() if kind.endswith("hold") and not kind.startswith("tap_")),
                 key=lambda item: item[0])
lines.append(f"KEY  read {read_slack:.3f} ns setup at {setup_corner} ({short(read_macro)}), "
             f"clock to dout {read_arc:.3f} ns may grow {factor(read_slack, read_arc)}")
lines.append(f"KEY  input {input_worst[0]:.3f} ns setup at {setup_corner} ({short(input_worst[1])}), "
             f"setup time {input_worst[2]:.3f} ns may grow {factor(input_worst[0], input_worst[2])}")
lines.append(f"KEY  taps " + ", ".join(
    f"{name[4:]} {worst[name + ' setup'][0]:.3f}" for name in ("tap_N", "tap_GN", "tap_G"))
    + f" ns setup after the capture")
lines.append(f"KEY  hold {hold_worst[0]:.3f} ns at {hold_corner} ({short(hold_worst[1])})")
lines.append("")

verdict = "PASS" if not violations else "FAIL"
lines.append(f"{verdict}  sram_margin: {len(violations)} macro or tap paths below {args.min_slack:.3f} ns, "
             f"worst read {read_slack:.3f} ns and input {input_worst[0]:.3f} ns setup at {setup_corner}, "
             f"{hold_worst[0]:.3f} ns hold at {hold_corner}")
if violations:
    lines.append("below the limit: " + ", ".join(violations[:8]) + (" ..." if len(violations) > 8 else ""))

with open(args.output, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if not violations else 1)
