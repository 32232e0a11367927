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
    parser.add_argument("--skip", action="append", default=[],
                        help="cells of a given flavour, by pattern, modelled elsewhere")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        for match in BLOCK.finditer(open(path).read()):
            kind, name, _ = match.groups()
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules.setdefault(name, match.group(0))

    if not modules:
        sys.exit("cell_models: no cell models found")

    written = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in modules.items():
            if name.endswith("_ASAP7_75t_R"):
                variants = {name[:-len("R")] + flavour: text.replace(name, name[:-len("R")] + flavour, 1)
                            for flavour in args.flavours}
            else:
                variants = {name: text}
            for variant, variant_text in variants.items():
                if not any(fnmatch.fnmatch(variant, pattern) for pattern in args.skip):
                    out.write(variant_text + "\n\n")
                    written += 1
    print(f"cell_models: {written} cells from {len(modules)} models in {len(args.flavours)} flavours, "
          f"{len(primitives)} primitives")


if __name__ == "__main__":
    main()
