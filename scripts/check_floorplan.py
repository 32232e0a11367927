#!/usr/bin/env python3
"""Holds the placed slice and top, and the flows' settings, to the floorplan and scan targets."""
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

KIT_LEFS = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef')

# targets
SLICE_UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 3.0         # points either way
CHANNEL_MAX, CHANNEL_MIN = 12.0, 11.5
SLICE_ORIENTATIONS = {'u_slice0': 'N', 'u_slice1': 'N', 'u_slice2': 'FS', 'u_slice3': 'FS'}
MACRO_ORIENTATIONS = {'N', 'FN'}    # R0 and MY: upright, pin edge facing east or west
TOP_CHAINS = {c: 'core_clk' for c in range(32, 41)} | {41: 'hclk'}
SLICE_CHAINS = 8
LAYERS = {'slice': ('M2', 'M6'), 'top': ('M2', 'M7')}
CORNER_PINS = ('core_clk', 'core_rst_n')
CORNER_REACH = 10.0                 # um from the west end of the south edge

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
PASS_CELLS = re.compile(r'^(BUF|HB|INV|CKINV)\w*_ASAP7')


class Design:
    """Components, pins and nets of one DEF."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise SystemExit(f'check_floorplan: {path} is missing')
        text = open(path).read()
        self.units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
        self.die = [v / self.units for v in die]
        self.components = {}
        section = self.section(text, 'COMPONENTS')
        for match in re.finditer(r'-\s+(\S+)\s+(\S+)((?:\s+\+\s+\w+(?:\s+\w+)?)*?)\s+\+\s+(PLACED|FIXED|FIRM)'
                                 r'\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', section):
            name, master, _, status, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.unplaced = len(re.findall(r'\+\s+UNPLACED', section))
        self.pins = {}
        for block in re.split(r'\n\s*-\s+', self.section(text, 'PINS'))[1:]:
            name = block.split()[0]
            layer = re.search(r'LAYER\s+(\S+)', block)
            place = re.search(r'(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', block)
            use = re.search(r'\+\s+USE\s+(\w+)', block)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units,
                                   int(place.group(2)) / self.units, use.group(1) if use else 'SIGNAL')
        self.nets = {}
        self.net_of = {}
        for block in re.split(r'\n\s*-\s+', self.section(text, 'NETS'))[1:]:
            name = block.split()[0]
            terms = [(unescape(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', block.split('+')[0])]
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name
        self.special_layers = set(re.findall(r'\+\s+(?:ROUTED|NEW|FIXED)\s+(M\d+)', self.section(text, 'SPECIALNETS')))
        self.wire_layers = set(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', self.section(text, 'NETS')))

    @staticmethod
    def section(text, name):
        match = re.search(r'\n' + name + r' \d+ ;(.*?)\nEND ' + name, text, re.S)
        return match.group(1) if match else ''

    def loads(self, net):
        return [t for t in self.nets.get(net, []) if t[0] == 'PIN' or t[1] not in OUTPUT_PINS]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == 'PIN' or pin in OUTPUT_PINS:
                return inst, pin
        return None


def unescape(name):
    return name.replace('\\', '')


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r'MACRO\s+(\S+)(.*?)END\s+\1', open(path).read(), re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            cls = re.search(r'CLASS\s+(\w+)', match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), cls.group(1) if cls else '')
    return sizes


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, level, name, ok, detail):
        print(f'{"PASS" if ok else "FAIL"} {level} {name}: {detail}')
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def clock_root(design, net):
    """Clock port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        driver = design.driver(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == 'PIN':
            return pin
        master = design.components[inst][0]
        source = 'CLK' if master.startswith('ICG') else 'A'
        net = design.net_of.get((inst, source))
        if net is None:
            return None
    return None


def follow(design, net, targets):
    """First target pin that a net reaches directly or through buffers and inverters."""
    seen = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.loads(current):
            if (inst, pin) in targets or (inst == 'PIN' and ('PIN', pin) in targets):
                return (inst, pin)
            if inst != 'PIN' and PASS_CELLS.match(design.components[inst][0]):
                out = design.net_of.get((inst, 'Y'))
                if out:
                    frontier.append(out)
    return None


def trace_chain(design, chain, scan_inputs):
    """Flops of one chain from scan_in[chain] to scan_out[chain], or an error."""
    start = design.net_of.get(('PIN', f'scan_in[{chain}]'))
    end = ('PIN', f'scan_out[{chain}]')
    if start is None:
        return None, 'scan_in has no net'
    flops = []
    net = start
    targets = scan_inputs | {end}
    while True:
        reached = follow(design, net, targets)
        if reached is None:
            return flops, f'ends after {len(flops)} flops without reaching scan_out'
        if reached == end:
            return flops, None
        inst = reached[0]
        if inst in flops:
            return flops, f'loops at {inst}'
        flops.append(inst)
        targets = targets - {reached}
        net = design.net_of.get((inst, 'QN'))
        if net is None:
            return flops, f'{inst} drives no chain'


def check_slice(args, report, sizes):
    design = Design(args.slice_def)
    x0, y0, x1, y1 = design.die
    die_area = (x1 - x0) * (y1 - y0)

    # utilization: cells, taps and macros over the core
    area = sum(sizes[m][0] * sizes[m][1] for m, *_ in design.components.values() if m in sizes)
    missing = {m for m, *_ in design.components.values() if m not in sizes}
    utilization = 100 * area / die_area
    report.check('slice', 'utilization', not missing and abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f'{utilization:.1f}% against {SLICE_UTILIZATION}% +- {UTILIZATION_TOLERANCE}'
                 + (f', no size for {sorted(missing)[:3]}' if missing else ''))

    # macro orientation
    macros = {n: c for n, c in design.components.items() if sizes.get(c[0], (0, 0, ''))[2] == 'BLOCK'}
    wrong = [f'{n} {c[3]}' for n, c in macros.items() if c[3] not in MACRO_ORIENTATIONS]
    report.check('slice', 'macro orientation', macros and not wrong,
                 f'{len(macros)} macros, upright R0 or MY' + (f'; turned: {wrong[:4]}' if wrong else ''))

    # keep-outs: no cell on a macro
    report.check('slice', 'keep-outs', *keep_outs(design, sizes, macros, []))

    # pin sides: every signal pin of the abstract on the south edge
    text = open(args.slice_lef).read()
    off_edge = []
    count = 0
    for block in re.split(r'\n\s*PIN\s+', text)[1:]:
        name = block.split()[0]
        body = block.split(f'END {name}')[0]
        if re.search(r'USE\s+(POWER|GROUND)', body):
            continue
        count += 1
        rect = re.search(r'LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', body)
        if not rect or float(rect.group(3)) > 0.001 or rect.group(1) not in ('M3', 'M5', 'M7'):
            off_edge.append(name)
    report.check('slice', 'pin sides', count > 0 and not off_edge,
                 f'{count} signal pins of the abstract on the south edge, vertical layers'
                 + (f'; elsewhere: {off_edge[:4]}' if off_edge else ''))

    # chains
    scan_inputs = {(n, 'SI') for n, c in design.components.items() if c[0].startswith('SDF')}
    check_chains(design, report, 'slice', {c: 'core_clk' for c in range(SLICE_CHAINS)}, scan_inputs)

    # routing layers of the flow
    check_layers(report, 'slice', args.slice_flow, design, text)


def keep_outs(design, sizes, macros, channels):
    boxes = []
    for name, (master, x, y, orient) in macros.items():
        width, height, _ = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    boxes += [(f'channel {i}', *box) for i, box in enumerate(channels)]
    inside = []
    for name, (master, x, y, orient) in design.components.items():
        if name in macros or master not in sizes:
            continue
        width, height, _ = sizes[master]
        for label, bx0, by0, bx1, by1 in boxes:
            if x < bx1 - 1e-3 and x + width > bx0 + 1e-3 and y < by1 - 1e-3 and y + height > by0 + 1e-3:
                inside.append(f'{name} in {label}')
                break
    return not inside, f'no cell on {len(boxes)} macro outlines or channels' + (
        f'; {len(inside)} cells inside, such as {inside[:3]}' if inside else '')


def check_chains(design, report, level, chains, scan_inputs):
    used = set()
    lengths = {}
    for chain, clock in chains.items():
        flops, error = trace_chain(design, chain, scan_inputs)
        if error:
            report.check(level, f'chain {chain}', False, error)
            continue
        roots = {clock_root(design, design.net_of.get((f, 'CLK'))) for f in flops}
        used |= set(flops)
        lengths[chain] = len(flops)
        report.check(level, f'chain {chain}', roots <= {clock} and flops,
                     f'{len(flops)} flops on {sorted(r or "no clock" for r in roots)}')
    left = {n for n, _ in scan_inputs} - used
    report.check(level, 'chains', len(lengths) == len(chains) and not left,
                 f'{len(lengths)} of {len(chains)} chains traced, {len(used)} flops in them'
                 + (f'; {len(left)} scan flops in no chain' if left else ''))
    return lengths


def check_layers(report, level, flow, design, abstract=''):
    low, high = LAYERS[level]
    settings = []
    for path in glob.glob(os.path.join(flow, '*.tcl')):
        settings += re.findall(r'set_routing_layers\s+-signal\s+(M\d+)-(M\d+)', open(path).read())
    number = lambda layer: int(layer[1:])
    wrong = [s for s in settings if s != (low, high)]
    report.check(level, 'routing layers', settings and not wrong,
                 f'signal layers {low}-{high} in {len(settings)} setting(s) of {flow}'
                 + (f'; found {wrong}' if wrong else ''))
    pins_high = [n for n, p in design.pins.items() if p[3] == 'SIGNAL' and number(p[0]) > number(high)]
    wires_high = sorted(l for l in design.wire_layers if number(l) > number(high))
    obstructed = sorted(set(re.findall(r'LAYER\s+(M\d+)', abstract.split('OBS')[-1]))) if abstract else []
    above = [l for l in obstructed if number(l) > number(high)]
    report.check(level, 'layers used', not pins_high and not wires_high and not above,
                 f'signal pins and wires at most {high}' + (f', abstract on {obstructed[0]}-{obstructed[-1]}' if obstructed else '')
                 + (f'; above: pins {pins_high[:3]} wires {wires_high} abstract {above}' if pins_high or wires_high or above else ''))


def check_top(args, report, sizes):
    design = Design(args.top_def)
    plan = json.load(open(args.top_plan))
    x0, y0, x1, y1 = design.die
    slice_width, slice_height = sizes['hgs_slice'][:2]

    # slices: orientation and quadrant
    slices = {n: design.components.get(n) for n in SLICE_ORIENTATIONS}
    wrong = []
    for name, comp in slices.items():
        if comp is None:
            wrong.append(f'{name} missing')
            continue
        west = comp[1] < (x1 - x0) / 2 - slice_width / 2
        north = comp[2] > (y1 - y0) / 2
        quadrant = {('u_slice0'): (True, True), 'u_slice1': (False, True), 'u_slice2': (True, False),
                    'u_slice3': (False, False)}[name]
        if comp[3] != SLICE_ORIENTATIONS[name] or (west, north) != quadrant:
            wrong.append(f'{name} {comp[3]} at ({comp[1]:.1f}, {comp[2]:.1f})')
    report.check('top', 'slice orientation', not wrong,
                 'slices 0 and 1 R0 north, 2 and 3 MX south' + (f'; {wrong}' if wrong else ''))

    # channels between slices 0 and 1, 2 and 3
    channels = []
    widths = []
    for west, east in (('u_slice0', 'u_slice1'), ('u_slice2', 'u_slice3')):
        if slices[west] and slices[east]:
            gap = slices[east][1] - (slices[west][1] + slice_width)
            widths.append(gap)
            channels.append((slices[west][1] + slice_width, slices[west][2], slices[east][1],
                             slices[west][2] + slice_height))
    report.check('top', 'channel widths', len(widths) == 2 and all(CHANNEL_MIN <= w <= CHANNEL_MAX for w in widths),
                 f'{", ".join(f"{w:.3f}" for w in widths)} um, {CHANNEL_MIN} to {CHANNEL_MAX}')

    # keep-outs: no cell on a slice or in a channel
    macros = {n: c for n, c in slices.items() if c}
    report.check('top', 'keep-outs', *keep_outs(design, sizes, macros, channels))

    # utilization, for the record
    area = sum(sizes[m][0] * sizes[m][1] for m, *_ in design.components.values() if m in sizes)
    report.check('top', 'placed', design.unplaced == 0,
                 f'{len(design.components)} instances, {design.unplaced} unplaced, '
                 f'{100 * area / ((x1 - x0) * (y1 - y0)):.1f}% of the die with the slices')

    # pin sides
    def edge(pin):
        _, x, y, _ = pin
        if abs(x - x0) < 0.5:
            return 'west'
        if abs(x - x1) < 0.5:
            return 'east'
        if abs(y - y1) < 0.5:
            return 'north'
        if abs(y - y0) < 0.5:
            return 'south'
        return 'inside'

    expected = [(r'^trv\d_', 'west'), (r'^(dsp|res)\d_', 'east'), (r'^wb\d_', 'north'),
                (r'^(ahb_|hclk$|hresetn$|scan_)', 'south'), (r'^(core_clk|core_rst_n)$', 'south')]
    wrong = []
    for name, pin in design.pins.items():
        if pin[3] != 'SIGNAL' and name not in ('core_clk', 'hclk'):
            continue
        want = next((side for pattern, side in expected if re.match(pattern, name)), None)
        if want is None or edge(pin) != want:
            wrong.append(f'{name} {edge(pin)}')
        elif name in CORNER_PINS and pin[1] - x0 > CORNER_REACH:
            wrong.append(f'{name} {pin[1]:.1f} um from the corner')
    report.check('top', 'pin sides', not wrong,
                 f'{len(design.pins)} pins: traversal west, dispatch and results east, writeback north, '
                 f'AHB-Lite, hclk, hresetn and scan south, core_clk and core_rst_n within {CORNER_REACH} um '
                 'of the southwest corner' + (f'; wrong: {wrong[:4]}' if wrong else ''))

    # each slice's bus in one stretch of its edge, apart from the other slices' buses
    spans = defaultdict(list)
    for name, pin in design.pins.items():
        match = re.match(r'^(trv|dsp|res|wb)(\d)_', name)
        if match:
            side = edge(pin)
            key = (side, match.group(2) if match.group(1) != 'res' else match.group(2))
            spans[key].append(pin[2] if side in ('west', 'east') else pin[1])
    mixed = []
    for side in ('west', 'east', 'north'):
        stretches = sorted((min(v), max(v), s) for (e, s), v in spans.items() if e == side)
        for (a0, a1, sa), (b0, b1, sb) in zip(stretches, stretches[1:]):
            if b0 < a1:
                mixed.append(f'{side}: slices {sa} and {sb}')
    report.check('top', 'pin groups', not mixed and spans,
                 f'{len(spans)} slice buses, each in a stretch of its own' + (f'; overlapping: {mixed}' if mixed else ''))

    # chains: 32 to 41 through the top's own flops, 0 to 31 through the slices
    scan_inputs = {(n, 'SI') for n, c in design.components.items() if c[0].startswith('SDF')}
    plain = [n for n, c in design.components.items() if re.match(r'^DFF\w*_ASAP7', c[0])]
    report.check('top', 'scan flops', not plain and scan_inputs,
                 f'{len(scan_inputs)} scan flops' + (f'; {len(plain)} plain flops left' if plain else ''))
    lengths = check_chains(design, report, 'top', TOP_CHAINS, scan_inputs)
    core = [lengths[c] for c in TOP_CHAINS if TOP_CHAINS[c] == 'core_clk' and c in lengths]
    report.check('top', 'chain lengths', core and max(core) - min(core) <= 1,
                 f'core_clk chains {min(core, default=0)} to {max(core, default=0)} flops'
                 f', hclk chain {lengths.get(41, 0)}')
    through = []
    for chain in range(32):
        s, k = divmod(chain, 8)
        into = design.net_of.get(('PIN', f'scan_in[{chain}]'))
        out = design.net_of.get((f'u_slice{s}', f'scan_out[{k}]'))
        if follow(design, into, {(f'u_slice{s}', f'scan_in[{k}]')}) is None or \
                follow(design, out, {('PIN', f'scan_out[{chain}]')}) is None:
            through.append(chain)
    report.check('top', 'chains through slices', not through,
                 'chains 0 to 31 from scan_in[8s+k] through slice s to scan_out[8s+k]'
                 + (f'; broken: {through}' if through else ''))

    # routing layers
    check_layers(report, 'top', args.top_flow, design)
    report.check('top', 'plan', plan['die'][2] == round(x1, 3) and plan['die'][3] == round(y1, 3),
                 f'die {x1:.3f} x {y1:.3f} um as planned, aspect {(y1 - y0) / (x1 - x0):.3f}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--top-plan', required=True)
    parser.add_argument('--top-flow', default='flow/top')
    parser.add_argument('--slice-def', required=True)
    parser.add_argument('--slice-lef', required=True)
    parser.add_argument('--slice-flow', default='flow/slice')
    parser.add_argument('--level', choices=('both', 'slice', 'top'), default='both')
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(KIT_LEFS, 'asap7sc7p5t_28_*_1x_220121a.lef')) + \
        [os.path.join(KIT_LEFS, 'fakeregfile_128x64.lef'), args.slice_lef]
    for path in lefs:
        if not os.path.exists(path):
            raise SystemExit(f'check_floorplan: {path} is missing')
    sizes = lef_sizes(lefs)
    report = Report()
    if args.level in ('both', 'slice'):
        check_slice(args, report, sizes)
    if args.level in ('both', 'top'):
        check_top(args, report, sizes)
    print(f'{report.passed} passed, {report.failed} failed')
    sys.exit(1 if report.failed or not report.passed else 0)


if __name__ == '__main__':
    main()
