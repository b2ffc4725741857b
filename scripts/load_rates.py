#!/usr/bin/env python3
# Register load rates on the workload

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

EVENT_CYCLES = 478
PHASES = [("updates", 0, 160), ("scan", 161, 416), ("results", 417, 447), ("tail", 448, 477)]
BIN_CYCLES = 32
BINS = [(first, min(first + BIN_CYCLES - 1, EVENT_CYCLES - 1)) for first in range(0, EVENT_CYCLES, BIN_CYCLES)]

# Cycle 2 is the first that the event counter shows: the opening start is
# judged in cycle 1, and the counter loads 2 at the edge that ends it.
COUNTER_FIRST = 2

KEYWORDS = {"module", "if", "else", "for", "assign", "always_ff", "always_comb", "logic", "input", "output",
            "localparam", "parameter", "function", "return", "case", "begin", "end", "import", "typedef"}


def fail(message):
    print(f"load_rates: FAIL: {message}")
    sys.exit(1)


def note(message):
    print(f"load_rates: {message}", flush=True)


# RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.scopes = set()
        self.instances = {}
        self.registers = defaultdict(set)


TOKEN = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b|\balways_ff\s*@\s*\(\s*posedge\s+(\w+)")
INSTANCE_HEAD = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*\)\s*)?(\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
TARGET = re.compile(r"(?:^|;|\bbegin\b|\belse\b|\))\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=(?!=)")


def parse_module(name, body):
    """Collect the generate scopes, instances and clocked variables of one module."""
    module = Module(name)
    stack = []
    always_clock = None
    always_depth = None
    instance = None
    for line in body.split("\n"):
        if instance is not None:
            connection = CONNECTION.match(line)
            if connection:
                instance["ports"][connection.group(1)] = connection.group(2).strip()
            if ");" in line:
                instance = None
            continue
        head = INSTANCE_HEAD.match(line)
        if head and head.group(1) not in KEYWORDS:
            scope = tuple(label for label in stack if label)
            instance = {"module": head.group(1), "scope": scope, "ports": {}}
            module.instances[head.group(2)] = instance
            continue

        # Walk the block tokens in order, then take the targets of the line
        for token in TOKEN.finditer(line):
            text = token.group(0)
            if text.startswith("always_ff"):
                always_clock = token.group(2)
            elif text.startswith("begin"):
                if always_clock is not None and always_depth is None:
                    always_depth = len(stack)
                    stack.append(None)
                elif always_depth is not None:
                    stack.append(None)
                else:
                    label = token.group(1)
                    stack.append(label)
                    if label:
                        module.scopes.add(tuple(item for item in stack if item))
            else:
                if not stack:
                    fail(f"module {name}: an end without a begin")
                stack.pop()
                if always_depth is not None and len(stack) == always_depth:
                    always_depth = None
                    always_clock = None
        if always_clock is not None:
            scope = tuple(label for label in (stack[:always_depth] if always_depth is not None else stack) if label)
            for target in TARGET.findall(line):
                module.registers[target].add((scope, always_clock))
            if always_depth is None and ";" in line and "<=" in line:
                always_clock = None
    if stack:
        fail(f"module {name}: {len(stack)} blocks left open")
    return module


def parse_rtl(folder):
    files = sorted(Path(folder).glob("*.sv"))
    if not files:
        fail(f"no RTL files in {folder}")
    modules = {}
    for path in files:
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = parse_module(match.group(1), match.group(2))
    if "jet_finder" not in modules:
        fail(f"{folder} has no module jet_finder")
    note(f"read {len(modules)} modules from {len(files)} files in {folder}")
    return modules


# Dump header

class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = {}
        self.variables = {}

    def path(self):
        names = []
        scope = self
        while scope.parent is not None:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))


def read_header(channel):
    root = Scope("", None)
    scope = root
    header = []
    for line in channel:
        header.append(line)
        if "$end" not in line:
            continue
        text = " ".join(header).split()
        header = []
        if not text:
            continue
        if text[0] == "$scope":
            child = scope.children.get(text[2]) or Scope(text[2], scope)
            scope.children[text[2]] = child
            scope = child
        elif text[0] == "$upscope":
            if scope.parent is None:
                fail("the dump closes more scopes than it opens")
            scope = scope.parent
        elif text[0] == "$var":
            scope.variables[text[4]] = (text[3], int(text[2]))
        elif text[0] == "$enddefinitions":
            return root
    fail("the dump ends inside its header")


def find_scope(root, dotted):
    scope = root
    for name in dotted.split("."):
        scope = scope.children.get(name)
        if scope is None:
            return None
    return scope


# Register groups

SCOPE_NAME = re.compile(r"^(\w+)(?:\[(\d+)\])?$")


def fold(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def collect_registers(modules, dut):
    """Walk the dump beside the RTL, and give each register its clock net and gate."""
    registers = []

    def walk(scope, module, scope_labels, instance_scope, unit):
        for name, (code, width) in sorted(scope.variables.items()):
            if not name.endswith("_q"):
                continue
            clocks = module.registers.get(name)
            if not clocks:
                fail(f"{scope.path()}.{name}: no always_ff block of module {module.name} assigns it")
            nets = {clock for _, clock in clocks}
            if len(nets) != 1:
                fail(f"{scope.path()}.{name}: assigned under several clocks {sorted(nets)}")
            net = nets.pop()
            always_scope = max((labels for labels, _ in clocks), key=len)
            registers.append({"path": f"{scope.path()}.{name}", "code": code, "bits": width, "unit": unit,
                              "clock": resolve_clock(module, instance_scope, scope, scope_labels, always_scope, net)})
        for child_name, child in sorted(scope.children.items()):
            match = SCOPE_NAME.match(child_name)
            label = match.group(1) if match else None
            if label and scope_labels + (label,) in module.scopes:
                walk(child, module, scope_labels + (label,), instance_scope, unit)
            elif child_name in module.instances and module.instances[child_name]["module"] in modules:
                child_module = modules[module.instances[child_name]["module"]]
                child_unit = relative(dut, child) if unit == "(top)" else unit
                walk(child, child_module, (), child, child_unit)

    def relative(top, scope):
        return scope.path()[len(top.path()) + 1:]

    walk(dut, modules["jet_finder"], (), dut, "(top)")
    return registers


def resolve_clock(module, instance_scope, scope, scope_labels, always_scope, net):
    """Find the dump signals of a register's clock: its gate, or the net itself."""
    for gate_name, gate in module.instances.items():
        if gate["module"] != "clock_gate" or gate["ports"].get("gated_clk") != net:
            continue
        if gate["scope"] != always_scope[:len(gate["scope"])]:
            continue
        if len(gate["scope"]) > len(scope_labels):
            fail(f"{scope.path()}: the gate {gate_name} sits in a generate scope below the register")
        gate_scope = instance_scope
        chain = []
        walker = scope
        while walker is not instance_scope:
            chain.append(walker.name)
            walker = walker.parent
        chain.reverse()
        for name in chain[:len(gate["scope"])]:
            gate_scope = gate_scope.children[name]
        gate_scope = gate_scope.children.get(gate_name)
        if gate_scope is None or "clk" not in gate_scope.variables or "enable" not in gate_scope.variables:
            fail(f"{scope.path()}: the dump lacks the clock gate {gate_name} or its clk and enable")
        return {"gate": gate_scope.path(), "root": gate_scope.variables["clk"][0],
                "enable": gate_scope.variables["enable"][0]}
    walker = scope
    while True:
        if net in walker.variables:
            return {"gate": None, "root": walker.variables[net][0], "enable": None}
        if walker is instance_scope:
            break
        walker = walker.parent
    fail(f"{scope.path()}: cannot find the clock net {net} in the dump")


# Value changes

def read_changes(channel, watched, clocks):
    """Note the times at which each watched signal changes and each clock rises."""
    changes = {code: [] for code in watched}
    samples = {code: [] for code in watched}
    rises = {code: [] for code in clocks}
    values = {}
    started = {}
    time = None
    first_time = None
    lines = 0

    def close_time():
        for code, old in started.items():
            new = values[code]
            if old is None:
                if code in samples:
                    samples[code].append((time, new))
                continue
            if new == old:
                continue
            if code in rises and old == "0" and new == "1":
                rises[code].append(time)
            if code in changes:
                changes[code].append(time)
                samples[code].append((time, new))
        started.clear()

    for line in channel:
        lines += 1
        if not line.endswith("\n"):
            fail(f"the dump is truncated: its last line ends without a newline ({line.strip()[:40]})")
        head = line[:1]
        if head == "#":
            if time is not None:
                close_time()
            try:
                time = int(line[1:])
            except ValueError:
                fail(f"line {lines} after the header is not a time: {line.strip()[:60]}")
            if first_time is None:
                first_time = time
            continue
        if head in "01xXzZ":
            value, code = head, line[1:].strip()
        elif head in "bBrR":
            fields = line[1:].split()
            if len(fields) != 2:
                fail(f"line {lines} after the header is not a value change: {line.strip()[:60]}")
            value, code = fields[0].lstrip("0") or "0", fields[1]
        elif head == "$" or line.strip() == "":
            continue
        else:
            fail(f"line {lines} after the header is not a value change: {line.strip()[:60]}")
        if code in changes or code in rises:
            if code not in started:
                started[code] = values.get(code)
            values[code] = value
    if time is None:
        fail("the dump holds no time step")
    close_time()
    return changes, samples, rises, first_time, time


def value_before(samples, times, when):
    """The value of a sampled signal just before a time."""
    index = bisect.bisect_left(times, when) - 1
    return samples[index][1] if index >= 0 else None


def value_at(samples, times, when):
    """The value of a sampled signal just after a time."""
    index = bisect.bisect_right(times, when) - 1
    return samples[index][1] if index >= 0 else None


def main():
    parser = argparse.ArgumentParser(description="Register load rates on the workload dump of the RTL")
    parser.add_argument("rtl", help="folder of the RTL that the dump was simulated from")
    parser.add_argument("vcd", help="workload dump of the design")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--scope", default="jet_finder_tb.dut", help="scope of the design in the dump")
    parser.add_argument("--clock", default="clk_core", help="clock whose cycles are counted")
    parser.add_argument("--other-clock", default="clk_fab", help="second clock of the design")
    parser.add_argument("--counter", default="u_sequencer.event_cycle_q", help="event counter under the scope")
    args = parser.parse_args()

    # Read the RTL and the dump's header
    modules = parse_rtl(args.rtl)
    vcd = Path(args.vcd)
    if not vcd.is_file() or vcd.stat().st_size == 0:
        fail(f"the dump {vcd} is missing or empty")
    note(f"reading {vcd} ({vcd.stat().st_size / 1e6:.1f} MB)")
    channel = vcd.open()
    root = read_header(channel)
    dut = find_scope(root, args.scope)
    if dut is None:
        fail(f"the dump has no scope {args.scope}")
    clock_codes = {}
    for name in (args.clock, args.other_clock):
        if name not in dut.variables:
            fail(f"the dump has no clock {name} in {args.scope}")
        clock_codes[name] = dut.variables[name][0]
    counter_scope, _, counter_name = args.counter.rpartition(".")
    counter_holder = find_scope(dut, counter_scope) if counter_scope else dut
    if counter_holder is None or counter_name not in counter_holder.variables:
        fail(f"the dump has no event counter {args.counter}")
    counter_code = counter_holder.variables[counter_name][0]

    # Group the registers
    registers = collect_registers(modules, dut)
    if not registers:
        fail(f"no register (a variable ending in _q) under {args.scope}")
    note(f"{len(registers)} registers, {sum(register['bits'] for register in registers)} bits, "
         f"{len({fold(register['path']) for register in registers})} groups")

    # Read the value changes
    watched = {register["code"] for register in registers} | {counter_code}
    watched |= {register["clock"]["enable"] for register in registers if register["clock"]["enable"]}
    roots = set(clock_codes.values()) | {register["clock"]["root"] for register in registers}
    changes, samples, rises, start, end = read_changes(channel, watched, roots)
    channel.close()
    note(f"dump from {start} ps to {end} ps")

    # Tie each register's clock to one of the two clocks
    names_of_root = {}
    for code in roots:
        for name, clock_code in clock_codes.items():
            if code == clock_code or rises[code] == rises[clock_code]:
                names_of_root[code] = name
                break
        else:
            fail(f"a register clock (dump code {code}) follows neither {args.clock} nor {args.other_clock}")
    edges = {name: [time for time in rises[code] if time > start] for name, code in clock_codes.items()}
    core_edges = edges[args.clock]
    if not core_edges:
        fail(f"{args.clock} has no rising edge in the dump, so there are zero cycles")
    if len(core_edges) > 1:
        periods = sorted(later - earlier for earlier, later in zip(core_edges, core_edges[1:]))
        period = periods[len(periods) // 2]
    else:
        period = 0
    note(f"{args.clock}: {len(core_edges)} cycles of {period} ps; {args.other_clock}: {len(edges[args.other_clock])} cycles")

    # Number the event cycles
    counter_samples = samples[counter_code]
    counter_times = [time for time, _ in counter_samples]

    def counter_before(index):
        value = value_before(counter_samples, counter_times, core_edges[index])
        return int(value, 2) if value and set(value) <= {"0", "1"} else None

    event_cycle = [None] * len(core_edges)
    counts = [counter_before(index) for index in range(len(core_edges))]
    openings = [index for index in range(1, len(core_edges)) if counts[index] == COUNTER_FIRST and counts[index - 1] != COUNTER_FIRST]
    if not openings:
        fail(f"the event counter {args.counter} never starts an event")
    for number, index in enumerate(openings):
        first = index - COUNTER_FIRST
        following = openings[number + 1] - COUNTER_FIRST if number + 1 < len(openings) else len(core_edges)
        for cycle in range(EVENT_CYCLES):
            position = first + cycle
            if position >= following or position >= len(core_edges):
                break
            if position >= 0:
                event_cycle[position] = cycle
            if cycle >= COUNTER_FIRST and counts[position] != cycle:
                fail(f"the event counter shows {counts[position]} in cycle {cycle} of event {number + 1}")
    last_cycle = event_cycle[-1]
    if last_cycle is not None and last_cycle < EVENT_CYCLES - 1:
        fail(f"the dump ends in cycle {last_cycle} of event {len(openings)}, so it is truncated or the workload stopped early")
    complete = sum(1 for number, index in enumerate(openings)
                   if index - COUNTER_FIRST + EVENT_CYCLES <= len(core_edges) or
                   (number + 1 < len(openings) and openings[number + 1] - index <= EVENT_CYCLES))
    outside = sum(1 for cycle in event_cycle if cycle is None)
    note(f"{len(openings)} events open in the dump, {complete} run to cycle 477; the dump ends in "
         f"{'cycle ' + str(last_cycle) if last_cycle is not None else 'no event'}")

    # Find the cycles in which each register loads
    edge_index = {name: {time: index for index, time in enumerate(times)} for name, times in edges.items()}
    off_edge = 0
    for register in registers:
        clock = names_of_root[register["clock"]["root"]]
        register["clock_name"] = clock
        loads = set()
        for time in changes[register["code"]]:
            index = edge_index[clock].get(time)
            if index is None:
                off_edge += 1
            else:
                loads.add(index)
        register["loads"] = loads
        register["cycles"] = len(edges[clock])
        enable = register["clock"]["enable"]
        if enable:
            enable_times = [time for time, _ in samples[enable]]
            register["enabled"] = sum(1 for time in edges[clock]
                                      if value_before(samples[enable], enable_times, time) == "1")

    # Fold the groups
    groups = {}
    for register in registers:
        group = groups.setdefault(fold(register["path"][len(args.scope) + 1:]), {
            "instances": 0, "bits": 0, "clock": register["clock_name"], "unit": fold(register["unit"]),
            "gate": fold(register["clock"]["gate"][len(args.scope) + 1:]) if register["clock"]["gate"] else "",
            "weighted_load": 0.0, "idle_bits": 0.0, "any": set(), "cycles": register["cycles"], "enabled": 0, "gated": 0})
        share = len(register["loads"]) / register["cycles"] if register["cycles"] else 0.0
        group["instances"] += 1
        group["bits"] += register["bits"]
        group["weighted_load"] += register["bits"] * share
        group["idle_bits"] += register["bits"] * (1.0 - share)
        group["any"] |= register["loads"]
        if "enabled" in register:
            group["enabled"] += register["enabled"]
            group["gated"] += register["cycles"]
    for name, group in groups.items():
        if group["cycles"] == 0:
            fail(f"{name}: its clock {group['clock']} has zero cycles in the dump")
        group["load"] = group["weighted_load"] / group["bits"]
        group["any_share"] = len(group["any"]) / group["cycles"]
        group["enable"] = group["enabled"] / group["gated"] if group["gated"] else None

    # Place each unit's loads in the event schedule
    # A load at the edge that ends event cycle k counts in cycle k, and a clk_fab
    # load in the clk_core cycle that its edge falls in.
    unit_loads = defaultdict(set)
    unit_bits = defaultdict(int)
    for register in registers:
        unit = register["unit"]
        unit_bits[unit] += register["bits"]
        if register["clock_name"] == args.clock:
            unit_loads[unit] |= register["loads"]
        else:
            for index in register["loads"]:
                position = bisect.bisect_left(core_edges, edges[register["clock_name"]][index])
                if position < len(core_edges):
                    unit_loads[unit].add(position)
    windows = [(f"{first}-{last}", first, last) for _, first, last in PHASES] + [(f"{first}-{last}", first, last) for first, last in BINS]
    cycles_in = {label: [index for index, cycle in enumerate(event_cycle) if cycle is not None and first <= cycle <= last]
                 for label, first, last in windows}
    outside_cycles = [index for index, cycle in enumerate(event_cycle) if cycle is None]

    def shares(unit):
        result = {}
        for label, _, _ in windows:
            indices = cycles_in[label]
            result[label] = sum(1 for index in indices if index in unit_loads[unit]) / len(indices) if indices else None
        result["outside"] = (sum(1 for index in outside_cycles if index in unit_loads[unit]) / len(outside_cycles)
                             if outside_cycles else None)
        result["all"] = len(unit_loads[unit]) / len(core_edges)
        return result

    units = sorted(unit_bits)
    unit_shares = {unit: shares(unit) for unit in units}

    # Write the reports
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    group_names = sorted(groups)

    with (out / "load_rates.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "unit", "instances", "bits", "clock", "cycles", "load_percent", "any_instance_percent",
                         "gate", "enable_percent", "idle_bits"])
        for name in group_names:
            group = groups[name]
            writer.writerow([name, group["unit"], group["instances"], group["bits"], group["clock"], group["cycles"],
                             f"{100 * group['load']:.3f}", f"{100 * group['any_share']:.3f}", group["gate"],
                             "" if group["enable"] is None else f"{100 * group['enable']:.3f}", f"{group['idle_bits']:.1f}"])
    with (out / "load_rates_phases.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "bits", "all_percent"] + [label for label, _, _ in windows] + ["outside"])
        for unit in units:
            row = unit_shares[unit]
            writer.writerow([unit, unit_bits[unit], f"{100 * row['all']:.3f}"] +
                            ["" if row[label] is None else f"{100 * row[label]:.3f}" for label, _, _ in windows] +
                            ["" if row["outside"] is None else f"{100 * row['outside']:.3f}"])

    def percent(value, width=7):
        return f"{'-':>{width}}" if value is None else f"{100 * value:{width}.1f}"

    lines = []
    lines.append(f"Register load rates of the workload, RTL from {args.rtl}")
    lines.append(f"Dump {vcd} of {args.scope}, {start} to {end} ps.")
    lines.append(f"{args.clock}: {len(core_edges)} cycles of {period} ps. {args.other_clock}: {len(edges[args.other_clock])} cycles.")
    lines.append(f"Events: {len(openings)} open in the dump, {complete} run to cycle 477, {outside} {args.clock} cycles outside an event.")
    lines.append(f"Registers: {len(registers)} variables ending in _q, {sum(unit_bits.values())} bits, {len(groups)} groups.")
    lines.append("A register loads in a cycle when any bit changes at its clock's rising edge. A folded group gives the")
    lines.append("bit-weighted mean over its instances, and 'any' the share of cycles in which one of them loads. Shares")
    lines.append(f"are of the group's own clock's cycles. Value changes off a clock edge: {off_edge}.")
    lines.append("")
    name_width = max(len(name) for name in group_names)
    gate_width = max(4, max(len(groups[name]["gate"]) for name in group_names))
    header = f"{'group':<{name_width}}  {'inst':>4} {'bits':>5} {'clock':<8} {'load %':>7} {'any %':>7}  {'gate':<{gate_width}} {'enable %':>8} {'bits x idle':>11}"
    lines.append("Register groups")
    lines.append(header)
    lines.append("-" * len(header))
    for name in group_names:
        group = groups[name]
        lines.append(f"{name:<{name_width}}  {group['instances']:>4} {group['bits']:>5} {group['clock']:<8} {percent(group['load'])} "
                     f"{percent(group['any_share'])}  {group['gate'] or '-':<{gate_width}} {percent(group['enable'], 8)} {group['idle_bits']:>11.1f}")
    lines.append("")

    unit_width = max(len(unit) for unit in units)
    lines.append("Share of the cycles of each event phase in which any register of the unit loads, %")
    lines.append("Phases: 0-160 track updates, 161-416 cluster scan, 417-447 merge, best slice, CORDIC and the first")
    lines.append("result words, 448-477 the last result words and the wait for the next event. 'all' counts every")
    lines.append(f"{args.clock} cycle of the dump, and 'outside' those in no event.")
    header = (f"{'unit':<{unit_width}} {'bits':>5} {'all':>6} " + " ".join(f"{label:>8}" for label, _, _ in windows[:len(PHASES)]) +
              f" {'outside':>8}")
    lines.append(header)
    lines.append("-" * len(header))
    for unit in units:
        row = unit_shares[unit]
        lines.append(f"{unit:<{unit_width}} {unit_bits[unit]:>5} {percent(row['all'], 6)} " +
                     " ".join(percent(row[label], 8) for label, _, _ in windows[:len(PHASES)]) + f" {percent(row['outside'], 8)}")
    lines.append("")
    lines.append(f"The same in {BIN_CYCLES}-cycle bins of the event, %")
    bin_labels = [label for label, _, _ in windows[len(PHASES):]]
    header = f"{'unit':<{unit_width}} " + " ".join(f"{label.split('-')[0]:>5}" for label in bin_labels)
    lines.append(header)
    lines.append("-" * len(header))
    for unit in units:
        row = unit_shares[unit]
        lines.append(f"{unit:<{unit_width}} " + " ".join(percent(row[label], 5) for label in bin_labels))
    lines.append("")

    lines.append("Where gating can save: bits x idle share (bits times the share of cycles without a load), largest first")
    ranked = sorted(group_names, key=lambda name: -groups[name]["idle_bits"])
    header = f"{'rank':>4}  {'group':<{name_width}} {'bits':>5} {'idle %':>7} {'bits x idle':>11} {'cumulative':>10}  gate"
    lines.append(header)
    lines.append("-" * len(header))
    total_idle = sum(group["idle_bits"] for group in groups.values())
    running = 0.0
    for rank, name in enumerate(ranked, 1):
        group = groups[name]
        running += group["idle_bits"]
        lines.append(f"{rank:>4}  {name:<{name_width}} {group['bits']:>5} {percent(1 - group['load'])} {group['idle_bits']:>11.1f} "
                     f"{100 * running / total_idle:>9.1f}%  {group['gate'] or '-'}")
    lines.append(f"Total bits x idle: {total_idle:.1f} of {sum(unit_bits.values())} bits; already behind a gate: "
                 f"{sum(group['idle_bits'] for group in groups.values() if group['gate']):.1f}")

    (out / "load_rates.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    note(f"PASS, reports in {out}/load_rates.txt, load_rates.csv and load_rates_phases.csv")


if __name__ == "__main__":
    main()
