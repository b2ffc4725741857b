#!/usr/bin/env python3
# SLVT share, utilization and pass bus pins of a layout

import argparse
import csv
import re
import sys
from decimal import Decimal, InvalidOperation

PHYSICAL_CLASSES = {"CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST", "CORE SPACER"}
FILL_CLASSES = {"CORE SPACER"}


class LayoutError(Exception):
    pass


# Read the macro classes and sizes and the sites
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as channel:
                text = channel.read()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, flags=re.M | re.S):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body)
            if not size:
                raise LayoutError(f"{path}: {kind.lower()} {name} has no size")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", body)
            if not found:
                raise LayoutError(f"{path}: macro {name} has no class")
            macros[name] = (found.group(1), width, height)
    if not macros:
        raise LayoutError("the LEF files hold no macros")
    return macros, sites


# Join the statements of a DEF section
def def_statements(lines, start, section):
    statement = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith("END " + section):
            if statement:
                raise LayoutError(f"{section} ends inside a statement")
            return
        if not line or line.startswith("#"):
            continue
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise LayoutError(f"the section {section} has no END")


# Read the die, rows, components and pins
def read_def(path):
    try:
        with open(path) as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    layout = {"units": None, "die": None, "rows": [], "components": [], "pins": {}}
    sections = set()
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            layout["units"] = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", text)]
            if len(values) != 4:
                raise LayoutError(f"line {number + 1}: the die is not a rectangle")
            layout["die"] = values
        elif text.startswith("ROW "):
            match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text)
            if not match:
                raise LayoutError(f"line {number + 1}: cannot read the row '{text[:60]}'")
            layout["rows"].append(match.groups())
        elif text.startswith("COMPONENTS "):
            sections.add("COMPONENTS")
            for statement in def_statements(lines, number + 1, "COMPONENTS"):
                match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    raise LayoutError(f"cannot read the component '{statement[:60]}'")
                layout["components"].append((match.group(1), match.group(2)))
        elif text.startswith("PINS "):
            sections.add("PINS")
            for statement in def_statements(lines, number + 1, "PINS"):
                name = re.match(r"-\s+(\S+)", statement)
                if not name:
                    raise LayoutError(f"cannot read the pin '{statement[:60]}'")
                ports = []
                for port in re.split(r"\+\s+PORT\b", statement):
                    shape = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                      r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                    if shape and place:
                        ports.append((shape.groups(), place.groups()))
                    elif shape or place:
                        raise LayoutError(f"pin {name.group(1)} has a shape without a place or the reverse")
                layout["pins"][name.group(1)] = ports
    for needed in ("units", "die"):
        if layout[needed] is None:
            raise LayoutError(f"{path} has no {needed}")
    for section in ("COMPONENTS", "PINS"):
        if section not in sections:
            raise LayoutError(f"{path} has no {section} section")
    if not layout["rows"]:
        raise LayoutError(f"{path} has no rows")
    return layout


# Take the core as the rows' bounding box
def core_area(layout, sites):
    units = layout["units"]
    boxes = []
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise LayoutError(f"a row uses the site {site}, which no LEF defines")
        width, height = sites[site]
        site_x, site_y = round(width * units), round(height * units)
        step_x = int(step_x) if step_x and int(across) > 1 else site_x
        step_y = int(step_y) if step_y and int(up) > 1 else site_y
        x, y = int(x), int(y)
        boxes.append((x, y, x + (int(across) - 1) * step_x + site_x, y + (int(up) - 1) * step_y + site_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Judge the SLVT share and the utilization
def check_cells(layout, macros, arguments, sites):
    results = {}
    units = layout["units"]
    logic = 0
    slvt = 0
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    fill = 0
    unknown = set()
    for name, master in layout["components"]:
        if master not in macros:
            unknown.add(master)
            continue
        kind, width, height = macros[master]
        if kind in FILL_CLASSES:
            fill += 1
            continue
        if kind.startswith("BLOCK"):
            area["macros"] += width * height
            continue
        if kind in PHYSICAL_CLASSES:
            area["taps"] += width * height
            continue
        area["cells"] += width * height
        logic += 1
        if master.endswith(arguments.slvt_suffix):
            slvt += 1
    if unknown:
        raise LayoutError(f"{len(unknown)} cell types have no LEF, such as {sorted(unknown)[0]}")
    if logic == 0:
        raise LayoutError("the layout holds no standard cells")

    # SLVT share
    share = 100.0 * slvt / logic
    print(f"check_layout: {logic} cells without taps, end caps, fill and macros; {slvt} of them SLVT")
    results["slvt"] = (share <= arguments.slvt_limit,
                       f"SLVT share {share:.1f} % of {logic} cells, limit {arguments.slvt_limit:g} %")

    # Utilization
    x1, y1, x2, y2 = core_area(layout, sites)
    core = (x2 - x1) * (y2 - y1) / units / units
    used = sum(area.values())
    utilization = 100.0 * used / core
    print(f"check_layout: core {(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f} um = {core:.1f} um2; "
          f"cells {area['cells']:.1f}, taps and end caps {area['taps']:.1f}, macros {area['macros']:.1f} um2; "
          f"{fill} fill cells left out")
    low = arguments.target_utilization - arguments.utilization_tolerance
    results["utilization"] = (low <= utilization <= arguments.max_utilization,
                              f"utilization {utilization:.1f} % of the core, starting target "
                              f"{arguments.target_utilization:g} %, {utilization - arguments.target_utilization:+.1f} "
                              f"points, allowed {low:g} to {arguments.max_utilization:g} %")
    return results


# Read the pass bus pin table
def read_pin_table(path, bits):
    columns = ["bit", "input", "input_layer", "input_edge", "input_x_um",
               "output", "output_layer", "output_edge", "output_x_um"]
    try:
        with open(path, newline="") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("#"):
        raise LayoutError(f"{path}: the first line is not the generator's comment")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != columns:
        raise LayoutError(f"{path}: the header is not {','.join(columns)}")
    table = {}
    for number, row in enumerate(rows[1:], start=3):
        if len(row) != len(columns):
            raise LayoutError(f"{path}:{number}: cannot read '{','.join(row)[:60]}'")
        entry = dict(zip(columns, row))
        bit = entry["bit"]
        if bit != "valid" and not (bit.isdigit() and int(bit) < bits):
            raise LayoutError(f"{path}:{number}: bit '{bit}' is neither valid nor 0 to {bits - 1}")
        suffix = f"_data[{bit}]" if bit != "valid" else "_valid"
        if entry["input"] != f"pass_in{suffix}" or entry["output"] != f"pass_out{suffix}":
            raise LayoutError(f"{path}:{number}: pins {entry['input']} and {entry['output']} "
                              f"do not belong to bit {bit}")
        for side in ("input", "output"):
            try:
                entry[f"{side}_x_um"] = Decimal(entry[f"{side}_x_um"])
            except InvalidOperation:
                raise LayoutError(f"{path}:{number}: cannot read the {side} x '{entry[side + '_x_um']}'")
            if not entry[f"{side}_layer"] or not entry[f"{side}_edge"]:
                raise LayoutError(f"{path}:{number}: the {side} has no layer or edge")
        key = int(bit) if bit != "valid" else bit
        if key in table:
            raise LayoutError(f"{path}:{number}: bit {bit} is given twice")
        table[key] = entry
    return table


# Judge the pass bus pins
def check_pass_pins(table, arguments):
    results = []
    missing = [bit for bit in list(range(arguments.pass_bits)) + ["valid"] if bit not in table]
    if missing:
        print(f"check_layout: the pin table has no row for bit {', '.join(map(str, missing[:8]))}")
        results.append((False, f"pass bus pins: {len(missing)} bits missing from the table"))
        return results

    # Edges
    off_edge = []
    for bit, entry in table.items():
        if "south" not in entry["input_edge"].split("+"):
            off_edge.append(f"{entry['input']} on edge {entry['input_edge']}, not on the south edge")
        if "north" not in entry["output_edge"].split("+"):
            off_edge.append(f"{entry['output']} on edge {entry['output_edge']}, not on the north edge")
    for fault in off_edge[:8]:
        print(f"check_layout: {fault}")
    results.append((not off_edge, f"pass bus inputs on the south edge and outputs on the north edge, "
                                  f"{len(off_edge)} pins off"))

    # Columns
    apart = []
    for bit in list(range(arguments.pass_bits)) + ["valid"]:
        entry = table[bit]
        if entry["input_x_um"] != entry["output_x_um"]:
            apart.append(f"{entry['output']} at x {entry['output_x_um']}, "
                         f"{entry['input']} at x {entry['input_x_um']}")
    for fault in apart[:8]:
        print(f"check_layout: {fault}")
    results.append((not apart, f"each pass output above its input, valid too, {len(apart)} apart"))

    # Order
    unordered = []
    for side in ("input", "output"):
        for bit in range(1, arguments.pass_bits):
            if table[bit][f"{side}_x_um"] <= table[bit - 1][f"{side}_x_um"]:
                unordered.append(f"{table[bit][side]} at x {table[bit][side + '_x_um']} does not lie east of "
                                 f"bit {bit - 1} at x {table[bit - 1][side + '_x_um']}")
    for fault in unordered[:8]:
        print(f"check_layout: {fault}")
    results.append((not unordered, f"pass bus pins in ascending bit order west to east, {len(unordered)} out of order"))
    layers = sorted({entry[f"{side}_layer"] for entry in table.values() for side in ("input", "output")})
    print(f"check_layout: {2 * len(table)} pass bus pins on {', '.join(layers)}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share and the utilization of a DEF and the pass bus pin table.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="a technology, cell or macro LEF")
    parser.add_argument("--checks", default="slvt,utilization,pass_pins")
    parser.add_argument("--slvt-suffix", default="_SL")
    parser.add_argument("--slvt-limit", type=float, default=28.0)
    parser.add_argument("--target-utilization", type=float, default=53.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--max-utilization", type=float, default=100.0)
    parser.add_argument("--pass-bits", type=int, default=384)
    parser.add_argument("--pin-table", help="the pass bus pin table that the pass_pins check reads")
    arguments = parser.parse_args()
    checks = set(arguments.checks.split(","))
    if not checks <= {"slvt", "utilization", "pass_pins"}:
        print(f"check_layout: unknown checks {', '.join(sorted(checks - {'slvt', 'utilization', 'pass_pins'}))}")
        print("check_layout: FAIL")
        return 2

    try:
        print(f"check_layout: reading {arguments.def_file}", flush=True)
        macros, sites = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file)
        print(f"check_layout: {len(layout['components'])} components, {len(layout['pins'])} pins, "
              f"{len(layout['rows'])} rows")
        results = []
        if checks & {"slvt", "utilization"}:
            for name, result in check_cells(layout, macros, arguments, sites).items():
                if name in checks:
                    results.append(result)
        if "pass_pins" in checks:
            if not arguments.pin_table:
                raise LayoutError("the pass_pins check reads the pin table, give it with --pin-table")
            print(f"check_layout: reading {arguments.pin_table}")
            results += check_pass_pins(read_pin_table(arguments.pin_table, arguments.pass_bits), arguments)
    except LayoutError as error:
        print(f"check_layout: {error}")
        print("check_layout: FAIL")
        return 2

    for ok, text in results:
        print(f"check_layout: {'pass' if ok else 'FAIL'}: {text}")
    failed = sum(1 for ok, _ in results if not ok)
    print(f"check_layout: {len(results) - failed} passed, {failed} failed")
    print("check_layout: PASS" if failed == 0 else "check_layout: FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
