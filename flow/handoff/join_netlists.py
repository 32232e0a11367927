"""The top's netlist with the netlists of its hardened blocks in one file."""
import argparse
import os
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True, help="the top's netlist, with each block as an instance")
parser.add_argument("--block", action="append", default=[], help="a hardened block's netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"join netlists: {message}")


texts = {}
defined = defaultdict(list)
for path in [args.top] + args.block:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as stream:
        texts[path] = stream.read()
    modules = MODULE.findall(texts[path])
    if not modules:
        fail(f"no module in {path}")
    for module in modules:
        defined[module].append(path)

clashes = {module: paths for module, paths in defined.items() if len(paths) > 1}
if clashes:
    fail("modules defined more than once: " + "; ".join(f"{module} in {' and '.join(paths)}"
                                                       for module, paths in sorted(clashes.items())))

# Each block must be instantiated by the top, or the file would join a netlist that nothing uses.
for path in args.block:
    block = MODULE.search(texts[path]).group(1)
    copies = len(re.findall(rf"^\s*{re.escape(block)}\s+\S+\s*\(", texts[args.top], re.M))
    if not copies:
        fail(f"{args.top} has no instance of {block}")
    print(f"join netlists: {block} from {path}, {copies} instances in the top")

with open(args.out, "w") as stream:
    for path in [args.top] + args.block:
        stream.write(f"// {', '.join(MODULE.findall(texts[path]))} from {path}\n")
        stream.write(texts[path])
        if not texts[path].endswith("\n"):
            stream.write("\n")
print(f"join netlists: {args.out}, {len(defined)} modules")
