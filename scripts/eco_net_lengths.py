#!/usr/bin/env python3
# ==============================================================
# eco_net_lengths.py    routed nets that an ECO changed
# ==============================================================
"""List the nets whose routing differs between two DEF files, with their
pins, routed length and layers, longest first.

usage: eco_net_lengths.py START.def ECO.def
"""

import re
import sys


def read_nets(path):
    text = open(path).read()
    if "\nNETS " not in text or "END NETS" not in text:
        sys.exit(f"eco_net_lengths: no NETS section in {path}")
    section = text[text.index("\nNETS "):text.index("END NETS")]
    return {chunk.split()[0]: chunk for chunk in re.split(r"\n\s*- ", section)[1:]}


def routed(chunk, units):
    total = 0
    layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:TAPER\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)",
                             chunk):
        layers.add(match.group(1))
        last_x = last_y = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2)):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            if last_x is not None:
                total += abs(x - last_x) + abs(y - last_y)
            last_x, last_y = x, y
    return total / units, layers


start_path, eco_path = sys.argv[1:3]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(eco_path).read()).group(1))
start, eco = read_nets(start_path), read_nets(eco_path)
changed = [name for name in eco if start.get(name) != eco[name]]
rows = []
for name in changed:
    length, layers = routed(eco[name], units)
    pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", eco[name].split("+")[0]))
    rows.append((length, name, pins, sorted(layers)))
rows.sort(reverse=True)
used = sorted(set().union(*[row[3] for row in rows])) if rows else []
print(f"eco_net_lengths: {len(changed)} nets changed, {sum(row[0] for row in rows):.1f} um, "
      f"layers {' '.join(used)}, {len(set(start) - set(eco))} nets gone")
for length, name, pins, layers in rows:
    print(f"{name:32s} {pins:3d} pins {length:8.1f} um  {' '.join(layers)}")
