#!/usr/bin/env python3
# ----------------------------------------------------------------------
# exception_reasons.py
# Written reason above every SDC exception
# ----------------------------------------------------------------------
import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing", "set_clock_groups")

if len(sys.argv) < 2:
    sys.exit("usage: exception_reasons.py SDC...")

total = 0
missing = []
for path in sys.argv[1:]:
    with open(path) as source:
        lines = source.read().split("\n")
    comment = []
    continued = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not continued and text.split()[:1] and text.split()[0] in EXCEPTIONS:
            total += 1
            if len(re.findall(r"[A-Za-z0-9_]+", " ".join(comment))) < 3:
                missing.append(f"{path}:{number}: {text[:70]}")
        continued = text.endswith("\\")
        comment = comment + [text[1:]] if text.startswith("#") else []

for entry in missing:
    print(f"no reason  {entry}")
if total == 0:
    print(f"FAIL  exception_reasons: no exception found in {' '.join(sys.argv[1:])}")
    sys.exit(1)
if missing:
    print(f"FAIL  exception_reasons: {len(missing)} of {total} exceptions without a comment right above")
    sys.exit(1)
print(f"PASS  exception_reasons: {total} exceptions, each with a comment right above")
