#!/usr/bin/env python3
"""Deliberate test fault: tie the test enable of every clock gate in the final netlist low."""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as netlist:
        text = netlist.read()
    gates = 0

    def tie(match):
        nonlocal gates
        gates += 1
        return re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(0))

    text = re.sub(r"ICGx\w+ [^;]*;", tie, text)
    if gates == 0:
        print(f"tie_scan_enable_low: no clock gate in {path}")
        return 1
    with open(path, "w") as netlist:
        netlist.write(text)
    print(f"tie_scan_enable_low: {gates} clock gates tied off in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
