#!/usr/bin/env python3
# ==============================================================
# eco_patch.py    patch logic of a metal-only ECO
# ==============================================================
"""Turn the netlist step's record into the logic that spare cells must build.

The gates that the netlist step added become one module of Boolean
expressions, taken from the cells' Liberty functions, which synthesis maps
again onto the spare kinds alone. Registers are kept apart: each becomes a
spare register, so its output is an input of the module and its D pin an
output. A second call turns the mapped module into the plan that
flow/metal_eco.tcl applies.

usage: eco_patch.py module RECORD LIBERTY... > PATCH.v   (writes PATCH.json beside it)
       eco_patch.py plan PATCH.json MAPPED.v > PLAN.tcl
"""

import json
import re
import sys


def liberty_functions(files, masters):
    """Output pin, its function and the input pins of each master."""
    found = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in masters or name in found:
                continue
            depth, position = 1, match.end()
            while depth and position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else "")
            outputs = [(pin, function) for pin, (direction, function) in pins.items()
                       if direction == "output" and function]
            if len(outputs) != 1:
                sys.exit(f"eco_patch: {name} has {len(outputs)} outputs with a function")
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            found[name] = (outputs[0][0], outputs[0][1], inputs)
    missing = masters - set(found)
    if missing:
        sys.exit(f"eco_patch: no Liberty function for {sorted(missing)}")
    return found


def verilog_expression(function, names):
    """A Liberty function as a Verilog expression over the given nets."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|1|0", function)
    out = []
    previous = ""
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_!(10]", token)
        if previous and (re.match(r"[A-Za-z_)10']", previous)) and operand_start:
            out.append("&")
        if re.match(r"[A-Za-z_]\w*", token):
            out.append(names[token])
        elif token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "1":
            out.append("1'b1")
        elif token == "0":
            out.append("1'b0")
        elif token == "'":
            sys.exit(f"eco_patch: postfix negation in {function} is not read")
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def read_record(path):
    cells = {}
    rewired = []
    nets = {}
    removed = []
    current_cell = None
    current_net = None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "cell":
            current_cell = fields[1]
            cells[current_cell] = {"master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                                   "pins": {}}
        elif kind == "pin":
            cells[current_cell]["pins"][fields[1]] = (fields[2], fields[3])
        elif kind == "rewired":
            rewired.append(fields[1:5])
        elif kind == "net":
            current_net = fields[1]
            nets[current_net] = {"loads": [], "ports": []}
        elif kind == "load":
            nets[current_net]["loads"].append(fields[1:3])
        elif kind == "port":
            nets[current_net]["ports"].append(fields[1])
        elif kind == "removed":
            removed.append(fields[1])
        else:
            sys.exit(f"eco_patch: unparsed line in {path}: {line.strip()}")
    return cells, rewired, nets, removed


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


# ==============================================================
# Module of the added gates
# ==============================================================

def write_module(record_path, liberty_files):
    cells, rewired, nets, removed = read_record(record_path)
    gates = {name: cell for name, cell in cells.items() if not is_flop(cell["master"])}
    flops = {name: cell for name, cell in cells.items() if is_flop(cell["master"])}
    functions = liberty_functions(liberty_files, {cell["master"] for cell in gates.values()})

    gate_outputs = {}
    for name, cell in gates.items():
        for pin, (net, direction) in cell["pins"].items():
            if direction == "out":
                gate_outputs[net] = name
    flop_outputs = {}
    for name, cell in flops.items():
        for pin, (net, direction) in cell["pins"].items():
            if direction == "out":
                flop_outputs[net] = name

    # Ports of the module: nets that the gates read and do not drive, and
    # driven nets with a load outside the gates
    inputs = []
    for cell in gates.values():
        for pin, (net, direction) in sorted(cell["pins"].items()):
            if direction == "in" and net not in gate_outputs and net not in inputs:
                inputs.append(net)
    outputs = []
    for net in sorted(gate_outputs):
        outside = [load for load in nets.get(net, {"loads": []})["loads"] if load[0] not in gates]
        if outside or nets.get(net, {"ports": []})["ports"]:
            outputs.append(net)

    names = {}
    for index, net in enumerate(inputs):
        names[net] = f"in_{index}"
    for index, net in enumerate(outputs):
        names[net] = f"out_{index}"
    internal = [net for net in sorted(gate_outputs) if net not in names]
    for index, net in enumerate(internal):
        names[net] = f"wire_{index}"

    lines = ["// Written by scripts/eco_patch.py from the netlist step's record",
             "module eco_patch ("]
    ports = [f"  input  logic {names[net]}" for net in inputs] + \
            [f"  output logic {names[net]}" for net in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for net in internal:
        lines.append(f"  logic {names[net]};")
    lines.append("")
    for name, cell in sorted(gates.items()):
        output_pin, function, input_pins = functions[cell["master"]]
        pin_nets = {pin: names[net] for pin, (net, _) in cell["pins"].items()}
        for pin in input_pins:
            if pin not in pin_nets:
                sys.exit(f"eco_patch: {name} has no net on {pin}")
        lines.append(f"  assign {pin_nets[output_pin]} = {verilog_expression(function, pin_nets)};")
    lines.append("")
    lines.append("endmodule")
    print("\n".join(lines))

    patch = {
        "inputs": {names[net]: net for net in inputs},
        "outputs": {names[net]: net for net in outputs},
        "loads": {net: nets[net]["loads"] for net in outputs if net in nets},
        "ports": {net: nets[net]["ports"] for net in outputs if net in nets and nets[net]["ports"]},
        "gates": sorted(gates),
        "flops": {name: {"master": cell["master"], "x": cell["x"], "y": cell["y"],
                         "pins": {pin: net for pin, (net, _) in cell["pins"].items()},
                         "loads": nets.get(cell["pins"]["QN"][0], {"loads": []})["loads"]
                         if "QN" in cell["pins"] else []}
                  for name, cell in flops.items()},
        "flop_outputs": flop_outputs,
        "rewired": rewired,
        "removed": removed,
    }
    return patch


# ==============================================================
# Plan for the layout
# ==============================================================

def tcl_word(text):
    return "{" + text + "}"


def internal_nets(gates, patch):
    """Nets that the mapped gates drive and that are no port of the module."""
    ports = set(patch["inputs"]) | set(patch["outputs"])
    driven = set()
    for master, name, pins in gates:
        for pin, net in pins.items():
            if pin in ("Y", "H", "L") and net not in ports:
                driven.add(net)
    return driven


def write_plan(patch_path, mapped_path):
    patch = json.load(open(patch_path))
    text = open(mapped_path).read()
    body = text.split(");", 1)[1]
    gates = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\s*", "", statement)
        statement = re.sub(r"(?m)^\s*//.*$", "", statement).strip()
        if not statement or re.match(r"(input|output|wire|logic)\b", statement):
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            sys.exit(f"eco_patch: unparsed statement in {mapped_path}: {statement}")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", cell.group(3)))
        gates.append((cell.group(1), cell.group(2).lstrip("\\").strip(), pins))

    # Tie cells of the mapped module are the spare groups' own ties
    kept = []
    for master, name, pins in gates:
        if master.startswith(("TIEHI", "TIELO")):
            for net in pins.values():
                aliases[net] = "1'b1" if master.startswith("TIEHI") else "1'b0"
        else:
            kept.append((master, name, pins))
    gates = kept

    flop_by_output = patch["flop_outputs"]

    def token(net):
        net = aliases.get(net, net)
        if net in ("1'b0", "1'h0"):
            return "tie lo"
        if net in ("1'b1", "1'h1"):
            return "tie hi"
        if net in patch["inputs"]:
            original = patch["inputs"][net]
            if original in flop_by_output:
                return f"flop {flop_by_output[original]}"
            return f"base {original}"
        return f"new {net}"

    # The nets of the cones, each of which may bring one more: the tie net
    # of a spare that it reaches, or the branch of a spare buffer
    cone_nets = len(patch["inputs"]) + len(patch["outputs"]) + len(internal_nets(gates, patch))
    lines = ["# Written by scripts/eco_patch.py: spare cells, their pins and the loads they take",
             f"# {cone_nets} nets in the patch's cones: at most {2 * cone_nets} nets routed again"]
    print(f"eco_patch: {len(gates)} gates, {len(patch['flops'])} registers, {cone_nets} nets in the cones, "
          f"at most {2 * cone_nets} nets routed again", file=sys.stderr)
    for master, name, pins in gates:
        connections = " ".join(f"{pin} {tcl_word(token(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"lappend eco_gates [list {tcl_word(name)} {master} [list {connections}]]")
    for name, flop in sorted(patch["flops"].items()):
        data = flop["pins"].get("D")
        ports = [port for port, net in patch["outputs"].items() if net == data]
        if ports:
            data_token = token(ports[0])
        elif data in flop_by_output:
            data_token = f"flop {flop_by_output[data]}"
        else:
            data_token = f"base {data}"
        lines.append(f"lappend eco_flops [list {tcl_word(name)} {flop['master']} {flop['x']} {flop['y']} "
                     f"{tcl_word(flop['pins'].get('CLK', ''))} {tcl_word(data_token)}]")
        for instance, pin in flop["loads"]:
            if instance in patch["gates"]:
                continue
            lines.append(f"lappend eco_loads [list {tcl_word(instance)} {pin} {tcl_word('flop ' + name)}]")
    for port, net in sorted(patch["outputs"].items()):
        for instance, pin in patch["loads"].get(net, []):
            if instance in patch["gates"] or instance in patch["flops"]:
                continue
            lines.append(f"lappend eco_loads [list {tcl_word(instance)} {pin} {tcl_word(token(port))}]")
        for port_name in patch["ports"].get(net, []):
            sys.exit(f"eco_patch: the patch drives the output port {port_name}, which no spare can reach")
    outputs = set(patch["outputs"].values())
    flop_nets = set(flop_by_output)
    for instance, pin, old, new in patch["rewired"]:
        if new in outputs or new in flop_nets:
            continue
        lines.append(f"lappend eco_loads [list {tcl_word(instance)} {pin} {tcl_word('base ' + new)}]")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "module":
        record_path, liberty_files = sys.argv[2], sys.argv[3:]
        patch = write_module(record_path, liberty_files)
        json_path = re.sub(r"\.txt$", ".json", record_path)
        json.dump(patch, open(json_path, "w"), indent=1)
    elif len(sys.argv) == 4 and sys.argv[1] == "plan":
        write_plan(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
