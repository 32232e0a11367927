#!/usr/bin/env python3
"""Vt mix, hold buffer area and utilization of a level's final layout, from its DEF."""
import argparse
import gzip
import re
import sys

# targets
SLVT_MAX_PCT = 32.0
HOLD_MAX_PCT = 7.0
SLICE_UTILIZATION_PCT = 63.0

# The floorplan sets the slice's core for 63%, and the clock tree and the repairs after it add
# or remove buffers: the slice moved from 62.6% after the tree to 63.1% routed. One point either
# way allows for that, and still fails a core sized for another density.
UTILIZATION_TOLERANCE = 1.0

# Hold repair names every buffer that it inserts holdN, at the top of the level's hierarchy, and
# the layout flow the delay cells that it puts at the top's record and result registers
# port_hold_N.
HOLD_NAME = re.compile(r'^(hold|port_hold_)\d+$')

FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
FLAVOUR = re.compile(r'_ASAP7_75t_(R|L|SL)$')
COMPONENT = re.compile(r'^-\s+(\S+)\s+(\S+)(\s+\+.*)?$', re.S)
CHANNELS = re.compile(r'^(PASS|FAIL) top channel widths: (.*)$', re.M)
ROW = re.compile(r'^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;$')


# keys of signoff/pending, one a target of each level
KEYS = {
    'slice': {
        'slice_slvt_share': f'SLVT at most {SLVT_MAX_PCT:.0f}% of cells',
        'slice_hold_buffers': f'hold buffers under {HOLD_MAX_PCT:.0f}% of cell area',
        'slice_utilization': f'utilization {SLICE_UTILIZATION_PCT:.0f}%',
    },
    'top': {
        'top_slvt_share': f'SLVT at most {SLVT_MAX_PCT:.0f}% of cells',
        'top_hold_buffers': f'hold buffers under {HOLD_MAX_PCT:.0f}% of cell area',
        'top_channel_widths': 'channel widths between slices',
    },
}


# An input that cannot be judged stops the run with status 2, apart from a miss (1).
def fail(message):
    print(f'check_targets: {message}', file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)) as stream:
            return stream.read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


def liberty_cells(paths):
    cells = set()
    for path in paths:
        found = re.findall(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', read(path), re.M)
        if not found:
            fail(f'{path}: no cell in this Liberty file')
        cells.update(found)
    return cells


def lef_masters(paths):
    """{master: (width, height, class)} in um"""
    masters = {}
    for path in paths:
        text = read(path)
        found = 0
        for name, body in re.findall(r'^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$', text, re.M | re.S):
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
            kind = re.search(r'^\s*CLASS\s+([A-Z ]+?)\s*;', body, re.M)
            if not size or not kind:
                fail(f'{path}: macro {name} has no SIZE or CLASS')
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
            found += 1
        if not found:
            fail(f'{path}: no macro in this LEF')
    return masters


def def_layout(path):
    """units, rows as boxes in database units, and {instance: master}"""
    text = read(path)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)\s*;', text, re.M)
    if not units:
        fail(f'{path}: no UNITS DISTANCE MICRONS')
    rows = []
    for line in re.findall(r'^ROW\s.*$', text, re.M):
        match = ROW.match(line.strip())
        if not match:
            fail(f'{path}: unparsed row: {line.strip()}')
        x, y, across, up, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x, y, across, up, step_x, step_y))
    if not rows:
        fail(f'{path}: no ROW statements')
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;\s*$(.*?)^END COMPONENTS\s*$', text, re.M | re.S)
    if not section:
        fail(f'{path}: no COMPONENTS section')
    components = {}
    for statement in section.group(2).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(f'{path}: unparsed component: {statement[:120]}')
        components[match.group(1).replace('\\', '')] = match.group(2)
    if len(components) != int(section.group(1)):
        fail(f'{path}: COMPONENTS says {section.group(1)}, {len(components)} read')
    return int(units.group(1)), rows, components


def pending_keys(path):
    keys = set()
    for line in read(path).splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            keys.add(line.split()[0])
    return keys


def core_area(units, rows, masters):
    """Bounding box of the rows, in um2, as the flow's core area. Row width comes from the step."""
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[4] for r in rows)
    row_height = min(h for _, h, kind in masters.values() if kind == 'CORE') * units
    y1 = max(r[1] + (r[3] - 1) * r[5] for r in rows) + row_height
    return (x1 - x0) * (y1 - y0) / units ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, choices=('slice', 'top'))
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--floorplan-report', help="the floorplan check's output, for the top's channel widths")
    parser.add_argument('--pending', help='a miss passes where this list holds its key')
    args = parser.parse_args()
    if args.level == 'top' and not args.floorplan_report:
        fail('the top needs --floorplan-report')

    listed = pending_keys(args.pending) if args.pending else set()

    masters = lef_masters(args.lef)
    cells = liberty_cells(args.liberty)
    units, rows, components = def_layout(args.layout)

    # sort the instances
    counts = dict.fromkeys(FLAVOURS, 0)
    cell_area = 0.0
    hold_count = 0
    hold_area = 0.0
    other_area = {'block': 0.0, 'tap': 0.0}
    unknown = set()
    for name, master in components.items():
        if master not in masters:
            unknown.add(master)
            continue
        width, height, kind = masters[master]
        area = width * height
        if kind == 'BLOCK':
            other_area['block'] += area
        elif master in cells:
            flavour = FLAVOUR.search(master)
            if not flavour:
                fail(f'{master} ({name}) is a Liberty cell of no threshold flavour')
            counts[flavour.group(1)] += 1
            cell_area += area
            if HOLD_NAME.match(name):
                hold_count += 1
                hold_area += area
        elif kind == 'CORE WELLTAP':
            other_area['tap'] += area
        elif kind != 'CORE SPACER':
            unknown.add(master)
    if unknown:
        fail(f'{len(unknown)} masters are neither Liberty cells, blocks, taps nor fill: {sorted(unknown)[:4]}')
    total = sum(counts.values())
    if not total:
        fail(f'{args.layout}: no Liberty cell')

    keys = KEYS[args.level]
    judged = dict.fromkeys(keys, 0)
    missed = dict.fromkeys(keys, 0)

    def judge(ok, name, detail, key):
        print(f'{"PASS" if ok else "FAIL"} {args.level} {name}: {detail}')
        judged[key] += 1
        missed[key] += not ok

    # threshold voltage mix
    shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
    judge(shares['SL'] <= SLVT_MAX_PCT, 'slvt',
          f'{shares["SL"]:.1f}% of {total} cells, at most {SLVT_MAX_PCT:.0f}% '
          f'(' + ', '.join(f'{FLAVOURS[f]} {shares[f]:.1f}%' for f in FLAVOURS) + ')', f'{args.level}_slvt_share')

    # hold buffers
    hold_pct = 100.0 * hold_area / cell_area
    judge(hold_pct < HOLD_MAX_PCT, 'hold_buffers',
          f'{hold_pct:.2f}% of {cell_area:.1f} um2 cell area ({hold_count} buffers, {hold_area:.1f} um2), '
          f'under {HOLD_MAX_PCT:.0f}%', f'{args.level}_hold_buffers')

    # utilization: cells, taps and blocks over the core, fill and decaps left out
    utilization = 100.0 * (cell_area + other_area['tap'] + other_area['block']) / core_area(units, rows, masters)
    if args.level == 'slice':
        judge(abs(utilization - SLICE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, 'utilization',
              f'{utilization:.1f}%, {SLICE_UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE:.0f} point', 'slice_utilization')
    else:
        print(f'INFO top utilization: {utilization:.1f}% with the slices, no target')

        # channel widths, as the floorplan check measures them
        channels = CHANNELS.findall(read(args.floorplan_report))
        if len(channels) != 1:
            fail(f'{args.floorplan_report}: {len(channels)} lines on the channel widths, not one')
        judge(channels[0][0] == 'PASS', 'channel_widths', channels[0][1], 'top_channel_widths')

    # verdict of each key, a row whose target is met failing as stale
    failed = False
    for key, name in keys.items():
        verdict = f'{key}: {name}, {missed[key]} of {judged[key]} missed'
        if missed[key] and key in listed:
            print(f'{verdict}, listed in {args.pending}')
        elif missed[key]:
            print(f'{verdict}, not listed in {args.pending}' if args.pending else verdict)
            failed = True
        elif key in listed:
            print(f'{verdict}, stale row in {args.pending}')
            failed = True
        else:
            print(verdict)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
