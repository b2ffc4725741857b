#!/usr/bin/env python3
"""Deliberate test fault: move one read data register of the final layout 14.58 um east."""

import re
import sys

# The cell name carries the flop kind after the RTL name ($_DFF_P_, or $_DFFE_PP_ behind a clock gate)
REGISTER = r"g_bank\[0\].u_update.read_data_q\[10\]$"
SHIFT_DBU = 14580


def main():
    path = sys.argv[1]
    with open(path) as layout:
        text = layout.read()
    pattern = re.compile(r"(- " + re.escape(REGISTER) + r"\S* \S+ \+ (?:FIXED|PLACED|FIRM) \( )(\d+) (\d+)( \))")
    match = pattern.search(text)
    if not match:
        print(f"move_slice_register: {REGISTER} is not placed in {path}")
        return 1
    moved = f"{match.group(1)}{int(match.group(2)) + SHIFT_DBU} {match.group(3)}{match.group(4)}"
    with open(path, "w") as layout:
        layout.write(text[:match.start()] + moved + text[match.end():])
    print(f"move_slice_register: moved {REGISTER} by {SHIFT_DBU / 1000:.2f} um in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
