"""Checks that the top's GDS holds each hardened block's own layout, not an empty abstract."""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="the top's GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "GDS", "COPIES"),
                    help="a hardened block, its own GDS and its number of instances in the top")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
args = parser.parse_args()


def fail(message):
    sys.exit(f"merged gds: {message}")


def shape_counts(cell):
    layout = cell.layout()
    return Counter({str(layout.get_info(index)): cell.shapes(index).size()
                    for index in layout.layer_indexes() if cell.shapes(index).size()})


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
if empty:
    fail(f"{len(empty)} cells of {args.gds} have no layout, such as {empty[0]}")

for name, path, copies in args.block:
    merged = layout.cell(name)
    if merged is None:
        fail(f"no cell {name} in {args.gds}")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == merged.cell_index())
    if placed != int(copies):
        fail(f"{args.top} places {name} {placed} times, not {copies}")

    own_layout = db.Layout()
    own_layout.read(path)
    own = own_layout.cell(name)
    if own is None:
        fail(f"no cell {name} in {path}")

    # the block's own cell against its GDS: outline, instances and shapes on each layer
    faults = []
    if merged.dbbox() != own.dbbox():
        faults.append(f"outline {merged.dbbox()} against {own.dbbox()}")
    if merged.child_instances() != own.child_instances():
        faults.append(f"{merged.child_instances()} instances against {own.child_instances()}")
    merged_shapes = shape_counts(merged)
    own_shapes = shape_counts(own)
    for layer in sorted(set(merged_shapes) | set(own_shapes)):
        if merged_shapes[layer] != own_shapes[layer]:
            faults.append(f"layer {layer}: {merged_shapes[layer]} shapes against {own_shapes[layer]}")
    if faults:
        fail(f"{name} in {args.gds} differs from {path}: " + "; ".join(faults[:5]))
    print(f"merged gds: {name} placed {placed} times in {args.top}, {merged.child_instances()} instances and "
          f"{sum(own_shapes.values())} shapes of its own, as in {path}")
