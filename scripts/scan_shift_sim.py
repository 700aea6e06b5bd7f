#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist.

usage: scan_shift_sim.py slice DESIGN [--out DIR]
       scan_shift_sim.py top DESIGN --slice SLICE_DESIGN [--out DIR]
DESIGN is an .odb (its netlist is written with OpenROAD) or a Verilog netlist.
"""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MODELS = ["tb/tmc_bank_probe.sv", "views/fakeregfile_64x64_model.sv", "views/tmc_pll_model.sv"]
SLICE = "tmc_slice"

# Clock and held inputs of each level in shift mode
CLOCK = {"slice": "clk", "top": "test_clk"}
HIGH = {"test_mode", "scan_en"}

# Cycles shifted beyond the longest chain
MARGIN = 256
WINDOW = 64

misses = 0


def report(ok, item, detail):
    global misses
    print(f"{'PASS' if ok else 'MISS'} {item}: {detail}")
    if not ok:
        misses += 1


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


def scan_polarity(cell, output):
    """0 or 1 when the output follows SI with scan enable high, else None."""
    state = cell["state"]
    if not state or state["kind"] != "ff" or "SI" not in cell["pins"]:
        return None
    var, inverse = state["vars"]
    function = parse_expression(cell["pins"][output]["function"])
    seen = []
    for bit in (0, 1):
        values = {pin: 0 for pin in cell["pins"]}
        values.update(SE=1, SI=bit)
        stored = evaluate(parse_expression(state["next_state"]), values)
        seen.append(evaluate(function, {var: stored, inverse: 1 - stored}))
    return {(0, 1): 0, (1, 0): 1}.get(tuple(seen))


# Netlists

def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") or not text else re.sub(r"\s+", "", text)


def read_netlist(path):
    """Modules of a flat structural netlist: ports, instances and assigns."""
    with open(path) as file:
        source = re.sub(r"//[^\n]*", "", file.read())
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


def bit_names(pin, nets, width):
    if width == 0:
        return [(pin, nets[0])]
    return [(f"{pin}[{width - 1 - i}]", net) for i, net in enumerate(nets)]


def trace_chains(name, modules, cells, slice_chains):
    """Length and inversion of each chain, traced back from scan_out."""
    module = modules[name]
    slice_module = modules.get(SLICE)
    drivers = {}
    for inst, (cell, pins) in module["insts"].items():
        if cell == SLICE and slice_module:
            for pin, nets in pins.items():
                width = slice_module["outputs"].get(pin)
                if width is not None:
                    for bit, net in bit_names(pin, nets, width):
                        drivers.setdefault(net, []).append((inst, bit))
        elif cell in cells:
            for pin, nets in pins.items():
                if cells[cell]["pins"].get(pin, {}).get("direction") == "output":
                    drivers.setdefault(nets[0], []).append((inst, pin))
    for net, source in module["alias"].items():
        drivers.setdefault(net, []).append(("assign", source))

    chains = {}
    for index in range(module["outputs"].get("scan_out", 0)):
        chains[index] = trace_back(module, drivers, cells, slice_chains, f"scan_out[{index}]", index)
    return chains


def trace_back(module, drivers, cells, slice_chains, net, index):
    """Flops and inversions from a net back to scan_in, and the first fault seen."""
    length = inversion = 0
    fault = None
    visited = set()
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            if net != f"scan_in[{index}]":
                fault = fault or f"starts at {net}"
            return length, inversion, fault
        sources = drivers.get(net, [])
        if len(sources) > 1:
            # Report the short, and follow the source that still leads to scan_in
            names = ", ".join(f"{inst}/{pin}" for inst, pin in sources)
            fault = fault or f"net {net} has {len(sources)} drivers ({names})"
            drivers = {**drivers}
            for source in sources:
                drivers[net] = [source]
                found = trace_back(module, drivers, cells, slice_chains, net, index)
                if not found[2]:
                    return length + found[0], inversion ^ found[1], fault
            return length, inversion, fault
        if not sources:
            return length, inversion, fault or f"net {net} has no driver"
        inst, pin = sources[0]
        if inst == "assign":
            net = pin
            continue
        cell, pins = module["insts"][inst]
        if inst in visited:
            return length, inversion, fault or f"loops at {inst}"
        visited.add(inst)
        if cell == SLICE:
            bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = slice_chains.get(bit)
            if inner is None:
                return length, inversion, fault or f"{inst} has no chain {bit}"
            fault = fault or (f"{inst} chain {bit}: {inner[2]}" if inner[2] else None)
            length += inner[0]
            inversion ^= inner[1]
            net = dict(bit_names("scan_in", pins["scan_in"], 4))[f"scan_in[{bit}]"]
            continue
        library = cells[cell]
        inputs = [p for p, a in library["pins"].items() if a.get("direction") == "input"]
        function = library["pins"][pin].get("function", "")
        polarity = scan_polarity(library, pin)
        if polarity is not None:
            length += 1
            inversion ^= polarity
            net = pins.get("SI", [None])[0]
        elif len(inputs) == 1 and function.replace(" ", "") in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})"):
            inversion ^= function.startswith("!")
            net = pins.get(inputs[0], [None])[0]
        else:
            return length, inversion, fault or f"{inst} ({cell}) on the chain"
        if net is None:
            return length, inversion, fault or f"{inst} has no scan input"


# Simulation

def testbench(name, module, level, cycles, chains):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    ports = []
    for kind, group in (("logic", module["inputs"]), ("wire", module["outputs"])):
        for port, width in group.items():
            lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{port};")
            ports.append(f".{port}({port})")
    lines.append(f"  {name} dut ({', '.join(ports)});")
    lines += [f"  logic [{chains - 1}:0] stimulus [{cycles}];", "  integer t, log;", "  initial begin",
              '    $readmemb("stimulus.txt", stimulus);', '    log = $fopen("response.txt", "w");']
    for port in module["inputs"]:
        if port != "scan_in":
            lines.append(f"    {port} = '{1 if port in HIGH else 0};")
    clock = CLOCK[level]
    lines += [f"    for (t = 0; t < {cycles}; t = t + 1) begin",
              f"      {clock} = 1'b0;", "      scan_in = stimulus[t];", "      #4;",
              '      $fdisplay(log, "%b", scan_out);', f"      #1 {clock} = 1'b1;", "      #5;",
              "    end", "    $fclose(log);", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def measure(sent, seen):
    """Delay and inversion at which the response follows the stimulus, or None."""
    cycles = len(sent)
    tail = seen[cycles - WINDOW:]
    if not set(tail) <= {"0", "1"}:
        return None
    flipped = sent.translate(str.maketrans("01", "10"))
    for inversion, source in ((0, sent), (1, flipped)):
        position = source.find(tail)
        while position >= 0:
            delay = cycles - WINDOW - position
            if seen[delay:] == source[:cycles - delay]:
                return delay, inversion
            position = source.find(tail, position + 1)
    return None


def netlist_of(design, out, stem):
    if not design.endswith(".odb"):
        return design
    netlist = os.path.join(out, f"{stem}.v")
    subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1",
                    os.path.join(ROOT, "scripts/scan_shift_sim_netlist.tcl")], check=True,
                   stdout=subprocess.DEVNULL,
                   env={**os.environ, "DATABASE": design, "NETLIST": netlist})
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("design")
    parser.add_argument("--slice", help="slice netlist or database linked into the top")
    parser.add_argument("--out", default="build/checks/scan")
    args = parser.parse_args()
    if args.level == "top" and not args.slice:
        parser.error("the top needs --slice")
    out = os.path.abspath(os.path.join(args.out, args.level))
    os.makedirs(out, exist_ok=True)

    # Netlists, with the slice linked into the top
    netlists = [netlist_of(os.path.abspath(args.design), out, args.level)]
    if args.slice:
        netlists.append(netlist_of(os.path.abspath(args.slice), out, SLICE))
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    name = "tmc" if args.level == "top" else SLICE
    if name not in modules:
        report(False, "netlist", f"no module {name} in {netlists[0]}")
        sys.exit(1)
    used = {cell for m in modules.values() for cell, _ in m["insts"].values()}
    cells = read_cells(used)

    # Chains as the netlist stitches them
    slice_chains = trace_chains(SLICE, modules, cells, {}) if args.level == "top" else {}
    chains = trace_chains(name, modules, cells, slice_chains)
    if not chains:
        report(False, "chains", f"{name} has no scan_out port")
        sys.exit(1)
    for index, (length, inversion, fault) in chains.items():
        if fault:
            report(False, "netlist", f"scan_out[{index}] traced back over {length} flops, {fault}")
    known = [length for length, _, _ in chains.values() if length]
    scan_flops = sum(1 for m in modules.values() for cell, _ in m["insts"].values() if cell.startswith("SDF"))
    cycles = (max(known) if known else scan_flops) + MARGIN

    # Cell models, stimulus and testbench
    with open(os.path.join(out, "cells.v"), "w") as file:
        file.write("// Generated by scripts/scan_shift_sim.py from the ASAP7 Liberty functions\n")
        for cell in sorted(cells):
            file.write(cell_model(cell, cells[cell]) + "\n\n")
        # Tap, fill and decap cells have no Liberty view and no pins in the netlist
        for cell in sorted(used - set(cells) - set(modules)):
            if not any(pins for m in modules.values() for kind, pins in m["insts"].values() if kind == cell):
                file.write(f"module {cell};\nendmodule\n\n")
    # A random pattern lines up with the response at one delay only, so that
    # delay is the chain's length and a stuck or skipped bit cannot hide.
    rng = random.Random(1)
    count = len(chains)
    sent = ["".join(rng.choice("01") for _ in range(cycles)) for _ in range(count)]
    with open(os.path.join(out, "stimulus.txt"), "w") as file:
        for t in range(cycles):
            file.write("".join(sent[count - 1 - i][t] for i in range(count)) + "\n")
    with open(os.path.join(out, "scan_shift_tb.sv"), "w") as file:
        file.write(testbench(name, modules[name], args.level, cycles, count))

    # Simulation
    image = os.path.join(out, "scan_shift.vvp")
    sources = [os.path.join(ROOT, m) for m in MODELS] + [os.path.join(out, "cells.v")] + netlists
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                                  os.path.join(out, "scan_shift_tb.sv")] + sources,
                                 capture_output=True, text=True)
    if compile_run.returncode:
        print("\n".join((compile_run.stdout + compile_run.stderr).splitlines()[:20]))
        report(False, "simulation", "iverilog could not build the netlist simulation")
        sys.exit(1)
    with open(os.path.join(out, "simulation.log"), "w") as log:
        subprocess.run(["vvp", "-n", image], cwd=out, check=True, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(out, "response.txt")) as file:
        rows = [line.strip().lower() for line in file]
    if len(rows) != cycles:
        report(False, "simulation", f"{len(rows)} of {cycles} cycles simulated")
        sys.exit(1)

    # Each chain against its netlist
    for index, (length, inversion, fault) in chains.items():
        seen = "".join(row[count - 1 - index] for row in rows)
        found = measure(sent[index], seen)
        item = f"scan_in[{index}] to scan_out[{index}]"
        if found is None:
            stuck = set(seen[-WINDOW:])
            report(False, "shift", f"{item}: the output does not follow the input "
                   f"(last {WINDOW} cycles show {', '.join(sorted(stuck))})")
        elif fault:
            report(False, "shift", f"{item}: shifts over {found[0]} cycles, but the netlist chain is broken")
        else:
            polarity = "inverting" if found[1] else "not inverting"
            ok = found == (length, inversion)
            report(ok, "shift", f"{item}: {found[0]} cycles, {polarity}; netlist {length} flops, "
                   f"{'inverting' if inversion else 'not inverting'}")

    print(f"{len(chains)} chains, {cycles} shift cycles, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
