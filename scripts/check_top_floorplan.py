"""Holds the placed top to its floorplan targets; run with openroad -python.

usage: check_top_floorplan.py DESIGN.odb
       check_top_floorplan.py DESIGN.def --lef TECH.lef CELLS.lef ...
"""

import argparse
import re
import sys

import odb
from openroad import Design, Tech

CHANNEL_UM = 12.0
KEEPOUT_UM = 4.0
CENTER_TOLERANCE_UM = 0.5
SOUTH_GAP_UM = 2.0
TOP_SIGNAL_LAYER = "M7"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
WEST_PORTS = r"(stub[0-3]|track[01])_(data|valid|first|last)(\[\d+\])?|clk_out_west"
EAST_PORTS = r"cand_(data|valid|first|last)(\[\d+\])?|clk_out_east"
SOUTH_PORTS = r"ref_clk|pll_rst_n|rst_n|pll_locked|test_clk|test_mode|scan_en|scan_(in|out)\[\d+\]"

misses = 0


def report(item, ok, detail):
    global misses
    print(f"{'PASS' if ok else 'MISS'} {item}: {detail}")
    if not ok:
        misses += 1


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def load(args):
    tech = Tech()
    if args.design.endswith(".odb"):
        design = Design(tech)
        design.readDb(args.design)
    else:
        for lef in args.lef:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(args.design)
    return tech, design


def slice_index(inst):
    return int(re.search(r"(\d+)\D*$", inst.getName()).group(1))


def check_slices(block, um):
    slices = sorted((i for i in block.getInsts() if i.getMaster().getName() == "tmc_slice"), key=slice_index)
    report("slices", len(slices) == 8, f"{len(slices)} instances of tmc_slice")
    if len(slices) != 8:
        return

    # rows, orientation and order west to east
    lower, upper = slices[:4], slices[4:]
    wrong = [i.getName() for i in lower if i.getOrient() != "R0"]
    wrong += [i.getName() for i in upper if i.getOrient() != "MX"]
    report("orientation", not wrong, "lower row R0, upper row MX" if not wrong else f"wrong: {wrong}")
    for name, row in (("lower", lower), ("upper", upper)):
        ys = {i.getBBox().yMin() for i in row}
        xs = [i.getBBox().xMin() for i in row]
        report("rows", len(ys) == 1 and xs == sorted(xs), f"{name} row aligned, west to east")
    report("rows", lower[0].getBBox().yMax() <= upper[0].getBBox().yMin(), "slices 0 to 3 below slices 4 to 7")

    # channels between neighbours and between the rows
    gaps = []
    for row in (lower, upper):
        for west, east in zip(row, row[1:]):
            gaps.append((f"{west.getName()}|{east.getName()}", east.getBBox().xMin() - west.getBBox().xMax()))
    gaps.append(("central", upper[0].getBBox().yMin() - lower[0].getBBox().yMax()))
    for name, gap in gaps:
        report("channel", 0 <= gap <= CHANNEL_UM * um, f"{name} {gap / um:.3f} um")


def check_slice_pins(block, um):
    """Every signal pin of each slice on a routing track of the top, and the slice's
    obstruction on the pin's layer at least the spacing that the layer asks of a wide
    shape away from the pin (the router's access to the pin needs both)."""
    slices = sorted((i for i in block.getInsts() if i.getMaster().getName() == "tmc_slice"), key=slice_index)
    if not slices:
        report("slice pins", False, "no tmc_slice instance")
        return
    master = slices[0].getMaster()
    pins = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                pins.append((mterm.getName(), layer, odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    report("slice pins", bool(pins), f"{len(pins)} signal pin shapes on routing layers")

    # obstruction clearance, in the master's own coordinates
    near = []
    for name, layer, pin in pins:
        for obs in master.getObstructions():
            if obs.getTechLayer() is None or obs.getTechLayer().getName() != layer.getName():
                continue
            width = min(obs.xMax() - obs.xMin(), obs.yMax() - obs.yMin())
            length = max(pin.xMax() - pin.xMin(), pin.yMax() - pin.yMin())
            need = layer.getSpacing(width, length)
            dx = max(0, obs.xMin() - pin.xMax(), pin.xMin() - obs.xMax())
            dy = max(0, obs.yMin() - pin.yMax(), pin.yMin() - obs.yMax())
            gap = max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5
            if gap < need:
                near.append(f"{name} {gap / um:.3f} < {need / um:.3f} um")
                break
    report("slice pin clearance", not near,
           f"{len(pins) - len(near)} of {len(pins)} pins clear of the {master.getName()} obstructions"
           + (f"; first: {near[0]}" if near else ""))

    # pins on the top's tracks, across the layer's direction
    grids = {}
    for inst in slices:
        transform = inst.getTransform()
        off = []
        for name, layer, pin in pins:
            if layer.getName() not in grids:
                grid = block.findTrackGrid(layer)
                if grid is None:
                    grids[layer.getName()] = None
                else:
                    vertical = layer.getDirection() == "VERTICAL"
                    grids[layer.getName()] = (vertical, set(grid.getGridX() if vertical else grid.getGridY()))
            if grids[layer.getName()] is None:
                off.append(f"{name} (no {layer.getName()} tracks)")
                continue
            vertical, tracks = grids[layer.getName()]
            point = odb.Point((pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2)
            transform.apply(point)
            centre = point.x() if vertical else point.y()
            if centre not in tracks:
                off.append(f"{name} at {centre / um:.3f}")
        report("slice pin tracks", not off,
               f"{inst.getName()}: {len(pins) - len(off)} of {len(pins)} pins on the top's tracks"
               + (f"; first off: {off[0]}" if off else ""))


def check_pll(block, um):
    plls = [i for i in block.getInsts() if i.getMaster().getName() == "tmc_pll"]
    report("pll", len(plls) == 1, f"{len(plls)} instances of tmc_pll")
    if len(plls) != 1:
        return None
    pll = plls[0]
    die = block.getDieArea()
    box = pll.getBBox()

    offset = (box.xMin() + box.xMax() - die.xMin() - die.xMax()) / 2
    report("pll_center", abs(offset) <= CENTER_TOLERANCE_UM * um and box.yMin() - die.yMin() <= SOUTH_GAP_UM * um,
           f"{offset / um:+.3f} um off the centre line, {(box.yMin() - die.yMin()) / um:.3f} um above the south edge")

    # no cell in the keep-out ring
    margin = int(KEEPOUT_UM * um)
    ring = odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    intruders = [i.getName() for i in block.getInsts()
                 if i is not pll and i.isPlaced() and not i.getMaster().isBlock() and overlaps(i.getBBox(), ring)]
    report("pll_keepout", not intruders, f"{len(intruders)} cells within {KEEPOUT_UM} um" +
           (f" ({intruders[:5]})" if intruders else ""))

    # blockages on M1 to M6 over the PLL, up to its pins
    pin_bottom = min([it.getBBox().yMin() for it in pll.getITerms() if it.getSigType() == "SIGNAL"] + [box.yMax()])
    covered = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        layer = shape.getTechLayer()
        if layer is not None and shape.xMin() <= box.xMin() and shape.xMax() >= box.xMax() \
                and shape.yMin() <= box.yMin() and shape.yMax() >= pin_bottom:
            covered.add(layer.getName())
    missing = [layer for layer in BLOCKED_LAYERS if layer not in covered]
    report("pll_routing", not missing, "M1 to M6 blocked over the PLL" if not missing else f"not blocked: {missing}")

    # routed signal wires below M7 over the PLL
    crossing = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            layer = shape.getTechLayer()
            if layer.getName() in BLOCKED_LAYERS and overlaps(shape, box):
                crossing.add(net.getName())
    report("pll_routing", not crossing, f"{len(crossing)} signal nets below M7 over the PLL")
    return pll


def wire_shapes(wire):
    # segments between successive points of each path, on the path's current layer
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                yield LayerBox(layer, odb.Rect(min(last[0], point[0]), min(last[1], point[1]),
                                               max(last[0], point[0]), max(last[1], point[1])))
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT and layer is not None:
            offsets = decoder.getRect()
            if last is not None:
                yield LayerBox(layer, odb.Rect(last[0] + offsets[0], last[1] + offsets[1],
                                               last[0] + offsets[2], last[1] + offsets[3]))


class LayerBox:
    def __init__(self, layer, box):
        self.layer, self.box = layer, box

    def getTechLayer(self):
        return self.layer

    def xMin(self):
        return self.box.xMin()

    def xMax(self):
        return self.box.xMax()

    def yMin(self):
        return self.box.yMin()

    def yMax(self):
        return self.box.yMax()


def check_pins(block, pll, um):
    die = block.getDieArea()
    if pll is not None:
        box = pll.getBBox()
        margin = int(KEEPOUT_UM * um)
        pll_span = (box.xMin() - margin, box.xMax() + margin)
    else:
        pll_span = (0, 0)
    wrong = []
    layers = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer()
        if layer.getRoutingLevel() > block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
            layers.append(f"{name} on {layer.getName()}")
        if re.fullmatch(WEST_PORTS, name):
            ok = shape.xMin() <= die.xMin()
        elif re.fullmatch(EAST_PORTS, name):
            ok = shape.xMax() >= die.xMax()
        elif re.fullmatch(SOUTH_PORTS, name):
            ok = shape.yMin() <= die.yMin() and not (shape.xMax() > pll_span[0] and shape.xMin() < pll_span[1])
        else:
            ok = False
        if not ok:
            wrong.append(name)
    report("pin_side", not wrong, "every signal pin on its edge" if not wrong else f"{len(wrong)} wrong: {wrong[:6]}")
    report("routing_layers", not layers, f"signal pins up to {TOP_SIGNAL_LAYER}" + (f" ({layers[:4]})" if layers else ""))


def check_layers(block):
    # M8 and M9 carry supply alone, and no signal is routed above M7
    top = block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            if shape.getTechLayer().getRoutingLevel() > top:
                high.add(net.getName())
    report("routing_layers", not high, f"{len(high)} signal nets above {TOP_SIGNAL_LAYER}")
    supply_high = any(box.getTechLayer() is not None and box.getTechLayer().getName() in ("M8", "M9")
                      for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                      for swire in net.getSWires() for box in swire.getWires())
    report("power_layers", supply_high, "supply straps on M8 and M9")


def check_vdda(block):
    vdda = block.findNet("VDDA")
    vdd = block.findNet("VDD")
    report("vdda", vdda is not None, "VDDA net present")
    if vdda is None or vdd is None:
        return

    # VDDA feeds the PLL's VDDA pins alone, from its own bumps
    others = [f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in vdda.getITerms()
              if it.getInst().getMaster().getName() != "tmc_pll" or it.getMTerm().getName() != "VDDA"]
    report("vdda", not others and vdda.getITerms(), f"{len(vdda.getITerms())} pins on VDDA" +
           (f", also {others[:4]}" if others else ""))
    bumps = len(vdda.getBTerms())
    report("vdda", bumps == 2, f"{bumps} VDDA bumps")

    # no VDDA shape meets a VDD shape on the same layer
    def shapes(net, region=None):
        found = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if region is not None and not touches(box, region):
                    continue
                if box.isVia():
                    for layer, via_box in box_via_shapes(box):
                        found.setdefault(layer, []).append(via_box)
                else:
                    found.setdefault(box.getTechLayer().getName(), []).append(box)
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if region is None or touches(box, region):
                        found.setdefault(box.getTechLayer().getName(), []).append(box)
        return found

    analog = shapes(vdda)
    boxes = [b for layer in analog.values() for b in layer]
    if not boxes:
        report("vdda", False, "VDDA has no supply shapes")
        return
    region = odb.Rect(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                      max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
    digital = shapes(vdd, region)
    touching = 0
    for layer, boxes in analog.items():
        for a in boxes:
            touching += sum(1 for b in digital.get(layer, []) if touches(a, b))
    report("vdda", touching == 0, f"{touching} VDDA shapes touching VDD")


def touches(a, b):
    return not (a.xMax() < b.xMin() or b.xMax() < a.xMin() or a.yMax() < b.yMin() or b.yMax() < a.yMin())


def box_via_shapes(box):
    via = box.getTechVia() or box.getBlockVia()
    if via is None:
        return []
    x, y = box.getViaXY()
    result = []
    for via_box in via.getBoxes():
        layer = via_box.getTechLayer()
        if layer is not None:
            result.append((layer.getName(), odb.Rect(x + via_box.xMin(), y + via_box.yMin(),
                                                     x + via_box.xMax(), y + via_box.yMax())))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("design")
    args = parser.parse_args()

    # the design must stay referenced, or its database goes with it
    tech, design = load(args)
    block = design.getBlock()
    um = block.getDbUnitsPerMicron()
    check_slices(block, um)
    check_slice_pins(block, um)
    pll = check_pll(block, um)
    check_pins(block, pll, um)
    check_layers(block)
    check_vdda(block)
    print(f"{misses} misses")
    sys.exit(1 if misses else 0)


main()
