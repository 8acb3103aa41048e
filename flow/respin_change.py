#!/usr/bin/env python3
"""Metal-only change of the respin, from the base and the patched synthesized netlists."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict, deque

WIDTH = 2048
# Values this close to a constant are not trusted to name a function
RARE = 24
MASK = (1 << WIDTH) - 1

# Spare gate types of the pool, with their pins and output
SPARE_TYPES = {
    "nand2": (("A", "B"), "Y", lambda a, b: ~(a & b) & MASK),
    "nor2": (("A", "B"), "Y", lambda a, b: ~(a | b) & MASK),
    "and2": (("A", "B"), "X", lambda a, b: a & b),
    "or2": (("A", "B"), "X", lambda a, b: a | b),
    "xor2": (("A", "B"), "X", lambda a, b: a ^ b),
    "inv": (("A",), "Y", lambda a: ~a & MASK),
    "mux2": (("S", "A0", "A1"), "X", lambda s, a0, a1: (s & a1) | (~s & a0 & MASK)),
}


# Liberty: pins, functions and the sequential cells
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if match:
                cell = {"inputs": [], "outputs": {}, "clocks": set(), "sequential": False, "max_cap": {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if match and depth == cell_depth + 1:
                    pin = {"name": match.group(1), "direction": None, "function": None, "clock": False,
                           "max_cap": None}
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) and depth == cell_depth + 1:
                    cell["sequential"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin["function"] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true"?', text):
                        pin["clock"] = True
                    match = re.match(r'max_capacitance\s*:\s*"?([\d.eE+-]+)"?', text)
                    if match:
                        pin["max_cap"] = float(match.group(1))
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                    if pin["clock"]:
                        cell["clocks"].add(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                    cell["max_cap"][pin["name"]] = pin["max_cap"]
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text, inputs):
    """Liberty function as a Python lambda over the input values."""
    if text is None:
        return None
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v[%d]" % inputs.index(m.group(1)), expression)
    expression = re.sub(r"(?<![\w\[])1(?![\w\]])", "MASK", expression)
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


# Netlist
class Netlist:
    def __init__(self, path, liberty):
        self.inputs = []
        self.outputs = []
        self.insts = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for kind, rng, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if rng:
                    high, low = map(int, rng[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        body = text[text.index(");") + 2:]
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
        for cell, name, pins in pattern.findall(body):
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", pins):
                if net:
                    connections[pin] = net.lstrip("\\")
            self.insts[name.lstrip("\\")] = (cell, connections)
        if re.search(r"^\s*assign\b", body, flags=re.M):
            raise SystemExit("respin_change.py: %s has assign statements, which this reader does not take" % path)

        # Drivers, loads, leaves and sinks
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for name, (cell, pins) in self.insts.items():
            if cell in liberty:
                for pin in liberty[cell]["outputs"]:
                    if pin in pins:
                        self.driver[pins[pin]] = (name, pin)
        self.macro_pins = {}
        for name, (cell, pins) in self.insts.items():
            if cell not in liberty:
                outs = [pin for pin, net in pins.items() if net not in self.driver]
                ins = [pin for pin in pins if pin not in outs]
                self.macro_pins[name] = (ins, outs)
                for pin in outs:
                    self.driver[pins[pin]] = (name, pin)
        for name, (cell, pins) in self.insts.items():
            for pin in self.input_pins(name):
                self.loads[pins[pin]].append((name, pin))

    def input_pins(self, name):
        cell, pins = self.insts[name]
        if cell in self.liberty:
            return [pin for pin in self.liberty[cell]["inputs"] if pin in pins]
        return self.macro_pins[name][0]

    def is_state(self, name):
        cell = self.insts[name][0]
        return cell not in self.liberty or self.liberty[cell]["sequential"]

    def sinks(self):
        """Inputs of registers, latches and macros (clock pins aside), and the outputs."""
        result = {}
        for name, (cell, pins) in self.insts.items():
            if self.is_state(name):
                clocks = self.liberty[cell]["clocks"] if cell in self.liberty else set()
                for pin in self.input_pins(name):
                    if pin not in clocks:
                        result[(name, pin)] = pins[pin]
        for port in self.outputs:
            result[("PORT", port)] = port
        return result


def leaf_value(key, seed):
    digest = hashlib.shake_256(("%s|%s" % (seed, key)).encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


def simulate(netlist, seed, forced=None):
    """Values of every net from random register outputs and inputs; forced nets keep given values."""
    forced = forced or {}
    liberty = netlist.liberty
    values = {}
    for port in netlist.inputs:
        values[port] = leaf_value("PORT/" + port, seed)
    pending = {}
    users = defaultdict(list)
    ready = deque()
    for name, (cell, pins) in netlist.insts.items():
        if netlist.is_state(name):
            outs = netlist.macro_pins[name][1] if cell not in liberty else list(liberty[cell]["outputs"])
            for pin in outs:
                if pin in pins:
                    values[pins[pin]] = leaf_value(name + "/" + pin, seed)
            continue
        ins = netlist.input_pins(name)
        pending[name] = len(ins)
        for pin in ins:
            users[pins[pin]].append(name)
        if not ins:
            ready.append(name)
    for net in users:
        if net not in netlist.driver:
            values[net] = 0
    for net, value in forced.items():
        values[net] = value
    for net in list(values):
        for user in users.get(net, ()):
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    while ready:
        name = ready.popleft()
        cell, pins = netlist.insts[name]
        info = liberty[cell]
        compiled = info.setdefault("compiled", {})
        args = [values[pins[p]] if p in pins else 0 for p in info["inputs"]]
        for pin, function in info["outputs"].items():
            if pin not in pins:
                continue
            net = pins[pin]
            if net not in forced:
                if pin not in compiled:
                    compiled[pin] = compile_function(function, info["inputs"])
                values[net] = compiled[pin](args)
            for user in users.get(net, ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    return values


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > WIDTH - RARE


# Factored forms of the kit's cells, checked against Liberty before use
def factored(cell, liberty):
    base = re.sub(r"_\d+$", "", cell.split("__")[-1])
    info = liberty[cell]
    ins = info["inputs"]
    outs = list(info["outputs"])
    var = lambda name: ("var", name)
    neg = lambda node: ("not", node)
    forms = {}
    match = re.fullmatch(r"(nand|nor|and|or|xor|xnor)(\d)(b{0,2})", base)
    if match:
        op, count, inverted = match.group(1), int(match.group(2)), len(match.group(3))
        letters = "ABCD"[:count]
        terms = []
        for index, letter in enumerate(letters):
            name = letter + "_N" if (letter + "_N") in ins else letter
            terms.append(neg(var(name)) if name.endswith("_N") else var(name))
        core = {"nand": "and", "nor": "or", "and": "and", "or": "or", "xor": "xor", "xnor": "xor"}[op]
        node = (core, terms)
        forms[outs[0]] = neg(node) if op in ("nand", "nor", "xnor") else node
    elif base in ("inv", "clkinv", "clkinvlp"):
        forms[outs[0]] = neg(var("A"))
    elif re.fullmatch(r"(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+|bufbuf|bufinv|dlybuf\w*)", base):
        forms[outs[0]] = var("A") if base != "bufinv" else neg(var("A"))
    elif base in ("mux2", "mux2i"):
        node = ("mux", var("S"), var("A0"), var("A1"))
        forms[outs[0]] = node if base == "mux2" else neg(node)
    elif base == "maj3":
        a, b, c = var("A"), var("B"), var("C")
        forms["X"] = ("or", [("and", [a, b]), ("and", [c, ("or", [a, b])])])
    elif base == "fa":
        a, b, c = var("A"), var("B"), var("CIN")
        forms["SUM"] = ("xor", [a, b, c])
        forms["COUT"] = ("or", [("and", [a, b]), ("and", [c, ("or", [a, b])])])
    elif base == "ha":
        forms["SUM"] = ("xor", [var("A"), var("B")])
        forms["COUT"] = ("and", [var("A"), var("B")])
    else:
        # AND-OR and OR-AND families: a21oi, o2bb2ai, a2111o, ...
        match = re.fullmatch(r"([ao])((?:\d(?:bb|b)?)+)(oi|ai|o|a)", base)
        if match:
            first, groups, last = match.group(1), match.group(2), match.group(3)
            inner, outer = ("and", "or") if first == "a" else ("or", "and")
            terms = []
            for index, (size, flag) in enumerate(re.findall(r"(\d)(bb|b)?", groups)):
                letter = "ABCDE"[index]
                names = [letter + str(i + 1) for i in range(int(size))] if int(size) > 1 or (letter + "1") in ins \
                    or (letter + "1_N") in ins else [letter]
                leaves = []
                for name in names:
                    if name + "_N" in ins:
                        leaves.append(neg(var(name + "_N")))
                    else:
                        leaves.append(var(name))
                terms.append(leaves[0] if len(leaves) == 1 else (inner, leaves))
            node = (outer, terms)
            forms[outs[0]] = neg(node) if last in ("oi", "ai") else node
    return forms


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    if kind == "mux":
        s, a0, a1 = (evaluate(n, values) for n in node[1:])
        return (s & a1) | (~s & a0 & MASK)
    result = None
    for child in node[1]:
        value = evaluate(child, values)
        if result is None:
            result = value
        elif kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


FORMS = {}


def checked_forms(cell, liberty):
    if cell in FORMS:
        return FORMS[cell]
    info = liberty[cell]
    forms = factored(cell, liberty)
    ins = info["inputs"]
    for pin, function in info["outputs"].items():
        if pin not in forms:
            raise SystemExit("respin_change.py: no spare mapping for %s/%s (%s)" % (cell, pin, function))
        compiled = compile_function(function, ins)
        values = {name: leaf_value("form/" + name, cell) for name in ins}
        if evaluate(forms[pin], values) != compiled([values[n] for n in ins]):
            raise SystemExit("respin_change.py: the factored form of %s/%s differs from Liberty" % (cell, pin))
    FORMS[cell] = forms
    return forms


# The change
class Change:
    def __init__(self, base, patched, seed, weak=frozenset()):
        self.base = base
        self.patched = patched
        # Base nets whose driver in the layout can't carry a new branch to a spare group
        self.weak = set(weak)
        self.base_values = simulate(base, seed)
        self.patched_values = simulate(patched, seed)
        self.current = dict(self.base_values)
        self.base_sinks = base.sinks()
        self.patched_sinks = patched.sinks()
        self.gates = []
        self.gate_keys = {}
        self.flops = {}
        self.rewires = []
        self.raw_nets = {}
        self.sink_fixes = []
        self.index = {}
        self.memo = {}

    def named(self, net):
        last = net.split(".")[-1]
        return not re.fullmatch(r"_\d+_(\[\d+\])?", last) and net not in self.base.inputs

    def rank(self, net):
        """Preference among base nets of one value: register outputs, ports, named nets, gates."""
        inst, pin = self.base.driver.get(net, (None, None))
        if inst == "PORT":
            return 1
        if inst is None:
            return 9
        cell = self.base.insts[inst][0]
        if self.base.is_state(inst):
            return 0
        if re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|conb)", cell):
            return 5
        return 2 if self.named(net) else 3

    def build_index(self, tainted):
        index = {}
        for net, value in self.base_values.items():
            if net in tainted or net not in self.base.driver or rare(value) or net in self.weak:
                continue
            current = index.get(value)
            if current is None or self.rank(net) < self.rank(current[1]):
                index[value] = ("net", net)
        for net in self.raw_nets:
            # A driver too weak for a new wire (self.weak) gives its old value to no spare gate: that
            # value is built from the patched netlist's cells instead
            if not rare(self.base_values[net]) and net not in self.weak:
                index[self.base_values[net]] = ("raw", net)
        self.index = index

    def outputs_of(self, netlist, inst):
        cell, pins = netlist.insts[inst]
        if cell not in netlist.liberty:
            return [pins[p] for p in netlist.macro_pins[inst][1]]
        return [pins[p] for p in netlist.liberty[cell]["outputs"] if p in pins]

    def fanout(self, net, limit):
        """Combinational gates after a base net in an order fit for evaluation, or None if too many."""
        base = self.base
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in base.loads.get(current, ()):
                if inst in seen or base.is_state(inst):
                    continue
                seen.add(inst)
                if len(seen) > limit:
                    return None
                stack.extend(self.outputs_of(base, inst))
        indegree = {inst: 0 for inst in seen}
        for inst in seen:
            for out in self.outputs_of(base, inst):
                for user, pin in base.loads.get(out, ()):
                    if user in indegree:
                        indegree[user] += 1
        order = []
        ready = deque(inst for inst, count in indegree.items() if count == 0)
        while ready:
            inst = ready.popleft()
            order.append(inst)
            for out in self.outputs_of(base, inst):
                for user, pin in base.loads.get(out, ()):
                    if user in indegree:
                        indegree[user] -= 1
                        if indegree[user] == 0:
                            ready.append(user)
        return order

    def reached_sinks(self, net, order):
        nets = {net}
        for inst in order:
            nets.update(self.outputs_of(self.base, inst))
        return [key for key, sink in self.base_sinks.items() if sink in nets]

    def resimulate(self, order, forced):
        local = dict(forced)
        for inst in order:
            cell, pins = self.base.insts[inst]
            info = self.base.liberty[cell]
            args = [local.get(pins[p], self.current.get(pins[p], 0)) if p in pins else 0 for p in info["inputs"]]
            for pin in info["outputs"]:
                net = pins.get(pin)
                if net and net not in forced:
                    local[net] = info["compiled"][pin](args)
        return local

    def cone_nets(self, netlist, start_nets, limit=20000):
        """Nets before the given ones up to registers, nearest first."""
        seen = []
        known = set()
        queue = deque(start_nets)
        while queue and len(seen) < limit:
            net = queue.popleft()
            if net in known:
                continue
            known.add(net)
            seen.append(net)
            inst, pin = netlist.driver.get(net, (None, None))
            if inst in (None, "PORT") or netlist.is_state(inst):
                continue
            for pin in netlist.input_pins(inst):
                queue.append(netlist.insts[inst][1][pin])
        return seen

    def near_after(self, netlist, net, depth):
        """Nets up to some gates after a net of the patched netlist."""
        found = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for inst, pin in netlist.loads.get(current, ()):
                    if netlist.is_state(inst):
                        continue
                    following.extend(self.outputs_of(netlist, inst))
            found.extend(following)
            frontier = following
        return found

    def derive(self):
        base, patched = self.base, self.patched
        base_sinks, patched_sinks = self.base_sinks, self.patched_sinks
        for key in base_sinks:
            if key not in patched_sinks:
                raise SystemExit("respin_change.py: the patched netlist lacks %s/%s" % key)
        changed = {key for key, net in patched_sinks.items()
                   if key not in base_sinks or self.patched_values[net] != self.base_values[base_sinks[key]]}
        self.changed = sorted(changed)
        for cell, _ in base.insts.values():
            info = base.liberty.get(cell)
            if info and not info["sequential"]:
                compiled = info.setdefault("compiled", {})
                for pin, function in info["outputs"].items():
                    if pin not in compiled:
                        compiled[pin] = compile_function(function, info["inputs"])

        # A net of the base whose loads, given the value of a new net of the patched netlist, mend
        # changed registers and nothing else takes the new logic at its driver. Candidates are the
        # named nets that keep their value in the patched netlist and feed new logic there.
        known = set(self.base_values.values())
        remaining = {key for key in changed if key in base_sinks}
        candidates = []
        for net in self.cone_nets(base, [base_sinks[k] for k in sorted(remaining)]):
            if not self.named(net) or net not in patched.driver or base.driver.get(net, ("PORT",))[0] == "PORT":
                continue
            if self.patched_values.get(net) != self.base_values[net]:
                continue
            after = [n for n in self.near_after(patched, net, 3) if self.patched_values[n] not in known]
            if after:
                candidates.append((net, after))
        while remaining:
            best = None
            for net, after in candidates:
                if net in self.raw_nets:
                    continue
                order = self.fanout(net, 5000)
                if order is None:
                    continue
                reached = self.reached_sinks(net, order)
                if not any(key in remaining for key in reached):
                    continue
                tried = set()
                for source in after:
                    value = self.patched_values[source]
                    if value in tried:
                        continue
                    tried.add(value)
                    local = self.resimulate(order, {net: value})
                    fixed = broken = 0
                    for key in reached:
                        got = local.get(base_sinks[key], self.current[base_sinks[key]])
                        if got == self.patched_values[patched_sinks[key]]:
                            fixed += key in remaining
                        elif key not in remaining:
                            broken += 1
                    if broken == 0 and fixed and (best is None or fixed > best[0]):
                        best = (fixed, net, source, local)
            if best is None:
                break
            fixed, net, source, local = best
            self.current.update(local)
            self.rewires.append((net, source))
            self.raw_nets[net] = source
            remaining = {key for key in remaining
                         if self.current[base_sinks[key]] != self.patched_values[patched_sinks[key]]}

        # Base nets whose value the rewiring changes can't stand for patched ones
        tainted = set()
        for net, _ in self.rewires:
            tainted.add(net)
            for inst in self.fanout(net, 10 ** 7):
                tainted.update(self.outputs_of(base, inst))
        self.build_index(tainted)
        self.rewire_sources = [(net, self.build(source)) for net, source in self.rewires]

        # New registers take spare flops; register inputs still changed get a new source
        for inst in sorted(patched.insts):
            if inst not in base.insts and patched.is_state(inst):
                self.build(patched.insts[inst][1]["Q"])
        for key in sorted(changed):
            if key[0] in self.flops:
                continue
            net = patched_sinks[key]
            if key not in base_sinks:
                raise SystemExit("respin_change.py: %s/%s is new and not a register" % key)
            if self.current[base_sinks[key]] == self.patched_values[net]:
                continue
            self.sink_fixes.append((key, self.build_sink(key, net)))
        for name in sorted(self.flops):
            self.finish_flop(name)
        self.sweep()
        return self

    # New logic, gate by gate, in the spare types
    def gate(self, kind, inputs, origin):
        key = (kind, tuple(inputs))
        if key in self.gate_keys:
            return self.gate_keys[key]
        pins, out, function = SPARE_TYPES[kind]
        value = function(*(self.value_of(ref) for ref in inputs))
        if value in self.index:
            return self.index[value]
        ref = ("gate", len(self.gates))
        self.gates.append({"kind": kind, "inputs": dict(zip(pins, inputs)), "value": value, "origin": origin})
        self.gate_keys[key] = ref
        if not rare(value):
            self.index[value] = ref
        return ref

    def value_of(self, ref):
        kind, name = ref
        if kind in ("net", "raw"):
            return self.base_values[name]
        if kind == "gate":
            return self.gates[name]["value"]
        if kind == "flop":
            return self.patched_values[self.flops[name]["q_net"]]
        if kind == "sink":
            return self.current[self.base_sinks[name]]
        if kind == "tie":
            return MASK if name == "high" else 0
        raise KeyError(ref)

    def invert(self, ref, origin):
        value = ~self.value_of(ref) & MASK
        if value in self.index:
            return self.index[value]
        if ref[0] == "gate" and self.gates[ref[1]]["kind"] in ("and2", "or2", "nand2", "nor2"):
            flip = {"and2": "nand2", "or2": "nor2", "nand2": "and2", "nor2": "or2"}[self.gates[ref[1]]["kind"]]
            return self.gate(flip, list(self.gates[ref[1]]["inputs"].values()), origin)
        return self.gate("inv", [ref], origin)

    def emit(self, node, refs, origin, inverted=False):
        kind = node[0]
        if kind == "var":
            ref = refs[node[1]]
            return self.invert(ref, origin) if inverted else ref
        if kind == "not":
            return self.emit(node[1], refs, origin, not inverted)
        if kind == "mux":
            ref = self.gate("mux2", [self.emit(n, refs, origin) for n in node[1:]], origin)
            return self.invert(ref, origin) if inverted else ref
        children = node[1]
        if kind == "xor":
            ref = self.emit(children[0], refs, origin)
            for child in children[1:]:
                ref = self.gate("xor2", [ref, self.emit(child, refs, origin)], origin)
            return self.invert(ref, origin) if inverted else ref
        # An AND of inverted terms is a NOR of the terms (De Morgan), and so on
        if len(children) > 1 and all(child[0] == "not" for child in children):
            children = [child[1] for child in children]
            kind = "or" if kind == "and" else "and"
            inverted = not inverted
        refs_in = [self.emit(child, refs, origin) for child in children]
        ref = refs_in[0]
        for index, other in enumerate(refs_in[1:]):
            if index == len(refs_in) - 2 and inverted:
                ref = self.gate("nand2" if kind == "and" else "nor2", [ref, other], origin)
            else:
                ref = self.gate("and2" if kind == "and" else "or2", [ref, other], origin)
        if len(refs_in) == 1 and inverted:
            ref = self.invert(ref, origin)
        return ref

    def build(self, net):
        """A reference that gives the patched net's value in the base layout."""
        if net in self.memo:
            return self.memo[net]
        value = self.patched_values[net]
        inst, pin = self.patched.driver.get(net, (None, None))
        if value in self.index and inst not in self.flops:
            return self.index[value]
        if inst in (None, "PORT"):
            raise SystemExit("respin_change.py: the patched net %s has no equal in the base" % net)
        cell, pins = self.patched.insts[inst]
        if self.patched.is_state(inst):
            if inst in self.base.insts:
                raise SystemExit("respin_change.py: %s/%s has no equal in the base" % (inst, pin))
            ref = self.new_flop(inst, pin)
        elif (~value & MASK) in self.index:
            ref = self.invert(self.index[~value & MASK], inst)
        else:
            forms = checked_forms(cell, self.patched.liberty)
            refs = {name: self.build(pins[name]) for name in self.patched.input_pins(inst)}
            ref = self.emit(forms[pin], refs, inst)
        self.memo[net] = ref
        return ref

    def new_flop(self, inst, pin):
        cell, pins = self.patched.insts[inst]
        if not re.search(r"__df[xr]tp_\d+$", cell) or pin != "Q":
            raise SystemExit("respin_change.py: new register %s (%s) has no spare of its kind" % (inst, cell))
        if inst not in self.flops:
            self.flops[inst] = {"cell": cell, "q_net": pins[pin], "domain": self.clock_domain(pins["CLK"]),
                                "inputs": {}}
        return ("flop", inst)

    def finish_flop(self, inst):
        cell, pins = self.patched.insts[inst]
        flop = self.flops[inst]
        flop["inputs"]["D"] = self.build(pins["D"])
        if "RESET_B" in pins:
            flop["inputs"]["RESET_B"] = self.build(pins["RESET_B"])

    def clock_domain(self, net):
        for _ in range(64):
            inst, pin = self.patched.driver.get(net, (None, None))
            if inst == "PORT":
                domains = {"clk_sample": "sample", "hclk": "fabric"}
                if pin in domains:
                    return domains[pin]
                break
            if inst is None or not re.search(r"__(clk)?buf", self.patched.insts[inst][0]):
                break
            net = self.patched.insts[inst][1]["A"]
        raise SystemExit("respin_change.py: a new register's clock %s is not a plain clock root" % net)

    def build_sink(self, key, net):
        """The new value of a register input: a base net, the old value with one gate more, or new logic."""
        value = self.patched_values[net]
        if value in self.index:
            return self.index[value]
        old = self.current[self.base_sinks[key]]
        if self.base_sinks[key] in self.weak:
            # The old value comes from a cell too weak to reach a spare group: the new value is
            # built from the patched netlist's cells instead
            return self.build(net)
        joins = (("or2", lambda a, b: a | b), ("and2", lambda a, b: a & b))
        cone = self.cone_nets(self.patched, [net], limit=200)
        for source in cone:
            extra = self.patched_values[source]
            for kind, function in joins:
                if function(old, extra) == value and extra != value:
                    return self.gate(kind, [("sink", key), self.build(source)], key[0])

        # The old value joined with one new gate over two values that the layout already has, such
        # as a set term that the patched netlist spreads over several cells
        have = {}
        for source in cone:
            found = self.index.get(self.patched_values[source])
            if found is not None:
                have.setdefault(self.patched_values[source], found)
        pairs = list(have.items())
        for first in range(len(pairs)):
            for second in range(first + 1, len(pairs)):
                (a, ref_a), (b, ref_b) = pairs[first], pairs[second]
                for inner in ("nor2", "nand2", "and2", "or2"):
                    extra = SPARE_TYPES[inner][2](a, b)
                    for kind, function in joins:
                        if function(old, extra) == value and extra != value:
                            made = self.gate(inner, [ref_a, ref_b], key[0])
                            return self.gate(kind, [("sink", key), made], key[0])
        return self.build(net)

    def sweep(self):
        """Keeps the gates that something uses."""
        used = set()
        stack = [ref for _, ref in self.rewire_sources] + [ref for _, ref in self.sink_fixes]
        for flop in self.flops.values():
            stack.extend(flop["inputs"].values())
        while stack:
            ref = stack.pop()
            if ref[0] != "gate" or ref[1] in used:
                continue
            used.add(ref[1])
            stack.extend(self.gates[ref[1]]["inputs"].values())
        self.used = sorted(used)


# Check of the whole change on a fresh draw of register values
def verify(change, seed):
    base, patched = change.base, change.patched
    base_values = simulate(base, seed)
    patched_values = simulate(patched, seed)
    values = {}
    base_sinks = change.base_sinks

    def value(ref):
        kind, name = ref
        if kind == "raw":
            return base_values[name]
        if kind == "net":
            return final[name]
        if kind == "gate":
            if name not in values:
                gate = change.gates[name]
                function = SPARE_TYPES[gate["kind"]][2]
                values[name] = function(*(value(r) for r in gate["inputs"].values()))
            return values[name]
        if kind == "flop":
            return patched_values[change.flops[name]["q_net"]]
        if kind == "tie":
            return MASK if name == "high" else 0
        if kind == "sink":
            return final[base_sinks[name]]
        raise KeyError(ref)

    # Rewired nets first: their new logic reads only nets that they don't change
    final = base_values
    forced = {}
    for net, ref in change.rewire_sources:
        forced[net] = value(ref)
    final = simulate(base, seed, forced)
    values.clear()
    failures = []
    fixes = dict(change.sink_fixes)
    for key, net in patched.sinks().items():
        want = patched_values[net]
        if key in fixes:
            got = value(fixes[key])
        elif key[0] in change.flops:
            got = value(change.flops[key[0]]["inputs"][key[1]]) if key[1] in change.flops[key[0]]["inputs"] \
                else None
            if got is None:
                continue
        elif key in base_sinks:
            got = final[base_sinks[key]]
        else:
            failures.append("%s/%s has no source" % key)
            continue
        if got != want:
            failures.append("%s/%s differs" % key)
    return failures


# Output for the layout script and for the reader
def reference(change, ref):
    kind, name = ref
    if kind in ("net", "raw"):
        inst, pin = change.base.driver[name]
        return "{%s {%s} {%s} {%s}}" % (kind, name, inst, pin)
    if kind == "gate":
        return "{gate g%d}" % name
    if kind == "flop":
        return "{flop {%s}}" % name
    if kind == "sink":
        return "{sink {%s} {%s}}" % name
    return "{tie %s}" % name


def write_outputs(change, tcl_path, report_path):
    serve = defaultdict(set)

    def mark(ref, label):
        stack = [ref]
        while stack:
            current = stack.pop()
            if current[0] == "gate" and label not in serve[current[1]]:
                serve[current[1]].add(label)
                stack.extend(change.gates[current[1]]["inputs"].values())
            elif current[0] == "flop":
                flop = change.flops[current[1]]
                for inner in flop["inputs"].values():
                    stack.append(inner)

    for net, ref in change.rewire_sources:
        mark(ref, net.split(".")[0])
    for key, ref in change.sink_fixes:
        mark(ref, key[0].split(".")[0])
    for name, flop in change.flops.items():
        for ref in flop["inputs"].values():
            mark(ref, name.split(".")[0])

    with open(tcl_path, "w") as out:
        out.write("# Generated by flow/respin_change.py; read by flow/respin_eco.tcl\n")
        out.write("set change_gates {\n")
        for index in change.used:
            gate = change.gates[index]
            pins = " ".join("%s %s" % (pin, reference(change, ref)) for pin, ref in gate["inputs"].items())
            out.write("  {g%d %s {%s} {%s} {%s}}\n" % (index, gate["kind"], pins, gate["origin"],
                                                   " ".join(sorted(serve[index]))))
        out.write("}\nset change_flops {\n")
        for name, flop in sorted(change.flops.items()):
            pins = " ".join("%s %s" % (pin, reference(change, ref)) for pin, ref in flop["inputs"].items())
            out.write("  {{%s} %s {%s} {%s}}\n" % (name, flop["domain"], pins, name.split(".")[0]))
        out.write("}\nset change_rewires {\n")
        for net, ref in change.rewire_sources:
            inst, pin = change.base.driver[net]
            out.write("  {{%s} {%s} {%s} %s}\n" % (net, inst, pin, reference(change, ref)))
        out.write("}\nset change_sinks {\n")
        for key, ref in change.sink_fixes:
            out.write("  {{%s} {%s} %s}\n" % (key[0], key[1], reference(change, ref)))
        out.write("}\n")

    counts = defaultdict(lambda: defaultdict(int))
    for index in change.used:
        for label in serve[index] or {"(none)"}:
            counts[label][change.gates[index]["kind"]] += 1
    for name, flop in change.flops.items():
        counts[name.split(".")[0]]["flop_" + flop["domain"]] += 1
    with open(report_path, "w") as out:
        out.write("# Generated by flow/respin_change.py\n")
        out.write("registers and outputs changed: %d\n" % len(change.changed))
        for key in change.changed:
            out.write("  %s/%s\n" % key)
        out.write("nets given new logic at their driver: %d\n" % len(change.rewire_sources))
        for net, ref in change.rewire_sources:
            out.write("  %s <- %s\n" % (net, reference(change, ref)))
        out.write("register inputs given a new source: %d\n" % len(change.sink_fixes))
        for key, ref in change.sink_fixes:
            out.write("  %s/%s <- %s\n" % (key[0], key[1], reference(change, ref)))
        out.write("spare gates: %d, spare flops: %d\n" % (len(change.used), len(change.flops)))
        for label in sorted(counts):
            total = sum(v for k, v in counts[label].items() if not k.startswith("flop_"))
            parts = ", ".join("%s %d" % item for item in sorted(counts[label].items()))
            out.write("  %s: %d gates (%s)\n" % (label, total, parts))
        for index in change.used:
            gate = change.gates[index]
            pins = " ".join("%s=%s" % (pin, reference(change, ref)) for pin, ref in gate["inputs"].items())
            out.write("  g%d %s %s  (from %s)\n" % (index, gate["kind"], pins, gate["origin"]))
    return counts


def weak_nets(base, layout_path, liberty, limit):
    """Base nets that the layout can't give a new branch: the driver in the base's final netlist has a
    maximum load under the limit (pF), or neither the driver nor the net is in that netlist."""
    masters = {}
    text = open(layout_path).read()
    for cell, name in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, flags=re.M):
        masters[name.lstrip("\\")] = cell
    if not masters:
        raise SystemExit("respin_change.py: no standard cells read from %s" % layout_path)
    # Nets of the layout by name: a base net whose driver the layout's repair removed may still be
    # there under its own name, and the layout script takes either
    wires = {name.lstrip("\\") for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*;", text, flags=re.M)}
    if not wires:
        raise SystemExit("respin_change.py: no wires read from %s" % layout_path)
    weak = {}
    missing = 0
    for net, (inst, pin) in base.driver.items():
        if inst == "PORT":
            continue
        cell = masters.get(inst)
        if cell is None:
            missing += 1
            if net not in wires and re.sub(r"\[\d+\]$", "", net) not in wires:
                # Neither the driver nor the net is in the layout: nothing there gives the value
                weak[net] = (inst, None, None)
            continue
        limit_here = liberty.get(cell, {}).get("max_cap", {}).get(pin)
        if limit_here is not None and limit_here < limit:
            weak[net] = (inst, cell, limit_here)
    return weak, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--tcl", required=True, help="the change for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-gates", type=int, default=29, help="spare gates allowed for each unit")
    parser.add_argument("--layout", required=True, help="the base's final netlist, for the drive of each cell")
    parser.add_argument("--weak-cap", type=float, default=0.05,
                        help="a base cell whose output takes less than this many pF gives no new branch")
    parser.add_argument("--weak-net", action="append", default=[],
                        help="a base net that gives no new branch whatever its driver")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    base = Netlist(args.base, liberty)
    patched = Netlist(args.patched, liberty)
    weak, missing = weak_nets(base, args.layout, liberty, args.weak_cap)
    for net in args.weak_net:
        if net not in base.driver:
            raise SystemExit("respin_change.py: --weak-net %s is no net of the base" % net)
        weak[net] = (base.driver[net][0], None, None)
    absent = sum(1 for inst, cell, cap in weak.values() if cell is None)
    print("respin_change: %d base nets driven by cells under %.3f pF in the layout; %d drivers not in it,"
          " %d of them with no net of the same name there"
          % (len(weak) - absent, args.weak_cap, missing, absent))
    change = Change(base, patched, "draw-1", weak).derive()
    failures = verify(change, "draw-2")
    counts = write_outputs(change, args.tcl, args.report)
    print(open(args.report).read(), end="")
    for failure in failures[:20]:
        print("FAIL", failure)
    if failures:
        raise SystemExit("respin_change.py: the change differs from the patched netlist at %d inputs" % len(failures))
    if not change.changed:
        raise SystemExit("respin_change.py: the patched netlist equals the base")
    for label, kinds in counts.items():
        total = sum(v for k, v in kinds.items() if not k.startswith("flop_"))
        if total > args.max_gates:
            raise SystemExit("respin_change.py: %s needs %d spare gates, over %d" % (label, total, args.max_gates))
    print("respin_change: the change matches the patched netlist on a second draw of %d patterns" % WIDTH)


if __name__ == "__main__":
    main()
