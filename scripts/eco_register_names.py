#!/usr/bin/env python3
# ==============================================================
# eco_register_names.py    RTL names for the spares of a metal ECO
# ==============================================================
"""Rename, in a copy of an ECO's netlist, each spare register that the ECO
used to the name of the register it implements, so that an equivalence
check that pairs registers by name pairs it with the RTL's.

usage: eco_register_names.py SPARES.txt NETLIST.v
"""

import re
import sys

record_path, netlist_path = sys.argv[1:3]
names = {}
for line in open(record_path):
    fields = line.split()
    if fields and fields[0] == "register":
        names[fields[2]] = fields[1].replace("\\", "")
if not names:
    sys.exit(f"eco_register_names: no register in {record_path}")

text = open(netlist_path).read()
for spare, register in names.items():
    pattern = re.compile(r"(\n\s*\w+\s+)" + re.escape(spare) + r"(\s*\()")
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"eco_register_names: {spare} found {count} times in {netlist_path}")
open(netlist_path, "w").write(text)
print(f"eco_register_names: {len(names)} spare registers take their RTL names")
