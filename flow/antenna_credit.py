#!/usr/bin/env python3
"""Diffusion credit at the macro inputs of a verbose check_antennas report, against the wiring of its DEF."""
import argparse
import collections
import heapq
import re
import sys

LAYERS = {'li1': 0, 'met1': 1, 'met2': 2, 'met3': 3, 'met4': 4, 'met5': 5}
# half widths of the default wires in DEF units
HALF_WIDTH = {0: 85, 1: 70, 2: 70, 3: 150, 4: 150, 5: 800}
# half size of a via's landing pad in DEF units, large enough to join two vias stacked at a point
VIA_PAD = 60


def fail(message):
    sys.exit('antenna_credit.py: ' + message)


def read_report(path):
    """(net, pin) -> {layer: credited}; a side-area limit of exactly 400 means no credit."""
    flags = collections.defaultdict(dict)
    net = pin = layer = None
    macro = False
    with open(path) as report:
        for line in report:
            if line.startswith('Net: '):
                net = line.split()[1]
            elif line.startswith('  Pin: '):
                fields = line.split()
                pin, macro = fields[1], 'sram' in fields[2]
            elif line.startswith('    Layer: '):
                layer = line.split()[1]
            elif '(Side area)' in line and macro:
                required = float(line.split()[2])
                flags[(net, pin)][layer] = required != 400.0
    if not flags:
        fail('no macro pins with a side-area limit in ' + path)
    return flags


def read_lef(path, pins, diffusion, sizes, vias):
    macro = pin = via = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == 'MACRO':
                macro = words[1]
            elif key == 'VIA' and macro is None:
                via = words[1]
                vias[via] = []
            elif key == 'SIZE' and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif key == 'PIN' and macro:
                pin = words[1]
            elif key == 'ANTENNADIFFAREA' and pin:
                diffusion[(macro, pin)] = diffusion.get((macro, pin), 0.0) + float(words[1])
            elif key == 'LAYER':
                layer = LAYERS.get(words[1])
                if via and layer is not None:
                    vias[via].append(layer)
            elif key == 'RECT' and pin and layer is not None:
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                pins.setdefault((macro, pin), []).append((layer, x1, y1, x2, y2))
            elif key == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == via:
                    via = None


def pin_shapes(component, pin, pins, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    shapes = []
    for layer, x1, y1, x2, y2 in pins.get((master, pin), []):
        if orient == 'N':
            box = (x1, y1, x2, y2)
        elif orient == 'FS':
            box = (x1, height - y2, x2, height - y1)
        elif orient == 'S':
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == 'FN':
            box = (width - x2, y1, width - x1, y2)
        else:
            fail('orientation %s is not handled' % orient)
        shapes.append((layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    return shapes


def read_routing(text, vias):
    """Wire rectangles and via points of one net's ROUTED statement."""
    shapes, cuts = [], []
    for path in re.split(r'\bNEW\b', text):
        tokens = re.findall(r'\(|\)|[^\s()]+', path)
        if not tokens:
            continue
        if tokens[0] not in LAYERS:
            fail('unparsed routing: ' + path.strip()[:80])
        layer = LAYERS[tokens[0]]
        points = []
        i = 1
        while i < len(tokens):
            token = tokens[i]
            if token == '(':
                end = tokens.index(')', i)
                values = tokens[i + 1:end]
                x = points[-1][0] if values[0] == '*' else int(values[0])
                y = points[-1][1] if values[1] == '*' else int(values[1])
                points.append((x, y))
                i = end + 1
            elif token == 'RECT':
                end = tokens.index(')', i)
                dx1, dy1, dx2, dy2 = map(int, tokens[i + 2:end])
                x, y = points[-1]
                shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                i = end + 1
            elif token in vias:
                x, y = points[-1]
                cuts.append((min(vias[token]), max(vias[token]), x, y))
                i += 1
            elif token in ('TAPER', 'VIRTUAL', 'MASK'):
                i += 1
            else:
                fail('unparsed routing token %s' % token)
        half = HALF_WIDTH[layer]
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            shapes.append((layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
    return shapes, cuts


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def study_gate(shapes, cuts, terms, gate, layer):
    """Pieces of the checked layer on the shortest way to diffusion (-1: none joined) and the
    overhang of the down-vias under the gate's own piece beyond the pin shape, for vias inside it."""
    items = [shape for shape in shapes if shape[0] <= layer]
    links = []
    for low, high, x, y in cuts:
        if high <= layer:
            links.append((len(items), len(items) + 1))
            items.append((low, x - VIA_PAD, y - VIA_PAD, x + VIA_PAD, y + VIA_PAD))
            items.append((high, x - VIA_PAD, y - VIA_PAD, x + VIA_PAD, y + VIA_PAD))
    count = len(items)
    parent = list(range(count + len(terms)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a in range(count):
        for b in range(a + 1, count):
            if touch(items[a], items[b]):
                parent[find(a)] = find(b)
    for index, (_, _, term_shapes, _) in enumerate(terms):
        for shape in term_shapes:
            if shape[0] <= layer:
                for a in range(count):
                    if touch(shape, items[a]):
                        parent[find(count + index)] = find(a)

    # pieces are the same-layer unions; vias join pieces of neighbouring layers
    piece_layer = {}
    for a in range(count):
        piece_layer[find(a)] = items[a][0]
    for index, (_, _, term_shapes, _) in enumerate(terms):
        piece_layer.setdefault(find(count + index), min(shape[0] for shape in term_shapes))
    edges = collections.defaultdict(set)
    for a, b in links:
        edges[find(a)].add(find(b))
        edges[find(b)].add(find(a))

    start = find(count + gate)
    cost = {start: int(piece_layer[start] == layer)}
    queue = [(cost[start], start)]
    while queue:
        here_cost, here = heapq.heappop(queue)
        if here_cost > cost[here]:
            continue
        for there in edges[here]:
            there_cost = here_cost + int(piece_layer[there] == layer)
            if there_cost < cost.get(there, 1 << 30):
                cost[there] = there_cost
                heapq.heappush(queue, (there_cost, there))
    reached = [cost[find(count + index)] for index, term in enumerate(terms)
               if term[3] > 0 and find(count + index) in cost]
    pieces = min(reached) if reached else -1

    overhangs = []
    gate_shapes = [shape for shape in terms[gate][2] if shape[0] == layer]
    for low, high in links:
        if items[high][0] == layer and find(high) == start:
            x = (items[high][1] + items[high][3]) // 2
            y = (items[high][2] + items[high][4]) // 2
            for shape in gate_shapes:
                if shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]:
                    # the M3M4_PR top pad is 0.33 um square
                    pad = 165
                    overhangs.append(max(shape[1] - (x - pad), (x + pad) - shape[3],
                                         shape[2] - (y - pad), (y + pad) - shape[4]))
                    break
    inside = len(overhangs)
    outside = sum(1 for low, high in links if items[high][0] == layer and find(high) == start) - inside
    return pieces, overhangs, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help='report of check_antennas -verbose over every net')
    parser.add_argument('def_file')
    parser.add_argument('lefs', nargs='+', help='technology, cell and macro LEF')
    parser.add_argument('--rows', help='file for one line per macro pin and layer')
    args = parser.parse_args()

    flags = read_report(args.report)
    pins, diffusion, sizes, vias = {}, {}, {}, {}
    for path in args.lefs:
        read_lef(path, pins, diffusion, sizes, vias)
    vias = {name: layers for name, layers in vias.items() if len(layers) >= 2}

    with open(args.def_file) as def_file:
        text = def_file.read()
    section = re.search(r'\nVIAS \d+ ;(.*?)END VIAS', text, re.S)
    if section:
        for match in re.finditer(r'- (\S+) .*?LAYERS (\S+) \S+ (\S+)', section.group(1)):
            vias[match.group(1)] = [LAYERS[match.group(2)], LAYERS[match.group(3)]]
    components = {}
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)END COMPONENTS', text, re.S)
    for match in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section.group(1)):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    section = re.search(r'\nNETS \d+ ;(.*?)END NETS', text, re.S)

    wanted = {net for net, _ in flags}
    counts = collections.Counter()
    rows = []
    for block in section.group(1).split('\n    - ')[1:]:
        name = block.split(None, 1)[0]
        if name not in wanted:
            continue
        head, _, routing = block.partition('+ ROUTED')
        shapes, cuts = read_routing(routing.rstrip().rstrip(';'), vias) if routing else ([], [])
        terms = []
        for instance, pin in re.findall(r'\( (\S+) (\S+) \)', head):
            if instance == 'PIN':
                continue
            master = components[instance][0]
            terms.append((instance, pin, pin_shapes(components[instance], pin, pins, sizes),
                          diffusion.get((master, pin), 0.0)))
        for gate, (instance, pin, _, _) in enumerate(terms):
            key = (name, instance + '/' + pin)
            for layer_name, credited in flags.get(key, {}).items():
                pieces, overhangs, outside = study_gate(shapes, cuts, terms, gate, LAYERS[layer_name])
                if pieces < 0:
                    joined = 'no diffusion joined'
                elif outside or not overhangs:
                    joined = 'joined, down-via outside the pin'
                elif max(overhangs) <= 40:
                    joined = 'joined, down-via inside the pin, overhang <= 40 nm'
                else:
                    joined = 'joined, down-via inside the pin, overhang > 40 nm'
                counts[(layer_name, joined, 'credited' if credited else 'not credited')] += 1
                rows.append('%s %s %s %s pieces=%d overhang_nm=%s vias_outside=%d' % (
                    name, key[1], layer_name, 'credited' if credited else 'not_credited', pieces,
                    ','.join(map(str, overhangs)) or '-', outside))
    if not rows:
        fail('no macro pin of the report found in the DEF')
    for (layer_name, joined, credited), number in sorted(counts.items()):
        print('%-5s %-52s %-13s %4d' % (layer_name, joined, credited, number))
    if args.rows:
        with open(args.rows, 'w') as out:
            out.write('\n'.join(rows) + '\n')


if __name__ == '__main__':
    main()
