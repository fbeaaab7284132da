#!/usr/bin/env python3
"""Cells and area by unit, from a synthesis that kept every module: its cell report and its netlist."""
import re
import sys
from collections import defaultdict

report, netlist, top = sys.argv[1:4]

# own cells and area of each module build
own = {}
module = None
for line in open(report):
    heading = re.match(r"=== (.+) ===", line)
    if heading:
        module = heading.group(1)
        continue
    figures = re.match(r"\s*(\d+)\s+([\d.]+) cells$", line)
    if figures and module and module != "design hierarchy":
        own[module] = (int(figures.group(1)), float(figures.group(2)))
if top not in own:
    sys.exit(f"units: no count for {top} in {report}")

# children of each module, to count the copies of each build
children = defaultdict(list)
module = None
for line in open(netlist):
    heading = re.match(r"module \\?([\w$]+)", line)
    if heading:
        module = heading.group(1)
        continue
    instance = re.match(r"\s+\\?([\w$]+)\s+\\?\S+\s*\(", line)
    if instance and instance.group(1) in own and module:
        children[module].append(instance.group(1))

# each row of the report counts a module's own cells, without its children
copies = defaultdict(int)
def walk(name, count):
    copies[name] += count
    for child in children[name]:
        walk(child, count)
walk(top, 1)

units = defaultdict(lambda: [0, 0, 0.0])
for name, count in copies.items():
    cells, area = own[name]
    unit = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name)
    units[unit][0] += count
    units[unit][1] += count * cells
    units[unit][2] += count * area

print(f"{'unit':24} {'copies':>6} {'cells':>8} {'area um2':>10}")
for name, (count, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{name:24} {count:6} {cells:8} {area:10.1f}")
print(f"{'total':24} {'':6} {sum(u[1] for u in units.values()):8} {sum(u[2] for u in units.values()):10.1f}")
