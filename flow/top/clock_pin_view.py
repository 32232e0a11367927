#!/usr/bin/env python3
"""Slice timing view for the top's clock tree stage, with the load of a tree's root at its clock pin."""
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('view', help='Liberty view of the slice')
    parser.add_argument('out')
    parser.add_argument('--pin', default='core_clk')
    parser.add_argument('--root-ff', type=float, required=True, help='input load of a tree root, fF')
    parser.add_argument('--above-ff', type=float, default=50.0, help='a load above this has no tree behind it')
    args = parser.parse_args()

    text = Path(args.view).read_text()
    start = re.search(r'pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)
    if not start:
        raise SystemExit(f'clock_pin_view: no pin {args.pin} in {args.view}')
    head = text.find('timing()', start.end())
    block = text[start.end():head]
    load = float(re.search(r'\n\s*capacitance\s*:\s*([\d.]+)', block).group(1))

    # A view of a placed slice without its tree carries the whole clock net at the pin (over 2 pF),
    # which no branch of the top's tree would see once the slice's own root buffer stands there.
    if load > args.above_ff:
        value = f'{args.root_ff:g}'
        block = re.sub(r'(\n\s*(?:rise_|fall_)?capacitance\s*:\s*)[\d.]+', rf'\g<1>{value}', block)
        block = re.sub(r'(\n\s*(?:rise_|fall_)capacitance_range\s*)\([^)]*\)', rf'\g<1>({value}, {value})', block)
        print(f'clock_pin_view: {args.pin} load {load:g} fF taken as a tree root, {value} fF')
    else:
        print(f'clock_pin_view: {args.pin} load {load:g} fF kept')
    Path(args.out).write_text(text[:start.end()] + block + text[head:])


if __name__ == '__main__':
    main()
