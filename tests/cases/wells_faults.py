#!/usr/bin/env python3
"""Writes a small layout for check_wells.py with three untapped n-wells.

A block cell has two well rows, a tap in the first only. The top holds the
block once as drawn and once mirrored about the x axis, and one well row of
its own with no tap. A check that reads the mirrored block's tap at its
unmirrored place finds four untapped wells; one that reads every level and
orientation finds three: the block's second row twice and the top's row.

Run with KLayout's Python module: wells_faults.py OUT.gds
"""
import sys

import klayout.db as db

ly = db.Layout()
ly.dbu = 0.001
well = ly.layer(1, 0)
tap = ly.create_cell("TAPCELL_ASAP7_75t_R")
tap.shapes(well).insert(db.Box(0, 0, 216, 270))
block = ly.create_cell("block")
block.shapes(well).insert(db.Box(0, 500, 10000, 770))    # row A, tapped
block.shapes(well).insert(db.Box(0, 1500, 10000, 1770))  # row B, no tap
block.insert(db.CellInstArray(tap.cell_index(), db.Trans(1000, 500)))
top = ly.create_cell("wells_faults")
top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M0, 20000, 5000)))
top.shapes(well).insert(db.Box(0, 10000, 10000, 10270))  # the top's own row, no tap
ly.write(sys.argv[1])
