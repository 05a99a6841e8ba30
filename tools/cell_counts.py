#!/usr/bin/env python3
"""Cells by module, with submodules, from the cell usage report in a gatesyn log."""

import re
import sys
from collections import defaultdict


def read_report(path):
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"=== (.+?) ===", line)
        if header:
            current = None if header.group(1) == "design hierarchy" else header.group(1)
            if current:
                modules[current] = {"cells": 0, "area": 0.0, "submodules": []}
            continue
        if current is None:
            continue
        cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        child = re.match(r"\s+(\d+)\s+-\s{3}(\S+)$", line)
        if cells:
            modules[current]["cells"] = int(cells.group(1))
            modules[current]["area"] = float(cells.group(2))
        elif child:
            modules[current]["submodules"].append((child.group(2), int(child.group(1))))
    if not modules:
        sys.exit(f"cell_counts: no cell usage report in {path}")
    return modules


def main():
    modules = read_report(sys.argv[1])
    top = sys.argv[2]

    def inclusive(name):
        entry = modules[name]
        cells, area = entry["cells"], entry["area"]
        for child, count in entry["submodules"]:
            if child in modules:
                child_cells, child_area = inclusive(child)
                cells += count * child_cells
                area += count * child_area
        return cells, area

    instances = defaultdict(int)

    def count(name, times):
        for child, number in modules[name]["submodules"]:
            if child in modules:
                instances[child] += times * number
                count(child, times * number)

    count(top, 1)
    table = defaultdict(lambda: [0, 0, 0.0])
    for name, number in instances.items():
        cells, area = inclusive(name)
        row = table[name.split("$")[0]]
        row[0] += number
        row[1] += number * cells
        row[2] += number * area
    cells, area = inclusive(top)
    print(f"{'module':24} {'instances':>9} {'cells':>9} {'area um2':>12}")
    for name, (number, cells_total, area_total) in sorted(table.items(), key=lambda item: -item[1][1]):
        print(f"{name:24} {number:9d} {cells_total:9d} {area_total:12.0f}")
    print(f"{top + ' (whole, macros included)':24} {1:9d} {cells:9d} {area:12.0f}")


if __name__ == "__main__":
    main()
