#!/usr/bin/env python3
"""Copy of a flat Verilog netlist with some ports of its top module made internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"remove_ports: module {args.top} in {args.netlist} has no end")
    body = text[header.end():end]

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
        ports.remove(port)

        # The declaration becomes a wire of the same width, so the drivers stay.
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {args.top}")

    new_header = f"module {args.top}({', '.join(ports)});"
    with open(args.output, "w") as out:
        out.write(text[:header.start()])
        out.write(new_header)
        out.write(body)
        out.write(text[end:])
    print(f"remove_ports: {args.top} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
