#!/usr/bin/env python3
"""Cells and area of each unit of a synthesized netlist, as an RST table."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def cell_areas(lefs):
    areas = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(own cells)", "(own cells)"
    path = parts[:-1][:depth]
    instance = ".".join(path)
    return re.sub(r"\[\d+\]", "[i]", instance), instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--title", default="Unit")
    parser.add_argument("--skip", nargs="*", default=[], help="masters counted elsewhere")
    arguments = parser.parse_args()

    areas = cell_areas(arguments.lef)
    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    instances = collections.defaultdict(set)
    unknown = set()
    module_depth = 0
    for line in open(arguments.netlist):
        if line.startswith("module "):
            module_depth += 1
            if module_depth > 1:
                sys.exit("FAIL the netlist holds more than one module")
        match = CELL.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = match.groups()
        if master in arguments.skip:
            continue
        if master not in areas:
            unknown.add(master)
            continue
        unit, instance = unit_of(name, arguments.depth)
        cells[unit] += 1
        area[unit] += areas[master]
        instances[unit].add(instance)
        if master.startswith(("DFF", "SDF", "DHL", "DLL")):
            flops[unit] += 1
    if unknown:
        sys.exit("FAIL no LEF size for " + " ".join(sorted(unknown)))
    if not cells:
        sys.exit("FAIL no cell read from " + arguments.netlist)

    total_cells = sum(cells.values())
    total_area = sum(area.values())
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = [arguments.title, "Instances", "Cells", "Flops", "Area (um2)", "Share of area"]
    print("   * - " + "\n     - ".join(header))
    for unit, count in sorted(cells.items(), key=lambda item: -area[item[0]]):
        row = [f"``{unit}``" if not unit.startswith("(") else unit, str(len(instances[unit])),
               f"{count:,}", f"{flops[unit]:,}", f"{area[unit]:,.0f}",
               f"{100 * area[unit] / total_area:.1f}%"]
        print("   * - " + "\n     - ".join(row))
    print("   * - Total\n     -\n     - " + f"{total_cells:,}\n     - {sum(flops.values()):,}"
          f"\n     - {total_area:,.0f}\n     - 100%")


if __name__ == "__main__":
    main()
