#!/usr/bin/env python3
"""Wire demand of the macro grid: macro faces, and bits against tracks in every channel and gap."""
import argparse
import collections
import re
import statistics
import sys

SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


# LEF: layers and sites of the technology, sizes and signal pins of the cells and macros

def read_lef(path, layers, masters, sites):
    layer = None
    macro = None
    pin = None
    pin_layer = None
    site = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "SITE" and macro is None and len(words) == 2:
            site = words[1]
        elif key == "SIZE" and macro is None and layer is None and site is not None:
            sites[site] = (float(words[1]), float(words[3]))
            site = None
        elif key == "LAYER" and macro is None and len(words) == 2:
            layer = layers.setdefault(words[1], {})
        elif key == "MACRO":
            macro = masters.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}, "class": ""})
            layer = None
        elif macro is None and layer is not None:
            if key == "DIRECTION":
                layer["direction"] = words[1]
            elif key == "PITCH":
                layer["pitch"] = float(words[1])
            elif key == "OFFSET":
                layer["offset"] = float(words[1])
            elif key == "WIDTH" and len(words) >= 3 and words[1] == "0" and words[2] != ";":
                layer.setdefault("spacing", float(words[2].rstrip(";")))
            elif key == "WIDTH":
                layer.setdefault("width", float(words[1].rstrip(";")))
            elif key == "SPACING" and len(words) == 3:
                layer.setdefault("spacing", float(words[1]))
            elif key == "END":
                layer = None
        elif macro is not None:
            if key == "CLASS" and pin is None:
                macro["class"] = words[1].rstrip(";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                pin_layer = None
            elif key == "LAYER" and pin is not None:
                pin_layer = words[1]
            elif key == "RECT" and pin is not None and pin not in macro["pins"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                macro["pins"][pin] = (pin_layer, (x0 + x1) / 2, (y0 + y1) / 2)
            elif key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) == 2 and words[1] in masters and masters[words[1]] is macro:
                macro = None


# DEF: outline, rows, tracks, instances, ports, nets and the supply shapes

def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"tracks": collections.defaultdict(dict), "instances": {}, "ports": {}, "nets": {},
              "vias": {}, "shapes": collections.defaultdict(list), "blockages": [], "rows": []}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
                section = words[0]
                body = []
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((words[2], x, y, x + count * step))
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                design["tracks"][layer][axis] = (start, count, step)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line.strip())
    return design


def parse_section(design, section, body):
    if section == "COMPONENTS":
        for text in statements(body):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["instances"][name] = (master, int(x), int(y), orient)
    elif section == "PINS":
        for text in statements(body):
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match and place and "+ SPECIAL" not in text:
                design["ports"][match.group(1)] = (int(place.group(1)), int(place.group(2)))
    elif section == "NETS":
        for text in statements(body):
            match = re.match(r"- (\S+)", text)
            if not match or re.search(r"\+ USE (POWER|GROUND)", text):
                continue
            head = text.split("+")[0]
            terminals = re.findall(r"\( (\S+) (\S+) \)", head)
            design["nets"][match.group(1)] = (terminals, "+ USE CLOCK" in text)
    elif section == "VIAS":
        for text in statements(body):
            match = re.match(r"- (\S+)", text)
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
            if not match or not layers:
                continue
            cut = [int(n) for n in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
            spacing = [int(n) for n in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
            enclosure = [int(n) for n in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            design["vias"][match.group(1)] = {
                layers.group(1): (width / 2 + enclosure[0], height / 2 + enclosure[1]),
                layers.group(2): (width / 2 + enclosure[2], height / 2 + enclosure[3]),
            }
    elif section == "SPECIALNETS":
        for text in statements(body):
            for part in re.split(r"(?:ROUTED|NEW) ", text)[1:]:
                words = part.split()
                layer, width = words[0], int(words[1])
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", part)]
                if len(points) == 1:
                    via = [word for word in words if word != ";"][-1].rstrip(";")
                    if via not in design["vias"]:
                        sys.exit(f"wire_demand.py: supply via {via} is not defined in the DEF")
                    x, y = points[0]
                    for via_layer, (half_x, half_y) in design["vias"][via].items():
                        design["shapes"][via_layer].append((x - half_x, y - half_y, x + half_x, y + half_y))
                elif len(points) >= 2:
                    (x0, y0), (x1, y1) = points[0], points[1]
                    half = width // 2
                    if y0 == y1:
                        design["shapes"][layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                    else:
                        design["shapes"][layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    elif section == "BLOCKAGES":
        for text in statements(body):
            for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                design["blockages"].append((int(x0), int(y0), int(x1), int(y1)))


# Macro grid: columns, rows, strips, gaps and channels, all in um

def cluster(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low < merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def column_names(count):
    return ["W", "W2", "E2", "E"] if count == 4 else [f"K{index + 1}" for index in range(count)]


class Grid:
    def __init__(self, design, masters, sites):
        dbu = design["dbu"]
        self.die = [value / dbu for value in design["die"]]
        heights = {name: sites[name][1] for name, *_rest in design["rows"] if name in sites}
        if not design["rows"] or len(heights) < len({row[0] for row in design["rows"]}):
            sys.exit("wire_demand.py: the DEF has no rows, or a row's site is not in the LEFs")
        self.core = [min(row[1] for row in design["rows"]) / dbu, min(row[2] for row in design["rows"]) / dbu,
                     max(row[3] for row in design["rows"]) / dbu,
                     max(row[2] / dbu + heights[row[0]] for row in design["rows"])]
        self.row_spans = [(row[1] / dbu, row[2] / dbu, row[3] / dbu, heights[row[0]]) for row in design["rows"]]
        self.macros = {}
        for name, (master, x, y, orient) in design["instances"].items():
            if masters[master]["class"] == "BLOCK":
                width, height = masters[master]["size"]
                self.macros[name] = (master, x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient)
        boxes = list(self.macros.values())
        self.columns = cluster([(box[1], box[3]) for box in boxes])
        self.rows = cluster([(box[2], box[4]) for box in boxes])
        self.column_names = column_names(len(self.columns))
        self.row_names = [f"R{index + 1}" for index in range(len(self.rows))]

        # Bands along x: margins, strips, columns and the gaps between them
        self.x_bands = [("west margin", self.die[0], self.core[0]), ("west", self.core[0], self.columns[0][0])]
        for index, (low, high) in enumerate(self.columns):
            self.x_bands.append((self.column_names[index], low, high))
            if index + 1 < len(self.columns):
                gap = f"g{self.column_names[index]}-{self.column_names[index + 1]}"
                self.x_bands.append((gap, high, self.columns[index + 1][0]))
        self.x_bands += [("east", self.columns[-1][1], self.core[2]), ("east margin", self.core[2], self.die[2])]

        # Bands along y: row R1 stands on the core's south edge, so below it there is only the
        # halo's sliver of core and the margin; channel Ck lies above row Rk, and C4 ends at the core
        self.y_bands = [("south margin", self.die[1], self.core[1]), ("south edge", self.core[1], self.rows[0][0])]
        for index, (low, high) in enumerate(self.rows):
            self.y_bands.append((self.row_names[index], low, high))
            top = self.rows[index + 1][0] if index + 1 < len(self.rows) else self.core[3]
            self.y_bands.append((f"C{index + 1}", high, top))
        self.y_bands.append(("north margin", self.core[3], self.die[3]))

    def band(self, bands, value):
        for name, low, high in bands:
            if low <= value < high:
                return name
        return bands[-1][0] if value >= bands[-1][2] else bands[0][0]

    def region(self, x, y):
        return f"{self.band(self.y_bands, y)}/{self.band(self.x_bands, x)}"

    def in_column(self, column):
        low, high = self.columns[column]
        return [box for box in self.macros.values() if box[1] >= low - 1 and box[3] <= high + 1]

    def in_row(self, row):
        low, high = self.rows[row]
        return [box for box in self.macros.values() if box[2] >= low - 1 and box[4] <= high + 1]

    def passages_across_row(self, row):
        """Intervals along x that a vertical wire can take past row `row`"""
        low, high = self.rows[row]
        blocked = cluster([(box[1], box[3]) for box in self.in_row(row)])
        return (free_intervals(blocked, self.die[0], self.die[2], (self.core[0], self.core[2]), self.x_bands,
                               self.column_names), (low, high))

    def passages_across_column(self, column):
        """Intervals along y that a horizontal wire can take past column `column`"""
        low, high = self.columns[column]
        blocked = cluster([(box[2], box[4]) for box in self.in_column(column)])
        return (free_intervals(blocked, self.die[1], self.die[3], (self.core[1], self.core[3]), self.y_bands,
                               self.row_names), (low, high))

    def passages_along_channel(self, channel):
        """Intervals along x of channel `channel` (0 for C1), one per band of the core"""
        name = f"C{channel + 1}"
        low, high = next((a, b) for band, a, b in self.y_bands if band == name)
        passages = [(band, a, b) for band, a, b in self.x_bands if "margin" not in band]
        return passages, (low, high)

    def row_area(self, low, high):
        """Area of the placement rows inside [low, high] along y, um2"""
        return sum((x1 - x0) * height for x0, y, x1, height in self.row_spans if low <= y and y + height <= high)


def free_intervals(blocked, start, end, core, bands, macro_bands):
    """Free intervals between the blocked ones, cut at the core's edges, each named by the band of its
    middle, or as the slot of a macro band that it spans whole"""
    free = []
    position = start
    for low, high in blocked + [[end, end]]:
        if low > position + 1e-6:
            free.append((position, low))
        position = max(position, high)
    pieces = []
    for low, high in free:
        cuts = [low] + [edge for edge in core if low + 1e-6 < edge < high - 1e-6] + [high]
        pieces += list(zip(cuts, cuts[1:]))
    named = []
    for low, high in pieces:
        middle = (low + high) / 2
        name = None
        for band, band_low, band_high in bands:
            if band_low - 1e-6 <= middle < band_high:
                name = band
        spanned = [band for band, band_low, band_high in bands
                   if band in macro_bands and low - 1e-6 <= band_low and band_high <= high + 1e-6]
        if spanned:
            name = f"slot {spanned[0]}"
        named.append((name if name else "?", low, high))
    return named


# Pin positions: a cell's centre, a macro pin's centre, a port's place

def transform(orient, x, y, width, height, px, py):
    if orient == "N":
        return x + px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    raise ValueError(f"orientation {orient}")


def face_of(px, py, width, height, orient):
    distances = {"S": py, "N": height - py, "W": px, "E": width - px}
    face = min(distances, key=distances.get)
    if orient in ("FS", "S"):
        face = {"S": "N", "N": "S"}.get(face, face)
    if orient in ("FN", "S"):
        face = {"W": "E", "E": "W"}.get(face, face)
    return face


def pin_points(design, masters, grid):
    dbu = design["dbu"]
    cache = {}

    def point(instance, pin):
        key = (instance, pin)
        if key in cache:
            return cache[key]
        if instance == "PIN":
            x, y = design["ports"].get(pin, (None, None))
            result = None if x is None else (x / dbu, y / dbu, None)
        else:
            if instance not in design["instances"]:
                sys.exit(f"wire_demand.py: instance {instance} is not placed")
            master, x, y, orient = design["instances"][instance]
            width, height = masters[master]["size"]
            if instance in grid.macros and pin in masters[master]["pins"]:
                _, px, py = masters[master]["pins"][pin]
                face = face_of(px, py, width, height, orient)
                mx, my = transform(orient, x / dbu, y / dbu, width, height, px, py)
                result = (mx, my, face)
            else:
                result = (x / dbu + width / 2, y / dbu + height / 2, None)
        cache[key] = result
        return result
    return point


# Tracks across a passage after the supply shapes

def free_tracks(design, layer_rules, layer, low, high, span_low, span_high, along):
    """Tracks of `layer` inside [low, high] (um) that no supply shape blocks over [span_low, span_high]"""
    dbu = design["dbu"]
    rule = layer_rules[layer]
    axis = "X" if along == "x" else "Y"
    if axis not in design["tracks"][layer]:
        sys.exit(f"wire_demand.py: the DEF has no {axis} tracks on {layer}")
    start, count, step = design["tracks"][layer][axis]
    keep_out = rule.get("spacing", rule["width"]) + rule["width"] / 2
    positions = [(start + step * index) / dbu for index in range(count)]
    positions = [p for p in positions if low + rule["width"] / 2 <= p <= high - rule["width"] / 2]
    blocked_ranges = []
    for x0, y0, x1, y1 in design["shapes"].get(layer, []):
        x0, y0, x1, y1 = x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu
        if along == "x":
            if y1 > span_low and y0 < span_high and x1 > low - 2 and x0 < high + 2:
                blocked_ranges.append((x0 - keep_out, x1 + keep_out))
        else:
            if x1 > span_low and x0 < span_high and y1 > low - 2 and y0 < high + 2:
                blocked_ranges.append((y0 - keep_out, y1 + keep_out))
    blocked_ranges = cluster(blocked_ranges)
    free = 0
    for position in positions:
        if not any(a < position < b for a, b in blocked_ranges):
            free += 1
    return len(positions), free


# Routed wire: nets past each cut's middle by passage and layer, and nets in the margins

def routed_report(path, grid, crossings, cut_rows, title):
    design = {"dbu": None}
    for line in open(path):
        if line.startswith("UNITS"):
            design["dbu"] = int(line.split()[3])
            break
    if not design["dbu"]:
        sys.exit(f"wire_demand.py: no UNITS in {path}")
    dbu = design["dbu"]
    core = [int(round(value * dbu)) for value in grid.core]
    cuts = [(kind, name, passages, int(round(middle * dbu))) for kind, name, passages, low, high, middle in crossings]
    past = collections.defaultdict(set)
    above, below, routed = set(), set(), set()
    port_nets = set()
    macros = {}
    in_nets = False
    text = []
    for line in open(path):
        if not in_nets:
            in_nets = line.startswith("NETS ")
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1] in grid.macros:
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                macros[words[1]] = (int(place.group(1)), int(place.group(2))) if place else None
            continue
        if line.startswith("END NETS"):
            break
        text.append(line)
        if not line.rstrip().endswith(";"):
            continue
        statement = " ".join(text)
        text = []
        match = re.match(r"\s*- (\S+)", statement)
        if not match or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        net = match.group(1)
        if "( PIN " in statement.split("+")[0]:
            port_nets.add(net)
        for part in re.split(r"(?:\+ ROUTED|\+ FIXED|NEW) ", statement)[1:]:
            layer = part.split()[0]
            part = part.split("RECT")[0].split("VIRTUAL")[0]
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                last_x, last_y = points[-1] if points else (None, None)
                points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
            if points:
                routed.add(net)
            for x, y in points:
                if y > core[3]:
                    above.add(net)
                if y < core[1]:
                    below.add(net)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                for kind, name, passages, middle in cuts:
                    if kind == "column" and y0 == y1 and min(x0, x1) < middle < max(x0, x1):
                        past[(kind, name, grid.band(passages, y0 / dbu), layer)].add(net)
                    elif kind != "column" and x0 == x1 and min(y0, y1) < middle < max(y0, y1):
                        past[(kind, name, grid.band(passages, x0 / dbu), layer)].add(net)
    # The routed design must keep the placement's macros; its nets differ by the buffers of later stages
    for name, box in grid.macros.items():
        if macros.get(name) != (int(round(box[1] * dbu)), int(round(box[2] * dbu))):
            sys.exit(f"wire_demand.py: macro {name} is not placed in {path} as in the placed DEF")
    if not routed:
        sys.exit(f"wire_demand.py: no routed wire in {path}")

    lines = []
    heading = "Routed nets in the margins"
    lines.append(f"\n{heading}{title}\n" + "^" * len(heading + title) + "\n")
    lines.append(rst_table(["margin", "nets with wire there", "of them with a port"], [
        [f"north, above y = {grid.core[3]:.2f}", len(above), len(above & port_nets)],
        [f"south, below y = {grid.core[1]:.2f}", len(below), len(below & port_nets)]]))
    heading = "Routed nets past each cut's middle"
    lines.append(f"\n{heading}{title}\n" + "^" * len(heading + title) + "\n")
    rows = []
    for kind, name, passages, middle in cuts:
        for passage, a, b in passages:
            layers = sorted({key[3] for key in past if key[:3] == (kind, name, passage)})
            nets = set().union(*[past[(kind, name, passage, layer)] for layer in layers]) if layers else set()
            bits, usable = cut_rows.get((kind, name, passage), (0, 0))
            rows.append([name, passage, bits, len(nets),
                         ", ".join(f"{layer} {len(past[(kind, name, passage, layer)])}" for layer in layers),
                         f"{usable:.0f}"])
    lines.append(rst_table(["cut", "passage", "bits estimated", "routed nets", "by layer", "tracks after adjustment"],
                           rows))
    return "\n".join(lines)


# Report

def rst_table(headers, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(f"{indent}   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--adjustments-from", required=True, help="script with the global router's layer adjustments")
    parser.add_argument("--gcell", type=float, default=6.9, help="gcell size um")
    parser.add_argument("--grt-log", required=True,
                        help="log of the global route of this placement, for its layer table (GRT-0096)")
    parser.add_argument("--routed", help="routed DEF of the same placement, for the wire past the cuts and the margins")
    parser.add_argument("--run", default="", help="run label named in the tables")
    parser.add_argument("--summary", help="write the tables as reStructuredText here")
    arguments = parser.parse_args()

    layer_rules, masters, sites = {}, {}, {}
    for path in arguments.lef:
        read_lef(path, layer_rules, masters, sites)
    adjustment = {}
    for line in open(arguments.adjustments_from):
        words = line.split()
        if len(words) == 3 and words[0] == "set_global_routing_layer_adjustment":
            adjustment[words[1]] = float(words[2])
    if not adjustment:
        sys.exit(f"wire_demand.py: no layer adjustments in {arguments.adjustments_from}")

    design = read_def(arguments.def_file)
    for name, (master, *_rest) in design["instances"].items():
        if master not in masters:
            sys.exit(f"wire_demand.py: no LEF for {master} ({name})")
    if not design["nets"] or not design["shapes"]:
        sys.exit("wire_demand.py: the DEF has no nets or no supply shapes")
    grid = Grid(design, masters, sites)
    if len(grid.macros) == 0:
        sys.exit("wire_demand.py: no macros found")
    point = pin_points(design, masters, grid)

    # Each net's pin positions; macro pins keep their face
    net_points = {}
    faces = collections.defaultdict(lambda: collections.defaultdict(list))
    for net, (terminals, is_clock) in design["nets"].items():
        points = []
        for instance, pin in terminals:
            if pin in SUPPLY_PINS:
                continue
            found = point(instance, pin)
            if found is None:
                sys.exit(f"wire_demand.py: net {net} pin {instance} {pin} has no position")
            points.append((instance, pin) + found)
        if len(points) < 2:
            continue
        net_points[net] = points
        for instance, pin, x, y, face in points:
            if face is not None:
                faces[instance][face].append((net, pin, x, y))

    out = []
    title = f" ({arguments.run})" if arguments.run else ""

    # Macro faces: bits, where their other ends sit, and how many must pass a macro end
    headers = ["macro", "face", "bits", "other ends by region (share)", "median distance um",
               "bits past a macro end"]
    rows = []
    for instance in sorted(grid.macros, key=lambda name: (grid.macros[name][2], grid.macros[name][1])):
        master, x0, y0, x1, y1, orient = grid.macros[instance]
        column = grid.band(grid.x_bands, (x0 + x1) / 2)
        row = grid.band(grid.y_bands, (y0 + y1) / 2)
        for face in ("S", "N", "W", "E"):
            bits = faces[instance].get(face, [])
            if not bits:
                continue
            regions = collections.Counter()
            distances = []
            past_end = 0
            for net, pin, px, py in bits:
                others = [p for p in net_points[net] if p[0] != instance]
                for other in others:
                    regions[grid.region(other[2], other[3])] += 1 / len(others)
                distances.append(statistics.median(abs(o[2] - px) + abs(o[3] - py) for o in others))
                # The bit leaves this face; an end beyond the opposite face must go round the macro
                if face == "S" and any(o[3] > y1 for o in others):
                    past_end += 1
                elif face == "N" and any(o[3] < y0 for o in others):
                    past_end += 1
                elif face == "W" and any(o[2] > x1 for o in others):
                    past_end += 1
                elif face == "E" and any(o[2] < x0 for o in others):
                    past_end += 1
            total = sum(regions.values())
            top = ", ".join(f"{name} {100 * value / total:.0f}%" for name, value in regions.most_common(3))
            rows.append([f"``{instance.rsplit('.u_macro', 1)[0]}`` ({row}/{column}, {orient})", face, len(bits), top,
                         f"{statistics.median(distances):.0f}", past_end])
    out.append(f"Macro faces{title}\n" + "^" * len(f"Macro faces{title}") + "\n")
    out.append(rst_table(headers, rows))

    def area_pins(x_low, x_high, y_low, y_high):
        count = 0
        for net, points in net_points.items():
            for instance, pin, x, y, face in points:
                if instance != "PIN" and face is None and x_low <= x < x_high and y_low <= y < y_high:
                    count += 1
        return count

    # Pins and local wire per gcell, by kind of place
    gcell = arguments.gcell
    pins_at = collections.Counter()
    local_at = collections.Counter()
    for net, points in net_points.items():
        cells = [(x, y) for instance, pin, x, y, face in points if instance != "PIN" and face is None]
        for x, y in cells:
            pins_at[(int(x // gcell), int(y // gcell))] += 1
        if len(cells) == len(points):
            keys = {(int(x // gcell), int(y // gcell)) for x, y in cells}
            if len(keys) == 1:
                xs = [x for x, y in cells]
                ys = [y for x, y in cells]
                local_at[keys.pop()] += (max(xs) - min(xs)) + (max(ys) - min(ys))
    kinds = collections.defaultdict(list)
    for key, pins in pins_at.items():
        x, y = (key[0] + 0.5) * gcell, (key[1] + 0.5) * gcell
        row_band, column_band = grid.region(x, y).split("/")
        if row_band.startswith("C"):
            kind = "channels"
        elif column_band.startswith("g"):
            kind = "gaps"
        elif column_band in ("west", "east"):
            kind = "strips"
        else:
            kind = "empty slots"
        kinds[kind].append((pins, local_at[key]))

    # Share of the routed wire on each layer, from the global route of this placement (GRT-0096)
    usage = {}
    in_table = False
    for line in open(arguments.grt_log):
        if "GRT-0096" in line:
            in_table = True
        elif in_table:
            words = line.split()
            if words and words[0].startswith("met") and len(words) >= 3:
                usage[words[0]] = float(words[2])
            elif words and words[0] == "Total":
                break
    total_usage = sum(usage.values())
    if not total_usage:
        sys.exit(f"wire_demand.py: no layer table (GRT-0096) in {arguments.grt_log}")
    above = {}
    for layer in ("met1", "met2", "met3"):
        number = int(layer[3:])
        above[layer] = sum(value for name, value in usage.items() if int(name[3:]) > number) / total_usage

    # Tracks of a gcell that the grid leaves, from the channel cut (horizontal layers) and the gap
    # cut (vertical layers) of the middle row and column
    middle_row = len(grid.rows) // 2
    middle_column = len(grid.columns) // 2
    grid_share = {}
    passages, (low, high) = grid.passages_across_column(middle_column)
    channel = max((p for p in passages if p[0].startswith("C")), key=lambda p: p[2] - p[1])
    for layer in ("met1", "met3"):
        total, left = free_tracks(design, layer_rules, layer, channel[1], channel[2], low, high, "y")
        grid_share[layer] = left / total
    passages, (low, high) = grid.passages_across_row(middle_row)
    gap = next(p for p in passages if p[0].startswith("g"))
    for layer in ("met2", "met4"):
        total, left = free_tracks(design, layer_rules, layer, gap[1], gap[2], low, high, "x")
        grid_share[layer] = left / total

    # Track length that one access takes on a layer: the landing pad at the layer's minimum area and
    # width, with the spacing on both sides. Every pin lands on met1, a pin whose net rises above met1
    # takes a met2 pad, and one whose net rises above met3 a met3 pad of the stacked via.
    access = {"met1": 0.64, "met2": 0.76, "met3": 1.4}
    headers = ["place", "gcells", "pins per gcell, mean / 90%", "local wire per gcell um, 90%",
               "met1", "met2", "met3", "met4"]
    rows = []
    worst = collections.defaultdict(float)
    for kind in ("channels", "gaps", "strips", "empty slots"):
        values = kinds.get(kind)
        if not values:
            continue
        pins_sorted = sorted(pins for pins, local in values)
        pins_90 = pins_sorted[int(0.9 * (len(pins_sorted) - 1))]
        local_90 = sorted(local for pins, local in values)[int(0.9 * (len(values) - 1))]
        used = {
            "met1": pins_90 * access["met1"] + local_90 / 2,
            "met2": pins_90 * above["met1"] * access["met2"] + local_90 / 2,
            "met3": pins_90 * above["met3"] * access["met3"],
            "met4": 0.0,
        }
        share = []
        for layer in ("met1", "met2", "met3", "met4"):
            capacity = gcell / layer_rules[layer]["pitch"] * grid_share[layer] * gcell
            worst[layer] = max(worst[layer], used[layer] / capacity)
            share.append(f"{used[layer] / capacity:.2f}")
        rows.append([kind, len(values), f"{statistics.mean(pins_sorted):.1f} / {pins_90}",
                     f"{local_90:.1f}"] + share)
    rows.append(["tracks left by the grid", "", "", ""] + [f"{grid_share[layer]:.2f}" for layer in ("met1", "met2", "met3", "met4")])
    rows.append(["wire above the layer", "", "", ""] + [f"{above[layer]:.2f}" for layer in ("met1", "met2", "met3")] + [""])
    heading = "Pins, local wire and layer shares per gcell"
    out.append(f"\n{heading}{title}\n" + "^" * len(heading + title) + "\n")
    out.append(rst_table(headers, rows))

    # Vertical wires past each macro row and across each channel, horizontal wires past each macro column
    crossings = []
    for row_index in range(len(grid.rows)):
        passages, (low, high) = grid.passages_across_row(row_index)
        middle = (low + high) / 2
        crossings.append(("row", grid.row_names[row_index], passages, low, high, middle))
    for column_index in range(len(grid.columns)):
        passages, (low, high) = grid.passages_across_column(column_index)
        middle = (low + high) / 2
        crossings.append(("column", grid.column_names[column_index], passages, low, high, middle))
    for channel_index in range(len(grid.rows)):
        passages, (low, high) = grid.passages_along_channel(channel_index)
        crossings.append(("channel", f"C{channel_index + 1}", passages, low, high, (low + high) / 2))

    demand = collections.Counter()
    for net, points in net_points.items():
        xs = [p[2] for p in points]
        ys = [p[3] for p in points]
        for kind, name, passages, low, high, middle in crossings:
            if kind in ("row", "channel"):
                if not (min(ys) < middle < max(ys)):
                    continue
                values, span = xs, (min(xs), max(xs))
            else:
                if not (min(xs) < middle < max(xs)):
                    continue
                values, span = ys, (min(ys), max(ys))
            centre = statistics.median(values)
            # The passage that costs the least detour: inside the net's span if one is, nearest its median
            def cost(passage):
                _, a, b = passage
                outside = max(0.0, a - span[1], span[0] - b)
                near = 0.0 if a <= centre <= b else min(abs(centre - a), abs(centre - b))
                return (outside, near)
            best = min(passages, key=cost)
            demand[(kind, name, best[0], best[1])] += 1

    headers = ["cut", "passage", "width um", "bits", "tracks", "after the grid", "by layer",
               "after adjustment", "bits per track", "pins per 100 um2"]
    cut_rows = {}
    for kind in ("row", "channel", "column"):
        rows = []
        for crossing_kind, name, passages, low, high, middle in crossings:
            if crossing_kind != kind:
                continue
            layers = [layer for layer, rule in layer_rules.items()
                      if rule.get("direction") == ("HORIZONTAL" if kind == "column" else "VERTICAL")
                      and "pitch" in rule and layer.startswith("met") and layer in design["tracks"]
                      and layer not in ("met5",)]
            for passage, a, b in passages:
                raw = free = usable = 0.0
                split = []
                for layer in layers:
                    if kind != "column":
                        total, left = free_tracks(design, layer_rules, layer, a, b, low, high, "x")
                    else:
                        total, left = free_tracks(design, layer_rules, layer, a, b, low, high, "y")
                    raw += total
                    free += left
                    split.append(f"{layer} {total}/{left}")
                    usable += left * (1 - adjustment.get(layer, 0.0))
                bits = demand[(kind, name, passage, a)]
                if kind != "column":
                    pins = area_pins(a, b, low, high) / max(1e-9, (b - a) * (high - low)) * 100
                else:
                    pins = area_pins(low, high, a, b) / max(1e-9, (b - a) * (high - low)) * 100
                rows.append([name, passage, f"{b - a:.1f}", bits, f"{raw:.0f}", f"{free:.0f}", ", ".join(split), f"{usable:.0f}",
                             f"{bits / usable:.2f}" if usable else "no tracks", f"{pins:.1f}"])
                cut_rows[(kind, name, passage)] = (bits, usable)
        heading = {"row": "Vertical wires past each macro row", "channel": "Vertical wires across each channel",
                   "column": "Horizontal wires past each macro column"}[kind]
        out.append(f"\n{heading}{title}\n" + "^" * len(heading + title) + "\n")
        out.append(rst_table(headers, rows))

    # Channels: room for cells, and the terminals that the channel's wires must reach
    dbu = design["dbu"]
    channels = [(f"C{index + 1}",) + next((a, b) for band, a, b in grid.y_bands if band == f"C{index + 1}")
                for index in range(len(grid.rows))]

    def channel_of(x, y, face, instance):
        if face == "N":
            y = grid.macros[instance][4] + 1e-3
        elif face == "S":
            y = grid.macros[instance][2] - 1e-3
        y = min(max(y, grid.core[1]), grid.core[3] - 1e-3)
        return grid.band(grid.y_bands, y)

    cell_area = collections.Counter()
    for name, (master, x, y, orient) in design["instances"].items():
        if name in grid.macros:
            continue
        width, height = masters[master]["size"]
        cell_area[grid.band(grid.y_bands, y / dbu + height / 2)] += width * height
    terminals = collections.defaultdict(collections.Counter)
    nets_at = collections.defaultdict(set)
    leaving = collections.defaultdict(set)
    for net, points in net_points.items():
        places = set()
        for instance, pin, x, y, face in points:
            place = channel_of(x, y, face, instance)
            kind = "ports" if instance == "PIN" else "macro pins" if face else "cell pins"
            terminals[place][kind] += 1
            places.add(place)
        for place in places:
            nets_at[place].add(net)
            if len(places) > 1:
                leaving[place].add(net)
    headers = ["channel", "height um", "row area um2", "cell area um2", "cells over rows", "cell pins",
               "macro pins", "ports", "nets", "nets leaving"]
    rows = []
    for name, low, high in channels:
        row_area = grid.row_area(low, high)
        rows.append([name, f"{high - low:.2f}", f"{row_area:.0f}", f"{cell_area[name]:.0f}",
                     f"{cell_area[name] / row_area:.2f}" if row_area else "no rows",
                     terminals[name]["cell pins"], terminals[name]["macro pins"], terminals[name]["ports"],
                     len(nets_at[name]), len(leaving[name])])
    heading = "Channels"
    out.append(f"\n{heading}{title}\n" + "^" * len(heading + title) + "\n")
    out.append(rst_table(headers, rows))

    if arguments.routed:
        out.append(routed_report(arguments.routed, grid, crossings, cut_rows, title))

    text = "\n".join(out) + "\n"
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
