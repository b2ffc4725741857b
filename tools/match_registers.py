#!/usr/bin/env python3
# Register match of a netlist with its synthesis

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(?:cell\s*\(\s*\"?([\w$]+)\"?\s*\)|(ff|latch|ff_bank|latch_bank)\s*\()", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def storage_cells(libraries):
    cells = set()
    for path in libraries:
        current = None
        with open_text(path) as handle:
            text = handle.read()
        for cell, _ in GROUP.findall(text):
            if cell:
                current = cell
            elif current:
                cells.add(current)
    return cells


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def netlist_registers(path, cells):
    with open(path) as handle:
        text = handle.read()
    return {plain_name(name) for cell, name in INSTANCE.findall(text) if cell in cells}


def record_registers(path):
    kept = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"match_registers: unreadable line in {path}: {line.strip()}")
            if fields[1] == "kept":
                kept.add(plain_name(fields[2]))
    return kept


def sample(names):
    listed = sorted(names)
    more = f" and {len(listed) - 3} more" if len(listed) > 3 else ""
    return ", ".join(listed[:3]) + more


def main():
    parser = argparse.ArgumentParser(description="Check that a netlist holds the registers that synthesis kept, and no others.")
    parser.add_argument("netlist")
    parser.add_argument("--record", required=True, help="register record of the synthesis")
    parser.add_argument("--lib", action="append", required=True, help="cell library, once a file")
    parser.add_argument("--spare-prefix", default=None, help="name prefix of spare registers, which are left out")
    args = parser.parse_args()

    # Read the register cells of the libraries
    cells = storage_cells(args.lib)
    if not cells:
        sys.exit("match_registers: the libraries define no flip-flop or latch")
    print(f"match_registers: {len(cells)} register cells in {len(args.lib)} libraries")

    # Compare the register instances
    expected = record_registers(args.record)
    found = netlist_registers(args.netlist, cells)
    if args.spare_prefix:
        spares = {name for name in found if name.startswith(args.spare_prefix)}
        found -= spares
        print(f"match_registers: {len(spares)} spare registers left out")
    if not expected:
        sys.exit(f"match_registers: {args.record} lists no kept register")
    extra = found - expected
    missing = expected - found
    if extra or missing:
        print(f"match_registers: {args.netlist} was not made from the synthesis of {args.record}")
        if extra:
            print(f"  {len(extra)} registers that synthesis did not keep: {sample(extra)}")
        if missing:
            print(f"  {len(missing)} registers of the synthesis are missing: {sample(missing)}")
        print("  Bring the synthesis and the layout up to date with the RTL, then write the netlist again.")
        sys.exit(1)
    print(f"match_registers: {args.netlist} holds the {len(found)} registers that synthesis kept")


if __name__ == "__main__":
    main()
