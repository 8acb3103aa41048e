#!/usr/bin/env python3
"""Plan of the balanced clock structure: taps of equal size, trees of equal depth, cell sizes by load.

Reads the sinks, clock gates and free areas that flow/clock_equal_depth.tcl writes, and writes the cells
to build, each with its place, size and loads.
"""
import json
import sys

# Wire and pin loads at the slow corner, in pF: met3 and met4 with vias, about 0.2 fF a um, and the
# clock inputs of a buffer, a gate, a register and a macro
WIRE_CAP = 0.00023
PIN_CAP = {"node": 0.004, "gate": 0.003, "reg": 0.002, "macro": 0.02}
# Sizes and the largest load that each drives in about 0.2 ns at the slow corner (inverters) or
# 0.35 ns (buffers)
SIZES = [(1, 0.012), (2, 0.025), (4, 0.05), (8, 0.10), (16, 0.22)]
FANOUT = 4
# Largest span of a node's loads below the top of a tree, and the step of a lone item's repeater, um
REACH = 600.0
# Largest span of the registers under one tap, um: the tree builder took 1 ns more under a tap
# whose registers spread over 2,000 um
TAP_SPAN = 450.0
STEP = 500.0
# A clock gate drives one node beside it: at 0.33 pF a size-4 gate took 1.5 ns
GATE_FANOUT = 1


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def bisect(items, parts, place):
    """Split items into `parts` groups of equal count, cut along the longer side, recursively."""
    if parts <= 1 or len(items) <= 1:
        return [items]
    xs = [place(i)[0] for i in items]
    ys = [place(i)[1] for i in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda i: (place(i)[axis], place(i)[1 - axis]))
    low_parts = parts // 2
    cut = round(len(ordered) * low_parts / parts)
    return bisect(ordered[:cut], low_parts, place) + bisect(ordered[cut:], parts - low_parts, place)


def compact(sinks, count, span):
    """Groups of at most `count` sinks whose places lie within `span` um, by halving."""
    xs = [s["place"][0] for s in sinks]
    ys = [s["place"][1] for s in sinks]
    if len(sinks) <= count and max(xs) - min(xs) + max(ys) - min(ys) <= span or len(sinks) == 1:
        return [sinks]
    parts = max(2, -(-len(sinks) // count))
    groups = []
    for part in bisect(sinks, parts, lambda s: s["place"]):
        groups.extend(compact(part, count, span))
    return groups


class Legal:
    """Free sites: the core less the macros with their halos and the keep-out boxes."""

    def __init__(self, core, blocked):
        self.core = core
        self.blocked = blocked

    def inside(self, point, box):
        return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]

    def snap(self, point):
        x0, y0, x1, y1 = self.core
        x = min(max(point[0], x0 + 6.0), x1 - 6.0)
        y = min(max(point[1], y0 + 3.0), y1 - 3.0)
        for _ in range(8):
            box = next((b for b in self.blocked if self.inside((x, y), b)), None)
            if box is None:
                break
            moves = [(box[0] - 6.0, y), (box[2] + 6.0, y), (x, box[1] - 3.0), (x, box[3] + 3.0)]
            moves = [m for m in moves if x0 + 6.0 <= m[0] <= x1 - 6.0 and y0 + 3.0 <= m[1] <= y1 - 3.0]
            x, y = min(moves, key=lambda m: distance(m, (x, y)))
        return (round(x, 2), round(y, 2))


class Planner:
    def __init__(self, data):
        self.legal = Legal(data["core"], data["blocked"])
        self.cells = []
        self.pads = 0
        self.tap_sinks = data["tap_sinks"]

    def size_for(self, load):
        for size, limit in SIZES:
            if load <= limit:
                return size
        return SIZES[-1][0]

    def add(self, name, role, place, loads, clock):
        """A cell at place that drives loads, each a dict with a place and a pin kind."""
        cap = sum(WIRE_CAP * distance(place, load["place"]) + PIN_CAP[load["kind"]] for load in loads)
        if role == "tap" and len(loads) > 8:
            # The tree builder's first buffers, about one for every 16 registers, and the wire to them
            xs = [load["place"][0] for load in loads]
            ys = [load["place"][1] for load in loads]
            span = max(xs) - min(xs) + max(ys) - min(ys)
            cap = WIRE_CAP * span * 1.5 + PIN_CAP["node"] * -(-len(loads) // 16)
        cell = {
            "name": name,
            "role": role,
            "clock": clock,
            "place": list(place),
            "size": self.size_for(cap),
            "load_pf": round(cap, 4),
            "loads": [load["ref"] for load in loads],
        }
        self.cells.append(cell)
        return {"place": place, "kind": "node", "ref": ["cell", name]}

    def taps(self, root, prefix, clock):
        """Taps of a root: register groups of near equal count, and one tap for each macro."""
        items = []
        registers = [s for s in root["sinks"] if s["kind"] == "reg"]
        if registers:
            for index, group in enumerate(compact(registers, self.tap_sinks, TAP_SPAN)):
                place = self.legal.snap(centroid([s["place"] for s in group]))
                loads = [{"place": s["place"], "kind": "reg", "ref": ["pin", s["pin"]]} for s in group]
                items.append((1, self.add(f"{prefix}_tap_{index}", "tap", place, loads, clock)))
        macros = {}
        for sink in root["sinks"]:
            if sink["kind"] == "macro":
                macros.setdefault(sink["pin"].split("/")[0], []).append(sink)
        for index, (_, pins) in enumerate(sorted(macros.items())):
            place = self.legal.snap(centroid([s["place"] for s in pins]))
            loads = [{"place": s["place"], "kind": "macro", "ref": ["pin", s["pin"]]} for s in pins]
            items.append((1, self.add(f"{prefix}_macro_{index}", "tap", place, loads, clock)))
        return items

    def merge(self, items, prefix, clock, fanout=FANOUT):
        """Nodes above the items until all stand at one depth and at most `fanout` remain.

        Items below the tallest are joined only with neighbours within REACH, so that no stage
        below the top drives a long wire. An item with no neighbour that near gets a repeater of
        its own, a step towards the clock's middle."""
        counter = 0
        while True:
            heights = sorted({h for h, _ in items})
            if len(heights) == 1 and len(items) <= fanout:
                return items
            low = heights[0]
            chosen = [item for item in items if item[0] == low]
            rest = [item for item in items if item[0] != low]
            groups = bisect(chosen, -(-len(chosen) // FANOUT), lambda i: i[1]["place"])
            if len(heights) > 1:
                near = []
                for group in groups:
                    places = [i[1]["place"] for i in group]
                    span = max(distance(a, b) for a in places for b in places)
                    near.extend([group] if span <= REACH else [[i] for i in group])
                groups = near
            for group in groups:
                if len(group) > 1:
                    place = self.legal.snap(centroid([i[1]["place"] for i in group]))
                    role = "node"
                else:
                    self.pads += 1
                    place = self.legal.snap(self.towards(group[0][1]["place"]))
                    role = "repeater"
                node = self.add(f"{prefix}_node_{counter}", role, place, [i[1] for i in group], clock)
                counter += 1
                rest.append((low + 1, node))
            items = rest

    def towards(self, place):
        """A point at most STEP from place on the way to the middle of the clock's sinks."""
        dx = self.middle[0] - place[0]
        dy = self.middle[1] - place[1]
        length = abs(dx) + abs(dy)
        if length <= STEP:
            return self.middle
        share = STEP / length
        return (place[0] + share * dx, place[1] + share * dy)

    def root(self, name, roots, prefix, clock):
        """Items of a root, merged to one depth: its taps and its gates with their own trees."""
        root = roots[name]
        items = self.taps(root, prefix, clock)
        for gate in root["gates"]:
            child = roots[gate["name"]]
            tops = self.merge(self.root(gate["name"], roots, gate["label"], clock), gate["label"], clock,
                              GATE_FANOUT)
            height = tops[0][0] + 1
            place = self.legal.snap(centroid([i[1]["place"] for i in tops]))
            cap = sum(WIRE_CAP * distance(place, item["place"]) + PIN_CAP["node"] for _, item in tops)
            self.cells.append({
                "name": gate["name"],
                "role": "gate",
                "clock": clock,
                "place": list(place),
                "master": child["master"],
                "load_pf": round(cap, 4),
                "loads": [item["ref"] for _, item in tops],
            })
            items.append((height, {"place": place, "kind": "gate", "ref": ["gate", gate["name"]]}))
        return items


def sinks_below(roots, name):
    places = [sink["place"] for sink in roots[name]["sinks"]]
    for gate in roots[name]["gates"]:
        places.extend(sinks_below(roots, gate["name"]))
    return places


def polarity(cells, heads):
    """Inverters wherever the polarity allows. A cell that drives a clock gate or a tap gives the
    clock upright, so it is a buffer where its input is upright and an inverter where not, and
    every tap is a buffer."""
    by_name = {cell["name"]: cell for cell in cells}
    front = [(name, True) for name in heads]
    while front:
        name, upright = front.pop()
        cell = by_name[name]
        if cell["role"] == "gate":
            output = upright
        else:
            upright_loads = any(kind == "gate" or by_name.get(ref, {}).get("role") == "tap"
                                for kind, ref in cell["loads"])
            if cell["role"] == "tap":
                kind = "clkbuf"
                if not upright:
                    raise SystemExit(f"clock_plan: tap {name} would get an inverted clock")
            elif upright_loads:
                kind = "clkbuf" if upright else "clkinv"
            else:
                kind = "clkinv"
            cell["master"] = f"sky130_fd_sc_hd__{kind}_{cell['size']}"
            output = upright if kind == "clkbuf" else not upright
        for kind, ref in cell["loads"]:
            if kind in ("cell", "gate"):
                front.append((ref, output))
            if kind == "gate" and not output:
                raise SystemExit(f"clock_plan: gate {ref} would get an inverted clock")


def main():
    data = json.load(open(sys.argv[1]))
    planner = Planner(data)
    plan = {"clocks": {}}
    for clock in data["clocks"]:
        name = clock["port"]
        planner.middle = centroid(sinks_below(data["roots"], name))
        tops = planner.merge(planner.root(name, data["roots"], name, name), name, name)
        place = planner.legal.snap(centroid([i[1]["place"] for i in tops]))
        head = planner.add(f"{name}_head", "head", place, [i[1] for i in tops], name)
        plan["clocks"][name] = {"head": head["ref"][1], "place": list(place), "depth": tops[0][0] + 1}
    plan["cells"] = planner.cells
    plan["pads"] = planner.pads
    polarity(planner.cells, [clock["head"] for clock in plan["clocks"].values()])
    kinds = {"pin": "p", "gate": "g", "cell": "c"}
    with open(sys.argv[2], "w") as stream:
        for cell in planner.cells:
            refs = " ".join(f"{kinds[kind]}:{ref}" for kind, ref in cell["loads"])
            x, y = cell["place"]
            stream.write(f"cell {cell['name']} {cell['role']} {cell['clock']} {cell['master']} {x:.2f} {y:.2f} {refs}\n")
    roles = {}
    for cell in planner.cells:
        roles[cell["role"]] = roles.get(cell["role"], 0) + 1
    print("clock_plan:", ", ".join(f"{count} {role}" for role, count in sorted(roles.items())))
    for name, clock in plan["clocks"].items():
        print(f"clock_plan: {name} head at ({clock['place'][0]:.1f}, {clock['place'][1]:.1f}), "
              f"{clock['depth']} stages from the head to every tap's output")


if __name__ == "__main__":
    main()
