#!/usr/bin/env python3
"""Deliberate test fault: move the first spare flop of the final layout 10 sites east."""

import re
import sys

SITES = 10
SITE_WIDTH_UM = 0.054


def main():
    path = sys.argv[1]
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if not units:
        print(f"move_spare_cell: {path} has no UNITS DISTANCE MICRONS line")
        return 1
    shift = round(SITES * SITE_WIDTH_UM * int(units.group(1)))

    # Take the first spare flop in the file
    pattern = re.compile(r"(- (spare_k\d+_flop_\d+) \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    match = pattern.search(text)
    if not match:
        print(f"move_spare_cell: no placed spare flop in {path}")
        return 1
    name, x, y = match.group(2), int(match.group(3)), int(match.group(4))
    moved = f"{match.group(1)}{x + shift} {y}{match.group(5)}"
    with open(path, "w") as layout:
        layout.write(text[:match.start()] + moved + text[match.end():])
    print(f"move_spare_cell: moved {name} from ( {x} {y} ) to ( {x + shift} {y} ), "
          f"{SITES} sites ({shift / int(units.group(1)):.2f} um) east, in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
