#!/usr/bin/env python3
"""Small pictures of a placed layout: the cells coloured by unit, and the overflow of a global route.

Usage: unit_map.py DEF UNITS_PNG [CONGESTION_RPT CONGESTION_PNG]

Macros are drawn grey with a dark outline. In the congestion picture each pixel shows the
overflow of the gcell edges under it, from pale yellow (one track) to dark red (ten or more).
"""
import re
import struct
import sys
import zlib

import numpy

SCALE = 5.0  # um per pixel
SIZES = {'sky130_sram_2kbyte_1rw1r_32x512_8': (683.1, 416.54),
         'sky130_sram_1kbyte_1rw1r_32x256_8': (479.78, 397.5)}
COLOURS = {
    'u_input': (120, 120, 120), 'u_resampler': (31, 119, 180), 'u_fft': (44, 160, 44),
    'u_reorder': (140, 86, 75), 'u_unpack': (188, 189, 34), 'u_ifft_a': (255, 127, 14),
    'u_ifft_b': (214, 39, 40), 'u_segment_buffer': (23, 190, 207), 'u_estimator': (148, 103, 189),
    'u_combiner': (227, 119, 194), 'u_registers': (0, 0, 0), 'u_sample_registers': (0, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def read_def(path):
    dbu, die, cells, macros = 1000, None, [], []
    place = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)')
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(v) for v in re.findall(r'-?\d+', line)]
                die = (max(numbers[0::2]) / dbu, max(numbers[1::2]) / dbu)
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = place.match(line)
                if not match:
                    continue
                name, master = match.group(1), match.group(2)
                x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
                if master in SIZES:
                    width, height = SIZES[master]
                    macros.append((x, y, x + width, y + height))
                else:
                    cells.append((name.replace('\\', '').split('.')[0], x, y))
    return die, cells, macros


def canvas(die, macros):
    width, height = int(die[0] / SCALE) + 1, int(die[1] / SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for x0, y0, x1, y1 in macros:
        c0, c1 = int(x0 / SCALE), int(x1 / SCALE)
        r0, r1 = height - 1 - int(y1 / SCALE), height - 1 - int(y0 / SCALE)
        image[r0:r1 + 1, c0:c1 + 1] = (215, 215, 215)
    return image


def outline(image, macros):
    height = image.shape[0]
    for x0, y0, x1, y1 in macros:
        c0, c1 = int(x0 / SCALE), int(x1 / SCALE)
        r0, r1 = height - 1 - int(y1 / SCALE), height - 1 - int(y0 / SCALE)
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = (60, 60, 60)
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = (60, 60, 60)


def main():
    die, cells, macros = read_def(sys.argv[1])
    image = canvas(die, macros)
    height = image.shape[0]
    for unit, x, y in cells:
        colour = COLOURS.get(unit)
        if colour:
            image[height - 1 - int(y / SCALE), int(x / SCALE)] = colour
    outline(image, macros)
    write_png(sys.argv[2], image)

    if len(sys.argv) < 5:
        return
    overflow = numpy.zeros(image.shape[:2])
    with open(sys.argv[3]) as handle:
        over = 0
        for line in handle:
            line = line.strip()
            if line.startswith('comment:'):
                match = re.search(r'capacity:(\d+) usage:(\d+)', line)
                over = int(match.group(2)) - int(match.group(1))
            elif line.startswith('bbox') and over > 0:
                numbers = [float(v) for v in re.findall(r'-?\d+\.?\d*', line)]
                x, y = (numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2
                overflow[height - 1 - int(y / SCALE), int(x / SCALE)] += over
    image = canvas(die, macros)
    # spread each gcell over the pixels it covers (gcells are 6.9 um, pixels 5 um)
    spread = numpy.maximum.reduce([numpy.roll(numpy.roll(overflow, dr, 0), dc, 1)
                                   for dr in (-1, 0, 1) for dc in (-1, 0, 1)])
    level = numpy.clip(spread / 10.0, 0, 1)
    hot = spread > 0
    image[hot, 0] = 255 - (level[hot] * 100).astype(numpy.uint8)
    image[hot, 1] = (230 * (1 - level[hot])).astype(numpy.uint8)
    image[hot, 2] = (120 * (1 - level[hot])).astype(numpy.uint8)
    outline(image, macros)
    write_png(sys.argv[4], image)


main()
