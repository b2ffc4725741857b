#!/usr/bin/env python3
# Functional ECO patch from two syntheses

"""Write the edits that take a routed layout from one synthesized RTL to another.

The old and the new netlist come from the same synthesis of two versions of the
RTL, so their registers carry the same names, while gate and net names differ.
The equivalence check of the two netlists names the registers, clock gates and
macros whose inputs changed. Their input cones are copied from the new netlist
into the layout. A net of a new cone whose logic the old netlist already has, on
a net that the layout still carries, is taken from the layout instead of being
copied. The edit file then reconnects each changed input; the layout stage
removes the gates that nothing reads any more.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

STRENGTH = re.compile(r"^(.*?)x(p?\d+[a-z]*)_ASAP7_75t_(L|R|SL|SRAM)$")


def fail(message):
    print(f"eco_patch: FAIL: {message}")
    sys.exit(1)


def function_name(master):
    """Name a cell's logic function, without its drive strength and threshold flavour."""
    match = STRENGTH.match(master)
    return match.group(1) if match else master


# Liberty: pin directions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            clocks = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                if re.search(r"\bclock\s*:\s*\"?true", pin.group(2)):
                    clocks.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[bus.group(1)] = bus.group(2)
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|memory)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "clocks": clocks, "sequential": sequential}
    return cells


def pin_direction(cells, master, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    if master not in cells:
        fail(f"no Liberty cell {master}")
    direction = cells[master]["pins"].get(pin) or cells[master]["pins"].get(base)
    if direction is None:
        fail(f"no pin {pin} on the Liberty cell {master}")
    return direction


# Netlists
class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def connect(self, cells):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin_direction(cells, master, pin) == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def verilog_name(token):
    """Turn a Verilog identifier into the layout's form, with escaped brackets."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    match = re.match(r"^\\?(\S+?)\s*\[(\d+)\]$", token)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return token


def expand_bus(declaration):
    match = re.match(r"^\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", declaration, re.S)
    kind = match.group(1)
    names = [name.strip() for name in match.group(5).split(",") if name.strip()]
    result = []
    for name in names:
        name = verilog_name(name)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                result.append(f"{name}[{bit}]")
        else:
            result.append(name)
    return kind, result


def read_verilog(path, cells):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            kind, names = expand_bus(statement)
            (netlist.inputs if kind == "input" else netlist.outputs).update(names)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read: {statement[:60]}")
        match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unread statement: {statement[:80]}")
        master, name, pin_text = match.group(1), verilog_name(match.group(2)), match.group(3)
        pins = {}
        for pin in pin_pattern.finditer(pin_text):
            net = pin.group(2).strip()
            pins[pin.group(1)] = verilog_name(net) if net else None
        netlist.instances[name] = (master, pins)
    netlist.connect(cells)
    return netlist


def read_def(path, cells):
    """Read the placed components and the signal nets of a DEF."""
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "NETS"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    netlist.instances[statement[1]] = (statement[2], {})
                elif section == "PINS":
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
                    if "SPECIAL" not in statement:
                        (netlist.inputs if direction == "INPUT" else netlist.outputs).add(statement[1])
                else:
                    net = statement[1]
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        owner, pin = statement[index + 1], statement[index + 2]
                        if owner != "PIN":
                            netlist.instances[owner][1][pin] = net
                        index = statement.index(")", index) + 1
            statement = []
    netlist.instances = {name: value for name, value in netlist.instances.items() if value[0] in cells}
    netlist.connect(cells)
    return netlist


# Logic cones
class Cones:
    """Structural keys of nets: a key names the logic function of a net up to registers and ports."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net in netlist.inputs:
            result = f"port:{net}"
        elif net not in netlist.driver:
            result = f"undriven:{net}"
        else:
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            function = function_name(master)
            if self.cells[master]["sequential"]:
                result = f"register:{instance}/{pin}"
            elif function == "BUF":
                result = self.key(pins["A"])
            else:
                self.memo[net] = f"loop:{net}"
                inputs = sorted((name, connected) for name, connected in pins.items()
                                if pin_direction(self.cells, master, name) != "output")
                text = f"{function}/{pin}(" + ",".join(f"{name}={self.key(connected)}" for name, connected in inputs) + ")"
                result = "gate:" + hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the released RTL's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--layout", required=True, help="DEF of the released layout")
    parser.add_argument("--changed", required=True, help="cells whose inputs changed, one a line")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--prefix", default="eco", help="prefix of the new cells' and nets' names")
    parser.add_argument("--edits", required=True, help="edit file to write")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    print(f"eco_patch: reading {len(args.lib)} Liberty files")
    cells = read_liberty(args.lib)
    print(f"eco_patch: reading {args.old} and {args.new}")
    old = read_verilog(args.old, cells)
    new = read_verilog(args.new, cells)
    print(f"eco_patch: reading {args.layout}")
    layout = read_def(args.layout, cells)
    print(f"eco_patch: {len(old.instances)} and {len(new.instances)} cells synthesized, {len(layout.instances)} in the layout")

    # Take the changed cells from the equivalence check
    with open(args.changed) as handle:
        changed = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    print(f"eco_patch: {len(changed)} cells with changed inputs: {', '.join(changed)}")
    if not changed:
        fail(f"{args.changed} names no cell")
    for instance in changed:
        for netlist, label in ((old, "old netlist"), (new, "new netlist"), (layout, "layout")):
            if instance not in netlist.instances:
                fail(f"{instance} is not in the {label}")
        if not cells[new.instances[instance][0]]["sequential"]:
            fail(f"{instance} is not a register, clock gate or macro")

    old_cones = Cones(old, cells)
    new_cones = Cones(new, cells)

    # Index the old netlist's nets that the layout still carries, by key
    available = {}
    for net in sorted(set(old.driver) | old.inputs):
        key = old_cones.key(net)
        if key in available or net not in layout.driver and net not in layout.inputs:
            continue
        if net in old.driver and net in layout.driver:
            old_instance, old_pin = old.driver[net]
            layout_instance, layout_pin = layout.driver[net]
            old_master = old.instances[old_instance][0]
            layout_master = layout.instances[layout_instance][0]
            same_register = cells[old_master]["sequential"] and old_instance == layout_instance and old_pin == layout_pin
            same_gate = not cells[old_master]["sequential"] and function_name(old_master) == function_name(layout_master) \
                and old_pin == layout_pin
            if not (same_register or same_gate):
                continue
        available[key] = net

    # Copy the new cones
    edits = []
    created = {}
    copied = []
    reused = {}

    def resolve(net):
        key = new_cones.key(net)
        if key in available:
            reused[available[key]] = key
            return available[key]
        if key.startswith("register:"):
            instance, pin = key[len("register:"):].rsplit("/", 1)
            if instance not in layout.instances:
                fail(f"register {instance} is not in the layout")
            on_pin = layout.instances[instance][1].get(pin)
            if on_pin is None:
                fail(f"register {instance} has no net on {pin} in the layout")
            reused[on_pin] = key
            return on_pin
        if not key.startswith("gate:"):
            fail(f"net {net} of the new netlist is {key}, which the layout lacks")
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        if function_name(master) == "BUF":
            return resolve(pins["A"])
        if instance not in created:
            name = f"{args.prefix}_cell_{len(created) + 1}"
            created[instance] = (name, {})
            connections = {}
            for input_pin, connected in sorted(pins.items()):
                if pin_direction(cells, master, input_pin) != "output":
                    connections[input_pin] = resolve(connected)
            copied.append((name, master, instance, connections))
        name, outputs = created[instance]
        if pin not in outputs:
            outputs[pin] = f"{args.prefix}_net_{sum(len(entry[1]) for entry in created.values()) + 1}"
        return outputs[pin]

    # Copy the cone of each changed data input; clock pins stay on the clock tree
    targets = {}
    for instance in changed:
        master, pins = new.instances[instance]
        old_pins = old.instances[instance][1]
        layout_pins = layout.instances[instance][1]
        for pin, net in sorted(pins.items()):
            if net is None or pin in cells[master]["clocks"] or pin_direction(cells, master, pin) == "output":
                continue
            if old_pins.get(pin) is not None and old_cones.key(old_pins[pin]) == new_cones.key(net):
                continue
            target = resolve(net)
            if target != layout_pins.get(pin):
                targets[(instance, pin)] = target
    if not targets:
        fail("the changed cells already have the new logic on every input")

    # Write the edits
    with open(args.edits, "w") as handle:
        handle.write("# Functional ECO edits, generated by scripts/eco_patch.py; do not edit.\n")
        handle.write(f"# old {args.old}, new {args.new}, layout {args.layout}, cells {args.changed}\n\n")
        handle.write("# new cells of the changed cones\n")
        for name, master, _, _ in copied:
            handle.write(f"eco_cell {{{name}}} {master}\n")
        handle.write("\n# their outputs\n")
        for instance, (name, outputs) in created.items():
            for pin, net in sorted(outputs.items()):
                handle.write(f"eco_connect {{{name}}} {pin} {{{net}}} new\n")
        handle.write("\n# their inputs\n")
        for name, master, _, connections in copied:
            for pin, net in connections.items():
                handle.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        handle.write("\n# changed inputs\n")
        for (instance, pin), net in targets.items():
            handle.write(f"eco_endpoint {{{instance}}} {pin} {{{net}}}\n")
        handle.write("\n# gates that nothing reads any more\n")
        handle.write("eco_sweep\n")
        handle.write("\n# first places of the new cells, beside what they connect\n")
        handle.write("eco_place\n")

    with open(args.report, "w") as handle:
        handle.write(f"cells with changed inputs: {len(changed)}\n")
        for instance in changed:
            handle.write(f"  {instance}\n")
        handle.write(f"inputs reconnected: {len(targets)}\n")
        for (instance, pin), net in targets.items():
            old_net = layout.instances[instance][1].get(pin)
            handle.write(f"  {instance}/{pin}: {old_net} -> {net}\n")
        handle.write(f"cells copied from the new synthesis: {len(copied)}\n")
        for name, master, instance, connections in copied:
            handle.write(f"  {name} {master} (synthesized as {instance})\n")
        handle.write(f"layout nets taken into the new cones: {len(reused)}\n")
        for net in sorted(reused):
            handle.write(f"  {net} = {reused[net]}\n")
    print(f"eco_patch: {len(targets)} inputs reconnected, {len(copied)} cells copied, {len(reused)} layout nets reused")
    print(f"eco_patch: wrote {args.edits} and {args.report}")


if __name__ == "__main__":
    main()
