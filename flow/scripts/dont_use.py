#!/usr/bin/env python3
# ----------------------------------------------------------------------
# dont_use.py
# Cells withdrawn from the reduced cell list
# ----------------------------------------------------------------------
import re
import sys

liberty, output = sys.argv[1], sys.argv[2]
prefix = "sky130_fd_sc_hd__"

withdrawn = [
    r"fa_\d+", r"fah_\d+", r"fahcin_\d+", r"fahcon_\d+", r"ha_\d+",
    r"maj3_\d+", r"mux4_\d+",
    r"a2bb2o_\d+", r"a2bb2oi_\d+", r"o2bb2a_\d+", r"o2bb2ai_\d+",
    r"dlx\w+", r"dlr\w+", r"lpflow_inputisolatch_\d+",
    r"\w+_16",
]
kept = [r"clkbuf_16", r"clkinv_16"]

with open(liberty) as source:
    cells = re.findall(r'^\s*cell\s*\(\s*"?(' + prefix + r'\w+?)"?\s*\)', source.read(), re.M)
if len(cells) < 100:
    sys.exit(f"error: only {len(cells)} cells read from {liberty}")

names = []
for cell in cells:
    short = cell[len(prefix):]
    if any(re.fullmatch(pattern, short) for pattern in kept):
        continue
    if any(re.fullmatch(pattern, short) for pattern in withdrawn):
        names.append(cell)

for required in ("fa_1", "ha_1", "maj3_1", "mux4_1", "dlxtp_1", "buf_16"):
    if prefix + required not in names:
        sys.exit(f"error: {prefix}{required} missing from the withdrawn list")
for required in ("sdlclkp_1", "dlclkp_1", "clkbuf_16", "clkinv_16"):
    if prefix + required in names:
        sys.exit(f"error: {prefix}{required} must stay allowed")

with open(output, "w") as target:
    target.write("\n".join(sorted(set(names))) + "\n")
print(f"{output}: {len(set(names))} of {len(cells)} cells withdrawn")
