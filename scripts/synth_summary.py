#!/usr/bin/env python3
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
report = (folder / "reports" / "synth_stat.txt").read_text()

counts = {}
cell_area = 0.0
for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|fake\w+)\s*$", report, re.M):
    counts[cell] = counts.get(cell, 0) + int(count)
    if not cell.startswith("fake"):
        cell_area += float(area)
if not counts:
    for cell, count in re.findall(r"^\s+(\S+_ASAP7_75t_\w+|fake\w+)\s+(\d+)\s*$", report, re.M):
        counts[cell] = counts.get(cell, 0) + int(count)
if not counts:
    sys.exit("no cells found in " + str(folder / "reports" / "synth_stat.txt"))

macros = sum(n for cell, n in counts.items() if cell.startswith("fake"))
cells = sum(counts.values()) - macros
flavors = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
for cell, n in counts.items():
    match = re.search(r"_ASAP7_75t_(\w+)$", cell)
    if match:
        flavors[match[1]] = flavors.get(match[1], 0) + n
buffers = sum(n for cell, n in counts.items() if re.match(r"(BUF|HB)", cell))
flops = sum(n for cell, n in counts.items() if re.match(r"(DFF|SDF|DHL|DLL)", cell))

print(f"cells {cells}")
print(f"macros {macros}")
print(f"flops {flops}")
print(f"buffers {buffers}")
print(f"cell_area_um2 {cell_area:.0f}")
for flavor, n in flavors.items():
    print(f"vt_{flavor} {n} ({100.0 * n / max(cells, 1):.1f}%)")
