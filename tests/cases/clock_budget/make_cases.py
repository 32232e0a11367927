#!/usr/bin/env python3
"""Writes small clock arrival tables in the flat timing run's format: one on the plan's budget, and
variants that each break one target."""
import sys

folder = sys.argv[1]


def sinks(scale, changes={}):
    """lines of kind, level, role, pin, early and late, 5% apart around each arrival"""
    rows = [('clock_port', 'top', '-', 'core_clk', 0.0)]
    for s in range(4):
        slice_name = f'u_slice{s}'
        rows.append(('slice_pin', slice_name, '-', f'{slice_name}/core_clk', 330.0))
        for k, at in enumerate((600.0, 610.0, 620.0)):
            rows.append(('flop', slice_name, '-', f'{slice_name}/u_merge.key_{k}/CLK', at))
        for k, at in enumerate((605.0, 615.0)):
            rows.append(('flop', slice_name, 'port_register', f'{slice_name}/u_ingress.rec_{k}/CLK', at))
        for k, at in enumerate((575.0, 585.0)):
            rows.append(('register_file', slice_name, '-', f'{slice_name}/u_store.ram_{k}/rclk', at))
        rows.append(('flop', 'top', f'slice_station_{s}', f'u_trv{s}_slice_station.data_0/CLK', 605.0))
        rows.append(('flop', 'top', f'port_station_{s}', f'u_trv{s}_port_station.data_0/CLK', 615.0))
    rows.append(('flop', 'top', '-', 'u_csr_core.count_0/CLK', 610.0))
    lines = ['kind\tlevel\trole\tpin\tearly\tlate']
    for kind, level, role, pin, at in rows:
        at = changes.get(pin, at) * scale
        lines.append(f'{kind}\t{level}\t{role}\t{pin}\t{at * 0.975:.2f}\t{at * 1.025:.2f}')
    return lines


def write(name, lines):
    with open(f'{folder}/{name}.tsv', 'w') as out:
        out.write('\n'.join(lines) + '\n')


write('good_ss', sinks(1.0))
write('good_ff', sinks(0.6))
write('late_pin', sinks(1.0, {'u_slice1/core_clk': 350.0}))
write('skew', sinks(1.0, {'u_slice2/u_merge.key_2/CLK': 660.0}))
write('station', sinks(1.0, {'u_trv3_port_station.data_0/CLK': 645.0}))
write('unparsed', sinks(1.0) + ['flop\tu_slice0\t-\tu_slice0/u_merge.key_9/CLK\t600.0'])
write('no_register_files', [line for line in sinks(1.0) if not line.startswith('register_file\tu_slice3')])
