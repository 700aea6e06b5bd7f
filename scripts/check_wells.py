#!/usr/bin/env python3
"""Every n-well of a GDS reaches a well tap.

Reads the layout flat, through every level of its hierarchy and every
instance's orientation: the well layer's shapes are merged into wells, the
tap cells' outlines are placed by their full transformation, and a well that
no tap outline touches is a miss. It prints one PASS or MISS line and exits 1
on a miss, on a layout without wells or taps, or on a file it cannot read.

This stands in for the sign-off command's wells item at the top, whose count
of untapped wells lies inside the mirrored slices; run it on the slice's own
layout and on the top's to compare.

Run with KLayout's Python module ($PYTHON_EXE):
    check_wells.py LAYOUT.gds [--well 1/0] [--tap TAPCELL_ASAP7_75t_*] [--list N]
"""
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("gds")
    ap.add_argument("--well", default="1/0", help="well layer/datatype")
    ap.add_argument("--tap", default="TAPCELL_ASAP7_75t_*", help="tap cell name pattern")
    ap.add_argument("--top", help="top cell (default: the layout's only top cell)")
    ap.add_argument("--list", type=int, default=5, help="untapped wells to list")
    args = ap.parse_args()

    ly = db.Layout()
    try:
        ly.read(args.gds)
    except Exception as exc:  # an unreadable layout is a miss, not a pass
        print(f"MISS wells: cannot read {args.gds}: {exc}")
        return 1
    top = ly.cell(args.top) if args.top else ly.top_cell()
    if top is None:
        print(f"MISS wells: no top cell {args.top or ''} in {args.gds}")
        return 1
    layer, datatype = (int(v) for v in args.well.split("/"))
    li = ly.find_layer(layer, datatype)
    if li is None:
        print(f"MISS wells: {args.gds} has no layer {args.well}")
        return 1

    tap_cells = [c.cell_index() for c in ly.each_cell() if fnmatch.fnmatch(c.name, args.tap)]
    if not tap_cells:
        print(f"MISS wells: no cell matches {args.tap}")
        return 1

    wells = db.Region(top.begin_shapes_rec(li))
    wells.merged_semantics = True
    wells = wells.merged()

    taps = db.Region()
    it = db.RecursiveInstanceIterator(ly, top)
    it.targets = tap_cells
    it.all_targets_enabled = False
    n_taps = 0
    while not it.at_end():
        if it.inst_cell().cell_index() in tap_cells:
            box = it.inst_cell().bbox().transformed(it.trans() * it.inst_trans())
            taps.insert(box)
            n_taps += 1
        it.next()

    n_wells = wells.count()
    if n_wells == 0 or n_taps == 0:
        print(f"MISS wells: {n_wells} wells and {n_taps} taps in {top.name}")
        return 1
    bare = wells.not_interacting(taps)
    n_bare = bare.count()
    dbu = ly.dbu
    if n_bare:
        where = []
        for poly in bare.each():
            b = poly.bbox()
            where.append(f"{b.left * dbu:.3f},{b.bottom * dbu:.3f}-{b.right * dbu:.3f},{b.top * dbu:.3f} um")
            if len(where) >= args.list:
                break
        print(f"MISS wells: {n_bare} of {n_wells} n-wells in {top.name} reach none of its {n_taps} taps: "
              + "; ".join(where))
        return 1
    print(f"PASS wells: {n_wells} n-wells in {top.name}, each reaching at least one of its {n_taps} taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
