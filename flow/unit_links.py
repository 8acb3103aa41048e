#!/usr/bin/env python3
"""Where the units sit and how they connect, from a floorplan DEF (nets) and a placed DEF (places).

unit_links.py FLOORPLAN_DEF PLACED_DEF SRAM_LEF_DIR

Prints each unit's cell count, centre and spread, the nets between units, and for every macro the
signal bits on each face with the units at their other ends. The faces follow the macro's
orientation (FS turns the south face north). Nets with more than 12 units (clocks, resets, scan
enable) are left out of the links.
"""
import collections
import math
import re
import sys

WIDE_UNITS = ('u_fft', 'u_estimator', 'u_combiner', 'u_unpack', 'u_reorder', 'u_segment_buffer')


def unit(name):
    parts = name.split('.')
    if parts[0] in WIDE_UNITS and len(parts) > 2:
        return parts[0] + '.' + re.sub(r'\\?\[.*', '', parts[1])
    return parts[0] if len(parts) > 1 else '(top)'


def main():
    floorplan_def, placed_def, lef_dir = sys.argv[1:4]
    place = {}
    master = {}
    in_components = False
    for line in open(placed_def):
        if line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)', line)
            if match:
                name = match.group(1).replace('\\', '')
                place[name] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
                master[name] = (match.group(2), match.group(5))
    if not place:
        raise SystemExit('unit_links.py: no placed components in %s' % placed_def)

    nets = []
    in_nets = False
    text = ''
    for line in open(floorplan_def):
        if line.startswith('NETS'):
            in_nets = True
        elif line.startswith('END NETS'):
            break
        elif in_nets:
            text += line
            if line.rstrip().endswith(';'):
                nets.append((re.match(r'\s*- (\S+)', text).group(1), re.findall(r'\( (\S+) (\S+) \)', text)))
                text = ''
    if not nets:
        raise SystemExit('unit_links.py: no nets in %s' % floorplan_def)

    faces = {}
    for macro in {entry[0] for entry in master.values() if 'sram' in entry[0]}:
        lef = open('%s/%s.lef' % (lef_dir, macro)).read()
        width, height = (float(value) for value in re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', lef).groups())
        for pin in re.finditer(r'PIN (\S+)(.*?)END \1', lef, re.S):
            x0, y0, x1, y1 = (float(value) for value in re.search(r'RECT ([\d.\s-]+);', pin.group(2)).group(1).split())
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            faces[(macro, pin.group(1))] = 'S' if y < 5 else 'N' if y > height - 5 else 'W' if x < 5 else 'E' if x > width - 5 else '-'

    macros = {name for name, (cell, orientation) in master.items() if 'sram' in cell}
    links = collections.Counter()
    face_bits = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    for net, pins in nets:
        if net in ('VDD', 'VSS'):
            continue
        ends = set()
        for inst, pin in pins:
            inst = inst.replace('\\', '')
            ends.add('port' if inst == 'PIN' else 'M:' + inst if inst in macros else unit(inst))
        if len(ends) > 12:
            continue
        ends = sorted(ends)
        for first in range(len(ends)):
            for second in range(first + 1, len(ends)):
                links[(ends[first], ends[second])] += 1
        for inst, pin in pins:
            inst = inst.replace('\\', '')
            if inst in macros:
                cell, orientation = master[inst]
                face = faces[(cell, pin.replace('\\', ''))]
                if orientation in ('FS', 'MX'):
                    face = {'S': 'N', 'N': 'S'}.get(face, face)
                others = ','.join(end for end in ends if end != 'M:' + inst) or 'open'
                face_bits[inst][face][(re.sub(r'\[.*', '', pin), others)] += 1

    cells = collections.defaultdict(list)
    for name, (cell, orientation) in master.items():
        if name not in macros and not name.startswith(('TAP', 'PHY', 'FILL')):
            cells[unit(name)].append(place[name])
    print('unit                                cells   x um   y um  spread um')
    for name, points in sorted(cells.items(), key=lambda item: -len(item[1])):
        count = len(points)
        x = sum(point[0] for point in points) / count
        y = sum(point[1] for point in points) / count
        spread = math.sqrt(sum((point[0] - x) ** 2 + (point[1] - y) ** 2 for point in points) / count)
        print('%-34s %7d %6.0f %6.0f %6.0f' % (name, count, x, y, spread))
    print('\nnets between units, most first')
    for (first, second), count in links.most_common(120):
        print('%6d  %-34s %s' % (count, first, second))
    print('\nmacro faces: pin x bits -> units at the other end')
    for inst in sorted(face_bits):
        cell, orientation = master[inst]
        print('%s %s %s at %.2f %.2f' % (inst, cell, orientation, *place[inst]))
        for face, pins in sorted(face_bits[inst].items()):
            print('  %s  %s' % (face, '; '.join('%s x%d -> %s' % (pin, count, others) for (pin, others), count in sorted(pins.items()))))


main()
