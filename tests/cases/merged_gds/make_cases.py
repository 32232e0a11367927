"""Small layouts for flow/handoff/merged_gds.py: a block's own GDS and tops that place it."""
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
LAYER = (19, 0)


def block_cell(layout, shapes):
    block = layout.create_cell("hgs_slice")
    layer = layout.layer(*LAYER)
    for index in range(shapes):
        block.shapes(layer).insert(db.Box(index * 100, 0, index * 100 + 50, 1000))
    return block


def write_block(name, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    block_cell(layout, shapes)
    layout.write(os.path.join(out, name))


def write_top(name, shapes, copies):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hgs_top")
    block = block_cell(layout, shapes)
    for index in range(copies):
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(index * 5000, 0)))
    layout.write(os.path.join(out, name))


write_block("hgs_slice.gds", 3)
write_top("good.gds", 3, 4)
write_top("abstract.gds", 0, 4)
write_top("three_copies.gds", 3, 3)
write_top("missing_shape.gds", 2, 4)
