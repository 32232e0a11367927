"""Slice GDS: the routed DEF merged with the cells' layouts in KLayout."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so the LEFs are named here,
# or the vias would go missing with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Cells keep their instances, and each takes its layout from the kit's GDS by name. Only
# the LEF's macros are emptied first, so that the vias stay as the DEF made them.
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(match[1] for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in args.gds:
    layout.read(path)

# Pin shapes are copied from their pin datatype to the metal itself, so that the top's
# wires meet metal over the whole pin.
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
