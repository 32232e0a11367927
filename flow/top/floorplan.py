#!/usr/bin/env python3
"""Floorplan of hgs_top: die, slice placements, pins, station regions and bump feed points."""
import argparse
import json
import math
import re
from pathlib import Path

# tracks of the kit (make_tracks of the asap7 platform), um
TRACKS = {
    'M3': (0.009, 0.036), 'M4': (0.012, 0.048), 'M5': (0.012, 0.048),
    'M6': (0.016, 0.064), 'M7': (0.016, 0.064),
}
ROW = 0.27
SITE = 0.054

# Grids that keep a slice's pins on the top's M3 and M5 tracks, and its rails on the row pattern
MACRO_X_GRID = 0.144
MACRO_Y_GRID = 2 * ROW

# The north slices stand 24 nm below the row pattern. On it, their M3 pins, 38 nm deep, began
# exactly on an M4 track, and the router found no access to any of them; 24 nm lower their pin
# edge meets the M4 tracks as the south slices' does (36 nm past a track, modulo 48).
NORTH_SHIFT = 0.024

# plan figures
CHANNEL = 12.0          # at most, between slices 0 and 1 and between 2 and 3
STRIP = 10.0            # north and south strips
PIN_SHARE = 0.60        # of the M4 and M6 tracks at the east edge
CORE_MARGIN = 1.08      # core inside the die at the north and south edges, so straps stop short of the pins
PORT_DEPTH = 40.0       # depth of a port station region from the die edge
SLICE_DEPTH = 40.0      # depth of a slice station region from the slice's pin edge
SPAN_MARGIN = 10.0      # a station region's reach beyond the pins that it serves
COPY_SIZE = (120.0, 24.0)  # core copy of the register file and the configuration port stations

# slice pins of each slice station
SLICE_BUSES = {'trv': r'trv_', 'dsp': r'dsp_', 'res': r'res_', 'wb': r'wb_', 'cfg': r'(cfg_|ev_|rst_n$)'}
REGS_WIDTH = 120.0      # register file region, centred below the south channel

# Power straps: width, pitch of each net's straps and offset of the first (power) strap from the
# core's corner. M5 and M6 feed the spine's cells; M7 to M9 also the slices (see the derivation in
# the plan), and M9 runs under each rail's bumps. Each size is one of the deck's widths.
# The grid ends each M6 strap at the outer edge of the last M7 strap that it meets. With the M7 straps
# at 1 um from the corner, the last stood at the east die edge, and the M6 straps ended 142 nm from it:
# an east M6 pin on a track under a strap could then be reached only by a via in the 72 nm between
# the strap's end and the pin, and the router left markers at five of them (run top_route_6). The
# first and last M7 straps stand 3.0 and 3.3 um inside the west and east edges.
# Run top_signoff_3 read 3.99% (VDD) and 4.72% (VSS) of static drop, worst in the dense station
# bands and at the east port stations: each M5 strap (then 0.12 um at 10.8 um) carried a 10.8 um
# wide column of cells up to 10.8 um to the M6 straps (then at 21.6 um), and the east-most
# cells' VDD rails ended 9 um past the last VDD strap. M5 at twice the count (2.7 um apart) and
# M6 at twice the count quarter that travel; M7 is held to the deck's 0.64 um width (rule M7.W.2)
# at 0.544 um, at about the same conductance; M8, which carries no signal, is closer.
# With M5 at 2.688 um, the last straps 2.9 and 5.6 um inside the east edge, the router stood at
# 1,600 violations after ten passes, 445 of them at the east pins, which had no room to leave M4
# before the first strap's via stack (run top_route_9). At 2.7 um the last strap stands 3.7 um
# inside the edge, where the old grid's last strap stood, and the route closed (run top_route_10).
# The layout tool's own analysis of the same cells read 36.5 and 21.3 mV of drop with the old
# grid and 8.3 and 7.0 mV with this one.
STRAPS = {
    'M5': (0.12, 5.4, 2.0), 'M6': (0.288, 10.8, 4.0),
    'M7': (0.544, 5.8, 3.0), 'M8': (2.0, 8.0, 1.0), 'M9': (2.0, 40.0, 20.0),
}
BUMP_PITCH, BUMP_SIZE = 40.0, 16.0

# Sign-off joins each slice to its M6 supply pins at the centre and at both ends of every pin, so
# the slice's current reaches the pins at those three lines, and the pins' own metal between a
# line and the nearest V6 array carried most of the drop of run top_signoff_9 (up to 10 mV on
# 0.8 um of pin). Each line gets an M7 strap of each net over the slice, as close as the
# wide-wire spacing to the grid's own M7 straps allows and where that comes nearer than the
# grid's strap of the net. A narrower width (0.416 um) fitted beside the grid's VDD straps at the
# edges of slices 1 and 3, but the router kept only the narrow-wire spacing to it (56 M7 spacing
# places) and the V7 arrays' cover made it bend (12 M7.AUX.3 markers, run top_signoff_10), so
# every strap is the grid's width; those two lines keep the grid's VDD strap 0.6 um away.
SINK_LINES = (0.5, 0.0, 1.0)     # fractions of the slice width
SINK_WIDTHS = (0.544,)
M7_SPACING = 0.072
SINK_GRID = 0.004


# The spine's last rail under each north slice lies 5.6 um from the nearest M6 ground strap, and
# at the west die edge 4.3 um of that rail ran to the first M5 ground strap: sign-off read 14.5 mV
# (2.07%) of VSS drop on slew buffers there (run top_signoff_10). A ground M5 strap this far from
# the west edge, drawn only in the slice station bands, where no west pins stand, takes the rails'
# current at the edge. With it, VSS passed and VDD read 14.1 mV (2.01%) at the east edge's end of
# the same row, 3.4 um from the last M5 power strap (run top_route_27): a power M5 strap this far
# inside the east edge, in the same bands, halves that run; the east pins keep the 1 um between
# the last ground strap and the edge that they had.
EDGE_STRAPS = (('VSS', 'west', 0.5), ('VDD', 'east', 2.3))


def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def sink_straps(slice_x, slice_width):
    """Extra M7 straps over one slice: (net, centre from the slice's west edge, width)."""
    grid_width, pitch, offset = STRAPS['M7']
    taken = []
    for net, shift in (('VDD', 0.0), ('VSS', pitch / 2)):
        x = offset + shift
        while x < slice_x + slice_width + pitch:
            taken.append((net, x, grid_width))
            x += pitch

    def free(width):
        low, high = slice_x + width / 2, slice_x + slice_width - width / 2
        places = [low + i * SINK_GRID for i in range(int((high - low) / SINK_GRID) + 1)]
        return [x for x in places if all(abs(x - t) >= (width + w) / 2 + M7_SPACING for _, t, w in taken)]

    # The net whose grid straps lie farther from the slice's centre line goes first at every line.
    centre = slice_x + slice_width / 2
    nets = sorted(('VDD', 'VSS'), key=lambda n: min(abs(x - centre) for m, x, _ in taken if m == n), reverse=True)
    added = []
    for share in SINK_LINES:
        line = slice_x + share * slice_width
        reach = lambda x, w: (round(max(abs(x - line) - w / 2, 0.0), 3), -w, abs(x - line))
        for net in nets:
            options = [(reach(x, w), x, w) for w in SINK_WIDTHS for x in free(w)]
            if not options:
                continue
            best, x, width = min(options)
            if best < min(reach(t, w) for m, t, w in taken if m == net):
                taken.append((net, x, width))
                added.append((net, round(x - slice_x, 3), width))
    return added


def read_lef(path):
    """Size and signal pin centres of the one macro in a LEF abstract."""
    text = Path(path).read_text()
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for block in re.split(r'\n\s*PIN\s+', text)[1:]:
        name = block.split()[0]
        body = block.split(f'END {name}')[0]
        if re.search(r'USE\s+(POWER|GROUND)', body):
            continue
        rect = re.search(r'LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', body)
        layer = rect.group(1)
        x0, y0, x1, y1 = (float(v) for v in rect.groups()[1:])
        direction = re.search(r'DIRECTION\s+(\w+)', body).group(1).lower()
        pins[name] = {'x': (x0 + x1) / 2, 'y': (y0 + y1) / 2, 'layer': layer, 'dir': direction}
    return width, height, pins


def read_ports(netlist, top):
    """Bit-level port names and directions of the top module of a netlist."""
    text = Path(netlist).read_text()
    body = re.search(r'module\s+' + top + r'\b(.*?)endmodule', text, re.S).group(1)
    ports = {}
    for match in re.finditer(r'^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(','):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    return ports


def bit_index(name):
    match = re.search(r'\[(\d+)\]$', name)
    return int(match.group(1)) if match else 0


def tracks(layer, low, high, skip=()):
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    places = []
    position = offset + first * pitch
    while position <= high:
        if not any(a <= position <= b for a, b in skip):
            places.append((round(position, 4), layer))
        position += pitch
    return places


def spread(names, places):
    """Gives each name one of the places, spaced evenly over all of them in order."""
    if len(names) > len(places):
        raise SystemExit(f'{len(names)} pins do not fit on {len(places)} tracks')
    step = len(places) / len(names)
    return {name: places[int((i + 0.5) * step)] for i, name in enumerate(names)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True, help='slice abstract')
    parser.add_argument('--netlist', required=True, help='synthesized top')
    parser.add_argument('--top', default='hgs_top')
    parser.add_argument('--out', required=True, help='folder for floorplan.tcl, floorplan.json, bumps.toml')
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    slice_width, slice_height, slice_pins = read_lef(args.lef)
    ports = read_ports(args.netlist, args.top)

    # Spine height from the east edge. Every dispatch and result port of the four slices leaves
    # there on M4 and M6, at PIN_SHARE of their tracks.
    east = [p for p in ports if re.match(r'(dsp|res)\d_', p)]
    tracks_per_um = 1 / TRACKS['M4'][1] + 1 / TRACKS['M6'][1]
    spine_for_pins = len(east) / (PIN_SHARE * tracks_per_um)

    # The top routes west to east only in the spine. Crossing the middle: dispatch of the west
    # slices going east, results for the west slices coming from the east edge, and traversal
    # of the east slices coming from the west edge. They get the same share of M4 and M6.
    crossing = sum(1 for p in ports if re.match(r'(dsp|res)[02]_|trv[13]_', p))
    spine_for_crossing = crossing / (PIN_SHARE * tracks_per_um)
    spine = max(spine_for_pins, spine_for_crossing)

    # die
    strip = up(STRIP, MACRO_Y_GRID)
    west_x = 0.0
    east_x = math.floor((slice_width + CHANNEL) / MACRO_X_GRID + 1e-9) * MACRO_X_GRID
    die_width = up(east_x + slice_width, SITE)
    south_y = strip
    north_y = up(south_y + slice_height + spine, MACRO_Y_GRID) - NORTH_SHIFT
    spine = north_y - (south_y + slice_height)
    die_height = up(north_y + slice_height + strip, MACRO_Y_GRID)
    spine_low, spine_high = south_y + slice_height, north_y
    core = (0.0, CORE_MARGIN, die_width, die_height - CORE_MARGIN)

    def under_straps(layer, low):
        # spans of the layer's straps, power and ground, with a track's clearance either side
        width, pitch, offset = STRAPS[layer]
        clearance = TRACKS[layer][1]
        spans = []
        position = low + offset
        while position < max(die_width, die_height):
            for start in (position, position + pitch / 2):
                spans.append((start - clearance, start + width + clearance))
            position += pitch
        return spans

    slices = {
        'u_slice0': (west_x, north_y, 'R0'),
        'u_slice1': (east_x, north_y, 'R0'),
        'u_slice2': (west_x, south_y, 'MX'),
        'u_slice3': (east_x, south_y, 'MX'),
    }

    def slice_pin(s, pin):
        """Die position of a pin of slice s."""
        x0, y0, orient = slices[f'u_slice{s}']
        p = slice_pins[pin]
        y = y0 + p['y'] if orient == 'R0' else y0 + slice_height - p['y']
        return x0 + p['x'], y

    def slice_name(port):
        """Slice pin that faces a top port of a slice bus: trv0_rec[5] -> (0, trv_rec[5])."""
        match = re.match(r'([a-z]+)(\d)_(.*)', port)
        return int(match.group(2)), f'{match.group(1)}_{match.group(3)}'

    def bus_ports(pattern):
        return [p for p in ports if re.match(pattern, p)]

    def facing(names, s, descending):
        """Orders the ports of one slice bus by the x of the slice pins that they face."""
        return sorted(names, key=lambda p: slice_pin(s, slice_name(p)[1])[0], reverse=descending)

    placement = {}

    # West edge: traversal, slices 0, 1, 3, 2 from north to south, so that the nearest slice's
    # bus is outermost and no bus crosses another on its way to its slice. The pins keep out of
    # the slice station bands at the spine's ends and face their port stations straight: with
    # pins over the whole spine, half of slice 0's pins stood beside its slice station, and their
    # wires ran down through that station to the port station and back up to the slice pins. The
    # global routes overflowed and the detailed route jammed at that corner (44.5 um, 440 um)
    # whenever the placement changed (runs top_route_15 to top_route_18). On the band between
    # them the pins take 53% of the M4 and M6 tracks.
    edge_m6 = under_straps('M6', core[1])
    west_low, west_high = spine_low + SLICE_DEPTH + 1, spine_high - SLICE_DEPTH - 1
    west_places = tracks('M4', west_low, west_high) + tracks('M6', west_low, west_high, edge_m6)
    west_places.sort(key=lambda t: -t[0])
    west_order = [0, 1, 3, 2]
    west_groups = []
    for s in west_order:
        names = bus_ports(rf'trv{s}_')
        # north slices: the topmost pin faces the slice's westmost pin; south slices the reverse
        west_groups += facing(names, s, descending=s not in (0, 1))
    for name, (y, layer) in spread(west_groups, west_places).items():
        placement[name] = (layer, 0.0, y)

    # east edge: dispatch and results, slices 1, 0, 2, 3 from north to south
    east_places = tracks('M4', spine_low + 1, spine_high - 1) + tracks('M6', spine_low + 1, spine_high - 1, edge_m6)
    east_places.sort(key=lambda t: -t[0])
    east_groups = []
    for s in [1, 0, 2, 3]:
        names = bus_ports(rf'(dsp|res){s}_')
        # north slices: the topmost pin faces the slice's eastmost pin; south slices the reverse
        east_groups += facing(names, s, descending=s in (0, 1))
    for name, (y, layer) in spread(east_groups, east_places).items():
        placement[name] = (layer, die_width, y)

    # North edge: writeback of slices 0 and 2 above the west column, 1 and 3 above the east one.
    # A north slice and the south one below it have their writeback pins at the same x, so their
    # wires leave the spine at the same place. The north slice takes the half of its column nearer
    # its pins, straight above them, and the south slice the other half, which its wires reach
    # while they cross the spine. Over the north slices, where the top has M7 alone, each then has
    # half a column.
    half = die_width / 2
    north_ranges = {}
    for north, south, low, high in ((0, 2, 2, half - CHANNEL / 2 - 1), (1, 3, half + CHANNEL / 2 + 1, die_width - 2)):
        middle = (low + high) / 2
        halves = [(low, middle - 1), (middle + 1, high)]
        pins_x = [slice_pin(north, n)[0] for n in slice_pins if n.startswith('wb_')]
        near = min(halves, key=lambda h: abs((h[0] + h[1]) / 2 - sum(pins_x) / len(pins_x)))
        north_ranges[north] = near
        north_ranges[south] = halves[1] if near == halves[0] else halves[0]
    for s, (low, high) in north_ranges.items():
        names = facing(bus_ports(rf'wb{s}_'), s, descending=False)
        places = sorted(tracks('M5', low, high) + tracks('M7', low, high))
        for name, (x, layer) in spread(names, places).items():
            placement[name] = (layer, x, die_height)

    # south edge: core clock and reset at the west end; register file, its clock and reset and
    # scan centred below the channel between slices 2 and 3
    placement['core_clk'] = ('M7', tracks('M7', 2.0, 3.0)[0][0], 0.0)
    placement['core_rst_n'] = ('M5', tracks('M5', 4.0, 5.0)[0][0], 0.0)
    south = [p for p in ports if p not in placement]

    def south_key(port):
        # chains of slices 0 and 2 to the west, of slices 1 and 3 to the east, the rest between
        chain = bit_index(port)
        if port.startswith('scan_') and port != 'scan_en' and chain < 32:
            side = 0 if (chain // 8) in (0, 2) else 2
        else:
            side = 1
        return (side, port.split('[')[0], chain)

    south.sort(key=south_key)
    centre = die_width / 2
    span = len(south) / (0.5 * (1 / TRACKS['M5'][1] + 1 / TRACKS['M3'][1])) / 2 + 5
    places = sorted(tracks('M3', centre - span, centre + span) + tracks('M5', centre - span, centre + span))
    for name, (x, layer) in spread(south, places).items():
        placement[name] = (layer, x, 0.0)
    missing = [p for p in ports if p not in placement]
    if missing:
        raise SystemExit(f'ports without a place: {missing[:5]}')

    # Station regions. A port station sits by the die pins of its bus and a slice station by the
    # slice's pins, each region spanning the pins that it serves.
    def edge_span(names, axis):
        values = [placement[n][axis] for n in names]
        return min(values), max(values)

    regions = []

    def partition(spans, low, high):
        """Side-by-side stretches for sorted (start, end, name) spans: split midway between
        neighbours, at most SPAN_MARGIN beyond a span's ends, and within [low, high]."""
        cuts = []
        for i, (start, end, name) in enumerate(spans):
            left = low if i == 0 else (spans[i - 1][1] + start) / 2
            right = high if i == len(spans) - 1 else (end + spans[i + 1][0]) / 2
            cuts.append((max(left, start - SPAN_MARGIN, low), min(right, end + SPAN_MARGIN, high), name))
        return cuts

    # Slice stations: a band along the pin edges of each pair of slices, split between their
    # buses. The band runs out to the die edges, since ingress of the west slices and dispatch
    # of the east ones reach them.
    for pair, north in (((0, 1), True), ((2, 3), False)):
        edge = north_y if north else south_y + slice_height
        low, high = (edge - SLICE_DEPTH, edge) if north else (edge, edge + SLICE_DEPTH)
        spans = []
        for s in pair:
            for bus, pattern in SLICE_BUSES.items():
                xs = [slice_pin(s, n)[0] for n in slice_pins if re.match(pattern, n)]
                spans.append((min(xs), max(xs), f'{bus}{s}'))
        for left, right, bus in partition(sorted(spans), core[0], core[2]):
            regions.append({'name': f'{bus}_slice', 'kind': 'slice station', 'bus': bus,
                            'box': [left, low, right, high]})

    # Port stations: a band along each die edge, split between the buses of its pins. On the
    # west and east edges the bands leave the corners to the slice stations, so their pin
    # groups are mapped into the spine's height less those corners.
    inner_low, inner_high = spine_low + SLICE_DEPTH, spine_high - SLICE_DEPTH
    squeeze = lambda y: inner_low + (y - spine_low) * (inner_high - inner_low) / (spine_high - spine_low)

    def along_side(buses, x_low, x_high, place=squeeze):
        spans = sorted((place(a), place(b), bus) for bus in buses
                       for a, b in [edge_span(bus_ports(rf'{bus}_'), 2)])
        for low, high, bus in partition(spans, inner_low, inner_high):
            regions.append({'name': f'{bus}_port', 'kind': 'port station', 'bus': bus,
                            'box': [x_low, low, x_high, high]})

    # the west pins already lie within the band; the east pins, which need the whole spine, are
    # mapped into it
    along_side([f'trv{s}' for s in range(4)], core[0], core[0] + PORT_DEPTH, place=lambda y: y)
    along_side([f'{bus}{s}' for s in range(4) for bus in ('dsp', 'res')], core[2] - PORT_DEPTH, core[2])
    spans = sorted(edge_span(bus_ports(rf'wb{s}_'), 1) + (f'wb{s}',) for s in range(4))
    for left, right, bus in partition(spans, core[0], core[2]):
        regions.append({'name': f'{bus}_port', 'kind': 'port station', 'bus': bus,
                        'box': [left, north_y + slice_height, right, core[3]]})
    # The core copy of the register file sits above the south channel, where its crossings to the
    # register file below are shortest, with the configuration port stations beside it.
    copy_low = spine_low + SLICE_DEPTH
    regions.append({'name': 'core_copy', 'kind': 'core copy', 'bus': 'cfg',
                    'box': [centre - COPY_SIZE[0] / 2, copy_low, centre + COPY_SIZE[0] / 2, copy_low + COPY_SIZE[1]]})
    # The core reset register feeds every port station and the core copy. It stands on the way
    # from the core_rst_n pin to the farthest station, the north strip's east end, where the two
    # wires' shares match their budgets: 709 - 320 - 21 ps in, 709 - 21 ps out. It keeps west of
    # the core copy.
    pin_x, pin_y = placement['core_rst_n'][1:]
    share = (709 - 320 - 21) / ((709 - 320 - 21) + (709 - 21))
    reset_x = min(pin_x + share * (die_width - pin_x), centre - COPY_SIZE[0] / 2 - 11)
    reset_y = max(pin_y + share * (die_height - pin_y), spine_low + SLICE_DEPTH + 5)
    regions.append({'name': 'reset', 'kind': 'reset register', 'bus': 'core_rst_n',
                    'box': [reset_x - 10, reset_y - 5, reset_x + 10, reset_y + 5]})
    regions.append({'name': 'regs', 'kind': 'register file', 'bus': 'ahb',
                    'box': [centre - REGS_WIDTH / 2, core[1], centre + REGS_WIDTH / 2, south_y]})
    for region in regions:
        box = region['box']
        region['box'] = [round(up(box[0], SITE), 3), round(up(box[1], ROW), 3),
                         round(math.floor(box[2] / SITE) * SITE, 3), round(math.floor(box[3] / ROW) * ROW, 3)]

    # Bump feed points. Each rail's bumps stand on a 40 um grid, the ground grid offset by half a
    # pitch both ways; a bump feeds the M9 strap of its rail under its 16 um pad at five points.
    # Pads keep a pad's width inside the core, where the straps end.
    bumps = {'VDD': [], 'VSS': []}
    for net, shift in (('VDD', 0.0), ('VSS', BUMP_PITCH / 2)):
        m9_width, _, m9_offset = STRAPS['M9']
        x = core[0] + m9_offset + shift
        while x + m9_width / 2 < core[2]:
            y = core[1] + BUMP_SIZE + shift
            while y + BUMP_SIZE < core[3]:
                for step in (-0.5, -0.25, 0.0, 0.25, 0.5):
                    bumps[net].append(['M9', round(x, 3), round(y + step * (BUMP_SIZE - 1), 3)])
                y += BUMP_PITCH
            x += BUMP_PITCH

    # channels between the slices, which get no rows
    channels = [[round(slice_width, 3), round(y, 3), round(east_x, 3), round(y + slice_height, 3)]
                for y in (south_y, north_y)]

    plan = {
        'die': [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        'core': [round(v, 3) for v in core],
        'slice': [slice_width, slice_height],
        'slices': {k: [round(v[0], 3), round(v[1], 3), v[2]] for k, v in slices.items()},
        'spine': [round(spine_low, 3), round(spine_high, 3)],
        'figures': {
            'east_pins': len(east), 'crossing_wires': crossing,
            'spine_for_pins_um': round(spine_for_pins, 1), 'spine_for_crossing_um': round(spine_for_crossing, 1),
            'spine_um': round(spine, 2), 'strip_um': strip, 'channel_um': round(east_x - slice_width, 3),
            'aspect': round(die_height / die_width, 3),
            'west_pins': len(west_groups), 'north_pins': sum(1 for p in ports if p.startswith('wb')),
            'south_pins': len(south) + 2,
        },
        'channels': channels,
        'pins': {n: list(v) for n, v in placement.items()},
        'regions': regions,
        'straps': {layer: list(v) for layer, v in STRAPS.items()},
        'bump': [BUMP_SIZE, BUMP_PITCH],
    }
    (out / 'floorplan.json').write_text(json.dumps(plan, indent=1))

    with open(out / 'floorplan.tcl', 'w') as tcl:
        tcl.write(f'set die_area {{{" ".join(f"{v:.3f}" for v in plan["die"])}}}\n')
        tcl.write(f'set core_area {{{" ".join(f"{v:.3f}" for v in plan["core"])}}}\n')
        tcl.write('set slice_places {\n')
        for name, (x, y, orient) in slices.items():
            tcl.write(f'  {name} {{{x:.3f} {y:.3f}}} {orient}\n')
        tcl.write('}\n')
        tcl.write('set station_regions {\n')
        for region in regions:
            tcl.write(f'  {region["name"]} {{{" ".join(f"{v:.3f}" for v in region["box"])}}}\n')
        tcl.write('}\n')
        tcl.write(f'set channels {{{" ".join("{" + " ".join(f"{v:.3f}" for v in c) + "}" for c in channels)}}}\n')
        tcl.write('set pin_places {\n')
        for name, (layer, x, y) in placement.items():
            tcl.write(f'  {{{name}}} {layer} {x:.4f} {y:.4f}\n')
        tcl.write('}\n')
        tcl.write('set straps {\n')
        for layer, (width, pitch, offset) in STRAPS.items():
            tcl.write(f'  {layer} {{{width} {pitch} {offset}}}\n')
        tcl.write('}\n')
        # M5 pieces near the west and east edges: net, centre x, width and y range
        pieces = ((spine_low, west_low - 1.0), (west_high + 1.0, spine_high))
        tcl.write('set edge_straps {\n')
        for net, side, inset in EDGE_STRAPS:
            x = inset if side == 'west' else die_width - inset
            for low, high in pieces:
                tcl.write(f'  {{{net} {x:.3f} {STRAPS["M5"][0]} {low:.3f} {high:.3f}}}\n')
        tcl.write('}\n')
        tcl.write('set slice_straps {\n')
        for name, (x, y, orient) in slices.items():
            places = ' '.join(f'{{{net} {centre:.3f} {width}}}' for net, centre, width in sink_straps(x, slice_width))
            tcl.write(f'  {name} {{{places}}}\n')
        tcl.write('}\n')

    with open(out / 'bumps.toml', 'w') as toml:
        toml.write('# bump feed points of hgs_top, generated by flow/top/floorplan.py\n[power]\n')
        for net, points in bumps.items():
            toml.write(f'sources.{net} = [\n')
            toml.write(',\n'.join(f'  ["{l}", {x}, {y}]' for l, x, y in points))
            toml.write('\n]\n')

    figures = plan['figures']
    print(f'die {die_width:.3f} x {die_height:.3f} um (aspect {figures["aspect"]}), spine {spine:.2f} um '
          f'(east pins {len(east)} need {spine_for_pins:.1f}, crossing {crossing} needs {spine_for_crossing:.1f})')


if __name__ == '__main__':
    main()
