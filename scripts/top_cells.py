#!/usr/bin/env python3
"""Counts the cells of the synthesized top by block (station, register file, core copy) and kind."""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r'^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')

FLOP = re.compile(r'^DFF\w*_ASAP7_75t_(R|L|SL)$')
INVERTER = re.compile(r'^INVx\w*_ASAP7_75t_(R|L|SL)$')
CLOCK_GATE = re.compile(r'^ICG\w*_ASAP7_75t_(R|L|SL)$')

STATION = re.compile(r'^u_(trv|dsp|res|wb|cfg)(\d)_(port|slice)_station$')
PATHS = {'trv': 'traversal', 'dsp': 'dispatch', 'res': 'results', 'wb': 'writeback', 'cfg': 'configuration'}
KINDS = ('flops', 'output inverters', 'clock gates', 'other')
OUTPUTS = ('Y', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN')
UNNAMED = 'top level, other'


def block_of(name):
    """Block of an instance from the first part of its name: u_trv0_port_station -> traversal, port."""
    head = name.lstrip('\\').split('.')[0]
    match = STATION.match(head)
    if match:
        return f'{PATHS[match.group(1)]}, {match.group(3)} stations'
    if head == 'u_regs':
        return 'register file (hclk)'
    if head == 'u_csr_core':
        return 'core copy of the registers'
    if head.startswith('u_slice'):
        return 'slices (hgs_slice)'
    if head.startswith('core_rst_n'):
        return 'core reset registers'
    return UNNAMED


def read_cells(path):
    text = open(path).read()
    body = re.search(r'\bmodule\s+hgs_top\b.*?;(.*)\bendmodule', text, re.S).group(1)
    cells = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('input', 'output', 'wire', 'assign', 'reg'):
            continue
        cells.append((cell, name.strip(), {p: n.strip() for p, n in CONNECTION.findall(pins)}))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='synthesized top, build/top/1_synth.v')
    args = parser.parse_args()

    cells = read_cells(args.netlist)

    # Every flop of the kit that has a scan twin has QN alone, so synthesis puts an
    # inverter after it. Such an inverter counts with the flop that drives it, wherever
    # synthesis named it.
    flop_block = {}
    for cell, name, pins in cells:
        if FLOP.match(cell) and 'QN' in pins:
            flop_block[pins['QN']] = block_of(name)

    # Gates that synthesis left unnamed at the top level count with the block of the cell
    # that they drive, followed through other unnamed gates.
    driver_output = {}
    loads = defaultdict(list)
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver_output[name] = net
            else:
                loads[net].append(name)

    def owner(name, seen=()):
        block = block_of(name)
        if block != UNNAMED or name in seen:
            return block
        for load in loads.get(driver_output.get(name), []):
            block = owner(load, seen + (name,))
            if block != UNNAMED:
                return block
        return UNNAMED

    counts = defaultdict(Counter)
    for cell, name, pins in cells:
        if FLOP.match(cell):
            counts[block_of(name)]['flops'] += 1
        elif CLOCK_GATE.match(cell):
            counts[block_of(name)]['clock gates'] += 1
        elif INVERTER.match(cell) and pins.get('A') in flop_block:
            counts[flop_block[pins['A']]]['output inverters'] += 1
        else:
            counts[owner(name)]['other'] += 1

    width = max(len(block) for block in counts)
    print(f'{"block":<{width}}  ' + '  '.join(f'{kind:>16}' for kind in KINDS) + f'  {"total":>8}')
    totals = Counter()
    for block in sorted(counts):
        row = counts[block]
        totals.update(row)
        print(f'{block:<{width}}  ' + '  '.join(f'{row[kind]:>16,}' for kind in KINDS)
              + f'  {sum(row.values()):>8,}')
    print(f'{"total":<{width}}  ' + '  '.join(f'{totals[kind]:>16,}' for kind in KINDS)
          + f'  {sum(totals.values()):>8,}')
    if sum(totals.values()) != len(cells):
        sys.exit('the blocks do not add up to the netlist')


if __name__ == '__main__':
    main()
