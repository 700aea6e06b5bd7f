"""Holds a placed tmc_slice and its flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --limits LIMITS --chains 4 DATABASE
DATABASE is an .odb, or a .def read with the LEF files given by --lef. Each
finding prints as a line starting with PASS or MISS, and any MISS exits 1.
"""

import argparse
import sys
import tomllib

import odb

# Slice utilization and SLVT share of the specification's targets, with the
# band of utilization we accept at placement
UTILIZATION = 0.53
UTILIZATION_BAND = 0.02
SLVT_SHARE = 0.28

SRAM = "fakeregfile_64x64"
BANKS = 8
TRACK_BUFFERS = 1

results = []


def record(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'MISS'} {item}: {detail}")


def load(args):
    db = odb.dbDatabase.create()
    if args.database.endswith(".def"):
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.database)
    else:
        odb.read_db(db, args.database)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_placed(block):
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    record(not unplaced, "placed", f"{len(unplaced)} instances unplaced")


def check_utilization(block):
    core = block.getCoreArea()
    used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
    share = used / core.area()
    ok = abs(share - UTILIZATION) <= UTILIZATION_BAND
    record(ok, "utilization",
           f"{100 * share:.1f}% of the core (target {100 * UTILIZATION:.0f}% "
           f"+/- {100 * UTILIZATION_BAND:.0f})")


def check_vt(block):
    cells = [i.getMaster().getName() for i in block.getInsts()
             if not i.getMaster().isBlock() and i.getMaster().getType() == "CORE"]
    slvt = sum(name.endswith("_ASAP7_75t_SL") for name in cells)
    share = slvt / max(len(cells), 1)
    record(share <= SLVT_SHARE, "vt_share",
           f"{slvt} of {len(cells)} cells SLVT ({100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f}%)")


def pin_side(inst):
    """Side of the macro's box that holds its signal pins."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, _ = iterm.getAvgXY()
        if found:
            xs.append(x)
    middle = sum(xs) / len(xs)
    return "west" if middle < (box.xMin() + box.xMax()) / 2 else "east"


def check_macros(block, halo):
    core = block.getCoreArea()
    middle_x = (core.xMin() + core.xMax()) / 2
    middle_y = (core.yMin() + core.yMax()) / 2
    srams = [i for i in block.getInsts() if i.getMaster().getName() == SRAM]
    banks = [i for i in srams if "u_bank_s" in i.getName()]
    buffers = [i for i in srams if "u_track_buffer" in i.getName()]
    record(len(banks) == BANKS and len(buffers) == TRACK_BUFFERS, "macros",
           f"{len(banks)} stub banks and {len(buffers)} track buffers")

    # Banks stand in a column at the west or east edge, pins facing inward
    for bank in banks:
        box = bank.getBBox()
        west = box.xMax() < middle_x
        edge = box.xMin() == core.xMin() if west else box.xMax() == core.xMax()
        facing = pin_side(bank) == ("east" if west else "west")
        record(edge, "column", f"{bank.getName()} {'at' if edge else 'off'} the "
               f"{'west' if west else 'east'} core edge")
        record(facing, "orientation", f"{bank.getName()} {bank.getOrient()} with pins "
               f"facing {pin_side(bank)}")
    for buffer in buffers:
        box = buffer.getBBox()
        south = (box.yMin() + box.yMax()) / 2 < middle_y
        record(south, "track_buffer", f"{buffer.getName()} in the "
               f"{'south' if south else 'north'} half, near the inputs")

    # Keep-out around each macro
    margin = round(halo * block.getDbUnitsPerMicron())
    intruders = []
    for macro in srams:
        box = macro.getBBox()
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if (cell.xMin() < box.xMax() + margin and cell.xMax() > box.xMin() - margin
                    and cell.yMin() < box.yMax() + margin and cell.yMax() > box.yMin() - margin):
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    record(not intruders, "keep_out", f"{len(intruders)} cells within {halo} um of a macro"
           + (f", first {intruders[0]}" if intruders else ""))
    return srams


def check_pins(block, srams, top_layer):
    die = block.getDieArea()
    top_level = block.getTech().findLayer(top_layer).getRoutingLevel()
    columns = [m.getBBox() for m in srams if "u_bank_s" in m.getName()]
    wrong_side = []
    over_banks = []
    too_high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                side = ("south" if box.yMin() == die.yMin() else
                        "north" if box.yMax() == die.yMax() else
                        "west" if box.xMin() == die.xMin() else
                        "east" if box.xMax() == die.xMax() else "inside")
                wanted = ("south" if name.startswith("in_") else
                          "north" if name.startswith("res_") or name == "clk" else None)
                if wanted and side != wanted:
                    wrong_side.append(f"{name} on the {side} edge")
                if any(c.xMin() <= box.xMax() and box.xMin() <= c.xMax() for c in columns):
                    over_banks.append(name)
                if box.getTechLayer().getRoutingLevel() > top_level:
                    too_high.append(name)
    record(not wrong_side, "pin_side", f"{len(wrong_side)} pins off their edge"
           + (f", first {wrong_side[0]}" if wrong_side else ""))
    record(not over_banks, "pin_keep_out", f"{len(over_banks)} pins in line with a bank column")
    record(not too_high, "pin_layer", f"{len(too_high)} signal pins above {top_layer}")


def check_layers(block, top_layer, supply_layer):
    tech = block.getTech()
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    highest = block.getMaxRoutingLayer()
    record(1 <= highest <= top_level, "routing_layers",
           f"signal routing up to level {highest}, limit {top_layer}")
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        layers = set()
        if bterm:
            for bpin in bterm.getBPins():
                layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        record(layers == {supply_layer}, "supply_pins",
               f"{net_name} pins on {', '.join(sorted(layers)) or 'no layer'}, "
               f"wanted {supply_layer}")
    above = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer and layer.getRoutingLevel() > top_level:
                above.append(net.getName())
                break
    record(not above, "signal_wires", f"{len(above)} signal nets routed above {top_layer}")


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def next_link(net):
    """Scan inputs and scan output ports reached from a net through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        pending.append(output.getNet())
    return found


def check_chains(block, chains):
    flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDF")}
    plain = [i.getName() for i in block.getInsts()
             if i.getMaster().getName().startswith("DFF")]
    record(not plain, "scan_flops", f"{len(flops)} scan flops, {len(plain)} flops without scan")
    lengths = []
    visited = set()
    for index in range(chains):
        start = block.findBTerm(f"scan_in[{index}]")
        end_name = f"scan_out[{index}]"
        net = start.getNet() if start else None
        length = 0
        fault = None
        while net is not None:
            links = next_link(net)
            if len(links) != 1:
                fault = f"{len(links)} links after {length} flops"
                break
            link = links[0]
            if isinstance(link, odb.dbBTerm):
                if link.getName() != end_name:
                    fault = f"ends on {link.getName()}"
                break
            inst = link.getInst()
            if inst.getName() in visited:
                fault = f"loops at {inst.getName()}"
                break
            visited.add(inst.getName())
            length += 1
            output = inst.findITerm("QN")
            net = output.getNet() if output else None
        if start is None or net is None and fault is None:
            fault = "open"
        record(fault is None and length > 0, "chains",
               f"scan_in[{index}] to {end_name}: {length} flops"
               + (f", {fault}" if fault else ""))
        lengths.append(length)
    missing = len(flops - visited)
    record(missing == 0, "chains", f"{missing} scan flops on no chain")
    if lengths and min(lengths) > 0:
        record(max(lengths) <= 1.05 * min(lengths), "chains",
               f"lengths {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    with open(args.limits, "rb") as file:
        routing = tomllib.load(file)["routing"]
    db, block = load(args)

    check_placed(block)
    check_utilization(block)
    check_vt(block)
    srams = check_macros(block, args.halo)
    check_pins(block, srams, routing["top_layer"])
    check_layers(block, routing["top_layer"], routing["top_supply_layer"])
    check_chains(block, args.chains)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
