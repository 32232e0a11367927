"""Figures of a synthesis run, from its reports: cells, registers, area, macros."""
import re
import sys
from pathlib import Path

reports = Path(sys.argv[1])
results = dict(
    line.rsplit(" ", 1) for line in (reports / "results.txt").read_text().splitlines()
    if line and not line.startswith("#")
)
macros = 0
macro_area = 0.0
clock_gates = 0
flops = 0
for line in (reports / "cells.txt").read_text().splitlines():
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if not match:
        continue
    count, area, cell = int(match[1]), float(match[2]), match[3]
    if cell.startswith("fakeregfile"):
        macros += count
        macro_area += area
    elif cell.startswith("ICG"):
        clock_gates += count
    elif cell.startswith(("DFF", "SDF")):
        flops += count
print(f"cells {results['cells']}")
print(f"registers {results['registers']}")
print(f"flops {flops}")
print(f"clock_gates {clock_gates}")
print(f"macros {macros}")
print(f"area_um2 {float(results['area']):.1f}")
print(f"macro_area_um2 {macro_area:.1f}")
print(f"cell_area_um2 {float(results['area']) - macro_area:.1f}")
print(f"worst_slack_ps {results['worst slack']}")
