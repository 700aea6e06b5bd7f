"""Holds a built design to the targets that the sign-off command does not measure.

usage: openroad -python -exit scripts/check_targets.py [--slice SLICE.odb] [--top TOP.odb]
           [--reports build/signoff] [--lef TECH.lef CELLS.lef ...]
A level may also be given as a .def, read with the LEF files of --lef.
"""

import argparse
import hashlib
import json
import os
import re
import sys

import odb

UTILIZATION = (0.45, 0.60)
SLVT_SHARE = 0.28
SLICE_TOP_LAYER = "M6"
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
IR_DROP_PCT = 2.0
RAILS = ("VDD", "VSS", "VDDA")
SLICE = "tmc_slice"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

misses = 0


def report(ok, item, detail):
    global misses
    print(f"{'PASS' if ok else 'MISS'} {item}: {detail}")
    if not ok:
        misses += 1


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db, db.getChip().getBlock()


def utilization(block):
    """Cells, taps and macros over the core; fill and decap cells (CORE SPACER) aside, since the
    final database has every row filled."""
    used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
               if i.getMaster().getType() != "CORE_SPACER")
    return used / block.getCoreArea().area()


def vt_count(block):
    """Logic cells and SLVT logic cells; macros, taps and fillers aside."""
    cells = [i.getMaster().getName() for i in block.getInsts()
             if not i.getMaster().isBlock() and i.getMaster().getType() == "CORE"]
    return len(cells), sum(name.endswith("_ASAP7_75t_SL") for name in cells)


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            if decoder.getLayer() is not None:
                layers.add(decoder.getLayer())
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None:
                layers.add(box.getTechLayer())
    return layers


def check_layers(block, level, top_layer):
    """Signal routing up to top_layer, and at the top no signal on the supply layers."""
    limit = block.getTech().findLayer(top_layer).getRoutingLevel()
    routed = 0
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = [layer for layer in wire_layers(net) if layer.getRoutingLevel() > 0]
        routed += bool(layers)
        if any(layer.getRoutingLevel() > limit for layer in layers):
            high.append(net.getName())
    if not routed:
        report(False, "routing_layers", f"{level} has no routed signal net to check")
        return
    report(not high, "routing_layers", f"{level}: {routed} routed signal nets, {len(high)} above {top_layer}"
           + (f", first {high[0]}" if high else ""))


def check_supply_layers(block):
    carriers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for layer in wire_layers(net):
            carriers.setdefault(layer.getName(), set()).add(net.getName())
    for name in SUPPLY_LAYERS:
        nets = sorted(carriers.get(name, ()))
        report(bool(nets), "supply_layers", f"{name} carries {', '.join(nets) or 'no supply'}")


def supply_shapes(net):
    """(layer, box) of every special wire, via cut and pin of a supply net."""
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes() if via else []:
                    shapes.append((part.getTechLayer().getName(), part.xMin() + x, part.yMin() + y,
                                   part.xMax() + x, part.yMax() + y))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def check_vdda(block):
    vdda = block.findNet("VDDA")
    vdd = block.findNet("VDD")
    if vdda is None or vdd is None:
        report(False, "vdda", f"{'VDDA' if vdda is None else 'VDD'} net missing at the top")
        return

    # No pin joins the two nets
    on_vdda = {f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in vdda.getITerms()}
    wrong = [f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in vdd.getITerms()
             if t.getMTerm().getName() == "VDDA"]
    foreign = [p for p in on_vdda if not p.endswith("/VDDA")]
    report(not wrong and not foreign and bool(on_vdda), "vdda",
           f"{len(on_vdda)} pins on VDDA, {len(foreign)} of them not VDDA pins, "
           f"{len(wrong)} VDDA pins on VDD")

    # No VDDA shape touches a VDD shape on one layer
    analog = supply_shapes(vdda)
    if not analog:
        report(False, "vdda", "VDDA has no shapes")
        return
    xmin = min(s[1] for s in analog)
    ymin = min(s[2] for s in analog)
    xmax = max(s[3] for s in analog)
    ymax = max(s[4] for s in analog)
    digital = [s for s in supply_shapes(vdd) if s[1] <= xmax and s[3] >= xmin and s[2] <= ymax and s[4] >= ymin]
    touching = [(a, d) for a in analog for d in digital
                if a[0] == d[0] and a[1] <= d[3] and d[1] <= a[3] and a[2] <= d[4] and d[2] <= a[4]]
    report(not touching, "vdda", f"{len(analog)} VDDA shapes, {len(touching)} touching VDD"
           + (f", first on {touching[0][0][0]}" if touching else ""))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


def ir_drops(reports, name, database):
    """Drop per rail in % of the supply from the ir check of a level's sign-off run, or the reason for none."""
    path = os.path.join(reports, name, "report.json")
    if not os.path.exists(path):
        return None, f"{path} is missing"
    with open(path) as file:
        result = json.load(file)
    check = result.get("checks", {}).get("ir")
    if check is None:
        return None, f"{path} has no ir check"

    # A report of another database than the one checked here says nothing of it
    inputs = result.get("inputs", {})
    key = os.path.relpath(os.path.abspath(database), ROOT) if database else None
    if key in inputs and os.path.exists(database) and inputs[key] != sha256(database):
        return None, f"{path} was made on another {key}"

    rails = {}
    for item in check.get("items", []):
        text = item.get("text", "")
        if item.get("name") == "run":
            return None, f"the ir check of {name} did not run: {text}"
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        number = re.match(r"([-\d.eE+]+) %", text)
        rails[match.group(1)] = float(number.group(1)) if item.get("status") != "error" and number else text
    return rails, path


def check_ir(reports, slice_database, top_database):
    """Slice and top drops add on the shared rails. VDDA is the top's alone."""
    slice_drops, slice_source = ir_drops(reports, SLICE, slice_database)
    top_drops, top_source = ir_drops(reports, "tmc", top_database)
    for drops, source in ((slice_drops, slice_source), (top_drops, top_source)):
        if drops is None:
            report(False, "ir_drop", source)
    if slice_drops is None or top_drops is None:
        return

    for rail in RAILS:
        parts = []
        for level, drops in (("slice", slice_drops), ("top", top_drops)):
            drop = drops.get(rail, 0.0 if level == "slice" and rail == "VDDA" else None)
            if drop is None:
                drop = f"no drop/{rail} item"
            parts.append((level, drop))
        failed = [f"{level}: {drop}" for level, drop in parts if isinstance(drop, str)]
        if failed:
            report(False, "ir_drop", f"{rail}: not measured ({'; '.join(failed)})")
            continue
        total = sum(drop for _, drop in parts)
        report(total <= IR_DROP_PCT, "ir_drop", f"{rail}: " + " + ".join(f"{level} {drop:.3g}%" for level, drop in parts)
               + f" = {total:.3g}% (at most {IR_DROP_PCT:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slice", default=f"build/{SLICE}/6_final.odb")
    parser.add_argument("--top", default="build/tmc/6_final.odb")
    parser.add_argument("--reports", default="build/signoff")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    # Databases must stay referenced while their blocks are read
    databases = {}
    for level, path in (("slice", args.slice), ("top", args.top)):
        if os.path.exists(path):
            databases[level] = load(path, args.lef)
        else:
            report(False, "inputs", f"{path} is missing")

    counts = {}
    if "slice" in databases:
        block = databases["slice"][1]
        share = utilization(block)
        report(UTILIZATION[0] <= share <= UTILIZATION[1], "utilization",
               f"slice {100 * share:.1f}% of the core (target 53%, band {100 * UTILIZATION[0]:.0f} to "
               f"{100 * UTILIZATION[1]:.0f}%)")
        counts["slice"] = vt_count(block)
        check_layers(block, "slice", SLICE_TOP_LAYER)
    if "top" in databases:
        block = databases["top"][1]
        counts["top"] = vt_count(block)
        check_layers(block, "top", TOP_SIGNAL_LAYER)
        check_supply_layers(block)
        check_vdda(block)

    # SLVT share of each level and of all levels, with every slice instance counted
    for level, (cells, slvt) in counts.items():
        report(slvt <= SLVT_SHARE * cells, "slvt", f"{level}: {slvt} of {cells} cells "
               f"({100 * slvt / max(cells, 1):.1f}%, at most {100 * SLVT_SHARE:.0f}%)")
    if len(counts) == 2:
        top_block = databases["top"][1]
        copies = sum(1 for i in top_block.getInsts() if i.getMaster().getName() == SLICE)
        cells = counts["top"][0] + copies * counts["slice"][0]
        slvt = counts["top"][1] + copies * counts["slice"][1]
        report(copies == 8 and slvt <= SLVT_SHARE * cells, "slvt",
               f"all levels ({copies} slices): {slvt} of {cells} cells ({100 * slvt / max(cells, 1):.1f}%)")

    check_ir(args.reports, args.slice, args.top)

    print(f"{misses} misses")
    sys.exit(1 if misses else 0)


main()
