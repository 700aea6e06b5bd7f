#!/usr/bin/env python3
"""Gate-level simulation models of the ASAP7 cells that netlists instantiate.

usage: cell_models.py OUT NETLIST...
"""

import glob
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


# Liberty functions

def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def parse_expression(text):
    """Liberty function as a tree of ('or'|'and'|'xor'|'not', ...), names and 0/1."""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def atom():
        token = take()
        if token == "!":
            return ("not", atom())
        if token == "(":
            node = disjunction()
            take()
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = atom()
        while peek() == "^":
            take()
            node = ("xor", node, atom())
        return node

    def conjunction():
        node = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def verilog(node):
    if isinstance(node, str):
        return {"0": "1'b0", "1": "1'b1"}.get(node, node)
    operator = {"and": "&", "or": "|", "xor": "^"}
    if node[0] == "not":
        return f"~{verilog(node[1])}"
    return f"({verilog(node[1])} {operator[node[0]]} {verilog(node[2])})"


def evaluate(node, values):
    if isinstance(node, str):
        return int(node) if node in "01" else values[node]
    if node[0] == "not":
        return 1 - evaluate(node[1], values)
    a, b = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[node[0]]


def read_cells(names):
    """Pins, functions and state groups of the named cells from the SS Liberty."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_SS_nldm_2*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = group = None
            depth = 0
            for line in file:
                text = line.strip()
                match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if match:
                    kind, argument = match.groups()
                    if depth == 1 and kind == "cell":
                        name = argument.strip('" ')
                        cell = {"pins": {}, "state": None} if name in names else None
                        if cell is not None:
                            cells[name] = cell
                    elif depth == 2 and cell is not None and kind == "pin":
                        group = cell["pins"].setdefault(argument.strip('" '), {})
                    elif depth == 2 and cell is not None and kind in ("ff", "latch"):
                        group = cell["state"] = {"kind": kind, "vars": [v.strip() for v in argument.split(",")]}
                    depth += text.count("{") - text.count("}")
                    continue
                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    group = None
                if cell is None:
                    continue
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if not attribute:
                    continue
                key, value = attribute.groups()
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif group is not None and depth == 3:
                    group[key] = value
    return cells


def cell_model(name, cell):
    pins = {p: a for p, a in cell["pins"].items() if a.get("direction") in ("input", "output")}
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, attributes in pins.items():
        lines.append(f"  {attributes['direction']} {pin};")
    state = cell["state"]
    if cell.get("gate"):
        clock = next(p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true")
        enables = [p for p, a in pins.items() if a.get("clock_gate_enable_pin") == "true"
                   or a.get("clock_gate_test_pin") == "true"]
        output = next(p for p, a in pins.items() if a.get("clock_gate_out_pin") == "true")
        lines += ["  reg open;", f"  always @* if (!{clock}) open = {' | '.join(enables)};",
                  f"  assign {output} = {clock} & open;"]
    elif state:
        var, inverse = state["vars"]
        lines += [f"  reg {var};", f"  wire {inverse} = ~{var};"]
        if state["kind"] == "ff":
            lines.append(f"  wire clock = {verilog(parse_expression(state['clocked_on']))};")
            events = ["posedge clock"]
            body = f"{var} <= {verilog(parse_expression(state['next_state']))};"
            for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if key in state:
                    lines.append(f"  wire {key} = {verilog(parse_expression(state[key]))};")
                    events.append(f"posedge {key}")
                    body = f"if ({key}) {var} <= {value}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            enable = verilog(parse_expression(state["enable"]))
            data = verilog(parse_expression(state["data_in"]))
            lines.append(f"  always @* if ({enable}) {var} = {data};")
    for pin, attributes in pins.items():
        if attributes["direction"] == "output" and "function" in attributes:
            lines.append(f"  assign {pin} = {verilog(parse_expression(attributes['function']))};")
    lines.append("endmodule")
    return "\n".join(lines)


# Netlists

def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") or not text else re.sub(r"\s+", "", text)


def read_netlist(path):
    """Modules of a flat structural netlist: ports, instances and assigns."""
    with open(path) as file:
        source = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", file.read(), flags=re.S)
    modules = {}
    module = None
    for statement in source.split(";"):
        text = statement.strip()
        header = re.match(r"(?:endmodule\s*)?module\s+(\S+)\s*\(", text)
        if header:
            module = modules[header.group(1)] = {"inputs": {}, "outputs": {}, "insts": {}, "alias": {}}
            continue
        if module is None or not text or text == "endmodule":
            continue
        word = text.split()[0]
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", text, re.S)
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
            for name in match.group(4).split(","):
                module[match.group(1) + "s"][name.strip()] = width
        elif word == "assign":
            left, right = text[len("assign"):].split("=")
            module["alias"][net_name(left)] = net_name(right)
        elif word != "wire":
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", text, re.S)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
                if value.startswith("{"):
                    pins[pin] = [net_name(v) for v in value[1:-1].split(",")]
                elif value:
                    pins[pin] = [net_name(value)]
            module["insts"][match.group(2)] = (match.group(1), pins)
    return modules


def write_models(path, modules, generator):
    """Models of every cell the modules use that none of them defines."""
    used = {cell for m in modules.values() for cell, _ in m["insts"].values()}
    cells = read_cells(used)
    with open(path, "w") as file:
        file.write(f"// Generated by {generator} from the ASAP7 Liberty functions\n")
        for cell in sorted(cells):
            file.write(cell_model(cell, cells[cell]) + "\n\n")
        # Tap, fill and decap cells have no Liberty view and no pins in the netlist
        for cell in sorted(used - set(cells) - set(modules)):
            if not any(pins for m in modules.values() for kind, pins in m["insts"].values() if kind == cell):
                file.write(f"module {cell};\nendmodule\n\n")
    return cells


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    modules = {}
    for netlist in sys.argv[2:]:
        modules.update(read_netlist(netlist))
    write_models(sys.argv[1], modules, "scripts/cell_models.py")


if __name__ == "__main__":
    main()
