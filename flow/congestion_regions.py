#!/usr/bin/env python3
"""Overflow of a global route by region of the macro grid, and the units whose nets cause it.

Usage: congestion_regions.py DEF CONGESTION_RPT [NET_UNITS [REGIONS]]

NET_UNITS is the output of congestion_nets.tcl on the same database. With it, the script lists
for the most overflowed regions (and the whole die) the driver and load units of the nets that
pass the overflowed gcells, counted once per net and gcell.
"""
import bisect
import collections
import re
import sys

SIZES = {'sky130_sram_2kbyte_1rw1r_32x512_8': (683.1, 416.54),
         'sky130_sram_1kbyte_1rw1r_32x256_8': (479.78, 397.5)}


def macros(def_path):
    boxes = []
    dbu = 1000
    pattern = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)')
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in SIZES:
                width, height = SIZES[match.group(2)]
                x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
                boxes.append((x, y, x + width, y + height))
            if line.startswith('END COMPONENTS'):
                break
    return boxes


def grid(boxes):
    """Column and row edges of the macro grid, and their names."""
    columns = sorted({round(b[0], 1) for b in boxes})
    column_edges = []
    for left in columns:
        right = max(b[2] for b in boxes if round(b[0], 1) == left)
        column_edges.append((left, right))
    rows = sorted({round(b[3], 1) for b in boxes})
    row_edges = []
    for top in rows:
        bottom = min(b[1] for b in boxes if round(b[3], 1) == top)
        row_edges.append((bottom, top))
    column_names = ['W', 'W2', 'M', 'E'][:len(column_edges)]
    x_cuts, x_names = [], ['west']
    for index, (left, right) in enumerate(column_edges):
        x_cuts += [left, right]
        x_names.append(column_names[index])
        x_names.append(f'g{column_names[index]}-{column_names[index + 1]}' if index + 1 < len(column_edges) else 'east')
    y_cuts, y_names = [], ['C0']
    for index, (bottom, top) in enumerate(row_edges):
        y_cuts += [bottom, top]
        y_names += [f'R{index + 1}', f'C{index + 1}']
    return x_cuts, x_names, y_cuts, y_names


def unit(instance):
    if instance.startswith('PORT:'):
        return 'ports'
    parts = instance.split('.')
    if len(parts) < 2:
        return 'top'
    if parts[0] in ('u_fft', 'u_estimator', 'u_combiner') and len(parts) > 2 and not parts[1].startswith('_'):
        return parts[0] + '.' + re.sub(r'\[.*', '', parts[1])
    return parts[0]


def net_units(path):
    """Net name to a label of its driver unit and the other units that it loads."""
    labels = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split(' ')
            if len(fields) < 3:
                continue
            driver = unit(fields[1])
            loads = sorted({unit(name) for name in fields[2].split(',') if name} - {driver})
            labels[fields[0]] = f'{driver} to {"+".join(loads)}' if loads else f'{driver} (inside)'
    return labels


def main():
    boxes = macros(sys.argv[1])
    x_cuts, x_names, y_cuts, y_names = grid(boxes)
    labels = net_units(sys.argv[3]) if len(sys.argv) > 3 else {}
    overflow = collections.Counter()
    direction = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    record = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith('violation type:'):
                record = {'type': line.split(':', 1)[1].strip()}
            elif line.startswith('srcs:'):
                record['nets'] = [s[4:] for s in line.split()[1:] if s.startswith('net:')]
            elif line.startswith('comment:'):
                match = re.search(r'capacity:(\d+) usage:(\d+)', line)
                record['over'] = int(match.group(2)) - int(match.group(1))
            elif line.startswith('bbox'):
                numbers = [float(v) for v in re.findall(r'-?\d+\.?\d*', line)]
                x = (numbers[0] + numbers[2]) / 2
                y = (numbers[1] + numbers[3]) / 2
                region = (y_names[bisect.bisect(y_cuts, y)], x_names[bisect.bisect(x_cuts, x)])
                over = max(record.get('over', 0), 0)
                if over == 0:
                    continue
                overflow[region] += over
                direction[record['type'].split()[0]] += over
                for net in record.get('nets', []):
                    net = net.replace('\\', '')
                    label = 'clock' if net.startswith('clknet') else labels.get(net, 'unknown')
                    units[region][label] += 1
    print('overflow in tracks by region (rows R1 to R4 and channels C0 to C4, columns and gaps)')
    print('      ' + ''.join(f'{name:>7s}' for name in x_names))
    for row in reversed(y_names):
        print(f'{row:5s} ' + ''.join(f'{overflow[(row, col)]:7d}' for col in x_names))
    print('total', sum(overflow.values()), ', '.join(f'{k.lower()} {v}' for k, v in direction.items()))
    if not labels:
        return
    count = int(sys.argv[4]) if len(sys.argv) > 4 else 6
    print()
    print('nets through the overflowed gcells, by driver and load units (net and gcell pairs)')
    for region, total in overflow.most_common(count):
        print(f'{region[0]} {region[1]}, overflow {total}:')
        for label, n in units[region].most_common(5):
            print(f'  {n:7d}  {label}')
    whole = collections.Counter()
    for region in units:
        whole.update(units[region])
    print('whole die:')
    for label, n in whole.most_common(15):
        print(f'  {n:7d}  {label}')


main()
