#!/usr/bin/env python3
# ==============================================================
# check_view_netlist.py    netlist view against sign-off and SPEF
# ==============================================================

import hashlib
import re
import sys
from collections import Counter

view_netlist, signoff_netlist, spef_file = sys.argv[1:4]

failures = 0


def miss(message):
    global failures
    print("view_netlist: " + message)
    failures += 1


def digest(file_name):
    with open(file_name, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def bits(name, bus):
    if not bus:
        return [name]
    high, low = (int(value) for value in bus)
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, index) for index in range(low, high + step, step)]


# Nets and instances of a flat netlist
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(file_name):
    nets = set()
    instances = {}
    with open(file_name) as source:
        for line in source:
            match = DECLARATION.match(line)
            if match:
                kind, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if name.startswith("\\"):
                        name = name[1:]
                    nets.update(bits(name, (high, low) if high else None))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "assign"):
                name = match.group(2)
                instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    return nets, instances


# ==============================================================
# Netlist against the one sign-off timed
# ==============================================================

view_nets, view_instances = read_netlist(view_netlist)
signoff_nets, signoff_instances = read_netlist(signoff_netlist)
same_file = digest(view_netlist) == digest(signoff_netlist)
print("view_netlist: %d instances, %d nets; sign-off netlist %d instances, %d nets; %s" % (
    len(view_instances), len(view_nets), len(signoff_instances), len(signoff_nets),
    "same SHA-256" if same_file else "files differ"))
if not view_instances:
    miss("no instance read from " + view_netlist)
if view_instances != signoff_instances:
    only_view = sorted(set(view_instances) - set(signoff_instances))
    only_signoff = sorted(set(signoff_instances) - set(view_instances))
    changed = sorted(name for name in set(view_instances) & set(signoff_instances)
                     if view_instances[name] != signoff_instances[name])
    miss("instances differ: %d only in the view, %d only in sign-off, %d of another cell (%s)" % (
        len(only_view), len(only_signoff), len(changed), ", ".join((only_view + only_signoff + changed)[:5])))
if view_nets != signoff_nets:
    miss("nets differ from the sign-off netlist")

# ==============================================================
# SPEF against the netlist
# ==============================================================

names = {}
spef_nets = set()
design = None
with open(spef_file) as spef:
    section = None
    for line in spef:
        if line.startswith("*DESIGN "):
            design = line.split('"')[1]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            net = line.split()[1]
            net = names.get(net, net)
            spef_nets.add(net.replace("\\", ""))
        elif section == "map" and re.match(r"\*\d+\s+\S", line):
            index, name = line.split(None, 1)
            names[index] = name.strip()
if design != "wae":
    miss("SPEF design is %s, not wae" % design)
missing = sorted(view_nets - spef_nets)
extra = sorted(spef_nets - view_nets)
print("view_netlist: %d nets in the netlist, %d D_NET entries, %d nets without one, %d entries for no net" % (
    len(view_nets), len(spef_nets), len(missing), len(extra)))

# A net with one connection (an unused macro or cell output) has no wire
# and nothing to annotate; any other net without a D_NET is a miss.
with open(view_netlist) as source:
    uses = Counter(re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", source.read()))
dangling = [name for name in missing if uses[name] + uses["\\" + name] <= 2]
print("view_netlist: %d of the nets without a D_NET have one connection" % len(dangling))
for name in missing:
    if name in dangling:
        print("view_netlist: no D_NET for %s (one connection)" % name)
    else:
        miss("no D_NET for %s" % name)
for name in extra[:5]:
    miss("D_NET %s names no net of the netlist" % name)

print("view_netlist: PASS" if failures == 0 else "view_netlist: FAIL (%d)" % failures)
