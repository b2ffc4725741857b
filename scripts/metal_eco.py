#!/usr/bin/env python3
# Metal-only patch on spare cells

"""Map a logic change onto the spare cells of a finished layout.

The released and the changed RTL are synthesized alike, so their registers carry
the same names, while gate and net names differ. The equivalence check of the
two netlists names the registers and clock gates whose inputs changed. Their
input cones are taken from the new netlist, and each net of a cone whose logic
the layout already carries is taken from the layout instead.

"cone" writes the remaining gates as one module of plain logic, for synthesis
onto the kinds that the spares offer, and lists the new registers, which must be
rising-edge flops on clk_core. "assign" gives every mapped cell and new register
the nearest free spare of its kind, and writes the edits of the metal-only
stage. Either fails when the change needs a kind or a count of cells that the
spares do not offer.
"""

import argparse
import csv
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

STRENGTH = re.compile(r"^(.*?)x(p?\d+[a-z]*)_ASAP7_75t_(L|R|SL|SRAM)$")


def fail(message):
    print(f"metal_eco: FAIL: {message}")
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
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                if re.search(r"\bclock\s*:\s*\"?true", pin.group(2)):
                    clocks.add(pin.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    functions[pin.group(1)] = function.group(1)
            edge = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[bus.group(1)] = bus.group(2)
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|memory)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "clocks": clocks, "sequential": sequential, "functions": functions,
                           "clocked_on": edge.group(1) if edge else None}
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
        self.locations = {}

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
                    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                        if status in statement:
                            at = statement.index(status)
                            netlist.locations[statement[1]] = (int(statement[at + 2]), int(statement[at + 3]))
                elif section == "PINS":
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
                    if "SPECIAL" not in statement:
                        (netlist.inputs if direction == "INPUT" else netlist.outputs).add(statement[1])
                        for status in ("PLACED", "FIXED", "FIRM"):
                            if status in statement:
                                at = statement.index(status)
                                netlist.locations["PIN " + statement[1]] = (int(statement[at + 2]), int(statement[at + 3]))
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




# Liberty functions as Verilog expressions
def verilog_function(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", text):
        if token not in pins:
            fail(f"the function {function} names {token}, which is no input")
    return re.sub(r"([A-Za-z_]\w*)", lambda match: pins[match.group(1)], text)


def read_spares(path, cells):
    spares = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for key in ("name", "master", "x_um", "y_um", "cluster"):
                if not row.get(key):
                    fail(f"{path}: a row lacks {key}")
            if row["master"] not in cells:
                fail(f"{path}: the spare master {row['master']} is in no Liberty file")
            spares[row["name"]] = {
                "master": row["master"], "x": round(float(row["x_um"]) * 1000), "y": round(float(row["y_um"]) * 1000),
                "cluster": row["cluster"]}
    if not spares:
        fail(f"{path} lists no spare")
    return spares


def spare_kinds(spares, cells):
    logic = sorted({spare["master"] for spare in spares.values()
                    if not cells[spare["master"]]["sequential"] and cells[spare["master"]]["functions"]
                    and not re.match(r"^TIE", spare["master"])})
    flops = sorted({spare["master"] for spare in spares.values() if cells[spare["master"]]["sequential"]})
    return logic, flops


# Cone: the gates of the change, as a module of plain logic
def cone(args):
    print(f"metal_eco: reading {len(args.lib)} Liberty files", flush=True)
    cells = read_liberty(args.lib)
    print(f"metal_eco: reading {args.old} and {args.new}", flush=True)
    old = read_verilog(args.old, cells)
    new = read_verilog(args.new, cells)
    print(f"metal_eco: reading {args.layout}", flush=True)
    layout = read_def(args.layout, cells)
    spares = read_spares(args.spares, cells)
    logic_kinds, flop_kinds = spare_kinds(spares, cells)
    print(f"metal_eco: {len(spares)} spares, logic kinds {', '.join(logic_kinds)}, flop kinds {', '.join(flop_kinds)}")

    with open(args.changed) as handle:
        changed = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    if not changed:
        fail(f"{args.changed} names no cell")
    print(f"metal_eco: {len(changed)} cells with changed inputs: {', '.join(changed)}")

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

    gates = {}
    registers = {}
    inputs = {}
    reused = {}

    def boundary(source):
        if source not in inputs:
            inputs[source] = f"in_{len(inputs)}"
        return inputs[source]

    # Give each net of the new netlist its place: a layout net, a new register or a gate of the cone
    def resolve(net):
        key = new_cones.key(net)
        if key in available:
            reused[available[key]] = key
            return ("layout", available[key])
        if key.startswith("register:"):
            instance, pin = key[len("register:"):].rsplit("/", 1)
            if instance in layout.instances:
                on_pin = layout.instances[instance][1].get(pin)
                if on_pin is None:
                    fail(f"register {instance} has no net on {pin} in the layout")
                reused[on_pin] = key
                return ("layout", on_pin)
            new_register(instance)
            return ("register", f"{instance}/{pin}")
        if key.startswith("port:"):
            return ("layout", key[len("port:"):])
        if not key.startswith("gate:"):
            fail(f"net {net} of the new netlist is {key}, which the layout lacks")
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        if instance not in gates:
            gates[instance] = None
            connections = {}
            for input_pin, connected in sorted(pins.items()):
                if pin_direction(cells, master, input_pin) != "output":
                    connections[input_pin] = resolve(connected)
            gates[instance] = (master, connections)
        return ("gate", f"{instance}/{pin}")

    # A new register takes a spare flop of its kind on the same clock
    def new_register(instance):
        if instance in registers:
            return
        master, pins = new.instances[instance]
        registers[instance] = None
        kind = function_name(master)
        offered = [flop for flop in flop_kinds if cells[flop]["clocked_on"] == cells[master]["clocked_on"]
                   and set(pin for pin in cells[master]["pins"]) <= set(cells[flop]["pins"])]
        if cells[master]["clocked_on"] is None or not offered:
            fail(f"the change needs {master} ({kind}, clocked on {cells[master]['clocked_on']}) for {instance}, "
                 f"and no spare offers that kind; the spare flops are {', '.join(flop_kinds)}, "
                 f"clocked on {', '.join(sorted({str(cells[flop]['clocked_on']) for flop in flop_kinds}))}")
        connections = {}
        for pin, connected in sorted(pins.items()):
            if connected is None or pin_direction(cells, master, pin) == "output":
                continue
            if pin in cells[master]["clocks"]:
                clock = new_cones.key(connected)
                if clock != f"port:{args.clock}":
                    driver = new.driver.get(connected)
                    if driver and function_name(new.instances[driver[0]][0]) == "INV" and \
                            new_cones.key(new.instances[driver[0]][1].get("A")) == f"port:{args.clock}":
                        clock = f"the falling edge of {args.clock}"
                    fail(f"the change needs a flop clocked by {clock} for {instance}, and no spare offers that kind; "
                         f"the spare flops run on the rising edge of {args.clock}")
                continue
            connections[pin] = resolve(connected)
        registers[instance] = (master, connections)

    # Resolve each changed input
    targets = []
    for instance in changed:
        for netlist, label in ((old, "old netlist"), (new, "new netlist"), (layout, "layout")):
            if instance not in netlist.instances:
                fail(f"{instance} is not in the {label}")
        master, pins = new.instances[instance]
        if not cells[master]["sequential"]:
            fail(f"{instance} is not a register, clock gate or macro")
        old_pins = old.instances[instance][1]
        layout_pins = layout.instances[instance][1]
        for pin, net in sorted(pins.items()):
            if net is None or pin in cells[master]["clocks"] or pin_direction(cells, master, pin) == "output":
                continue
            if old_pins.get(pin) is not None and old_cones.key(old_pins[pin]) == new_cones.key(net):
                continue
            source = resolve(net)
            if source != ("layout", layout_pins.get(pin)):
                targets.append({"cell": instance, "pin": pin, "source": source})
    if not targets:
        fail("the changed cells already have the new logic on every input")

    # Write the cone module
    # A gate output that a target or a new register reads is a module output.
    outputs = {}
    def operand(source):
        kind, name = source
        if kind == "gate":
            return "w_" + re.sub(r"\W", "_", name)
        return boundary(source)

    wanted = [target["source"] for target in targets]
    for master, connections in registers.values():
        wanted.extend(connections.values())
    for source in wanted:
        if source[0] == "gate" and source not in outputs:
            outputs[source] = f"out_{len(outputs)}"

    statements = []
    for instance, (master, connections) in sorted(gates.items()):
        if cells[master]["sequential"]:
            fail(f"the cone holds the sequential cell {instance} ({master}), which no spare offers")
        for pin, function in sorted(cells[master]["functions"].items()):
            if pin_direction(cells, master, pin) != "output":
                continue
            operands = {input_pin: operand(source) for input_pin, source in connections.items()}
            statements.append(f"  assign {operand(('gate', instance + '/' + pin))} = "
                              f"{verilog_function(function, operands)};")
        missing = [pin for pin, direction in cells[master]["pins"].items()
                   if direction == "output" and pin not in cells[master]["functions"]]
        if missing:
            fail(f"{master} has no function for {', '.join(missing)}")

    ports = sorted(inputs.values(), key=lambda name: int(name.split("_")[1])) + \
        sorted(outputs.values(), key=lambda name: int(name.split("_")[1]))
    lines = ["// Cone of a metal-only patch, written by scripts/metal_eco.py; do not edit.", "",
             f"module {args.module} ("]
    lines.append(",\n".join(f"  {'input ' if name.startswith('in_') else 'output'} logic {name}" for name in ports))
    lines.append(");")
    lines.append("")
    wires = sorted({operand(("gate", f"{instance}/{pin}")) for instance, (master, _) in gates.items()
                    for pin in cells[master]["functions"] if pin_direction(cells, master, pin) == "output"})
    for wire in wires:
        lines.append(f"  logic {wire};")
    lines.append("")
    lines.extend(statements)
    for source, name in sorted(outputs.items(), key=lambda item: int(item[1].split("_")[1])):
        lines.append(f"  assign {name} = {operand(source)};")
    lines.append("")
    lines.append("endmodule")
    with open(args.out_rtl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    def describe(source):
        kind, name = source
        if kind == "gate":
            return {"kind": "cone", "port": outputs[source]}
        return {"kind": kind, "name": name}

    record = {
        "module": args.module,
        "inputs": {name: {"kind": source[0], "name": source[1]} for source, name in inputs.items()},
        "targets": [{"cell": target["cell"], "pin": target["pin"], "source": describe(target["source"])}
                    for target in targets],
        "registers": {instance: {"master": master, "inputs": {pin: describe(source) for pin, source in connections.items()}}
                      for instance, (master, connections) in registers.items()},
        "gates_copied": len(gates),
        "layout_nets_reused": sorted(reused),
    }
    with open(args.out_json, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(args.out_kinds, "w") as handle:
        handle.write("\n".join(logic_kinds) + "\n")
    inverting = [kind for kind in logic_kinds if re.match(r"^(INV|BUF|NAND|NOR|AOI|OAI|XOR|XNOR)", kind)]
    with open(args.out_inverting_kinds, "w") as handle:
        handle.write("\n".join(inverting) + "\n")
    print(f"metal_eco: {len(targets)} inputs to move, {len(gates)} gates and {len(registers)} new registers in the cone, "
          f"{len(inputs)} cone inputs, {len(reused)} layout nets reused")
    print(f"metal_eco: wrote {args.out_rtl}, {args.out_json}, {args.out_kinds} and {args.out_inverting_kinds}")


# Cut: take the new registers out of the patched netlist for the comparison
# The comparison pairs registers one to one, so each register that only the
# patched netlist holds is removed there, and its output becomes an input port
# of both netlists, unread in the released one.
def cut(args):
    cells = read_liberty(args.lib)
    old = read_verilog(args.old, cells)
    new = read_verilog(args.new, cells)
    sequential = lambda netlist: {name for name, (master, _) in netlist.instances.items() if cells[master]["sequential"]}
    added = sorted(sequential(new) - sequential(old))
    removed = sorted(sequential(old) - sequential(new))
    if removed:
        fail(f"the change removes {len(removed)} registers, such as {removed[0]}; cut them from the comparison first")
    print(f"metal_eco: {len(added)} registers only in the patched netlist: {', '.join(added)}")
    texts = {}
    for path in (args.old, args.new):
        with open(path) as handle:
            texts[path] = handle.read()
    ports = []
    text = texts[args.new]
    for number, instance in enumerate(added):
        master, pins = new.instances[instance]
        escaped = "\\" + instance.replace("\\[", "[").replace("\\]", "]") if "\\" in instance or "." in instance else instance
        found = re.search(r"\n\s*" + re.escape(master) + r"\s+" + re.escape(escaped) + r"\s*\(.*?\);", text, re.S)
        if not found:
            fail(f"{args.new}: no statement for {instance}")
        text = text[:found.start()] + text[found.end():]
        for pin, net in pins.items():
            if net is None or pin_direction(cells, master, pin) != "output":
                continue
            port = f"metal_cut_{number}_{pin}"
            text = re.sub(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", port, text)
            ports.append(port)
    texts[args.new] = text
    for path, out in ((args.old, args.out_old), (args.new, args.out_new)):
        text = texts[path]
        header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
        if not header:
            fail(f"{path}: no module {args.top}")
        declarations = "".join(f"\n  input {port};" for port in ports)
        text = text[:header.end(1)] + "".join(f", {port}" for port in ports) + ");" + declarations + text[header.end():]
        with open(out, "w") as handle:
            handle.write(text)
    with open(args.out_registers, "w") as handle:
        handle.write("".join(f"{instance}\n" for instance in added))
    print(f"metal_eco: wrote {args.out_old} and {args.out_new} with {len(ports)} cut outputs")


# Mapped cone
def read_mapped(path, module, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"{path} holds no module {module}")
    body = match.group(1)
    body = body[body.index(";") + 1:]
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in ("input", "output", "wire", "logic"):
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns[verilog_name(left)] = verilog_name(right)
            continue
        found = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement)
        if not found:
            fail(f"{path}: unread statement: {statement[:80]}")
        master = found.group(1)
        if master not in cells:
            fail(f"{path}: {master} is in no Liberty file")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", found.group(3)):
            pins[pin.group(1)] = verilog_name(pin.group(2)) if pin.group(2).strip() else None
        instances[verilog_name(found.group(2))] = (master, pins)
    return instances, assigns


def constant(net):
    match = re.match(r"^1'b([01])$", net or "")
    return match.group(1) if match else None


# Assign: every mapped cell and new register to the nearest free spare of its kind
def assign(args):
    cells = read_liberty(args.lib)
    with open(args.cone_json) as handle:
        record = json.load(handle)
    print(f"metal_eco: reading {args.layout}", flush=True)
    layout = read_def(args.layout, cells)
    spares = read_spares(args.spares, cells)
    results = []
    for mapped in args.mapped:
        try:
            results.append(assign_one(args, mapped, cells, record, layout, spares))
        except MappingError as error:
            print(f"metal_eco: {mapped}: {error}")
    if not results:
        fail("no mapping of the change fits the spares")
    results.sort(key=lambda result: result[0])
    distance, mapped, write = results[0]
    print(f"metal_eco: keeping {mapped}, {distance / 1000:.1f} um from the spares to what they connect")
    write()


class MappingError(Exception):
    pass


def assign_one(args, mapped, cells, record, layout, spares):
    instances, assigns = read_mapped(mapped, record["module"], cells)
    print(f"metal_eco: {mapped}: {len(instances)} mapped cells, {len(record['registers'])} new registers", flush=True)
    for name, spare in spares.items():
        if name not in layout.instances:
            fail(f"spare {name} is not in the layout")
        if layout.instances[name][0] != spare["master"]:
            fail(f"spare {name} is {layout.instances[name][0]} in the layout and {spare['master']} in the table")

    # Spares that are still free: every input on a tie net or, for a flop's clock, on the tree
    free = defaultdict(list)
    for name, spare in spares.items():
        master, pins = layout.instances[name]
        if re.match(r"^TIE", master):
            continue
        used = False
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == "output":
                used = used or bool(net and layout.loads.get(net))
            elif pin not in cells[master]["clocks"]:
                used = used or not (net or "").startswith(args.prefix_spare)
        if not used:
            free[master].append(name)

    # Count the kinds
    needed = defaultdict(int)
    for master, _ in instances.values():
        needed[master] += 1
    for register in record["registers"].values():
        needed[args.flop] += 1
    short = [f"{count} of {master} (free {len(free.get(master, []))})" for master, count in sorted(needed.items())
             if count > len(free.get(master, []))]
    unoffered = [master for master in needed if master not in {spare["master"] for spare in spares.values()}]
    if unoffered:
        raise MappingError(f"the mapped change needs {', '.join(sorted(unoffered))}, which no spare offers")
    if short:
        raise MappingError(f"the change needs more spares than are free: {'; '.join(short)}")

    # Name the nets: cone ports and register outputs
    def layout_net(source):
        if source["kind"] == "layout":
            return source["name"]
        if source["kind"] == "register":
            return f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', source['name']).strip('_')}"
        fail(f"unread source {source}")

    port_nets = {}
    for port, source in record["inputs"].items():
        port_nets[port] = layout_net(source)
    net_of = {}
    counter = [0]

    def mapped_net(net):
        if net in port_nets:
            return port_nets[net]
        if net in assigns and assigns[net] in port_nets:
            return port_nets[assigns[net]]
        if net not in net_of:
            counter[0] += 1
            net_of[net] = f"{args.prefix}_net_{counter[0]}"
        return net_of[net]

    # The net behind each cone output
    out_nets = {}
    for port in {target["source"]["port"] for target in record["targets"] if target["source"]["kind"] == "cone"} | \
            {source["port"] for register in record["registers"].values() for source in register["inputs"].values()
             if source["kind"] == "cone"}:
        driver = assigns.get(port, port)
        if constant(driver):
            out_nets[port] = driver
        else:
            out_nets[port] = mapped_net(driver)

    def source_net(source):
        if source["kind"] == "cone":
            return out_nets[source["port"]]
        return layout_net(source)

    # Items to place: mapped cells and new registers, with their connections
    items = {}
    for name, (master, pins) in instances.items():
        connections = {}
        for pin, net in pins.items():
            if net is None:
                continue
            connections[pin] = net if constant(net) else mapped_net(net)
        items[name] = {"master": master, "pins": connections}
    for name, register in record["registers"].items():
        connections = {pin: source_net(source) for pin, source in register["inputs"].items()}
        connections["QN"] = layout_net({"kind": "register", "name": f"{name}/QN"})
        items[name] = {"master": args.flop, "pins": connections}

    # Places of the layout's pins on each net
    anchors = defaultdict(list)
    item_nets = {net for item in items.values() for net in item["pins"].values()}
    for net in item_nets:
        ends = []
        if net in layout.driver:
            ends.append(layout.driver[net][0])
        ends.extend(instance for instance, _ in layout.loads.get(net, []))
        for instance in ends:
            if instance in layout.locations and not instance.startswith(args.prefix_spare):
                anchors[net].append(layout.locations[instance])
    for target in record["targets"]:
        net = source_net(target["source"])
        if target["cell"] in layout.locations:
            anchors[net].append(layout.locations[target["cell"]])

    # Place each item at the centre of what it connects, then take the nearest free spare
    places = {}
    for _ in range(12):
        for name, item in items.items():
            points = []
            for net in item["pins"].values():
                points.extend(anchors.get(net, []))
                points.extend(places[other] for other, other_item in items.items()
                              if other != name and other in places and net in other_item["pins"].values())
            if points:
                places[name] = (sum(point[0] for point in points) / len(points),
                                sum(point[1] for point in points) / len(points))
    unplaced = [name for name in items if name not in places]
    if unplaced:
        raise MappingError(f"{len(unplaced)} mapped cells connect to nothing in the layout, such as {unplaced[0]}")

    chosen = {}
    order = sorted(items, key=lambda name: (-len([net for net in items[name]["pins"].values() if anchors.get(net)]), name))
    for name in order:
        master = items[name]["master"]
        x, y = places[name]
        candidates = [spare for spare in free[master] if spare not in chosen.values()]
        best = min(candidates, key=lambda spare: (abs(spares[spare]["x"] - x) + abs(spares[spare]["y"] - y), spare))
        chosen[name] = best

    # Measure the mapping: each spare's distance to the layout pins that it connects
    distance = 0
    for name, spare in chosen.items():
        for net in items[name]["pins"].values():
            for x, y in anchors.get(net, []):
                distance += abs(spares[spare]["x"] - x) + abs(spares[spare]["y"] - y)
    print(f"metal_eco: {mapped}: {distance / 1000:.1f} um from the spares to what they connect")

    def write():
        # Write the edits
        lines = ["# Metal-only edits, written by scripts/metal_eco.py; do not edit.",
                 f"# cone {args.cone_json}, mapped {mapped}, layout {args.layout}", ""]
        lines.append("# spare inputs and outputs")
        report = []
        for name in sorted(items):
            spare = chosen[name]
            master = items[name]["master"]
            cluster = spares[spare]["cluster"]
            report.append(f"  {spare:24s} {master:22s} {cluster}  {spares[spare]['x'] / 1000:8.3f} {spares[spare]['y'] / 1000:8.3f}  for {name}")
            for pin, net in sorted(items[name]["pins"].items()):
                value = constant(net)
                if value is not None:
                    net = f"{args.prefix_spare}{cluster}_{'high' if value == '1' else 'low'}"
                lines.append(f"metal_connect {{{spare}}} {pin} {{{net}}}")
        lines.append("")
        lines.append("# changed inputs")
        for target in record["targets"]:
            net = source_net(target["source"])
            if constant(net):
                fail(f"{target['cell']}/{target['pin']} becomes a constant, which needs a tie of its own")
            lines.append(f"metal_endpoint {{{target['cell']}}} {target['pin']} {{{net}}}")
        with open(args.edits, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        with open(args.report, "w") as handle:
            handle.write(f"spares used: {len(chosen)}\n")
            kinds = defaultdict(int)
            for name in items:
                kinds[items[name]["master"]] += 1
            for master, count in sorted(kinds.items()):
                handle.write(f"  {master:22s} {count:3d} of {len(free[master])} free\n")
            handle.write("spare, kind, cluster, x and y in um, and the cell that it stands for\n")
            handle.write("\n".join(report) + "\n")
            handle.write(f"inputs moved: {len(record['targets'])}\n")
            for target in record["targets"]:
                handle.write(f"  {target['cell']}/{target['pin']} -> {source_net(target['source'])}\n")
            handle.write(f"gates in the cone before mapping: {record['gates_copied']}\n")
            handle.write(f"layout nets reused: {len(record['layout_nets_reused'])}\n")
            for net in record["layout_nets_reused"]:
                handle.write(f"  {net}\n")
        print(f"metal_eco: {len(chosen)} spares used, {len(record['targets'])} inputs moved")
        print(f"metal_eco: wrote {args.edits} and {args.report}")

    return distance, mapped, write


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cone", help="write the gates of the change as one module")
    first.add_argument("--old", required=True, help="netlist of the released RTL's synthesis")
    first.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    first.add_argument("--layout", required=True, help="DEF of the released layout")
    first.add_argument("--changed", required=True, help="cells whose inputs changed, one a line")
    first.add_argument("--spares", required=True, help="table of the spare cells")
    first.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    first.add_argument("--clock", default="clk_core", help="clock port of the spare flops")
    first.add_argument("--module", default="metal_patch")
    first.add_argument("--out-rtl", required=True)
    first.add_argument("--out-json", required=True)
    first.add_argument("--out-kinds", required=True, help="the logic kinds of the spares, one a line, for synthesis")
    first.add_argument("--out-inverting-kinds", required=True, help="the inverting kinds and the buffer, for a second synthesis")
    zeroth = commands.add_parser("cut", help="take the new registers out of the netlists for the comparison")
    zeroth.add_argument("--old", required=True)
    zeroth.add_argument("--new", required=True)
    zeroth.add_argument("--lib", action="append", required=True)
    zeroth.add_argument("--top", default="jet_finder")
    zeroth.add_argument("--out-old", required=True)
    zeroth.add_argument("--out-new", required=True)
    zeroth.add_argument("--out-registers", required=True)
    second = commands.add_parser("assign", help="give the mapped cells their spares")
    second.add_argument("--cone-json", required=True)
    second.add_argument("--mapped", action="append", required=True,
                        help="netlist of the cone on spare kinds, once a mapping; the closest is kept")
    second.add_argument("--layout", required=True)
    second.add_argument("--spares", required=True)
    second.add_argument("--lib", action="append", required=True)
    second.add_argument("--flop", default="SDFHx1_ASAP7_75t_L", help="master of the spare flops")
    second.add_argument("--prefix", default="metal", help="prefix of the new nets")
    second.add_argument("--prefix-spare", default="spare_", help="prefix of the spares and their tie nets")
    second.add_argument("--edits", required=True)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "cut":
        cut(args)
    elif args.command == "cone":
        cone(args)
    else:
        assign(args)


if __name__ == "__main__":
    main()
