#!/usr/bin/env python3
"""Picture of a placed or routed DEF with each unit's cells and macros in its own colour."""
import argparse
import re
import struct
import zlib
from pathlib import Path

# Units in data-flow order, and the colour of each
UNITS = [
    ("u_input", (230, 25, 75)),
    ("u_resampler", (245, 130, 48)),
    ("u_fft", (255, 225, 25)),
    ("u_reorder", (60, 180, 75)),
    ("u_unpack", (70, 240, 240)),
    ("u_segment_buffer", (0, 130, 200)),
    ("u_ifft_a", (145, 30, 180)),
    ("u_ifft_b", (240, 50, 230)),
    ("u_estimator", (210, 245, 60)),
    ("u_combiner", (250, 190, 212)),
    ("u_registers", (170, 110, 40)),
    ("u_sample_registers", (128, 0, 0)),
]
OTHER = (150, 150, 150)
BACKGROUND = (20, 20, 28)


def sizes_from_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def colour_of(name):
    unit = name.split(".")[0]
    for prefix, colour in UNITS:
        if unit == prefix:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    sizes = sizes_from_lef(args.lef)
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    cells = []
    for match in placed.finditer(section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise SystemExit(f"draw_units: no LEF size for {master}")
        if "fill" in master or "tapvpwrvgnd" in master or "decap" in master:
            continue
        cells.append((name, master, float(x) / units, float(y) / units))
    if not cells:
        raise SystemExit(f"draw_units: no placed cells in {args.def_file}")

    def fill(x0, y0, x1, y1, colour, outline=None):
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        top, bottom = int((die[3] - y1) * scale), max(int((die[3] - y1) * scale) + 1, int((die[3] - y0) * scale))
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                edge = outline and (row in (top, bottom - 1) or column in (left, right - 1) or
                                    row in (top + 1, bottom - 2) or column in (left + 1, right - 2))
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(outline if edge else colour)

    # Macros dark with their unit's colour round them, then the standard cells
    for name, master, x, y in cells:
        w, h = sizes[master]
        if h > 20:
            fill(x, y, x + w, y + h, (60, 60, 70), colour_of(name))
    for name, master, x, y in cells:
        w, h = sizes[master]
        if h <= 20:
            fill(x, y, x + w, y + h, colour_of(name))
    write_png(args.png, width, height, pixels)
    print(f"draw_units: {len(cells)} cells in {args.png}, {width} x {height}")


if __name__ == "__main__":
    main()
