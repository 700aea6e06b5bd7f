#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist.

usage: scan_shift_sim.py slice DESIGN [--out DIR] [--simulator icarus|verilator]
       scan_shift_sim.py top DESIGN --slice SLICE_DESIGN [--out DIR] [--simulator icarus|verilator]
DESIGN is an .odb (its netlist is written with OpenROAD) or a Verilog netlist.
"""

import argparse
import os
import random
import re
import subprocess
import sys

from cell_models import evaluate, parse_expression, read_netlist, write_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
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
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--jobs", type=int, default=1, help="Verilator build jobs")
    args = parser.parse_args()
    if args.level == "top" and not args.slice:
        parser.error("the top needs --slice")
    missing = [path for path in (args.design, args.slice) if path and not os.path.exists(path)]
    for path in missing:
        report(False, "inputs", f"{path} is missing")
    if missing:
        sys.exit(1)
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

    # Cell models from the Liberty functions
    cells = write_models(os.path.join(out, "cells.v"), modules, "scripts/scan_shift_sim.py")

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

    # Stimulus and testbench. A random pattern lines up with the response at
    # one delay only, so that delay is the chain's length and a stuck or
    # skipped bit cannot hide.
    rng = random.Random(1)
    count = len(chains)
    sent = ["".join(rng.choice("01") for _ in range(cycles)) for _ in range(count)]
    with open(os.path.join(out, "stimulus.txt"), "w") as file:
        for t in range(cycles):
            file.write("".join(sent[count - 1 - i][t] for i in range(count)) + "\n")
    with open(os.path.join(out, "scan_shift_tb.sv"), "w") as file:
        file.write(testbench(name, modules[name], args.level, cycles, count))

    # Simulation
    bench = os.path.join(out, "scan_shift_tb.sv")
    sources = [os.path.join(ROOT, m) for m in MODELS] + [os.path.join(out, "cells.v")] + netlists
    if args.simulator == "icarus":
        image = os.path.join(out, "scan_shift.vvp")
        build = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + sources
        run = ["vvp", "-n", image]
    else:
        # Two-state, so a chain that carries no data shows as a stuck output
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "scan_shift_tb", "--Mdir", os.path.join(out, "verilator"),
                 "--build-jobs", str(args.jobs), "-o", "scan_shift", bench] + sources
        run = [os.path.join(out, "verilator", "scan_shift")]
    compile_run = subprocess.run(build, capture_output=True, text=True)
    if compile_run.returncode:
        print("\n".join((compile_run.stdout + compile_run.stderr).splitlines()[:20]))
        report(False, "simulation", f"{args.simulator} could not build the netlist simulation")
        sys.exit(1)
    with open(os.path.join(out, "simulation.log"), "w") as log:
        subprocess.run(run, cwd=out, check=True, stdout=log, stderr=subprocess.STDOUT)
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
