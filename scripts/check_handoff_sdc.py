#!/usr/bin/env python3
"""Hand-off constraints: standalone, and read by the timer on the routed design without a warning."""
import argparse
import os
import re
import sys

NOT_STANDALONE = [
    (re.compile(r'^\s*source\b'), 'sources another file'),
    (re.compile(r'-reference_pin\b'), 'times a port against a register'),
    (re.compile(r'\b(at_mean_arrival|mean_clock_arrival)\b'), 'calls a procedure of the sign-off scripts'),
    (re.compile(r'::env\('), 'reads the environment'),
]
MESSAGE = re.compile(r'\[(WARNING|ERROR) [A-Z]+-\d+\]|^(Warning|Error):')
READING = 'handoff sdc check: reading '
READ = 'handoff sdc check: read '
STOPPED = 'handoff sdc check: read_sdc stopped'
CLOCKS = re.compile(r'^handoff sdc check: clocks ?(.*)$')


def read_lines(path, what):
    if not os.path.isfile(path):
        return None, [f'cannot read the {what} {path}']
    with open(path, errors='replace') as stream:
        return [line.rstrip('\n') for line in stream], []


def standalone(lines):
    faults = []
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith('#'):
            continue
        for pattern, fault in NOT_STANDALONE:
            if pattern.search(line):
                faults.append(f'line {number} {fault}: {line.strip()[:120]}')
    return faults


def session(lines):
    """Faults in the timer's log, from the mark before read_sdc to the mark after it."""
    starts = [index for index, line in enumerate(lines) if line.startswith(READING)]
    if len(starts) != 1:
        return [f'{len(starts)} marks of the start of the constraints in the log, not 1'], []
    faults = []
    clocks = []
    ended = False
    for line in lines[starts[0] + 1:]:
        if line.startswith(STOPPED):
            faults.append(line[len('handoff sdc check: '):])
            break
        if line.startswith(READ):
            ended = True
            continue
        match = CLOCKS.match(line)
        if match and ended:
            clocks = match.group(1).split()
            continue
        if not ended and MESSAGE.search(line):
            faults.append(line.strip())
    if not ended and not faults:
        faults.append('the timer stopped inside the constraints')
    if ended and not clocks:
        faults.append('no clock defined')
    return faults, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--log', required=True, help="the timer's log of reading the constraints")
    parser.add_argument('--name', required=True, help='level, mode and corner, for the report')
    args = parser.parse_args()

    sdc, faults = read_lines(args.sdc, 'constraints')
    if sdc is not None:
        faults += standalone(sdc)
    log, log_faults = read_lines(args.log, 'log')
    faults += log_faults
    clocks = []
    if log is not None:
        session_faults, clocks = session(log)
        faults += session_faults

    if faults:
        print(f'FAIL handoff sdc {args.name}: {len(faults)} faults')
        for fault in faults[:20]:
            print(f'  {fault}')
        if len(faults) > 20:
            print(f'  and {len(faults) - 20} more')
        return 1
    commands = sum(1 for line in sdc if line.strip() and not line.lstrip().startswith('#')
                   and not line.startswith(' '))
    print(f'PASS handoff sdc {args.name}: {commands} commands read on the routed design without a warning, '
          f'clocks {" ".join(clocks)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
