#!/usr/bin/env python3
"""The respin as gates in the spare pool's cell types added to the base netlist.

Usage: respin_netlist.py BASE_NETLIST PATCHED_NETLIST [GATE_LIST]
"""
import re
import sys
from collections import Counter

REFERENCE = "u_estimator.u_solver.u_reference"
LIMIT = 30
SPARE_TYPES = {"sky130_fd_sc_hd__nand2_2", "sky130_fd_sc_hd__nor2_2", "sky130_fd_sc_hd__and2_2",
               "sky130_fd_sc_hd__or2_2", "sky130_fd_sc_hd__xor2_1", "sky130_fd_sc_hd__inv_2",
               "sky130_fd_sc_hd__mux2_1", "sky130_fd_sc_hd__sdfrtp_1", "sky130_fd_sc_hd__conb_1"}

# change, instance, cell, inputs {pin: net}, outputs {pin: net}
GATES = [
    ("hold", f"{REFERENCE}.fade_level_or", "sky130_fd_sc_hd__or2_2",
     {"A": f"{REFERENCE}.cross_level[7]", "B": f"{REFERENCE}.cross_level[6]"},
     {"X": f"{REFERENCE}.level_above_floor"}),
    ("hold", f"{REFERENCE}.fade_keep_or", "sky130_fd_sc_hd__or2_2",
     {"A": f"{REFERENCE}.level_above_floor", "B": "u_estimator.segment_zero"},
     {"X": f"{REFERENCE}.reference_keep"}),
    ("hold", f"{REFERENCE}.fade_load_and", "sky130_fd_sc_hd__and2_2",
     {"A": "u_estimator.u_solver.ref_update", "B": f"{REFERENCE}.reference_keep"},
     {"X": f"{REFERENCE}.reference_load"}),
    ("status", f"{REFERENCE}.fade_keep_inv", "sky130_fd_sc_hd__inv_2",
     {"A": f"{REFERENCE}.reference_keep"},
     {"Y": f"{REFERENCE}.faded_after_zero"}),
    ("status", f"{REFERENCE}.fade_event_and", "sky130_fd_sc_hd__and2_2",
     {"A": "u_estimator.tail[27]", "B": f"{REFERENCE}.faded_after_zero"},
     {"X": f"{REFERENCE}.fade_hold"}),
    ("status", "u_sample_registers.fade_tie", "sky130_fd_sc_hd__conb_1",
     {},
     {"HI": "u_sample_registers.fade_tie_high", "LO": "u_sample_registers.fade_tie_low"}),
    ("status", "u_sample_registers.fade_hold_q", "sky130_fd_sc_hd__sdfrtp_1",
     {"CLK": "clk_sample", "D": f"{REFERENCE}.fade_hold", "RESET_B": "u_sample_registers.fade_tie_high",
      "SCE": "scan_en", "SCD": "u_sample_registers.fade_tie_low"},
     {"Q": "u_sample_registers.fade_hold_q"}),
    ("status", "u_sample_registers.fade_sticky_or", "sky130_fd_sc_hd__or2_2",
     {"A": "@u_sample_registers.sticky[2]$_DFF_PP0_.D", "B": "u_sample_registers.fade_hold_q"},
     {"X": "u_sample_registers.sticky_next_fade"}),
]

# Every load of the reference register's enable moves behind the new AND gate, and the sticky flop
# of STATUS bit 10 takes the OR of its old input and the event. The event is registered in a spare
# sample flop first, because the estimator lies about 3 mm from the sticky flop. Its reset and
# scan data are tied as the spare cell's are, and scan_en is held low in function.
MOVE_LOADS = [("u_estimator.u_solver.ref_update", f"{REFERENCE}.reference_load")]
MOVE_PINS = [("u_sample_registers.sticky[2]$_DFF_PP0_", "D", "u_sample_registers.sticky_next_fade")]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM", "GCLK"}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def fail(message):
    sys.exit(f"respin_netlist: {message}")


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.strip())
    counts = Counter(change for change, *_ in GATES)
    over = [f"{change} ({count})" for change, count in sorted(counts.items()) if count >= LIMIT]
    if over:
        fail(f"{', '.join(over)}: a change needs {LIMIT} gates or more")
    text = open(sys.argv[1]).read()
    if text.count("\nendmodule") != 1:
        fail("the netlist must hold one flat module")

    instance = re.compile(r"^  ([A-Za-z_][\w$]*) (\\\S+ |[A-Za-z_][\w$]*) \($(.*?)^  \);$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    blocks = {}
    for found in instance.finditer(text):
        name = found.group(2).strip().lstrip("\\")
        blocks[name] = found
    if not blocks:
        fail("no instances found")

    # Inputs that name a pin take the net on that pin in the base netlist
    for change, name, cell, inputs, outputs in GATES:
        if cell not in SPARE_TYPES:
            fail(f"{name}: {cell} is not a spare cell type")
        for pin, net in inputs.items():
            if net.startswith("@"):
                owner, owner_pin = net[1:].rsplit(".", 1)
                if owner not in blocks:
                    fail(f"{owner} not found")
                pins = dict(connection.findall(blocks[owner].group(3)))
                if owner_pin not in pins:
                    fail(f"{owner} has no pin {owner_pin}")
                inputs[pin] = pins[owner_pin].strip().lstrip("\\")

    new_nets = {net for _, _, _, _, outputs in GATES for net in outputs.values()}
    for _, name, _, inputs, _ in GATES:
        for net in inputs.values():
            if net not in new_nets and not re.search(r"(wire|input)\s+(\[[^\]]*\]\s*)?" + re.escape(escaped(net)), text):
                fail(f"{name}: net {net} is not in the base netlist")

    # Moved loads: every input pin on the net in the base netlist
    edits = []
    for net, new_net in MOVE_LOADS:
        moved = 0
        drivers = 0
        for name, found in blocks.items():
            for pin, value in connection.findall(found.group(3)):
                if value.strip().lstrip("\\") != net:
                    continue
                if pin in OUTPUT_PINS:
                    drivers += 1
                    continue
                edits.append((name, pin, new_net))
                moved += 1
        if drivers != 1 or moved == 0:
            fail(f"{net}: {drivers} drivers and {moved} loads, expected one driver and some loads")
    for name, pin, new_net in MOVE_PINS:
        if name not in blocks:
            fail(f"{name} not found")
        edits.append((name, pin, new_net))

    # Apply the pin edits from the end of the text, so that earlier offsets hold
    by_instance = {}
    for name, pin, new_net in edits:
        by_instance.setdefault(name, []).append((pin, new_net))
    for name in sorted(by_instance, key=lambda n: -blocks[n].start()):
        found = blocks[name]
        body = found.group(3)
        for pin, new_net in by_instance[name]:
            replacement = f".{pin}({escaped(new_net)})"
            body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: replacement, body)
            if count != 1:
                fail(f"{name}.{pin}: {count} connections")
        text = text[:found.start(3)] + body + text[found.end(3):]

    # New wires ahead of the first declared wire, since a net must be declared before its use, and
    # the gates at the end of the module
    wires = "".join(f"  wire {escaped(net)};\n" for net in sorted(new_nets))
    first_wire = text.find("\n  wire ")
    if first_wire < 0:
        fail("no wire declarations found")
    text = text[:first_wire + 1] + wires + text[first_wire + 1:]
    added = []
    for change, name, cell, inputs, outputs in GATES:
        pins = [f"    .{p}({escaped(n)})" for p, n in {**inputs, **outputs}.items()]
        added.append(f"  {cell} {escaped(name)} (\n" + ",\n".join(pins) + "\n  );")
    text = text.replace("\nendmodule", "\n" + "\n".join(added) + "\nendmodule", 1)
    with open(sys.argv[2], "w") as out:
        out.write(text)

    lines = [f"{change:<8} {name:<56} {cell:<26} "
             + " ".join(f"{p}={n}" for p, n in {**inputs, **outputs}.items())
             for change, name, cell, inputs, outputs in GATES]
    lines += [f"moved: {name}.{pin} -> {new_net}" for name, pin, new_net in edits]
    lines += [f"gates of {change}: {count}" for change, count in sorted(counts.items())]
    report = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(report)
    print(report, end="")


main()
