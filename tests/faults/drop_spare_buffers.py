#!/usr/bin/env python3
"""Deliberate test fault: take every spare buffer and inverter out of the spare table."""

import sys

KINDS = ("_buf_", "_inv_")


def main():
    path = sys.argv[1]
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("name\t"):
        print(f"drop_spare_buffers: {path} has no header line")
        return 1
    kept = [lines[0]] + [line for line in lines[1:] if not any(kind in line.split("\t")[0] for kind in KINDS)]
    dropped = len(lines) - len(kept)
    if dropped == 0:
        print(f"drop_spare_buffers: no spare buffer or inverter in {path}")
        return 1
    with open(path, "w") as table:
        table.write("\n".join(kept) + "\n")
    print(f"drop_spare_buffers: took {dropped} spare buffers and inverters out of {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
