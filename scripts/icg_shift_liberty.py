#!/usr/bin/env python3
# ==============================================================
# icg_shift_liberty.py    clock-gate arcs without their condition
# ==============================================================
"""Copy Liberty files, taking the condition off the clock gates' CLK to GCLK arcs.

The kit gives each ICG cell a CLK to GCLK fall arc under "(ENA) + (!ENA * SE)"
beside an arc without a condition. With test_mode held high the timer takes
only the conditioned arc and no rising edge passes the gate, so the shift
mode's registers behind a gate go untimed.

usage: icg_shift_liberty.py OUT_DIR LIB...
"""

import gzip
import os
import re
import sys

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)
for path in sys.argv[2:]:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    removed = 0
    pieces = re.split(r"(\n\s*cell\s*\()", text)
    for index in range(2, len(pieces), 2):
        if not pieces[index].lstrip().startswith("ICG"):
            continue
        pieces[index], count = re.subn(
            r'\n\s*(when|sdf_cond)\s*:\s*"\(ENA\) \S+ \(\S*ENA \S+ SE\)"\s*;', "", pieces[index])
        removed += count
    name = os.path.basename(path)
    if name.endswith(".gz"):
        name = name[:-3]
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write("".join(pieces))
    print(f"icg_shift_liberty: {name}: {removed} conditions removed")
