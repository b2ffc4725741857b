#!/usr/bin/env python3
# Pass bus pin order table

import argparse
import csv
import os
import re
import sys
from decimal import Decimal

from check_lef import InputError, read_def

COLUMNS = ["bit", "input", "input_layer", "input_edge", "input_x_um",
           "output", "output_layer", "output_edge", "output_x_um"]


def say(text):
    print(f"pass_pin_table: {text}", flush=True)


def microns(value, units):
    exact = Decimal(value) / Decimal(units)
    rounded = exact.quantize(Decimal("0.001"))
    return str(rounded if rounded == exact else exact)


# Name the die edges that a pin shape touches
def edges(box, die):
    x1, y1, x2, y2 = box
    touched = [name for name, hit in (("south", y1 == 0), ("north", y2 == die[1]),
                                      ("west", x1 == 0), ("east", x2 == die[0])) if hit]
    return "+".join(touched) or "inside"


def main():
    parser = argparse.ArgumentParser(description="Write the pass bus pin order of a DEF as CSV.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("table", metavar="CSV")
    parser.add_argument("--pass-bits", type=int, default=384)
    arguments = parser.parse_args()

    try:
        say(f"reading {arguments.def_file}")
        layout = read_def(arguments.def_file, sections=("PINS",))
    except InputError as error:
        say(error)
        say("FAIL")
        return 1
    units = layout["units"]
    x1, y1, x2, y2 = layout["die"]
    die = (x2 - x1, y2 - y1)
    pins = layout["pins"]
    say(f"{len(pins)} pins, die {microns(die[0], units)} x {microns(die[1], units)} um")

    # Collect one shape for each pass bus pin
    faults = []
    for side in ("in", "out"):
        beyond = []
        for name in pins:
            found = re.fullmatch(rf"pass_{side}_data\[(\d+)\]", name)
            if found and int(found.group(1)) >= arguments.pass_bits:
                beyond.append(name)
        if beyond:
            faults.append(f"{len(beyond)} pass_{side}_data pins lie beyond bit {arguments.pass_bits - 1}, "
                          f"such as {sorted(beyond)[0]}")

    def shape(name):
        if name not in pins:
            faults.append(f"{name} is not in the DEF")
            return None
        ports = pins[name]["ports"]
        shapes = pins[name]["shapes"]
        if len(ports) != 1 or len(shapes) != 1:
            faults.append(f"{name} has {len(ports)} ports and {len(shapes)} shapes, not one of each")
            return None
        layer, box = shapes[0]
        return [name, layer, edges(box, die), microns(box[0] + box[2], 2 * units)]

    rows = []
    for bit in [str(number) for number in range(arguments.pass_bits)] + ["valid"]:
        suffix = f"_data[{bit}]" if bit != "valid" else "_valid"
        input_pin = shape(f"pass_in{suffix}")
        output_pin = shape(f"pass_out{suffix}")
        if input_pin and output_pin:
            rows.append([bit] + input_pin + output_pin)
    if faults:
        for fault in faults[:8]:
            say(fault)
        say(f"FAIL: {len(faults)} pass bus pins missing, doubled or out of range")
        return 1

    # Write the table
    folder = os.path.dirname(arguments.table)
    if folder:
        os.makedirs(folder, exist_ok=True)
    temporary = arguments.table + ".new"
    with open(temporary, "w", newline="") as handle:
        handle.write(f"# Pass bus pin order, generated from the DEF {arguments.def_file} by scripts/pass_pin_table.py, "
                     f"x is the pin centre in die coordinates\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(temporary, arguments.table)
    layers = sorted({row[2] for row in rows} | {row[6] for row in rows})
    say(f"{len(rows)} bits and {2 * len(rows)} pins on {', '.join(layers)} written to {arguments.table}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
