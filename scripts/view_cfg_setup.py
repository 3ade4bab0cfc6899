#!/usr/bin/env python3
# ==============================================================
# view_cfg_setup.py    cfg_clk setup margin in a Liberty view
# ==============================================================

import fnmatch
import re
import sys

# The model relates every arc to core_clk, and the chip applies core_clk's
# 30 ps setup uncertainty to it. Inputs captured on cfg_clk carry 60 ps in
# the block's constraints, so their setup arcs get the other 30 ps here.
# cfg_rst_n is captured on both clocks, and its cfg_clk path binds.
CFG_INPUTS = ["cfg_aw*", "cfg_w*", "cfg_b*", "cfg_ar*", "cfg_rready", "cfg_rst_n"]
EXTRA_PS   = 30.0

path = sys.argv[1]
text = open(path).read()

if not re.search(r'time_unit\s*:\s*"1ps"', text):
    sys.exit(f"view_cfg_setup: {path} has no 1ps time unit")

pin_start = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{', re.M)
values    = re.compile(r'values\(([^;]*)\);', re.S)

pieces = []
done = 0
tables = 0
position = 0
for match in pin_start.finditer(text):
    name = match.group(2)
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in CFG_INPUTS):
        continue
    indent = match.group(1)
    end = text.find("\n" + indent + "}", match.end())
    if end < 0:
        sys.exit(f"view_cfg_setup: pin {name} has no end")
    body = text[match.start():end]

    def shift_setup(timing):
        global tables
        block = timing.group(0)
        if "setup_rising" not in block:
            return block
        tables += 1
        return values.sub(lambda v: "values(" + re.sub(
            r"-?\d+(\.\d+)?(e-?\d+)?",
            lambda n: f"{float(n.group(0)) + EXTRA_PS:.2f}", v.group(1)) + ");", block)

    body = re.sub(r"timing\(\)\s*\{.*?\n\s*\}\n\s*\}", shift_setup, body, flags=re.S)
    pieces.append(text[position:match.start()])
    pieces.append(body)
    position = end
    done += 1

pieces.append(text[position:])
if done == 0 or tables == 0:
    sys.exit(f"view_cfg_setup: no cfg input setup arc found in {path}")

open(path, "w").write("".join(pieces))
print(f"view_cfg_setup: {done} cfg inputs, {tables} setup arcs +{EXTRA_PS:.0f} ps in {path}")
