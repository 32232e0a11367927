#!/usr/bin/env python3
"""Clock arrival, insertion and skew of the flat timing runs against the plan's budget and the
specification's limits, with a table for the documents."""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# the specification's limits, in ps
CORNER_INSERTION_MAX = 650.0
SLICE_SKEW_MAX = 60.0
UNIT_SKEW_MAX = 120.0
PORT_OFFSET_TARGET = 25.0
PORT_SKEW_MAX = 120.0
BUDGET_TOLERANCE = 15.0

# keys of signoff/pending, one a target
KEYS = {
    'clock_budget_pin': "the plan's arrival at each slice's clock pin",
    'clock_budget_flops': "the plan's insertion in each slice to its flops",
    'clock_budget_register_files': "the plan's insertion in each slice to its register file clock pins",
    'clock_insertion': f'{CORNER_INSERTION_MAX:.0f} ps from the corner pin to any flop or register file clock pin',
    'clock_slice_skew': f'{SLICE_SKEW_MAX:.0f} ps of skew in a slice',
    'clock_unit_skew': f'{UNIT_SKEW_MAX:.0f} ps of skew across the unit',
    'port_register_skew': f'{PORT_SKEW_MAX:.0f} ps limit at the port registers',
    'port_register_offset': f'{PORT_OFFSET_TARGET:.0f} ps working target at the port registers',
}
BUDGET_KEYS = {'pin': 'clock_budget_pin', 'flops': 'clock_budget_flops',
               'register_files': 'clock_budget_register_files'}

# rows of the plan's budget table at SS
BUDGET_ROWS = {
    'pin': "arrival at each slice's clock pin",
    'flops': 'insertion in the slice, clock pin to flops',
    'register_files': 'insertion in the slice, clock pin to SRAM clock pins',
    'corner': 'corner pin to any flop or SRAM clock pin',
    'stations': 'station registers',
}
KINDS = {'clock_port', 'slice_pin', 'flop', 'register_file'}
ROLE = re.compile(r'^(-|port_register|(port|slice)_station_\d)$')


# An input that cannot be judged stops the run with status 2, apart from a miss (1).
def fail(message):
    print(f'clock_budget: {message}', file=sys.stderr)
    sys.exit(2)


def pending_keys(path):
    if not os.path.exists(path):
        fail(f'{path} is missing')
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith('#'):
                keys.add(line.split()[0])
    return keys


def plan_budget(path):
    """{key: ps} from the list-table under the Clock heading of the plan"""
    if not os.path.exists(path):
        fail(f'{path} is missing')
    text = open(path).read()
    section = re.search(r'^Clock\n-+\n(.*?)(?=^\S[^\n]*\n[-=~^]+\n|\Z)', text, re.M | re.S)
    if not section:
        fail(f'{path}: no Clock section')
    table = re.search(r'^\.\. list-table::[^\n]*\n((?:[ \t]+[^\n]*\n|\n)+)', section.group(1), re.M)
    if not table:
        fail(f'{path}: no budget table in the Clock section')
    rows = re.findall(r'^\s+\* - (.+)\n\s+- (.+)$', table.group(1), re.M)
    found = {}
    for label, value in rows:
        for key, wanted in BUDGET_ROWS.items():
            if label.strip() == wanted:
                number = re.match(r'^(\d+(?:\.\d+)?) ps\b', value.strip())
                if not number:
                    fail(f'{path}: unparsed budget "{value.strip()}" for "{label.strip()}"')
                found[key] = float(number.group(1))
    missing = [BUDGET_ROWS[key] for key in BUDGET_ROWS if key not in found]
    if missing:
        fail(f'{path}: no budget row for {missing}')
    return found


def arrivals(path):
    """{(kind, level, role): [ps]}, each midway between early and late, from the clock pin of the die"""
    if not os.path.exists(path):
        fail(f'{path} is missing')
    groups = defaultdict(list)
    with open(path) as stream:
        reader = csv.reader(stream, delimiter='\t')
        if next(reader, None) != ['kind', 'level', 'role', 'pin', 'early', 'late']:
            fail(f'{path}: no header line')
        for number, row in enumerate(reader, 2):
            if len(row) != 6 or row[0] not in KINDS or not ROLE.match(row[2]):
                fail(f'{path}:{number}: unparsed line: {" ".join(row)}')
            try:
                early, late = float(row[4]), float(row[5])
            except ValueError:
                fail(f'{path}:{number}: unparsed times: {" ".join(row)}')
            groups[(row[0], row[1], row[2])].append((early + late) / 2)
    ports = groups.get(('clock_port', 'top', '-'))
    if not ports or len(ports) != 1:
        fail(f'{path}: no arrival at the clock port')
    origin = ports[0]
    return {key: [value - origin for value in values] for key, values in groups.items()}


def mean(values):
    return sum(values) / len(values)


def measure(groups, path):
    """figures of one corner: per slice and for the unit"""
    slices = sorted(level for kind, level, _ in groups if kind == 'slice_pin')
    if len(slices) != 4:
        fail(f'{path}: {len(slices)} slice clock pins, not 4')
    figures = {'slices': {}}
    sinks = []
    for key, values in groups.items():
        if key[0] in ('flop', 'register_file'):
            sinks += values
    for slice_name in slices:
        index = slice_name[-1]
        pin = groups[('slice_pin', slice_name, '-')][0]
        flops = groups.get(('flop', slice_name, '-'), []) + groups.get(('flop', slice_name, 'port_register'), [])
        files = groups.get(('register_file', slice_name, '-'), [])
        ports = groups.get(('flop', slice_name, 'port_register'), [])
        slice_stations = groups.get(('flop', 'top', f'slice_station_{index}'), [])
        port_stations = groups.get(('flop', 'top', f'port_station_{index}'), [])
        for name, values in (('flops', flops), ('register file clock pins', files), ('port registers', ports),
                             ('slice station registers', slice_stations), ('port station registers', port_stations)):
            if not values:
                fail(f'{path}: no {name} of {slice_name}')
        port_mean = mean(ports)
        figures['slices'][slice_name] = {
            'pin': pin,
            'flops': mean(flops) - pin,
            'flops_span': (min(flops) - pin, max(flops) - pin),
            'register_files': mean(files) - pin,
            'register_files_span': (min(files) - pin, max(files) - pin),
            'skew': max(flops + files) - min(flops + files),
            'stations': mean(slice_stations + port_stations),
            'port_mean': port_mean,
            'port_offset': max(abs(v - port_mean) for v in ports),
            'slice_station_offset': max(abs(v - port_mean) for v in slice_stations),
            'port_station_offset': max(abs(v - port_mean) for v in port_stations),
        }
    figures['latest'] = max(sinks)
    figures['unit_skew'] = max(sinks) - min(sinks)
    figures['sinks'] = len(sinks)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan', required=True)
    parser.add_argument('--ss', required=True)
    parser.add_argument('--ff', required=True)
    parser.add_argument('--stages', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--pending', help='a miss passes where this list holds its key')
    args = parser.parse_args()

    listed = pending_keys(args.pending) if args.pending else set()
    budget = plan_budget(args.plan)
    corners = {'SS': measure(arrivals(args.ss), args.ss), 'FF': measure(arrivals(args.ff), args.ff)}
    judged = dict.fromkeys(KEYS, 0)
    missed = dict.fromkeys(KEYS, 0)

    def judge(ok, name, detail, key):
        print(f'{"PASS" if ok else "FAIL"} clock {name}: {detail}')
        judged[key] += 1
        missed[key] += not ok

    # each slice against the budget, at SS
    for slice_name, figures in corners['SS']['slices'].items():
        for key, label in (('pin', 'arrival at the clock pin'), ('flops', 'insertion to flops, mean'),
                           ('register_files', 'insertion to register file clock pins, mean')):
            difference = figures[key] - budget[key]
            judge(abs(difference) <= BUDGET_TOLERANCE, f'budget {slice_name} {key}',
                  f'{label} {figures[key]:.1f} ps at SS, budget {budget[key]:.0f} ps, {difference:+.1f} ps '
                  f'(within {BUDGET_TOLERANCE:.0f})', BUDGET_KEYS[key])
        print(f'INFO clock budget {slice_name} stations: mean {figures["stations"]:.1f} ps at SS, '
              f'plan {budget["stations"]:.0f} ps')

    # insertion from the corner pin, and skew
    judge(corners['SS']['latest'] <= CORNER_INSERTION_MAX, 'insertion SS',
          f'latest of {corners["SS"]["sinks"]} flops and register file clock pins {corners["SS"]["latest"]:.1f} ps '
          f'from the corner pin, at most {CORNER_INSERTION_MAX:.0f} (plan {budget["corner"]:.0f})', 'clock_insertion')
    print(f'INFO clock insertion FF: latest {corners["FF"]["latest"]:.1f} ps')
    for corner, measured in corners.items():
        for slice_name, figures in measured['slices'].items():
            judge(figures['skew'] <= SLICE_SKEW_MAX, f'skew {slice_name} {corner}',
                  f'{figures["skew"]:.1f} ps over its flops and register file clock pins, at most {SLICE_SKEW_MAX:.0f}',
                  'clock_slice_skew')
        judge(measured['unit_skew'] <= UNIT_SKEW_MAX, f'skew unit {corner}',
              f'{measured["unit_skew"]:.1f} ps over every flop and register file clock pin, at most {UNIT_SKEW_MAX:.0f}',
              'clock_unit_skew')

    # port registers across the spine: every station and slice port register from the mean of the
    # slice's port registers, which the slice's port budgets count from
    for corner, measured in corners.items():
        for slice_name, figures in measured['slices'].items():
            worst = max(figures['port_offset'], figures['slice_station_offset'], figures['port_station_offset'])
            detail = (f'slice port registers {figures["port_offset"]:.1f}, slice station {figures["slice_station_offset"]:.1f}, '
                      f'port station {figures["port_station_offset"]:.1f} ps from the port registers\' mean '
                      f'{figures["port_mean"]:.1f} ps')
            judge(worst <= PORT_OFFSET_TARGET, f'port registers {slice_name} {corner}',
                  f'{detail}; working target {PORT_OFFSET_TARGET:.0f}', 'port_register_offset')
            judge(worst <= PORT_SKEW_MAX, f'port registers {slice_name} {corner} limit',
                  f'worst {worst:.1f} ps, at most {PORT_SKEW_MAX:.0f}', 'port_register_skew')

    # table for the documents
    with open(args.table, 'w') as table:
        table.write(f'Clock arrival and insertion of each slice, from the corner pin and from the slice\'s clock pin, '
                    f'in ps ({args.stages}). Each figure is midway between the early and late arrival.\n\n')
        table.write('.. list-table::\n   :header-rows: 1\n\n')
        rows = [['Slice', 'Corner', 'Arrival at clock pin', 'Insertion to flops (mean, range)',
                 'Insertion to SRAM clock pins (mean, range)', 'Skew in slice', 'Port registers from their mean, '
                 'worst slice port, slice station, port station']]
        rows.append(['budget', 'SS', f'{budget["pin"]:.0f}', f'{budget["flops"]:.0f}', f'{budget["register_files"]:.0f}',
                     f'{SLICE_SKEW_MAX:.0f}', f'{PORT_OFFSET_TARGET:.0f}'])
        for corner, measured in corners.items():
            for slice_name, figures in measured['slices'].items():
                rows.append([slice_name, corner, f'{figures["pin"]:.1f}',
                             f'{figures["flops"]:.1f} ({figures["flops_span"][0]:.1f} to {figures["flops_span"][1]:.1f})',
                             f'{figures["register_files"]:.1f} ({figures["register_files_span"][0]:.1f} to '
                             f'{figures["register_files_span"][1]:.1f})',
                             f'{figures["skew"]:.1f}',
                             f'{figures["port_offset"]:.1f}, {figures["slice_station_offset"]:.1f}, '
                             f'{figures["port_station_offset"]:.1f}'])
        for row in rows:
            table.write('   * - ' + '\n     - '.join(row) + '\n')
        table.write(f'\nThe latest sink is {corners["SS"]["latest"]:.1f} ps from the corner pin at SS '
                    f'({CORNER_INSERTION_MAX:.0f} allowed) and {corners["FF"]["latest"]:.1f} ps at FF. Skew across the '
                    f'unit is {corners["SS"]["unit_skew"]:.1f} ps at SS and {corners["FF"]["unit_skew"]:.1f} ps at FF '
                    f'({UNIT_SKEW_MAX:.0f} allowed).\n')
    print(f'clock budget: {args.stages}; table in {args.table}')

    # verdict of each key, a row whose target is met failing as stale
    failed = False
    for key, name in KEYS.items():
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
