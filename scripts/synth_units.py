#!/usr/bin/env python3
"""Cells, area and flops of a synthesized netlist by unit."""

import argparse
import gzip
import re
import sys
from collections import defaultdict


def say(text):
    print(f"synth_units: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


# Read the area and the output pins of every cell
def read_liberty(paths):
    areas = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not areas:
        fail("no cell areas in the libraries")
    return areas, outputs


# Read the instances of the flat netlist
def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in {"input", "output", "wire", "assign", "inout"}:
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
        instances.append((cell, name.lstrip("\\"), connections))
    if not instances:
        fail(f"no instances in {path}")
    return instances


# Name the unit of a register: its top-level instance, with the banks joined
def unit_of(name):
    if "." not in name:
        return None
    match = re.match(r"g_bank\[\d+\]\.(\w+)\.", name)
    if match:
        return f"g_bank[*].{match.group(1)}"
    return name.split(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    arguments = parser.parse_args()

    areas, outputs = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist, arguments.top)
    say(f"{len(instances)} instances of {arguments.top} in {arguments.netlist}")

    # Find each net's loads, and the unit of each sequential cell
    loads = defaultdict(list)
    driven = {}
    units = {}
    for index, (cell, name, connections) in enumerate(instances):
        if cell not in areas:
            fail(f"{name} is a {cell}, which no library holds")
        sequential = bool(re.match(r"(DFF|SDF|ICG|DHL|DLL)", cell)) or not outputs[cell] or "sram" in cell
        for pin, net in connections.items():
            if pin in outputs[cell]:
                driven[index] = driven.get(index, []) + [net]
            else:
                loads[net].append(index)
        if sequential:
            units[index] = unit_of(name)

    # Give each clock gate the unit of the registers it clocks
    for index, (cell, name, connections) in enumerate(instances):
        if cell.startswith("ICG"):
            clocked = {units.get(load) for net in driven.get(index, []) for load in loads[net]} - {None}
            units[index] = clocked.pop() if len(clocked) == 1 else "(shared)"

    # Give each logic cell the units of the registers it feeds
    reach = {}

    def reached(index):
        if index in units:
            return {units[index]} - {None}
        if index in reach:
            return reach[index]
        reach[index] = set()
        found = set()
        for net in driven.get(index, []):
            for load in loads[net]:
                found |= reached(load)
        reach[index] = found
        return found

    sys.setrecursionlimit(200000)
    totals = defaultdict(lambda: [0, 0.0, 0])
    for index, (cell, name, connections) in enumerate(instances):
        if index in units:
            unit = units[index] or "(top)"
        else:
            found = reached(index)
            unit = found.pop() if len(found) == 1 else ("(outputs)" if not found else "(shared)")
        entry = totals[unit]
        entry[0] += 1
        entry[1] += areas[cell]
        if re.match(r"(DFF|SDF)", cell):
            entry[2] += 1

    # Report
    print(f"{'unit':28s} {'cells':>8s} {'area um2':>10s} {'flops':>7s}")
    for unit in sorted(totals):
        cells, area, flops = totals[unit]
        print(f"{unit:28s} {cells:8d} {area:10.1f} {flops:7d}")
    cells = sum(entry[0] for entry in totals.values())
    area = sum(entry[1] for entry in totals.values())
    flops = sum(entry[2] for entry in totals.values())
    print(f"{'total':28s} {cells:8d} {area:10.1f} {flops:7d}")
    if cells != len(instances):
        fail(f"{cells} cells counted of {len(instances)}")
    say("PASS")


if __name__ == "__main__":
    main()
