#!/usr/bin/env python3
"""Setup and hold of the flat timing runs, by mode and corner; negative slack fails, and a run
with loaded drivers that its parasitics miss stops the check."""
import argparse
import os
import re
import sys
from collections import Counter

SUMMARY = {
    'mode': re.compile(r'^mode (\w+)$'),
    'corner': re.compile(r'^corner (\w+)$'),
    'setup_wns': re.compile(r'^worst slack max (-?[\d.]+)$'),
    'setup_tns': re.compile(r'^tns max (-?[\d.]+)$'),
    'hold_wns': re.compile(r'^worst slack min (-?[\d.]+)$'),
    'hold_tns': re.compile(r'^tns min (-?[\d.]+)$'),
    'unannotated': re.compile(r'^unannotated drivers \d+, with loads (\d+)\b.*$'),
    'partial': re.compile(r'^partially annotated drivers (\d+)$'),
}
ENDPOINT = re.compile(r'^(\S+) \([\w ]+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \(VIOLATED\)$')
END_HEADER = re.compile(r'^(No paths found\.|\w+/\w+ group \S+|Required Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$')


# An input that cannot be judged stops the run with status 2, apart from a miss (1).
def fail(message):
    print(f'flat_timing_report: {message}', file=sys.stderr)
    sys.exit(2)


def read_lines(path):
    if not os.path.exists(path):
        fail(f'{path} is missing')
    with open(path) as stream:
        return [line.rstrip('\n') for line in stream]


def read_summary(path):
    found = {}
    for line in read_lines(path):
        line = line.strip()
        if not line:
            continue
        for key, pattern in SUMMARY.items():
            match = pattern.match(line)
            if match:
                found[key] = match.group(1)
                break
        else:
            fail(f'{path}: unparsed line: {line}')
    missing = [key for key in SUMMARY if key not in found]
    if missing:
        fail(f'{path}: no {", ".join(missing)}')
    return found


def failing_ends(path):
    """Counter of failing endpoints by level (top or a slice instance)."""
    levels = Counter()
    for line in read_lines(path):
        line = line.strip()
        if not line or END_HEADER.match(line):
            continue
        match = ENDPOINT.match(line)
        if not match:
            fail(f'{path}: unparsed line: {line}')
        level = match.group(1).split('/')[0] if re.match(r'^u_slice\d/', match.group(1)) else 'top'
        levels[level] += 1
    return levels


def pending_keys(path):
    keys = set()
    for line in read_lines(path):
        line = line.strip()
        if line and not line.startswith('#'):
            keys.add(line.split()[0])
    return keys


def by_level(levels):
    if not levels:
        return '0'
    return f'{sum(levels.values())} (' + ', '.join(f'{level} {count}' for level, count in sorted(levels.items())) + ')'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('summaries', nargs='+')
    parser.add_argument('--stages', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--pending', help='a miss passes where this list holds its key')
    args = parser.parse_args()

    listed = pending_keys(args.pending) if args.pending else set()
    rows = []
    targets = {}
    unannotated = []
    for path in args.summaries:
        run = read_summary(path)
        base = path[:-len('.txt')]
        setup_ends = failing_ends(base + '_setup_ends.txt')
        hold_ends = failing_ends(base + '_hold_ends.txt')
        name = f'{run["mode"]} {run["corner"].upper()}'
        for side, ends in (('setup', setup_ends), ('hold', hold_ends)):
            key = f'flat_{side}_{run["mode"]}_{run["corner"].lower()}'
            if key in targets:
                fail(f'{path}: a second run of {name}')
            wns = float(run[f'{side}_wns'])
            ok = wns >= 0 and not ends
            targets[key] = (f'{side} in {run["mode"]} mode at {run["corner"].upper()}', not ok)
            print(f'{"PASS" if ok else "FAIL"} flat {side} {name}: WNS {wns:+.1f} ps, TNS {float(run[side + "_tns"]):.1f} ps, '
                  f'failing endpoints {by_level(ends)}')
        annotated = run['unannotated'] == '0' and run['partial'] == '0'
        if not annotated:
            unannotated.append(name)
        print(f'{"PASS" if annotated else "FAIL"} flat parasitics {name}: {run["unannotated"]} loaded drivers '
              f'without parasitics, {run["partial"]} in part')
        rows.append((name, run, setup_ends, hold_ends))

    # table for the documents
    with open(args.table, 'w') as table:
        table.write(f'Flat timing of the top with its four slices as netlists ({args.stages}), in ps.\n\n')
        table.write('.. list-table::\n   :header-rows: 1\n\n')
        header = ['Mode and corner', 'Setup WNS', 'Setup TNS', 'Setup failing ends', 'Hold WNS', 'Hold TNS',
                  'Hold failing ends']
        for row in [header] + [[name, f'{float(run["setup_wns"]):+.1f}', f'{float(run["setup_tns"]):.1f}',
                                by_level(setup), f'{float(run["hold_wns"]):+.1f}', f'{float(run["hold_tns"]):.1f}',
                                by_level(hold)] for name, run, setup, hold in rows]:
            table.write('   * - ' + '\n     - '.join(row) + '\n')
    print(f'flat timing: {args.stages}; table in {args.table}')

    # verdict of each key, a row whose target is met failing as stale
    failed = False
    for key, (name, miss) in targets.items():
        verdict = f'{key}: {name}, {int(miss)} of 1 missed'
        if miss and key in listed:
            print(f'{verdict}, listed in {args.pending}')
        elif miss:
            print(f'{verdict}, not listed in {args.pending}' if args.pending else verdict)
            failed = True
        elif key in listed:
            print(f'{verdict}, stale row in {args.pending}')
            failed = True
        else:
            print(verdict)

    # Slack over nets without parasitics is no figure of the layout, so no row can pass it.
    if unannotated:
        fail(f'loaded drivers without parasitics in {", ".join(unannotated)}, so their timing is not judged')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
