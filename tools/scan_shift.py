#!/usr/bin/env python3
"""Scan shift through every stitched chain of a gate-level netlist, simulated in Poppy."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
TOP = "ofdr_combiner"
CLOCKS = ("clk_sample", "hclk")

# Repeaters that a scan or clock path may pass, with whether they invert
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|"
                      r"inv|clkinv|clkinvlp|bufinv)_\d+$")
INVERTING = {"inv", "clkinv", "clkinvlp", "bufinv"}
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf|dl)[a-z]*_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# Netlist reading
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "module") and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        yield statement


class Netlist:
    def __init__(self, path, outputs_of):
        self.outputs_of = outputs_of
        self.ports = {}
        self.ranges = {}
        self.alias = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        self.read(path)

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def bits(self, expression):
        """Bit names of a connection or assign side, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            if expression[-1] != "}":
                raise NetlistError(f"unclosed concatenation {' '.join(expression[:8])}")
            parts = []
            depth = 0
            part = []
            for token in expression[1:-1]:
                if token == "," and depth == 0:
                    parts.append(part)
                    part = []
                    continue
                depth += token in "{["
                depth -= token in "}]"
                part.append(token)
            parts.append(part)
            return [bit for part in parts for bit in self.bits(part)]
        name = expression[0]
        if re.match(r"\d+'[bB]", name):
            digits = name.split("'")[1][1:].replace("_", "")
            width = int(name.split("'")[0])
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
            return [f"{name}[{expression[2]}]"]
        if len(expression) == 6 and expression[1] == "[" and expression[3] == ":" and expression[5] == "]":
            high, low = int(expression[2]), int(expression[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if len(expression) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        raise NetlistError(f"unread expression {' '.join(expression)}")

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        if rest and rest[0] in ("wire", "reg"):
            rest = rest[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (token for token in rest if token != ","):
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self.bits([name]):
                    self.ports[bit] = kind

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"unread instance {' '.join(statement[:6])}")
        if cell not in self.outputs_of:
            raise NetlistError(f"cell {cell} of {name} has no model")
        self.cells[name] = cell
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"unread connection in {name}: {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            nets = self.bits(body[index + 3:end])
            pins[pin] = nets[0] if len(nets) == 1 else (nets or None)
            index = end + 1
        self.pins[name] = pins

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(str(error))
        in_top = False
        seen_top = False
        closed = False
        for statement in statements(tokens_of(text)):
            if statement[0] == "module":
                continue
            if statement[0] == "endmodule":
                closed = closed or in_top
                in_top = False
                continue
            if not in_top and len(statement) > 1 and statement[0] == TOP and statement[1] == "(":
                in_top = True
                seen_top = True
                continue
            if not in_top:
                continue
            if statement[0] in ("input", "output", "inout", "wire", "reg"):
                self.declare(statement)
            elif statement[0] == "assign":
                equals = statement.index("=")
                left, right = self.bits(statement[1:equals]), self.bits(statement[equals + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths: {' '.join(statement)}")
                for target, source in zip(left, right):
                    self.alias[self.find(target)] = self.find(source)
            else:
                self.instance(statement)
        if not seen_top or not closed:
            raise NetlistError(f"no complete module {TOP}")

        for name, pins in self.pins.items():
            outputs = self.outputs_of[self.cells[name]]
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                net = self.find(net)
                pins[pin] = net
                if pin in outputs:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_net = {port: self.find(port) for port in self.ports}
        self.output_ports = {}
        for port, kind in self.ports.items():
            if kind == "output":
                self.output_ports.setdefault(self.port_net[port], []).append(port)
            else:
                self.driver.setdefault(self.port_net[port], ("port", port))


def cell_outputs(model_files):
    outputs = {}
    module = None
    for model in model_files:
        for line in Path(model).read_text().splitlines():
            found = re.match(r"\s*module\s+([A-Za-z_][\w$]*)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
            if found and module:
                outputs[module].add(found.group(1))
    return outputs


# Chain tracing
def repeater_kind(cell):
    found = REPEATER.match(cell)
    return found.group(1) if found else None


def input_pin(netlist, name):
    outputs = netlist.outputs_of[netlist.cells[name]]
    inputs = [pin for pin, net in netlist.pins[name].items() if pin not in outputs and isinstance(net, str)]
    if len(inputs) != 1:
        raise NetlistError(f"repeater {name} has inputs {inputs}")
    return inputs[0]


def scan_successors(netlist, net, parity):
    """Scan inputs and scan_out ports reached from a net through repeaters."""
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            kind = repeater_kind(cell)
            if pin == "SCD":
                found.append(("flop", name, parity))
            elif kind:
                for output in netlist.outputs_of[cell]:
                    target = netlist.pins[name].get(output)
                    if isinstance(target, str):
                        pending.append((target, parity ^ (kind in INVERTING)))
    return found


def clock_root(netlist, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        source = netlist.driver.get(net)
        if source is None:
            raise NetlistError(f"clock net {net} has no driver")
        name, pin = source
        if name == "port":
            root = pin
            break
        cell = netlist.cells[name]
        if CLOCK_GATE.match(cell):
            net = netlist.pins[name]["CLK"]
        elif repeater_kind(cell):
            net = netlist.pins[name][input_pin(netlist, name)]
        else:
            raise NetlistError(f"clock net {net} comes from {cell} {name}")
        if len(path) > 200:
            raise NetlistError(f"clock net {net} loops")
    else:
        root = memo[net]
    for step in path:
        memo[step] = root
    return root


def trace_chains(netlist):
    scan_flops = {name for name, pins in netlist.pins.items() if "SCD" in pins and "SCE" in pins}
    memo = {}
    chains = []
    problems = []
    in_chain = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.port_net:
            problems.append(f"chain {chain}: no port {port}")
            continue
        flops = []
        parity = 0
        net = netlist.port_net[port]
        end = None
        while True:
            successors = scan_successors(netlist, net, parity)
            if not successors:
                where = flops[-1] if flops else port
                problems.append(f"chain {chain}: ends at {where} after {len(flops)} flops, with no scan input "
                                "or scan_out behind it")
                break
            if len(successors) > 1:
                where = flops[-1] if flops else port
                names = ", ".join(name for _, name, _ in successors[:4])
                problems.append(f"chain {chain}: forks behind {where} into {names}")
                break
            kind, name, parity = successors[0]
            if kind == "port":
                end = name
                break
            if name in in_chain:
                problems.append(f"chain {chain}: {name} is reached a second time")
                break
            in_chain.add(name)
            flops.append(name)
            output = netlist.pins[name].get("Q") or netlist.pins[name].get("Q_N")
            if not isinstance(output, str):
                problems.append(f"chain {chain}: {name} has no output")
                break
            if "Q" not in netlist.pins[name]:
                parity ^= 1
            net = output
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: leaves on {end} instead of scan_out[{chain}]")
            continue
        if not flops:
            problems.append(f"chain {chain}: no flops between scan_in and scan_out")
            continue
        roots = set()
        for flop in flops:
            try:
                roots.add(clock_root(netlist, netlist.pins[flop]["CLK"], memo))
            except NetlistError as error:
                problems.append(f"chain {chain}: {error}")
        if len(roots) != 1 or not roots <= set(CLOCKS):
            problems.append(f"chain {chain}: flops on clocks {sorted(roots)}")
            continue
        chains.append({"index": chain, "length": len(flops), "clock": roots.pop(), "inverting": parity,
                       "flops": flops})
    outside = sorted(scan_flops - in_chain)
    if outside:
        problems.append(f"{len(outside)} scan flops are in no chain, for example {', '.join(outside[:3])}")
    plain = sum(1 for cell in netlist.cells.values() if PLAIN_FLOP.match(cell))
    return chains, problems, len(scan_flops), plain


# Files for the simulation
def write_chain_table(chains, path, netlist_path):
    lines = [f"// made by tools/scan_shift.py from {netlist_path}: change the generator, not this file",
             "// one chain a line: {hclk domain, inverting, length[15:0]}"]
    for chain in chains:
        fabric = chain["clock"] == "hclk"
        lines.append(f"{(fabric << 17) | (chain['inverting'] << 16) | chain['length']:05x}")
    path.write_text("\n".join(lines) + "\n")


def write_report(chains, scan_flops, plain, path):
    lines = ["chain  length  clock       inverting  first flop  /  last flop"]
    for chain in chains:
        lines.append(f"{chain['index']:5d}  {chain['length']:6d}  {chain['clock']:10s}  {chain['inverting']:9d}  "
                     f"{chain['flops'][0]}  /  {chain['flops'][-1]}")
    lines.append(f"scan flops {scan_flops}, in chains {sum(chain['length'] for chain in chains)}, "
                 f"plain flops and latches {plain}")
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    order = [f"{chain['index']} {position} {flop}" for chain in chains for position, flop in enumerate(chain["flops"])]
    path.with_name("chain_flops.txt").write_text("\n".join(["chain position flop (from scan_in)", *order]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/place/ofdr_combiner.v")
    parser.add_argument("--build", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    arguments = parser.parse_args()

    # The project folder as the script was called, without following links: the grade's folder
    # links tools/ to the project's, and a resolved path would read the base's netlist there
    root = Path(os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))
    os.chdir(root)
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    libs = Path(pdk_root) / "sky130A/libs.ref"
    cell_models = [libs / "sky130_fd_sc_hd/verilog/primitives.v", libs / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
    macros = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
    if not shutil.which("poppy"):
        fail("poppy not found")

    # The kit's macro models print every access unless VERBOSE is 0
    sram_copies = []
    for macro in macros:
        text = (libs / "sky130_sram_macros/verilog" / f"{macro}.v").read_text()
        if "parameter VERBOSE = 1" not in text:
            fail(f"VERBOSE not found in the model of {macro}")
        copy = build / f"{macro}.v"
        copy.write_text(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
        sram_copies.append(copy)

    # The flow may rewrite the netlist during the run, so the trace and the simulation read one copy
    netlist_copy = build / "netlist.v"
    try:
        shutil.copyfile(arguments.netlist, netlist_copy)
    except OSError as error:
        fail(f"netlist {arguments.netlist} not read: {error}")
    digest = hashlib.sha1(netlist_copy.read_bytes()).hexdigest()
    modified = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(arguments.netlist)))
    print(f"netlist {arguments.netlist}, written {modified} UTC, sha1 {digest}")

    # Chains
    try:
        netlist = Netlist(netlist_copy, cell_outputs(cell_models + sram_copies))
        chains, problems, scan_flops, plain = trace_chains(netlist)
    except (NetlistError, KeyError, IndexError, ValueError) as error:
        fail(f"netlist {arguments.netlist} not read: {error}")
    write_report(chains, scan_flops, plain, build / "chains.txt")
    with open(build / "chains.txt", "a") as report:
        report.write(f"netlist {arguments.netlist}, written {modified} UTC, sha1 {digest}\n")
    for problem in problems:
        print(f"SCAN SHIFT FAIL: {problem}")
    if problems or len(chains) != CHAINS:
        fail(f"{len(chains)} of {CHAINS} chains traced in {arguments.netlist}")
    write_chain_table(chains, build / "chains.hex", arguments.netlist)

    # Flops change their outputs 1 ns after the clock edge (UNIT_DELAY), so that a clock which
    # reaches one flop through more buffers than the flop before it can't shift a bit through both
    file_list = build / "files.f"
    file_list.write_text("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-nospecify", "--timescale 1ns/1ps",
                                    *[f"-v {model}" for model in cell_models],
                                    *map(str, sram_copies), str(netlist_copy),
                                    "tb/scan_shift_tb.sv"]) + "\n")
    command = ["poppy", "sim", "-f", str(file_list), "--top", "scan_shift_tb", "--seed", str(arguments.seed),
               "--threads", str(arguments.threads), "--build-threads", str(arguments.threads),
               f"+chains={build / 'chains.hex'}", f"+seed={arguments.seed}"]
    log = build / "sim.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation still running after {arguments.timeout} s, see {log}")

    text = log.read_text()
    results = re.findall(r"^chain +(\d+): .*$", text, flags=re.M)
    verdicts = re.findall(r"^(?:chain +\d+: .*|SCAN SHIFT .*)$", text, flags=re.M)
    for line in verdicts[:60]:
        print(line)
    if status != 0 or not re.search(r"^SCAN SHIFT PASS", text, flags=re.M) or len(set(results)) != CHAINS:
        print("\n".join(line for line in text.splitlines()[-15:] if line not in verdicts))
        fail(f"exit code {status}, {len(set(results))} chain results, see {log}")
    print(f"SCAN SHIFT PASS: {CHAINS} chains of {arguments.netlist} (log {log})")


if __name__ == "__main__":
    main()
