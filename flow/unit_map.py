#!/usr/bin/env python3
"""Picture of a placed DEF with the standard cells coloured by unit and the macros in grey.

unit_map.py PLACED_DEF MAP.png [--scale PIXELS_PER_UM]

Colours: resampler and input stage blue, FFT green, reorder and unpack orange, IFFT A yellow,
IFFT B olive, segment buffer brown, estimator red, combiner purple, registers cyan, cells without
a unit (repair buffers, clock tree, spares, taps) light grey.
"""
import argparse
import re
import struct
import zlib

COLOURS = {
    'u_input': (40, 90, 220), 'u_resampler': (40, 90, 220), 'u_fft': (30, 150, 60),
    'u_reorder': (240, 140, 20), 'u_unpack': (240, 140, 20), 'u_ifft_a': (235, 210, 30),
    'u_ifft_b': (150, 150, 20), 'u_segment_buffer': (140, 80, 30), 'u_estimator': (215, 30, 40),
    'u_combiner': (140, 50, 170), 'u_registers': (20, 190, 210), 'u_sample_registers': (20, 190, 210),
}
OTHER = (205, 205, 205)
SIZES = {'sky130_sram_2kbyte_1rw1r_32x512_8': (683.1, 416.54), 'sky130_sram_1kbyte_1rw1r_32x256_8': (479.78, 397.5)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout_def')
    parser.add_argument('png')
    parser.add_argument('--scale', type=float, default=0.2)
    arguments = parser.parse_args()
    scale = arguments.scale
    die = None
    cells = []
    macros = []
    in_components = False
    for line in open(arguments.layout_def):
        if line.startswith('DIEAREA'):
            numbers = [int(n) for n in re.findall(r'-?\d+', line)]
            die = (numbers[2] / 1000, numbers[3] / 1000)
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)', line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
            if master in SIZES:
                macros.append((x, y) + SIZES[master])
            else:
                cells.append((x, y, COLOURS.get(name.split('.')[0], OTHER)))
    if die is None or len(macros) != 14 or not cells:
        raise SystemExit('unit_map.py: %s has no die, %d macros and %d cells' % (arguments.layout_def, len(macros), len(cells)))
    width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    # Unit cells first, so that a pixel with cells of a unit and other cells shows the unit
    for x, y, colour in sorted(cells, key=lambda cell: cell[2] != OTHER, reverse=False):
        column, row = int(x * scale), height - 1 - int(y * scale)
        if 0 <= row < height and 0 <= column < width and (colour != OTHER or pixels[row][column] == (255, 255, 255)):
            pixels[row][column] = colour
    for x, y, macro_width, macro_height in macros:
        x0, x1 = int(x * scale), int((x + macro_width) * scale)
        y0, y1 = int(y * scale), int((y + macro_height) * scale)
        for row in range(y0, y1 + 1):
            for column in range(x0, x1 + 1):
                edge = row in (y0, y1) or column in (x0, x1)
                pixels[height - 1 - row][column] = (90, 90, 100) if edge else (170, 170, 180)
    raw = b''.join(b'\x00' + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(arguments.png, 'wb') as png:
        png.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                  + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


main()
