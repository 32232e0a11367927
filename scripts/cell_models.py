#!/usr/bin/env python3
"""One file of the kit's cell models for every threshold flavour that a netlist uses."""

import argparse
import fnmatch
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="the kit's model files, of the R flavour")
    parser.add_argument("--output", required=True)
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--skip", action="append", default=[], help="cells, by pattern, modelled elsewhere")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        for match in BLOCK.finditer(open(path).read()):
            kind, name, _ = match.groups()
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif not any(fnmatch.fnmatch(name, pattern) for pattern in args.skip):
                modules.setdefault(name, match.group(0))

    if not modules:
        sys.exit("cell_models: no cell models found")

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                out.write(text + "\n\n")
                continue
            base = name[:-len("R")]
            for flavour in args.flavours:
                out.write(text.replace(name, base + flavour, 1) + "\n\n")
    print(f"cell_models: {len(modules)} cells in {len(args.flavours)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
