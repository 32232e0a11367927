#!/usr/bin/env python3
"""Obstructions of the slice abstract: the outline blocked on every layer in use, except slots
for the pins, and the slice's real shapes outside its outline.

The layout tool's abstract written with -bloat_occupied_layers blocks each routing layer over
the slice's whole bounding box. That box stands 23 nm outside the outline (the ends of the M5
straps, and the vias on the edge rails), and it covers the pins: at the top, every wire into an
M3 or M5 pin ended in a short with the obstruction (run top_route_2, 18,058 of its markers).
This script keeps that abstract's pins and its blocked layers, and writes for each routing layer:

- the outline, less a slot around each pin that touches it: the pin grown by the layer's least
  spacing across it and by its end-of-line spacing inward, which no other shape of the slice
  can reach under the slice's own rules;
- outside the outline, only the shapes of an abstract written with -bloat_factor, which follows
  the slice's real metal, clipped to where they stand outside.

The slice passes the router's and sign-off's design rules, so no shape of another net lies
within a slot. The script fails where a shape outside the outline stands in front of a slot, or
where a written obstruction overlaps a pin.
"""
import argparse
import re
from pathlib import Path

ROUTING = ('M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9')


def tech_rules(path):
    """Least spacing, end-of-line end-to-end spacing and least width of each routing layer, um."""
    rules = {}
    text = Path(path).read_text()
    for match in re.finditer(r'^LAYER (\S+)\s*\n(.*?)^END \1', text, re.S | re.M):
        name, body = match.groups()
        if 'TYPE ROUTING' not in body:
            continue
        found = re.search(r'^\s*SPACING\s+([\d.]+)', body, re.M)
        if not found:
            continue
        spacing = float(found.group(1))
        end = re.search(r'ENDTOEND\s+([\d.]+)', body)
        width = float(re.search(r'^\s*WIDTH\s+([\d.]+)', body, re.M).group(1))
        rules[name] = (spacing, max(spacing, float(end.group(1)) if end else spacing), width)
    return rules


def parse_abstract(path):
    """(text before OBS, size, pins {name: [(layer, rect)]}, obs [(layer, rect)])."""
    text = Path(path).read_text()
    start = text.index('\n  OBS')
    head, tail = text[:start + 1], text[start + 1:]
    size = tuple(float(v) for v in re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', head).groups())
    pins = {}
    for block in re.split(r'\n\s*PIN\s+', head)[1:]:
        name = block.split()[0]
        body = block.split(f'END {name}')[0]
        if re.search(r'USE\s+(POWER|GROUND)', body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r'\s*LAYER\s+(\S+)', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', line)
            if found:
                pins.setdefault(name, []).append((layer, tuple(float(v) for v in found.groups())))
    obs = []
    layer = None
    for line in tail.splitlines():
        found = re.match(r'\s*LAYER\s+(\S+)', line)
        if found:
            layer = found.group(1)
        found = re.match(r'\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', line)
        if found:
            obs.append((layer, tuple(float(v) for v in found.groups())))
    return head, size, pins, obs


def contained(a, b):
    return a[0] >= b[0] - 1e-9 and a[1] >= b[1] - 1e-9 and a[2] <= b[2] + 1e-9 and a[3] <= b[3] + 1e-9


def overlaps(a, b):
    return a[0] < b[2] - 1e-9 and b[0] < a[2] - 1e-9 and a[1] < b[3] - 1e-9 and b[1] < a[3] - 1e-9


def subtract(rect, holes):
    """Pieces of rect outside every hole, as rectangles (a sweep over the holes' x edges)."""
    pieces = [rect]
    for hole in holes:
        next_pieces = []
        for piece in pieces:
            if not overlaps(piece, hole):
                next_pieces.append(piece)
                continue
            x0, y0, x1, y1 = piece
            hx0, hy0, hx1, hy1 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
            if hx0 > x0:
                next_pieces.append((x0, y0, hx0, y1))
            if hx1 < x1:
                next_pieces.append((hx1, y0, x1, y1))
            if hy0 > y0:
                next_pieces.append((hx0, y0, hx1, hy0))
            if hy1 < y1:
                next_pieces.append((hx0, hy1, hx1, y1))
        pieces = next_pieces
    return pieces


def slot(rect, width, height, spacing, end):
    """The pin rect grown across by spacing and inward by end, from the edge that it touches."""
    x0, y0, x1, y1 = rect
    if y0 <= 1e-9:
        return (x0 - spacing, min(y0, 0.0), x1 + spacing, y1 + end)
    if y1 >= height - 1e-9:
        return (x0 - spacing, y0 - end, x1 + spacing, max(y1, height))
    if x0 <= 1e-9:
        return (min(x0, 0.0), y0 - spacing, x1 + end, y1 + spacing)
    if x1 >= width - 1e-9:
        return (x0 - end, y0 - spacing, max(x1, width), y1 + spacing)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--occupied', required=True, help='abstract written with -bloat_occupied_layers')
    parser.add_argument('--detailed', required=True, help='abstract written with -bloat_factor')
    parser.add_argument('--tech', required=True, help='technology LEF')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rules = tech_rules(args.tech)
    head, (width, height), pins, occupied = parse_abstract(args.occupied)
    _, _, _, detailed = parse_abstract(args.detailed)
    outline = (0.0, 0.0, width, height)

    slots = {}
    for name, shapes in pins.items():
        for layer, rect in shapes:
            if layer not in rules:
                continue
            grown = slot(rect, width, height, *rules[layer][:2])
            if grown:
                slots.setdefault(layer, []).append((grown, rect))

    written = []
    layers = []
    for layer, _ in occupied:
        if layer not in layers:
            layers.append(layer)
    for layer in layers:
        if layer not in rules:
            written += [(layer, rect) for l, rect in occupied if l == layer]
            continue
        holes = [grown for grown, _ in slots.get(layer, [])]
        written += [(layer, rect) for rect in subtract(outline, holes)]
        for shape_layer, shape in detailed:
            if shape_layer != layer:
                continue
            for piece in subtract(shape, [outline]):
                for grown, pin in slots.get(layer, []):
                    if overlaps(piece, grown):
                        raise SystemExit(f'abstract: a {layer} shape {piece} of the slice outside its outline '
                                         f'stands in the way of the pin at {pin}')
                written.append((layer, piece))

    for layer, rect in written:
        for grown, pin in slots.get(layer, []):
            if overlaps(rect, pin):
                raise SystemExit(f'abstract: the {layer} obstruction {rect} overlaps the pin at {pin}')

    # Inside the outline the obstruction is ruled as a wire of the layer's least width. Its
    # pieces are wide, and the kit's spacing table would keep a wire on a pin 72 nm from them on
    # M5 (run top_route_3: 9,104 spacing markers at the M5 pins), where the slice's real shapes
    # beside a pin are no nearer than the slice's own rules allow. The wide shapes that reach
    # the edge, the straps, keep their width in the pieces outside the outline.
    with open(args.out, 'w') as lef:
        lef.write(head)
        lef.write('  OBS\n')
        for layer in layers:
            inside = [rect for shape_layer, rect in written if shape_layer == layer and contained(rect, outline)]
            outside = [rect for shape_layer, rect in written if shape_layer == layer and not contained(rect, outline)]
            if layer in rules and inside:
                lef.write(f'    LAYER {layer} DESIGNRULEWIDTH {rules[layer][2]} ;\n')
                for x0, y0, x1, y1 in inside:
                    lef.write(f'     RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;\n')
                inside = []
            if inside or outside:
                lef.write(f'    LAYER {layer} ;\n')
            for x0, y0, x1, y1 in inside + outside:
                lef.write(f'     RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;\n')
        lef.write('  END\nEND hgs_slice\nEND LIBRARY\n')
    counts = {layer: sum(1 for l, _ in written if l == layer) for layer in layers if layer in rules}
    print(f'abstract: {sum(len(v) for v in slots.values())} pin slots; obstructions by layer {counts}')


if __name__ == '__main__':
    main()
