#!/usr/bin/env python3
"""Deliberate test fault: swap the x positions of pass-bus bits 100 and 101 in the pin order table."""

import sys


def main():
    path = sys.argv[1]
    with open(path) as table:
        lines = table.read().split("\n")
    header = lines[1].split(",")
    rows = {line.split(",")[0]: index for index, line in enumerate(lines) if line and not line.startswith("#")}
    if "100" not in rows or "101" not in rows:
        print(f"swap_pass_pins: {path} has no rows for bits 100 and 101")
        return 1
    first = lines[rows["100"]].split(",")
    second = lines[rows["101"]].split(",")
    for column in ("input_x_um", "output_x_um"):
        where = header.index(column)
        first[where], second[where] = second[where], first[where]
    lines[rows["100"]] = ",".join(first)
    lines[rows["101"]] = ",".join(second)
    with open(path, "w") as table:
        table.write("\n".join(lines))
    print(f"swap_pass_pins: bits 100 and 101 swapped in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
