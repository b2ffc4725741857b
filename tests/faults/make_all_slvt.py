#!/usr/bin/env python3
"""Deliberate test fault: give every LVT cell of the final layout its SLVT master."""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as layout:
        text = layout.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"make_all_slvt: {path} has no COMPONENTS section")
        return 1
    section, count = re.subn(r"(\S+)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", text[start:end])
    if count == 0:
        print(f"make_all_slvt: no LVT cell in {path}")
        return 1
    with open(path, "w") as layout:
        layout.write(text[:start] + section + text[end:])
    print(f"make_all_slvt: {count} cells made SLVT in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
