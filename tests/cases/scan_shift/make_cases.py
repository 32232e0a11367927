#!/usr/bin/env python3
"""Bad copies of a routed slice netlist for the scan shift check, each with one fault."""
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(cell_pattern):
    for match in INSTANCE.finditer(text):
        if re.match(cell_pattern, match.group(1)):
            yield match, dict(PIN.findall(match.group(3)))


def rewrite(match, cell, pins):
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return text[:match.start()] + f" {cell} {match.group(2)} ({connections});" + text[match.end():]


def write(name, netlist):
    with open(f"{folder}/{name}.v", "w") as out:
        out.write(netlist)


# scan flops in the middle of a chain: their SI is another scan flop's QN
scan_flops = list(instances(r"SDF[HL]x\d+_ASAP7_75t_"))
scan_outputs = {pins.get("QN") for _, pins in scan_flops}
middle = [(match, pins) for match, pins in scan_flops if pins.get("SI") in scan_outputs]
if len(middle) < 2:
    sys.exit(f"make_cases: {source} has no chain of scan flops")

# a link cut, the flop's SI tied low
match, pins = middle[len(middle) // 3]
write("cut_link", rewrite(match, match.group(1), {**pins, "SI": "1'b0"}))
print(f"cut_link: {match.group(2).strip()} takes SI from 1'b0")

# a scan flop swapped for the plain flop of the same drive
match, pins = middle[2 * len(middle) // 3]
plain = re.sub(r"^SDF([HL])x(\d+)", r"DFF\1QNx\2", match.group(1))
write("plain_flop", rewrite(match, plain, {pin: net for pin, net in pins.items() if pin not in ("SE", "SI")}))
print(f"plain_flop: {match.group(2).strip()} is a {plain}")

# a clock gate held off in shift, its enable and scan enable tied low
gates = list(instances(r"ICG\w+_ASAP7_75t_"))
if not gates:
    sys.exit(f"make_cases: {source} has no clock gate")
match, pins = gates[0]
write("gate_off", rewrite(match, match.group(1), {**pins, "ENA": "1'b0", "SE": "1'b0"}))
print(f"gate_off: {match.group(2).strip()} has ENA and SE tied low")

# the netlist cut off in its first module
lines = text.splitlines(keepends=True)
write("cut_short", "".join(lines[:len(lines) // 2]))
print(f"cut_short: the first {len(lines) // 2} of {len(lines)} lines")
