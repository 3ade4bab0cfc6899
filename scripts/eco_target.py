#!/usr/bin/env python3
# ==============================================================
# eco_target.py    patched netlist with the routed block's scan
# ==============================================================
"""Write the target netlist of a functional ECO.

The synthesized netlist of the patched RTL has plain flops and tied scan
outputs. The target keeps its logic and gives every register that the routed
block already has that block's scan flop, scan enable and chain order, so that
the netlist change touches the function only. Registers that are new stay
plain flops here; the ECO stage swaps and stitches them.

usage: eco_target.py SYNTH.v CHAINS.txt TARGET.v
"""

import re
import sys

synth_file, chains_file, target_file = sys.argv[1:4]

ENABLE_PORT = "scan_en"
INVERTER = "INVx1_ASAP7_75t_R"


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return "\\" + name + " "


# --------------------------------------------------------------
# Chains of the routed block
# --------------------------------------------------------------

# flop CHAIN POSITION NAME MASTER INVERSIONS: the register and the
# inverters between its predecessor (or scan_in) and its SI pin.
# out CHAIN INVERSIONS INSTANCE MASTER: the inverters between the last
# register and the scan output buffer.
chains = {}
outputs = {}
with open(chains_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "flop":
            chain, position = int(fields[1]), int(fields[2])
            chains.setdefault(chain, []).append(
                (position, plain(fields[3]), fields[4], int(fields[5])))
        elif fields[0] == "out":
            outputs[int(fields[1])] = (int(fields[2]), fields[3], fields[4])
        else:
            sys.exit(f"eco_target: unparsed line in {chains_file}: {line.strip()}")
for chain in chains.values():
    chain.sort()
if sorted(chains) != sorted(outputs) or not chains:
    sys.exit("eco_target: chain record without matching scan outputs")

# --------------------------------------------------------------
# Synthesized netlist
# --------------------------------------------------------------

text = open(synth_file).read()
head, body = text.split(");", 1)
statements = body.split(";")

cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")

flops = {}
for index, statement in enumerate(statements):
    match = cell_pattern.match(statement)
    if not match or not match.group(1).startswith("DFFHQN"):
        continue
    pins = dict(pin_pattern.findall(match.group(3)))
    flops[plain(match.group(2).lstrip("\\"))] = {"index": index, "pins": pins,
                                                 "cell": match.group(1)}

# --------------------------------------------------------------
# Scan connections
# --------------------------------------------------------------

new_wires = []
added = []
scan_pins = {}
stale = []


def flop_output(name):
    flop = flops[name]
    if "QN" not in flop["pins"]:
        net = f"eco_scan_qn_{len(new_wires)}"
        new_wires.append(net)
        flop["pins"]["QN"] = net
    return flop["pins"]["QN"]


def through_inverters(net, count, label):
    if count % 2 == 0:
        return net
    inverted = f"eco_scan_{label}"
    new_wires.append(inverted)
    added.append(f"  {INVERTER} {escaped('eco_scan_inverter_' + label)}(.A({net}), .Y({inverted}))")
    return inverted


for chain, members in sorted(chains.items()):
    source = f"scan_in[{chain}]"
    pending = 0
    for position, name, master, inversions in members:
        pending += inversions
        if name not in flops:
            # A register that the patch removes: its successor takes its
            # predecessor, and the chain loses one inversion
            stale.append(name)
            continue
        scan_pins[name] = (master, through_inverters(source, pending, f"{chain}_{position}"))
        source = flop_output(name)
        pending = 0
    inversions, buffer_name, buffer_master = outputs[chain]
    tail = through_inverters(source, pending + inversions, f"{chain}_out")
    added.append(f"  {buffer_master} {escaped(plain(buffer_name))}(.A({tail}), .Y(scan_out[{chain}]))")

for name, (master, scan_in) in scan_pins.items():
    flop = flops[name]
    pins = dict(flop["pins"])
    pins["SE"] = ENABLE_PORT
    pins["SI"] = scan_in
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    statements[flop["index"]] = f"\n  {master} {escaped(name)}({connections})"

# The synthesized scan outputs are buffers of a tie
for index, statement in enumerate(statements):
    if re.search(r"\.Y\(scan_out\[\d+\]\)", statement):
        statements[index] = ""

kept = [statement for statement in statements if statement.strip()]
end = kept.pop()
if "endmodule" not in end:
    sys.exit("eco_target: no endmodule at the end of the netlist")
declarations = "".join(f"\n  wire {net};" for net in new_wires)
cells = "".join(f"\n{cell};" for cell in added)

with open(target_file, "w") as handle:
    handle.write(head + ");" + declarations)
    handle.write(";".join(kept) + ";" + cells + end)

new_flops = sorted(set(flops) - set(scan_pins))
print(f"eco_target: {len(scan_pins)} registers keep their scan flop, {len(new_flops)} are new, "
      f"{len(stale)} leave the chains")
for name in new_flops:
    print(f"eco_target: new register {name}")
for name in stale:
    print(f"eco_target: removed register {name}")
