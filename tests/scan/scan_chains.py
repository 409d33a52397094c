#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Scan chain trace and shift result check
# ----------------------------------------------------------------------
import argparse
import re
import sys

CHAINS = 8
DOMAINS = ["clk"] * 7 + ["hclk"]


def fail(message):
    print(f"error: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------
# Liberty pins
# ----------------------------------------------------------------------
def read_liberty(paths):
    """Direction and function of every pin, by cell."""
    cells = {}
    token = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)
    for path in paths:
        with open(path) as source:
            text = source.read().replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        words = []
        for match in token.finditer(text):
            comment, string, mark, word = match.groups()
            if comment:
                continue
            if mark == "{":
                kind = words[0] if words else ""
                name = words[1].strip('"') if len(words) > 1 else ""
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, {})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = cell.setdefault(name, {"direction": None, "function": None})
                words = []
            elif mark == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus"):
                    pin = None
                words = []
            elif mark == ";":
                if pin is not None and len(words) >= 3 and words[1] == ":":
                    if words[0] == "direction":
                        pin["direction"] = words[2].strip('"')
                    elif words[0] == "function":
                        pin["function"] = words[2].strip('"').replace(" ", "")
                words = []
            elif string or word:
                words.append(string or word)
            elif mark == ":":
                words.append(":")
        if stack:
            fail(f"{path}: unterminated group {stack[-1]}")
    return cells


def classify(cells):
    """Kind of every cell: scan flop, buffer, inverter, clock gate or logic."""
    kinds = {}
    for name, pins in cells.items():
        inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
        outputs = {pin: info["function"] for pin, info in pins.items() if info["direction"] == "output"}
        if {"SCD", "SCE"} <= set(inputs) and ("CLK" in inputs or "CLK_N" in inputs):
            kinds[name] = ("flop",)
        elif "GCLK" in outputs and "CLK" in inputs:
            kinds[name] = ("gate",)
        elif len(inputs) == 1 and len(outputs) == 1:
            source = inputs[0]
            output, function = next(iter(outputs.items()))
            if function in (source, f"({source})"):
                kinds[name] = ("buffer", source, output)
            elif function in (f"!{source}", f"(!{source})"):
                kinds[name] = ("inverter", source, output)
            else:
                kinds[name] = ("logic",)
        else:
            kinds[name] = ("logic",)
    return kinds


# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------
class Netlist:
    token = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},;.:=#]))")

    def __init__(self, path, cells):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        position = 0
        for match in self.token.finditer(text):
            if match.start() != position and text[position:match.start()].strip():
                break
            position = match.end()
            self.tokens.append(next(group for group in match.groups() if group is not None))
        if text[position:].strip():
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text '{text[position:position + 40].strip()}'")
        self.path = path
        self.cells = cells
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        self.module = None
        self.index = 0
        self.parse()

    def next(self):
        if self.index >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, value):
        found = self.next()
        if found != value:
            fail(f"{self.path}: expected '{value}' but found '{found}' (token {self.index})")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def parse(self):
        while self.peek() is not None:
            word = self.next()
            if word != "module":
                fail(f"{self.path}: '{word}' outside a module")
            if self.module is not None:
                fail(f"{self.path}: more than one module, only flat netlists are read")
            self.module = self.next()
            self.expect("(")
            while self.next() != ")":
                pass
            self.expect(";")
            while True:
                word = self.next()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    self.declaration(word)
                elif word == "assign":
                    self.assignment()
                else:
                    self.instance(word)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.next()
            if width is not None:
                self.widths[name] = width
            if kind != "wire":
                for bit in self.bits_of(name):
                    self.directions[bit] = kind
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                fail(f"{self.path}: bad declaration of {name}")

    def bits_of(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        """Bits of an expression, most significant first."""
        word = self.next()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"{self.path}: bad concatenation")
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "").lower()
            if base != "b":
                if any(digit in "xz?" for digit in digits):
                    fail(f"{self.path}: constant {word} not read")
                digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
            digits = digits.rjust(int(size), "0")[-int(size):]
            return [f"const{digit}" for digit in digits]
        if self.peek() == "[":
            self.next()
            bit = self.next()
            self.expect("]")
            return [f"{word}[{bit}]"]
        return self.bits_of(word)

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            fail(f"{self.path}: assignment widths differ at {left[0]}")
        for target, source in zip(left, right):
            if target in self.drivers or target in self.aliases:
                fail(f"{self.path}: {target} has two drivers")
            self.aliases[target] = source

    def instance(self, master):
        if self.peek() == "#":
            fail(f"{self.path}: parameters on instance of {master} not read")
        name = self.next()
        self.expect("(")
        pins = {}
        pin_info = self.cells.get(master)
        while True:
            word = self.next()
            if word == ")":
                break
            if word == ",":
                continue
            if word != ".":
                fail(f"{self.path}: instance {name} uses ordered connections")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{len(bits) - 1 - bit}]" for bit in range(len(bits))]
            direction = None
            if pin_info is not None and pin in pin_info:
                direction = pin_info[pin]["direction"]
            for pin_bit, net in zip(names, bits):
                pins[pin_bit] = net
                if direction == "output":
                    if net in self.drivers or net in self.aliases:
                        fail(f"{self.path}: {net} has two drivers")
                    self.drivers[net] = (name, pin_bit)
        self.expect(";")
        if name in self.instances:
            fail(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------
class Tracer:
    def __init__(self, netlist, kinds):
        self.netlist = netlist
        self.kinds = kinds

    def kind(self, instance):
        master = self.netlist.instances[instance][0]
        return self.kinds.get(master, ("unknown",))

    def source(self, net, through_gates=False):
        """First flop, port or other cell behind a net, through buffers and inverters."""
        inverted = False
        self.passed = 0
        for _ in range(1000):
            if net.startswith("const"):
                return ("constant", net, inverted)
            if self.netlist.directions.get(net) == "input":
                return ("port", net, inverted)
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return ("undriven", net, inverted)
            instance, pin = driver
            kind = self.kind(instance)
            pins = self.netlist.instances[instance][1]
            if kind[0] == "flop" and pin in ("Q", "Q_N"):
                return ("flop", instance, inverted != (pin == "Q_N"))
            if kind[0] in ("buffer", "inverter") and pin == kind[2] and kind[1] in pins:
                inverted = inverted != (kind[0] == "inverter")
                net = pins[kind[1]]
                self.passed += 1
                continue
            if through_gates and kind[0] == "gate" and pin == "GCLK" and "CLK" in pins:
                net = pins["CLK"]
                continue
            return ("cell", f"{instance} ({self.netlist.instances[instance][0]}.{pin})", inverted)
        return ("loop", net, inverted)

    def clock(self, instance):
        pins = self.netlist.instances[instance][1]
        pin = "CLK" if "CLK" in pins else "CLK_N"
        if pin not in pins:
            return ("unclocked", False)
        found, name, inverted = self.source(pins[pin], through_gates=True)
        if found != "port":
            return (f"{found} {name}", False)
        return (name, inverted != (pin == "CLK_N"))

    def chain(self, index):
        """Flops from scan_in to scan_out, with their clock and the polarity at the output."""
        members = []
        seen = set()
        inverted = False
        self.buffers = 0
        net = f"scan_out[{index}]"
        if self.netlist.directions.get(net) != "output":
            return members, inverted, f"port {net} not found"
        while True:
            found, name, flip = self.source(net)
            inverted = inverted != flip
            self.buffers += self.passed
            if found == "port":
                members.reverse()
                if name != f"scan_in[{index}]":
                    return members, inverted, f"starts at port {name}"
                return members, inverted, None
            if found != "flop":
                members.reverse()
                return members, inverted, f"reaches {found} {name} after {len(members)} flops from the output"
            if name in seen:
                members.reverse()
                return members, inverted, f"loops at {name}"
            seen.add(name)
            root, falling = self.clock(name)
            members.append((name, root, falling))
            pins = self.netlist.instances[name][1]
            if "SCD" not in pins:
                members.reverse()
                return members, inverted, f"{name} has no SCD connection"
            net = pins["SCD"]


def shift_delay(members):
    """Cycles from scan_in to scan_out, both a quarter period after the
    rising edge, counted in quarter periods on the way."""
    time = 1
    for _, _, falling in members:
        edge = 2 if falling else 0
        time += (edge - time) % 4 or 4
    return time // 4 if time % 4 == 0 else time // 4 + 1


def trace(arguments):
    cells = read_liberty(arguments.liberty)
    kinds = classify(cells)
    netlist = Netlist(arguments.netlist, cells)
    tracer = Tracer(netlist, kinds)

    # Masters without a model
    models = set()
    for path in arguments.models:
        with open(path) as source:
            models.update(re.findall(r"(?m)^module\s+([A-Za-z_][A-Za-z0-9_$]*)", source.read()))
    stubs = set()
    for instance, (master, pins) in netlist.instances.items():
        if master in models:
            continue
        if pins:
            fail(f"{master} ({instance}) has connections and no simulation model")
        stubs.add(master)
    with open(arguments.stubs, "w") as stub_file:
        stub_file.write("// Generated by tests/scan/scan_chains.py: cells without signal pins\n")
        for master in sorted(stubs):
            stub_file.write(f"module {master}();\nendmodule\n")

    member_file = open(arguments.members, "w") if arguments.members else None
    scan_flops = {name for name, (master, _) in netlist.instances.items() if kinds.get(master, ("",))[0] == "flop"}
    chained = {}
    errors = []
    lines = []
    for index in range(CHAINS):
        members, inverted, error = tracer.chain(index)
        roots = sorted({root for _, root, _ in members})
        falling = sum(1 for _, _, edge in members if edge)
        for position, (name, root, edge) in enumerate(members):
            if member_file:
                member_file.write(f"{index} {position} {root} {'fall' if edge else 'rise'} {name.lstrip(chr(92))}\n")
            if name in chained:
                errors.append(f"chain {index}: {name} is also on chain {chained[name]}")
            chained[name] = index
        if error:
            errors.append(f"chain {index}: {error}")
        if roots != [DOMAINS[index]] and members:
            errors.append(f"chain {index}: clocked from {', '.join(roots)}, not {DOMAINS[index]} alone")
        if inverted:
            errors.append(f"chain {index}: inverts between scan_in and scan_out")
        first = members[0][0] if members else "-"
        last = members[-1][0] if members else "-"
        delay = shift_delay(members) if not error else -1
        lines.append(f"chain {index} domain {'/'.join(roots) or '-'} flops {len(members)} falling {falling} "
                     f"inverted {int(inverted)} buffers {tracer.buffers} delay {delay} first {first.lstrip(chr(92))} last {last.lstrip(chr(92))}")
    if member_file:
        member_file.close()
    unchained = sorted(scan_flops - set(chained))
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

    with open(arguments.output, "w") as output:
        output.write(f"netlist {arguments.netlist}\n")
        output.write(f"scan_flops {len(scan_flops)} chained {len(chained)}\n")
        for line in lines:
            output.write(line + "\n")
        for error in errors:
            output.write(f"trace_error {error}\n")
    for line in lines:
        print(line)
    print(f"scan flops {len(scan_flops)}, on chains {len(chained)}")
    for error in errors:
        print(f"trace error: {error}")
    return 3 if errors else 0


# ----------------------------------------------------------------------
# Shift result against the trace
# ----------------------------------------------------------------------
def read_trace(path):
    chains = {}
    errors = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains[int(words[1])] = fields
            elif words[0] == "trace_error":
                errors.append(line.strip()[len("trace_error "):])
            elif words[0] not in ("netlist", "scan_flops"):
                fail(f"{path}: unparsed line '{line.strip()}'")
    return chains, errors


def read_stitch_report(path):
    chains = {}
    with open(path) as source:
        header = source.readline().split()
        if header[:3] != ["chain", "domain", "flops"]:
            fail(f"{path}: unexpected header")
        for line in source:
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[4] != "/":
                fail(f"{path}: unparsed line '{line.strip()}'")
            chains[int(words[0])] = {
                "domain": words[1], "flops": words[2],
                "first": words[3].replace("\\", ""), "last": words[5].replace("\\", ""),
            }
    return chains


def compare(arguments):
    chains, errors = read_trace(arguments.trace)
    measured = {}
    cycles = compared = None
    with open(arguments.result) as source:
        for line in source:
            words = line.split()
            if len(words) == 8 and words[0] == "chain" and words[2] == "delay":
                measured[int(words[1])] = {"delay": int(words[3]), "polarity": words[5], "match": words[7]}
            elif len(words) == 4 and words[0] == "cycles" and words[2] == "compared":
                cycles, compared = int(words[1]), int(words[3])
            elif len(words) == 2 and words[0] == "seed":
                continue
            elif words:
                fail(f"{arguments.result}: unparsed line '{line.strip()}'")
    if cycles is None or compared < 256:
        fail(f"{arguments.result}: no run length, or fewer than 256 cycles compared")
    report = read_stitch_report(arguments.report) if arguments.report else None

    print(f"{'chain':<6} {'domain':<6} {'flops':>6} {'falling':>7} {'expected':>8} {'measured':>8} {'polarity':<9} result")
    for index in range(CHAINS):
        expected = chains.get(index)
        result = measured.get(index)
        if expected is None:
            errors.append(f"chain {index}: not in the trace")
            continue
        if result is None:
            errors.append(f"chain {index}: no shift result")
            continue
        verdict = "ok"
        if int(expected["delay"]) > cycles - compared:
            verdict = "run too short"
        elif result["polarity"] == "none":
            verdict = "broken"
        elif result["polarity"] == "inverted":
            verdict = "inverted"
        elif int(expected["delay"]) < 0:
            verdict = "unknown"
        elif result["delay"] < int(expected["delay"]):
            verdict = "short"
        elif result["delay"] > int(expected["delay"]):
            verdict = "long"
        if report is not None:
            stitched = report.get(index)
            if stitched is None:
                verdict += ", not in stitch report"
            elif (stitched["flops"], stitched["domain"], stitched["first"], stitched["last"]) != \
                    (expected["flops"], expected["domain"], expected["first"], expected["last"]):
                verdict = ("" if verdict == "ok" else verdict + ", ") + (
                    f"stitch report has {stitched['flops']} flops {stitched['first']} / {stitched['last']}")
        if verdict != "ok":
            errors.append(f"chain {index}: {verdict}")
        delay = result["delay"] if result["polarity"] != "none" else "-"
        print(f"{index:<6} {expected['domain']:<6} {expected['flops']:>6} {expected['falling']:>7} "
              f"{expected['delay']:>8} {delay:>8} {result['polarity']:<9} {verdict}")
    if report is None:
        print("stitch report not compared (none given)")
    for error in errors:
        print(f"error: {error}")
    return 3 if errors else 0


def stitch(arguments):
    chains, errors = read_trace(arguments.trace)
    report = read_stitch_report(arguments.report)
    for index in range(CHAINS):
        traced = chains.get(index)
        stitched = report.get(index)
        if traced is None or stitched is None:
            errors.append(f"chain {index}: not in the {'trace' if traced is None else 'stitch report'}")
            continue
        if (stitched["flops"], stitched["domain"], stitched["first"], stitched["last"]) != \
                (traced["flops"], traced["domain"], traced["first"], traced["last"]):
            errors.append(f"chain {index}: traced {traced['flops']} flops {traced['first']} / {traced['last']}, "
                          f"stitch report has {stitched['flops']} flops {stitched['first']} / {stitched['last']}")
        print(f"chain {index} domain {traced['domain']} flops {traced['flops']}")
    for error in errors:
        print(f"error: {error}")
    return 3 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--netlist", required=True)
    trace_command.add_argument("--liberty", action="append", required=True)
    trace_command.add_argument("--models", action="append", default=[])
    trace_command.add_argument("--stubs", required=True)
    trace_command.add_argument("--output", required=True)
    trace_command.add_argument("--members")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--trace", required=True)
    compare_command.add_argument("--result", required=True)
    compare_command.add_argument("--report")
    stitch_command = commands.add_parser("stitch")
    stitch_command.add_argument("--trace", required=True)
    stitch_command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.exit({"trace": trace, "compare": compare, "stitch": stitch}[arguments.command](arguments))


if __name__ == "__main__":
    main()
