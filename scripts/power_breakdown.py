#!/usr/bin/env python3
# ==============================================================
# power_breakdown.py    power and area of a sign-off run by group
# ==============================================================
"""Print the power and area of a finished sign-off run by group.

usage: power_breakdown.py RUN_FOLDER [--json FILE]
"""

import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "wae.limits.toml")

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_KINDS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32"]
CLOCK_PORT = "core_clk"
SCAN_ENABLE_PORT = "scan_en"
SLEW_S = 20e-12
POWER_TOLERANCE_MW = 0.05
AREA_TOLERANCE_UM2 = 1.0
GATE_ROWS = 20

REPAIR_PREFIXES = ("rebuffer", "load", "split", "wire", "remap")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
REPEATER_PATTERN = re.compile(r"(BUF|INV|CKINV|HB)")
REGISTER_PATTERN = re.compile(r"(SDFH|DFF)")


def fail(message):
    sys.exit("power_breakdown: " + message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def flavour(cell):
    return cell.rsplit("_", 1)[-1]


def repeater(cell):
    return REPEATER_PATTERN.match(cell) is not None


def register(cell):
    return REGISTER_PATTERN.match(cell) is not None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# --------------------------------------------------------------
# Arguments and inputs
# --------------------------------------------------------------

arguments = sys.argv[1:]
json_file = None
if "--json" in arguments:
    position = arguments.index("--json")
    if position + 1 >= len(arguments):
        fail("--json needs a file name")
    json_file = arguments[position + 1]
    del arguments[position:position + 2]
if len(arguments) != 1:
    sys.exit(__doc__.strip())
run = arguments[0]

instances_file = need(os.path.join(run, "power", "instances.tsv"))
report_file = need(os.path.join(run, "report.json"))
activity_file = need(os.path.join(run, "activity", "activity.tcl"))
netlist_file = need(os.path.join(run, "layout", "final.v"))
cell_lefs = [need(os.path.join(KIT, "lef", f"asap7sc7p5t_28_{suffix}_1x_220121a.lef"))
             for suffix in FLAVOURS]
macro_lefs = [need(os.path.join(KIT, "lef", kind + ".lef")) for kind in MACRO_KINDS]
macro_libs = {kind: need(os.path.join(KIT, "lib", "NLDM", kind + ".lib")) for kind in MACRO_KINDS}
register_libs = {suffix: need(os.path.join(KIT, "lib", "NLDM",
                                          f"asap7sc7p5t_SEQ_{threshold}_TT_nldm_220123.lib"))
                 for suffix, threshold in FLAVOURS.items()}

with open(need(LIMITS), "rb") as handle:
    fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

with open(report_file) as handle:
    report = json.load(handle)
# Figures come bare at the top level and as {"value": ...} under each check.
try:
    figures = {name: entry["value"] if isinstance(entry, dict) else entry
               for name, entry in report["figures"].items()}
    power_mw = figures["power_mw"]
    cell_area_um2 = figures["cell_area_um2"]
except (KeyError, TypeError) as error:
    fail(f"report.json lacks figure {error}")

# --------------------------------------------------------------
# Per-instance power
# --------------------------------------------------------------

# name -> (cell, internal, switching, leakage, total) in watts
power = {}
with open(instances_file) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in {instances_file}")
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6 or fields[0] in power:
                raise ValueError
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"unparsed line {number} in {instances_file}: {line.strip()}")

# --------------------------------------------------------------
# Activity
# --------------------------------------------------------------

# The file ends with the Tcl loop that applies the values, which is skipped.
activity = {}
activity_pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with open(activity_file) as handle:
    for number, line in enumerate(handle, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = activity_pattern.match(line.strip())
        if not match:
            fail(f"unparsed line {number} in {activity_file}: {line.strip()}")
        pin = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[pin] = (float(match.group(2)), float(match.group(3)))


def pin_activity(instance, pin):
    key = instance + "." + pin
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


# --------------------------------------------------------------
# Kit cells
# --------------------------------------------------------------

# Sizes and pin directions
sizes = {}
directions = defaultdict(dict)
for lef in cell_lefs + macro_lefs:
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["PIN"] and macro:
                pin = re.sub(r"\[.*", "", words[1])
            elif words[:1] == ["DIRECTION"] and pin:
                directions[macro][pin] = words[1].lower()


def liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read().replace("\\\n", " "), flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1]["attributes"][token] = tokens[index + 2].strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            words = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = {"kind": token, "args": words, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attributes"][token] = words
        else:
            fail(f"unparsed Liberty near '{token}' in {path}")
    library = root["groups"][0]
    count, unit = re.match(r"([\d.]+)(\w+)", library["attributes"]["time_unit"]).groups()
    library["time_s"] = float(count) * {"ps": 1e-12, "ns": 1e-9}[unit]
    count, unit = library["attributes"]["capacitive_load_unit"]
    volts = float(library["attributes"]["voltage_unit"].rstrip("V"))
    library["energy_j"] = float(count) * {"ff": 1e-15, "pf": 1e-12}[unit.lower()] * volts ** 2
    return library


def subgroups(group, kind, name=None):
    return [child for child in group["groups"]
            if child["kind"] == kind and (name is None or child["args"][:1] == [name])]


def table_value(table, slew):
    values = [float(word) for word in ",".join(table["attributes"]["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    index = [float(word) for word in ",".join(table["attributes"].get("index_1", [])).split(",") if word]
    if len(index) != len(values):
        fail(f"power table {table['args']} is not one-dimensional")
    if slew <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def pin_energy(library, cell, pin):
    """Internal energy in joules per toggle of an input pin, with its when condition."""
    groups = []
    for cell_group in subgroups(library, "cell", cell):
        for pin_group in subgroups(cell_group, "pin", pin):
            for power_group in subgroups(pin_group, "internal_power"):
                slew = SLEW_S / library["time_s"]
                edges = [table_value(table, slew) for kind in ("rise_power", "fall_power")
                         for table in subgroups(power_group, kind)]
                energy = sum(edges) / max(len(edges), 1) * library["energy_j"]
                groups.append((power_group["attributes"].get("when"), energy))
    if not groups:
        fail(f"no internal power on {cell}/{pin}")
    return groups


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

with open(netlist_file) as handle:
    text = handle.read()
header_end = text.find(");")
if not text.startswith("module") or header_end < 0:
    fail(f"no module header in {netlist_file}")

inputs, outputs = set(), set()
cells = {}
connections = {}
statement_pattern = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
for statement in text[header_end + 2:].split(";"):
    statement = statement.strip()
    words = statement.split()
    if not words or words[0] in ("wire", "endmodule"):
        continue
    if words[0] in ("input", "output"):
        bus = re.match(r"\[(\d+):(\d+)\]$", words[1])
        ports = inputs if words[0] == "input" else outputs
        if bus:
            high, low = int(bus.group(1)), int(bus.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{words[2]}[{bit}]")
        else:
            ports.add(words[1])
        continue
    match = statement_pattern.match(statement)
    if not match:
        fail(f"unparsed netlist statement: {statement[:120]}")
    cell, name = match.group(1), plain(match.group(2))
    pins = {}
    for pin, net in connection_pattern.findall(match.group(3)):
        if net.startswith("{"):
            bits = [plain(word) for word in net[1:-1].split(",")]
            for position, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
        elif net:
            pins[pin] = plain(net)
    cells[name] = cell
    connections[name] = pins

# Drivers and loads
drivers = {port: None for port in inputs}
loads = defaultdict(list)
for name, pins in connections.items():
    for pin, net in pins.items():
        base = re.sub(r"\[.*", "", pin)
        direction = directions[cells[name]].get(base)
        if direction == "output":
            drivers[net] = (name, pin)
        elif direction == "input":
            loads[net].append((name, pin))
        else:
            fail(f"no direction for {cells[name]}/{pin}")
for port in outputs:
    loads[port].append((None, port))


def output_net(name):
    return next(net for pin, net in connections[name].items()
                if directions[cells[name]][re.sub(r"\[.*", "", pin)] == "output")


# --------------------------------------------------------------
# Netlist against power table
# --------------------------------------------------------------

# A mismatch stops the run, because every group below needs both.
logical = {name for name, row in power.items() if not row[0].startswith(PHYSICAL_PREFIXES)}
for name in sorted(set(cells) - logical)[:1]:
    fail(f"netlist instance {name} has no row in {instances_file} "
         f"({len(set(cells) - logical)} missing in all)")
for name in sorted(logical - set(cells))[:1]:
    fail(f"row {name} of {instances_file} is not in the netlist "
         f"({len(logical - set(cells))} such rows in all)")
for name in sorted(cells):
    if cells[name] != power[name][0]:
        fail(f"{name} is {cells[name]} in the netlist but {power[name][0]} in {instances_file}")

# --------------------------------------------------------------
# Scan-enable tree and shift links
# --------------------------------------------------------------

scan_enable_tree = set()
frontier = [SCAN_ENABLE_PORT]
while frontier:
    net = frontier.pop()
    for name, pin in loads[net]:
        if name and repeater(cells[name]) and name not in scan_enable_tree:
            scan_enable_tree.add(name)
            frontier.append(output_net(name))

# Repeaters are dropped until each one left drives only SI pins or other
# links. A chain of repeaters on one link then counts whole.
shift_links = {name for name, cell in cells.items()
               if repeater(cell) and loads[output_net(name)] and name not in scan_enable_tree}
changed = True
while changed:
    changed = False
    for name in list(shift_links):
        for load, pin in loads[output_net(name)]:
            if load is None or not (pin == "SI" and register(cells[load]) or load in shift_links):
                shift_links.discard(name)
                changed = True
                break

# --------------------------------------------------------------
# Clock paths
# --------------------------------------------------------------

clock_paths = {}


def clock_source(net):
    """Root port and nearest clock gate above a clock net."""
    if net in clock_paths:
        return clock_paths[net]
    driver = drivers.get(net)
    if driver is None:
        result = (net if net in inputs else None, None, set())
    else:
        name, pin = driver
        cell = cells[name]
        if repeater(cell):
            port, gate, path = clock_source(connections[name]["A"])
            result = (port, gate, path | {name})
        elif cell.startswith("ICG") and pin == "GCLK":
            port, gate, path = clock_source(connections[name]["CLK"])
            result = (port, name, path)
        else:
            result = (None, None, set())
    clock_paths[net] = result
    return result


registers = sorted(name for name, cell in cells.items() if register(cell))
register_gate = {}
clock_repeaters = set()
unclocked = 0
for name in registers:
    port, gate, path = clock_source(connections[name]["CLK"])
    if port != CLOCK_PORT:
        unclocked += 1
    register_gate[name] = gate
    clock_repeaters |= path

# --------------------------------------------------------------
# Register clock pins
# --------------------------------------------------------------


def clock_pin_model(library, cell):
    """Energy per CLK toggle in every state of the pins that its when conditions name."""
    groups = pin_energy(library, cell, "CLK")
    names = sorted({word for when, _ in groups if when for word in re.findall(r"[A-Za-z_]\w*", when)})
    conditions = []
    for when, energy in groups:
        code = None
        if when:
            code = when.replace("!", " not ").replace("*", " and ").replace("&", " and ")
            code = compile(code.replace("+", " or ").replace("|", " or "), when, "eval")
        conditions.append((code, energy))
    energies = []
    for state in range(1 << len(names)):
        values = {name: bool(state >> bit & 1) for bit, name in enumerate(names)}
        energies.append(sum(energy for code, energy in conditions
                            if code is None or eval(code, {"__builtins__": {}}, values)))
    return names, energies


# Each when condition is weighted by its chance with the pins' duties taken
# as independent, as the sign-off power does.
register_libraries = {}
clock_models = {}
register_clock_w = {}
for name in registers:
    cell = cells[name]
    if cell not in clock_models:
        suffix = flavour(cell)
        if suffix not in register_libraries:
            register_libraries[suffix] = liberty(register_libs[suffix])
        clock_models[cell] = clock_pin_model(register_libraries[suffix], cell)
    names, energies = clock_models[cell]
    duties = [pin_activity(name, pin)[1] for pin in names]
    energy = 0.0
    for state, state_energy in enumerate(energies):
        chance = 1.0
        for bit, duty in enumerate(duties):
            chance *= duty if state >> bit & 1 else 1.0 - duty
        energy += chance * state_energy
    register_clock_w[name] = pin_activity(name, "CLK")[0] * energy

# --------------------------------------------------------------
# SRAM macros
# --------------------------------------------------------------

macros = sorted(name for name, cell in cells.items() if cell in MACRO_KINDS)
macro_clock_w = {}
for kind in MACRO_KINDS:
    if any(cells[name] == kind for name in macros) and kind not in fixed_mw:
        fail(f"no macro_mw.{kind} in {LIMITS}")
energy_by_kind = {kind: liberty(macro_libs[kind]) for kind in {cells[name] for name in macros}}
for name in macros:
    groups = pin_energy(energy_by_kind[cells[name]], cells[name], "clk")
    macro_clock_w[name] = pin_activity(name, "clk")[0] * sum(energy for _, energy in groups)

# --------------------------------------------------------------
# Groups
# --------------------------------------------------------------


def cause(name):
    if name.startswith("hold"):
        return "hold repair"
    if name.startswith(REPAIR_PREFIXES):
        return "setup and design repair"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("_") or "." in name:
        return "synthesis"
    return re.sub(r"\d.*", "", name).rstrip("_") + "*"


def group_of(name, cell):
    """Group and part of an instance, for power and area alike."""
    if cell.startswith(PHYSICAL_PREFIXES):
        return ("physical", "taps" if cell.startswith("TAPCELL") else "fill and decap")
    if cell in MACRO_KINDS:
        return ("SRAM " + cell, "macro")
    if cell.startswith("ICG"):
        return ("clock tree", "clock gates")
    if register(cell):
        return ("registers", "all")
    if name.startswith("sram_clock_buffer"):
        return ("clock tree", "SRAM clock buffers")
    if name.startswith("clkbuf"):
        return ("clock tree", "tree buffers")
    if not repeater(cell):
        return ("logic", cause(name))
    if name in scan_enable_tree:
        return ("buffers and inverters", "scan-enable tree")
    if name in shift_links:
        return ("buffers and inverters", "shift links")
    return ("buffers and inverters", cause(name))


def row_order(key):
    groups = ["SRAM " + kind for kind in MACRO_KINDS] + [
        "clock tree", "registers", "logic", "buffers and inverters", "physical"]
    parts = ["clock pin", "other pins", "leakage", "fixed added", "macro",
             "tree buffers", "SRAM clock buffers", "clock gates",
             "clock pin (estimate)", "other", "all",
             "synthesis", "hold repair", "setup and design repair", "port buffers",
             "scan-enable tree", "shift links", "fill and decap", "taps", "fill, decap and taps"]
    group, part = key
    return (groups.index(group), parts.index(part) if part in parts else len(parts), part)


placement = {name: group_of(name, row[0]) for name, row in power.items()}

power_rows = defaultdict(float)
power_cells = Counter()
for name, (cell, internal, switching, leakage, total) in power.items():
    group, part = placement[name]
    if part == "macro":
        clock = macro_clock_w[name]
        parts = {"clock pin": clock, "other pins": internal - clock + switching,
                 "leakage": leakage, "fixed added": fixed_mw[cell] * 1e-3}
    elif group == "registers":
        clock = register_clock_w[name]
        parts = {"clock pin (estimate)": clock, "other": total - clock}
    elif group == "physical":
        parts = {"fill, decap and taps": total}
    else:
        parts = {part: total}
    for key, watts in parts.items():
        power_rows[(group, key)] += watts
        power_cells[(group, key)] += 1

# Closure on sign-off figures
problems = []
closures = [("power_mw", None),
            ("macro_power_mw", {"SRAM " + kind for kind in MACRO_KINDS}),
            ("clock_power_mw", {"clock tree"}),
            ("sequential_power_mw", {"registers"}),
            ("combinational_power_mw", {"logic", "buffers and inverters", "physical"})]
closure_rows = []
for figure, groups in closures:
    if figure not in figures:
        continue
    rows_mw = sum(watts for (group, _), watts in power_rows.items()
                  if groups is None or group in groups) * 1e3
    closure_rows.append((figure, rows_mw, figures[figure], rows_mw - figures[figure]))
if "leakage_power_mw" in figures:
    rows_mw = sum(row[3] for row in power.values()) * 1e3
    closure_rows.append(("leakage_power_mw", rows_mw, figures["leakage_power_mw"],
                         rows_mw - figures["leakage_power_mw"]))
for figure, rows_mw, report_mw, difference in closure_rows:
    if abs(difference) > POWER_TOLERANCE_MW:
        problems.append(f"rows sum to {rows_mw:.3f} mW against {figure} {report_mw:.3f} mW")

# --------------------------------------------------------------
# Table printing
# --------------------------------------------------------------

results = {"run": os.path.abspath(run), "power_mw": power_mw}


def table(title, columns, rows, formats, left=2):
    text_rows = [[form.format(value) for value, form in zip(row, formats)] for row in rows]
    widths = [max([len(column)] + [len(row[index]) for row in text_rows])
              for index, column in enumerate(columns)]

    def line(values):
        return "  ".join(value.ljust(width) if index < left else value.rjust(width)
                         for index, (value, width) in enumerate(zip(values, widths)))

    print(title)
    print(line(columns))
    for row in text_rows:
        print(line(row))
    print()


# --------------------------------------------------------------
# Table 1: power by group
# --------------------------------------------------------------

rows = [(group, part, power_cells[(group, part)], watts * 1e3, watts * 1e5 / power_mw)
        for (group, part), watts in sorted(power_rows.items(), key=lambda item: row_order(item[0]))]
table(f"Power by group on the workload (power_mw {power_mw:.3f} mW)",
      ["group", "part", "cells", "mW", "share %"], rows,
      ["{}", "{}", "{}", "{:.3f}", "{:.2f}"])
print("The SRAM clock pin, other pins and leakage rows rest on the macros' typical-only "
      "Liberty models and are estimates.")
print(f"The register clock pin row takes the TT Liberty CLK energy at {SLEW_S * 1e12:.0f} ps "
      "times the annotated toggles and is an estimate.")
for part, members in (("scan-enable tree", scan_enable_tree), ("shift links", shift_links)):
    names = Counter(cause(name) for name in members if placement[name][1] == part)
    print(f"The {part} by instance name: "
          + ", ".join(f"{key} {count}" for key, count in names.most_common()))
outside = [name for name in clock_repeaters if placement[name][0] != "clock tree"]
print(f"Clock path buffers and inverters outside the clock tree rows: {len(outside)} "
      f"({sum(power[name][4] for name in outside) * 1e3:.3f} mW)")
print()
table("Rows against the sign-off figures", ["figure", "rows mW", "report mW", "difference mW"],
      closure_rows, ["{}", "{:.3f}", "{:.3f}", "{:+.4f}"], left=1)
results["power"] = [dict(zip(["group", "part", "cells", "mw", "share_pct"], row)) for row in rows]
results["closure"] = [dict(zip(["figure", "rows_mw", "report_mw", "difference_mw"], row))
                      for row in closure_rows]

# --------------------------------------------------------------
# Table 2: area by group
# --------------------------------------------------------------

area_rows = defaultdict(float)
area_cells = Counter()
for name, (cell, *_) in power.items():
    if cell not in sizes:
        fail(f"no LEF size for {cell}")
    key = placement[name]
    area_rows[key] += sizes[cell]
    area_cells[key] += 1

counted = {key: area for key, area in area_rows.items()
           if key[0] != "physical" and not key[0].startswith("SRAM")}
area_sum = sum(counted.values())
rows = [(group, part, area_cells[(group, part)], area, area * 100 / area_sum)
        for (group, part), area in sorted(counted.items(), key=lambda item: row_order(item[0]))]
table(f"Area of standard cells by group (cell_area_um2 {cell_area_um2:.3f} um2)",
      ["group", "part", "cells", "um2", "share %"], rows,
      ["{}", "{}", "{}", "{:.3f}", "{:.2f}"])
print(f"sum of rows {area_sum:.3f} um2, cell_area_um2 {cell_area_um2:.3f} um2, "
      f"difference {area_sum - cell_area_um2:+.3f} um2")
if abs(area_sum - cell_area_um2) > AREA_TOLERANCE_UM2:
    problems.append(f"area rows sum to {area_sum:.3f} um2, cell_area_um2 is {cell_area_um2:.3f} um2")
# Macros, fill and taps
apart = [(group, part, area_cells[(group, part)], area)
         for (group, part), area in sorted(area_rows.items(), key=lambda item: row_order(item[0]))
         if (group, part) not in counted]
print()
table("Area outside the cell area", ["group", "part", "cells", "um2"], apart,
      ["{}", "{}", "{}", "{:.3f}"])
results["area"] = [dict(zip(["group", "part", "cells", "um2", "share_pct"], row)) for row in rows]
results["area_apart"] = [dict(zip(["group", "part", "cells", "um2"], row)) for row in apart]
results["area_difference_um2"] = area_sum - cell_area_um2

# --------------------------------------------------------------
# Table 3: leakage by threshold flavour
# --------------------------------------------------------------

leakage_w = defaultdict(float)
total_w = defaultdict(float)
flavour_cells = Counter()
for name, (cell, _, _, leakage, total) in power.items():
    if placement[name][0] == "physical":
        continue
    key = "SRAM macros" if cell in MACRO_KINDS else "_" + flavour(cell)
    leakage_w[key] += leakage
    total_w[key] += total
    flavour_cells[key] += 1
all_leakage = sum(leakage_w.values())
order = ["_" + suffix for suffix in FLAVOURS] + ["SRAM macros"]
keys = sorted(flavour_cells, key=lambda key: (order.index(key) if key in order else len(order), key))
rows = [(key, flavour_cells[key], leakage_w[key] * 1e3, total_w[key] * 1e3,
         leakage_w[key] * 100 / total_w[key], leakage_w[key] * 100 / all_leakage,
         leakage_w[key] * 1e5 / power_mw)
        for key in keys]
table(f"Leakage by threshold flavour (leakage {all_leakage * 1e3:.3f} mW, "
      f"{all_leakage * 1e5 / power_mw:.2f}% of power_mw)",
      ["flavour", "cells", "leakage mW", "power mW", "of own power %", "of leakage %", "of power_mw %"],
      rows,
      ["{}", "{}", "{:.4f}", "{:.3f}", "{:.2f}", "{:.2f}", "{:.3f}"], left=1)
print("The power column leaves out the fixed SRAM power.")
print()
results["leakage"] = [dict(zip(["flavour", "cells", "leakage_mw", "power_mw", "of_own_power_pct",
                                "of_leakage_pct", "of_power_mw_pct"], row)) for row in rows]

# --------------------------------------------------------------
# Table 4: clock gating
# --------------------------------------------------------------

gated = [name for name in registers if register_gate[name]]
print(f"Clock gating of registers from {CLOCK_PORT}: {len(gated)} of {len(registers)} "
      f"({len(gated) * 100 / len(registers):.1f}%) behind a clock gate, "
      f"{unclocked} not reached from {CLOCK_PORT}")
print()
group_sizes = Counter(register_gate[name] for name in gated)
largest = sorted(group_sizes.items(), key=lambda item: (-item[1], natural(item[0])))[:GATE_ROWS]
rows = [(gate, count, pin_activity(gate, "ENA")[1], pin_activity(gate, "GCLK")[0] / 1e9)
        for gate, count in largest]
table(f"Largest gated groups ({len(group_sizes)} gates with registers, "
      f"{sum(1 for cell in cells.values() if cell.startswith('ICG'))} gates)",
      ["gate", "registers", "enable duty", "GCLK Gtoggle/s"], rows,
      ["{}", "{}", "{:.4f}", "{:.4f}"], left=1)
sram_rows = [(name, cells[name], pin_activity(name, "ce_in")[1], pin_activity(name, "clk")[0] / 1e9,
              clock_source(connections[name]["clk"])[1] or "-")
             for name in macros]
table("SRAM chip enable and clock", ["macro", "kind", "ce_in duty", "clk Gtoggle/s", "clock gate"],
      sram_rows, ["{}", "{}", "{:.4f}", "{:.3f}", "{}"])
results["clock_gating"] = {
    "registers": len(registers), "gated": len(gated), "not_from_clock_port": unclocked,
    "groups": [{"gate": gate, "registers": count, "enable_duty": duty, "gclk_gtoggles": toggles}
               for gate, count, duty, toggles in rows],
    "srams": [dict(zip(["macro", "kind", "ce_duty", "clk_gtoggles", "clock_gate"], row))
              for row in sram_rows]}

# --------------------------------------------------------------
# Table 5: registers by unit
# --------------------------------------------------------------

unit_registers = Counter()
unit_gated = Counter()
unit_power = defaultdict(float)
unit_clock = defaultdict(float)
for name in registers:
    unit = name.split(".", 1)[0] if "." in name else "(top)"
    unit_registers[unit] += 1
    unit_gated[unit] += register_gate[name] is not None
    unit_power[unit] += power[name][4]
    unit_clock[unit] += register_clock_w[name]
rows = [(unit, unit_registers[unit], unit_gated[unit], unit_power[unit] * 1e3, unit_clock[unit] * 1e3)
        for unit in sorted(unit_registers, key=lambda unit: -unit_power[unit])]
table("Registers by top-level unit", ["unit", "registers", "gated", "mW", "clock pin mW (estimate)"],
      rows, ["{}", "{}", "{}", "{:.3f}", "{:.3f}"], left=1)
results["units"] = [dict(zip(["unit", "registers", "gated", "mw", "clock_pin_mw"], row)) for row in rows]

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

if json_file:
    with open(json_file, "w") as handle:
        json.dump(results, handle, indent=1)
        handle.write("\n")
if problems:
    for problem in problems:
        print("power_breakdown: " + problem, file=sys.stderr)
    sys.exit(1)
