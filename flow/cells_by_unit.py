#!/usr/bin/env python3
"""Cells and cell area of a flat netlist by unit (top-level instance), with flops counted apart."""
import os
import re
import sys
from collections import defaultdict

LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")


def cell_areas(path):
    areas = {}
    name = None
    with open(path) as library:
        for line in library:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def instances(path):
    """Yields (cell, instance) for each instance line of a structural netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                yield found.group(1), found.group(2).lstrip("\\")


def main():
    netlist = sys.argv[1]
    areas = cell_areas(LIBRARY)
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    macros = 0
    for cell, name in instances(netlist):
        if cell.startswith("sky130_sram_"):
            macros += 1
            continue
        if cell not in areas:
            sys.exit(f"cells_by_unit: no area for {cell} ({name})")
        unit = name.split(".")[0] if "." in name else "(top)"
        cells[unit] += 1
        area[unit] += areas[cell]
        if re.match(r"sky130_fd_sc_hd__s?e?df", cell):
            flops[unit] += 1
    if not cells:
        sys.exit(f"cells_by_unit: no cells found in {netlist}")
    print(f"{'unit':<20} {'cells':>8} {'flops':>7} {'area um2':>11} {'um2/cell':>9}")
    for unit in sorted(cells, key=lambda u: -area[u]):
        print(f"{unit:<20} {cells[unit]:>8} {flops[unit]:>7} {area[unit]:>11.0f} {area[unit] / cells[unit]:>9.2f}")
    total = sum(cells.values())
    print(f"{'total':<20} {total:>8} {sum(flops.values()):>7} {sum(area.values()):>11.0f} "
          f"{sum(area.values()) / total:>9.2f}")
    print(f"macros {macros}")


main()
