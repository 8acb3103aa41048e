#!/usr/bin/env python3
"""Buses of each macro by face: where their other ends sit and how far away, from macro_faces.tcl.

Usage: macro_faces.py MACRO_ENDS
"""
import collections
import csv
import re
import sys


def main():
    pins = collections.defaultdict(list)
    with open(sys.argv[1]) as handle:
        for macro, pin, pin_x, pin_y, end, end_x, end_y in csv.reader(handle):
            pins[macro].append((pin, float(pin_x), float(pin_y), end, float(end_x), float(end_y)))
    for macro in sorted(pins):
        xs = [p[1] for p in pins[macro]]
        ys = [p[2] for p in pins[macro]]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        groups = collections.defaultdict(list)
        for pin, pin_x, pin_y, end, end_x, end_y in pins[macro]:
            if abs(pin_y - y0) < 3:
                face = 'S'
            elif abs(pin_y - y1) < 3:
                face = 'N'
            else:
                face = 'W' if pin_x < (x0 + x1) / 2 else 'E'
            groups[(re.sub(r'\[\d+\]', '', pin), face)].append((pin, pin_x, pin_y, end, end_x, end_y))
        print(macro)
        for (bus, face), items in sorted(groups.items()):
            bits = len({item[0] for item in items})
            mean_x = sum(item[4] for item in items) / len(items)
            mean_y = sum(item[5] for item in items) / len(items)
            distance = sum(abs(item[1] - item[4]) + abs(item[2] - item[5]) for item in items) / len(items)
            units = collections.Counter('.'.join(item[3].split('.')[:2]) for item in items)
            top = ', '.join(f'{unit} {count}' for unit, count in units.most_common(3))
            print(f'  {bus:7s} {face} {bits:3d} pins, {len(items):4d} ends at ({mean_x:6.0f}, {mean_y:6.0f}), '
                  f'mean {distance:5.0f} um: {top}')


main()
