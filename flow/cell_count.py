#!/usr/bin/env python3
import re
import sys

stat = open(sys.argv[1]).read()
sram = open(sys.argv[2]).read()
macro_name = re.search(r"^\s*cell\s*\(\s*\"?(\w+)", sram, re.M).group(1)
macro_area = float(re.search(r"^\s*area\s*:\s*([\d.]+)", sram, re.M).group(1))

chip_area = float(re.findall(r"Chip area for top module '\S+': ([\d.]+)", stat)[-1])
hierarchy = stat.split("=== design hierarchy ===", 1)[-1]
cells = {}
for count, name in re.findall(r"^\s+(\d+)\s+[\d.E+-]+\s+(sky130_\S+)$", hierarchy, re.M):
    cells[name] = cells.get(name, 0) + int(count)

macros = cells.pop(macro_name, 0)
if not cells:
    sys.exit("cell_count: no standard cells in " + sys.argv[1])
count = sum(cells.values())
flops = sum(number for name, number in cells.items() if re.search(r"__s?e?df", name))
area = chip_area - macros * macro_area
print("synthesized standard cells: %d (%d flops), area %.0f um2" % (count, flops, area))
print("macros: %d x %s, area %.0f um2" % (macros, macro_name, macros * macro_area))
