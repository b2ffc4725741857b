#!/usr/bin/env python3
# Netlist copy without one output port, the physical cells and the spares

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with an output port turned into a wire "
                                     "and the instances of physical cells left out.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--physical", action="append", default=[], help="a cell without pins, once a cell")
    parser.add_argument("--spare-prefix", default=None, help="name prefix of spare cells, which are left out")
    parser.add_argument("--spare-output", action="append", default=[], help="an output pin of the spare cells")
    parser.add_argument("--spare-used", default=None,
                        help="table of the spares that a metal-only change used, which are kept as logic")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: module {args.top} not found in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"drop_output: {args.top} has no port {args.port}")
    kept = ", ".join(port for port in ports if port != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn the declaration into a wire
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(args.port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + args.port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {args.port} in {args.netlist}")

    # Leave out the physical cells
    # An instance of such a cell that connects anything is refused rather than dropped.
    removed = 0
    for cell in args.physical:
        instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n?", re.M | re.S)
        connected = [match.group(1) for match in instance.finditer(text) if match.group(2).strip()]
        if connected:
            sys.exit(f"drop_output: {len(connected)} instances of {cell} connect pins, such as {connected[0]}")
        text, count = instance.subn("", text)
        removed += count
        print(f"drop_output: left out {count} instances of {cell}")

    # Leave out the spare cells
    # A spare whose output net reaches any other cell is refused rather than dropped.
    if args.spare_prefix:
        used = set()
        if args.spare_used:
            with open(args.spare_used) as handle:
                rows = handle.read().splitlines()
            if not rows or rows[0].split("\t")[0] != "spares":
                sys.exit(f"drop_output: {args.spare_used} does not begin with a spares column")
            for row in rows[1:]:
                used.update(row.split("\t")[0].split(","))
        instance = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(" + re.escape(args.spare_prefix) + r"[\w$]*)\s*\((.*?)\);[ \t]*\n?",
                              re.M | re.S)
        kept_spares = {match.group(1) for match in instance.finditer(text)} & used
        if kept_spares != used:
            sys.exit(f"drop_output: {len(used - kept_spares)} used spares are not in {args.netlist}, "
                     f"such as {sorted(used - kept_spares)[0]}")
        if used:
            print(f"drop_output: kept {len(used)} spares that the metal-only change used, as logic")
        spares = [match for match in instance.finditer(text) if match.group(1) not in used]
        outputs = set()
        for match in spares:
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(2)):
                if pin in args.spare_output and net:
                    outputs.add(net)
        text = instance.sub(lambda match: match.group(0) if match.group(1) in used else "", text)
        for net in sorted(outputs):
            if re.search(r"\(\s*" + re.escape(net) + r"\s*\)", text):
                sys.exit(f"drop_output: the spare output net {net} reaches another cell")
        print(f"drop_output: left out {len(spares)} spare cells, whose {len(outputs)} output nets reach no other cell")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"drop_output: wrote {args.output} without the output {args.port} and {removed} physical cells")


if __name__ == "__main__":
    main()
