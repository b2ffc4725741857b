#!/usr/bin/env python3
"""Deliberate test fault: raise the setup check of track0_valid in a timing model by 50 ps."""

import re
import sys

PIN = "track0_valid"
KIND = "setup_rising"
DELTA_PS = 50.0


def main():
    path = sys.argv[1]
    with open(path) as model:
        lines = model.read().split("\n")
    in_pin = in_timing = in_table = False
    kind = None
    edited = 0
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("pin("):
            in_pin = text.startswith(f'pin("{PIN}")')
        if in_pin and text.startswith("timing()"):
            in_timing = True
            kind = None
        if in_pin and in_timing and text.startswith("timing_type"):
            kind = text.split(":")[1].strip(" ;")
        if in_pin and kind == KIND and text.startswith(("rise_constraint", "fall_constraint")):
            in_table = True
        if in_table and '"' in line:
            values = re.sub(r'"([-0-9.,e]+)"',
                            lambda match: '"' + ",".join(f"{float(value) + DELTA_PS:g}"
                                                         for value in match.group(1).split(",")) + '"', line)
            edited += values != line
            lines[index] = values
        if in_table and text == "}":
            in_table = False
    if edited == 0:
        print(f"edit_model_arc: no {KIND} table of {PIN} in {path}")
        return 1
    with open(path, "w") as model:
        model.write("\n".join(lines))
    print(f"edit_model_arc: {edited} rows of the {KIND} tables of {PIN} raised by {DELTA_PS:g} ps in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
