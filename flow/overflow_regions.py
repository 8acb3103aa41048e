#!/usr/bin/env python3
"""Overflow of a global route by region of the macro grid, from the router's congestion report.

overflow_regions.py CONGESTION_RPT DEF [--png MAP.png]

Columns are the strips, the macro columns and the gaps between them; rows are the rows of the
32x512 macros and the channels between them. Each congested gcell adds its usage over capacity
(summed over the layers of its direction) to the region that holds its centre.
"""
import argparse
import re
import struct
import zlib


def read_def(path):
    die = None
    units = 1000
    macros = []
    core_rows = []
    section = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(n) for n in re.findall(r'-?\d+', line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith('ROW '):
            core_rows.append(int(line.split()[4]) / units)
        elif line.startswith('COMPONENTS'):
            section = 'components'
        elif line.startswith('END COMPONENTS'):
            break
        elif section == 'components':
            match = re.match(r'\s*- (\S+) (sky130_sram_\S+) .*?\( (\d+) (\d+) \)', line)
            if match:
                macros.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return die, macros, core_rows


SIZES = {'sky130_sram_2kbyte_1rw1r_32x512_8': (683.1, 416.54), 'sky130_sram_1kbyte_1rw1r_32x256_8': (479.78, 397.5)}


def regions(die, macros):
    boxes = []
    for name, master, x, y in macros:
        width, height = SIZES[master]
        boxes.append((x, y, x + width, y + height, master))
    # Columns: macros whose x spans overlap
    spans = sorted((box[0], box[2]) for box in boxes)
    columns = []
    for x0, x1 in spans:
        if columns and x0 < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x1)
        else:
            columns.append([x0, x1])
    x_cuts = [('west', die[0], columns[0][0])]
    for index, (x0, x1) in enumerate(columns):
        x_cuts.append(('col%d' % index, x0, x1))
        if index + 1 < len(columns):
            x_cuts.append(('gap%d' % index, x1, columns[index + 1][0]))
    x_cuts.append(('east', columns[-1][1], die[2]))
    # Rows: the y spans of the 32x512 macros
    rows = sorted({(round(box[1], 2), round(box[3], 2)) for box in boxes if box[4].endswith('32x512_8')})
    y_cuts = [('C0', die[1], rows[0][0])]
    for index, (y0, y1) in enumerate(rows):
        y_cuts.append(('R%d' % (index + 1), y0, y1))
        y_cuts.append(('C%d' % (index + 1), y1, rows[index + 1][0] if index + 1 < len(rows) else die[3]))
    return x_cuts, y_cuts


def read_congestion(path):
    cells = []
    capacity = usage = None
    for line in open(path):
        match = re.search(r'capacity:(\d+) usage:(\d+)', line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            continue
        match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if match and capacity is not None:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            cells.append(((x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, max(0, usage - capacity), usage / max(capacity, 1)))
            capacity = None
    if not cells:
        raise SystemExit('overflow_regions.py: no congested gcells in %s' % path)
    return cells


def write_png(path, die, cells, macros, scale):
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for name, master, x, y in macros:
        macro_width, macro_height = SIZES[master]
        for row in range(int(y * scale), int((y + macro_height) * scale)):
            for column in range(int(x * scale), int((x + macro_width) * scale)):
                pixels[height - 1 - row][column] = (190, 190, 200)
    for x, y, size, overflow, ratio in cells:
        shade = max(0.0, min(1.0, overflow / 12.0))
        colour = (255, int(200 * (1 - shade)), 0) if ratio < 1.5 else (170, 0, 0)
        for row in range(int((y - size / 2) * scale), int((y + size / 2) * scale) + 1):
            for column in range(int((x - size / 2) * scale), int((x + size / 2) * scale) + 1):
                if 0 <= row < height and 0 <= column < width:
                    pixels[height - 1 - row][column] = colour
    raw = b''.join(b'\x00' + bytes(value for pixel in line for value in pixel) for line in pixels)
    chunk = lambda kind, data: struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as png:
        png.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                  + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('congestion')
    parser.add_argument('layout_def')
    parser.add_argument('--png')
    parser.add_argument('--scale', type=float, default=0.2)
    parser.add_argument('--names', help='comma-separated names of the columns, strips and gaps from the west')
    arguments = parser.parse_args()
    die, macros, _ = read_def(arguments.layout_def)
    if len(macros) != 14:
        raise SystemExit('overflow_regions.py: %d macros in %s, 14 expected' % (len(macros), arguments.layout_def))
    x_cuts, y_cuts = regions(die, macros)
    cells = read_congestion(arguments.congestion)
    table = {}
    total = 0
    for x, y, size, overflow, ratio in cells:
        column = next(name for name, x0, x1 in x_cuts if x0 <= x < x1 or (name == 'east' and x <= x1))
        row = next(name for name, y0, y1 in y_cuts if y0 <= y < y1 or (name == y_cuts[-1][0] and y <= y1))
        table[(row, column)] = table.get((row, column), 0) + overflow
        total += overflow
    names = [name for name, x0, x1 in x_cuts]
    labels = arguments.names.split(',') if arguments.names else names
    if len(labels) != len(names):
        raise SystemExit('overflow_regions.py: %d names for %d columns, strips and gaps' % (len(labels), len(names)))
    print('column x um: ' + ', '.join('%s %.0f-%.0f' % cut for cut in x_cuts))
    print('row y um:    ' + ', '.join('%s %.0f-%.0f' % cut for cut in y_cuts))
    print('%6s' % '' + ''.join('%7s' % label for label in labels))
    for row, y0, y1 in reversed(y_cuts):
        print('%6s' % row + ''.join('%7d' % table.get((row, name), 0) for name in names))
    print('overflow %d tracks on %d congested gcells' % (total, len(cells)))
    if arguments.png:
        write_png(arguments.png, die, cells, macros, arguments.scale)


main()
