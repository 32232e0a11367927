"""Top GDS: the routed DEF merged with the cells' layouts and the routed slice's GDS in KLayout."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                    help="a hardened block and its own GDS")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so the LEFs are named here by full
# path, or the vias and the slice's outline would go missing with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# The LEF's macros are emptied, and each standard cell takes its layout from the kit by name.
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(match[1] for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in args.gds:
    layout.read(path)

# A block's GDS holds the kit's cells too. Its top cell is copied into the emptied block cell, its
# instances of kit cells point at the cells read above, and its other cells (the vias of its
# routing) come over under the block's name, so that nothing is drawn twice.
for name, path in args.block:
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds: no block {name} in {args.def_file}")
    block = db.Layout()
    block.read(path)
    source = block.cell(name)
    if source is None:
        sys.exit(f"gds: no cell {name} in {path}")
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {block.dbu}, the DEF {layout.dbu}")
    for index in block.layer_indexes():
        target.shapes(layout.layer(block.get_info(index))).insert(source.shapes(index))
    copies = {}
    for instance in source.each_inst():
        child = block.cell(instance.cell_index)
        kit = layout.cell(child.name) if child.name in macros else None
        if kit is None:
            if child.name not in copies:
                copy = layout.create_cell(f"{name}_{child.name}")
                copy.copy_tree(child)
                copies[child.name] = copy
            kit = copies[child.name]
        array = instance.cell_inst.dup()
        array.cell_index = kit.cell_index()
        target.insert(array)
    print(f"gds: {name} from {path}, {source.child_instances()} instances, {len(copies)} cells of its own")

# Pin shapes are copied from their pin datatype to the metal itself, so that the top's wires meet
# metal over the whole pin.
pin_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".PIN") or info.datatype == 251:
        pin_layers[index] = layout.layer(info.layer, 0)
copied = 0
for pin_layer, metal_layer in pin_layers.items():
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(metal_layer).insert(shapes)

# Only the top and what it instantiates go into the file.
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = [cell.name for cell in final.each_cell()
           if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
empty_allowed = sorted({cell.name for cell in final.each_cell() if cell.is_empty()} - set(missing))
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")

final.write(args.out)
print(f"gds: {args.out}, {sum(1 for _ in final.each_cell())} cells, {copied} pin shapes copied to metal, "
      f"without layout as allowed: {' '.join(empty_allowed) or 'none'}")
