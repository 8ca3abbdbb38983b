#!/usr/bin/env python3
"""A small top GDS of eight placed slices, each holding as many XOR2 cells as asked (--xor)."""

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("out")
parser.add_argument("--xor", type=int, default=0, help="XOR2 instances inside the slice")
args = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.001
metal1 = layout.layer(19, 0)

# standard cells, each a box on M1
cells = {}
for name, width in [("INVx1_ASAP7_75t_R", 216), ("NAND2xp5_ASAP7_75t_R", 324), ("XOR2xp5_ASAP7_75t_R", 648)]:
    cells[name] = layout.create_cell(name)
    cells[name].shapes(metal1).insert(kdb.Box(0, 0, width, 270))

# slice: a row of cells, the XOR2s last
slice_cell = layout.create_cell("korora_slice")
names = ["INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "INVx1_ASAP7_75t_R"] + ["XOR2xp5_ASAP7_75t_R"] * args.xor
for position, name in enumerate(names):
    slice_cell.insert(kdb.CellInstArray(cells[name].cell_index(), kdb.Trans(position * 1000, 0)))

# top: one row of four slices as single instances, the other as an array, and a cell of its own
top = layout.create_cell("korora_exc")
for column in range(4):
    top.insert(kdb.CellInstArray(slice_cell.cell_index(), kdb.Trans(column * 20000, 0)))
top.insert(kdb.CellInstArray(slice_cell.cell_index(), kdb.Trans(0, 5000),
                             kdb.Vector(20000, 0), kdb.Vector(0, 5000), 4, 1))
top.insert(kdb.CellInstArray(cells["INVx1_ASAP7_75t_R"].cell_index(), kdb.Trans(0, 12000)))

layout.write(args.out)
print(f"{args.out}: korora_exc with 8 x korora_slice, {args.xor} XOR2 in each")
