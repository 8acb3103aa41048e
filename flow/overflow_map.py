#!/usr/bin/env python3
"""Global-route overflow by region of the macro grid, and a picture of it"""
import argparse
import collections
import re
import struct
import sys
import zlib

from wire_demand import Grid, read_def, read_lef


def read_congestion(path):
    entries = []
    kind = None
    capacity = usage = None
    for line in open(path):
        if line.startswith("violation type"):
            kind = "H" if "Horizontal" in line else "V"
        match = re.search(r"capacity:(-?\d+) usage:(-?\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups())
            entries.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, usage - capacity))
    if not entries:
        sys.exit(f"overflow_map.py: no congestion entries in {path}")
    return entries


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the routed stage, for the macro grid")
    parser.add_argument("congestion", help="congestion report of the global route")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", help="picture of the overflow over the macro grid")
    parser.add_argument("--gcell", type=float, default=6.9)
    arguments = parser.parse_args()

    layers, masters, sites = {}, {}, {}
    for path in arguments.lef:
        read_lef(path, layers, masters, sites)
    design = read_def(arguments.def_file)
    grid = Grid(design, masters, sites)
    entries = read_congestion(arguments.congestion)

    # Table by region, rows from the north
    table = collections.Counter()
    totals = collections.Counter()
    for kind, x, y, overflow in entries:
        if overflow > 0:
            row = grid.band(grid.y_bands, y)
            column = grid.band(grid.x_bands, x)
            table[(row, column)] += overflow
            totals[kind] += overflow
    columns = [name for name, _, _ in grid.x_bands]
    print(" " * 13 + "".join(f"{name:>12}" for name in columns))
    for name, _, _ in reversed(grid.y_bands):
        print(f"{name:<13}" + "".join(f"{table[(name, column)]:>12}" for column in columns))
    print(f"horizontal {totals['H']} vertical {totals['V']} tracks over capacity")

    if arguments.png:
        scale = 2
        width = int(grid.die[2] / arguments.gcell) + 1
        height = int(grid.die[3] / arguments.gcell) + 1
        overflow = collections.Counter()
        for kind, x, y, value in entries:
            if value > 0:
                overflow[(int(x / arguments.gcell), int(y / arguments.gcell))] += value
        pixels = []
        for row in reversed(range(height)):
            line = []
            for column in range(width):
                x, y = (column + 0.5) * arguments.gcell, (row + 0.5) * arguments.gcell
                value = overflow[(column, row)]
                inside = any(box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in grid.macros.values())
                if value > 0:
                    level = min(1.0, value / 12.0)
                    colour = (255, int(220 * (1 - level)), 0)
                elif inside:
                    colour = (150, 150, 170)
                else:
                    colour = (250, 250, 250)
                line.extend(colour * scale)
            for _ in range(scale):
                pixels.append(line)
        write_png(arguments.png, width * scale, height * scale, pixels)


if __name__ == "__main__":
    main()
