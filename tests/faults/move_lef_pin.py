#!/usr/bin/env python3
"""Deliberate test fault: move one pass-bus pin of the hand-off abstract by 0.216 um."""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as abstract:
        text = abstract.read()
    pin = re.search(r"^  PIN pass_in_data\[17\]\n.*?^  END pass_in_data\[17\]\n", text, flags=re.M | re.S)
    if not pin:
        print(f"move_lef_pin: {path} has no pin pass_in_data[17]")
        return 1

    def shift(match):
        values = [float(value) for value in match.group(1).split()]
        return "RECT  " + " ".join(f"{value + (0.216 if index % 2 == 0 else 0):.3f}" for index, value in enumerate(values)) + " ;"

    moved, count = re.subn(r"RECT\s+([-\d. ]+?)\s*;", shift, pin.group(0))
    if count == 0:
        print(f"move_lef_pin: pin pass_in_data[17] has no rectangle in {path}")
        return 1
    with open(path, "w") as abstract:
        abstract.write(text[:pin.start()] + moved + text[pin.end():])
    print(f"move_lef_pin: pass_in_data[17] moved 0.216 um east in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
