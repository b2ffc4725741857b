#!/usr/bin/env python3
# Spare cell table, check and picture

import argparse
import re
import struct
import sys
import zlib

DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
               "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNED = ("E", "W", "FE", "FW")
FIXED_STATUSES = ("FIXED", "FIRM")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")
NUMBER = r"-?\d+(\.\d+)?"
TABLE_COLUMNS = ["name", "master", "x_um", "y_um", "orient", "cluster"]
DETAIL_LIMIT = 10
COUNTED = ("untied input", "loaded output", "tie net fault", "used spare fault")

BACKGROUND = (24, 24, 24)
DIE = (160, 160, 160)
SRAM = (70, 70, 84)
SRAM_TEXT = (170, 170, 190)
TEXT = (230, 230, 230)
SHADOW = (0, 0, 0)
OTHER_LOGIC = (120, 120, 120)
USED = (255, 255, 255)
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (70, 130, 255), (245, 130, 48), (180, 90, 230),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 170, 160), (220, 190, 255),
    (200, 140, 70), (255, 250, 200), (120, 220, 255), (170, 255, 195), (170, 170, 40), (255, 160, 160),
    (255, 120, 0), (140, 140, 255), (0, 210, 110), (255, 80, 160), (160, 210, 255), (230, 200, 120),
    (130, 200, 60), (200, 100, 100), (100, 160, 200), (255, 200, 60),
]
LEGEND_WIDTH = 330
MARGIN = 12
TEXT_SCALE = 2
LINE_HEIGHT = 22
UNIT_SHARE = 0.5
OTHER_SHARE = 0.3

# Glyphs 5 pixels wide, one hex byte a row from the top with bit 4 leftmost
# Letters with a descender take two rows more than the others.
FONT = {
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", "_": "0000000000001f",
    "[": "0e08080808080e", "]": "0e02020202020e", "(": "02040808080402", ")": "08040202020408",
    "%": "18190204081303", "-": "0000001f000000", ":": "000c0c000c0c00", "/": "00010204081000",
    "+": "0004041f040400", "=": "00001f001f0000",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e",
    "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808", "g": "00000f11110f01110e",
    "h": "10101619111111", "i": "04000c0404040e", "j": "02000602020202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e11111e101010", "q": "00000f11110f010101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "00001111110f01110e",
    "z": "00001f0204081f",
}


def note(message):
    print(f"spare_cells: {message}", flush=True)


def fail(message):
    print(f"spare_cells: FAIL: {message}", flush=True)
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def natural(name):
    return re.sub(r"\d+", lambda match: match.group().zfill(4), name)


# Read the spare table
# The flow writes the orientation in the database's terms (R0, MX), which
# become the DEF's (N, FS) here.
def read_table(path, prefix):
    spares = []
    seen = set()
    pattern = re.compile(re.escape(prefix) + r"(k\d+)_([a-z0-9_]+)")
    with open_input(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        fail(f"{path}: the first line is not the header {' '.join(TABLE_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            fail(f"{path}:{number}: cannot read '{line}' ({len(fields)} columns, not {len(TABLE_COLUMNS)})")
        name, master, x_text, y_text, orient, cluster = fields
        match = pattern.fullmatch(name)
        if not match or match.group(1) != cluster:
            fail(f"{path}:{number}: cannot read '{line}' (the name is not {prefix}{cluster}_ROLE)")
        if not (re.fullmatch(NUMBER, x_text) and re.fullmatch(NUMBER, y_text)):
            fail(f"{path}:{number}: cannot read '{line}' (the place is not a number)")
        x, y = float(x_text), float(y_text)
        if orient in DEF_ORIENTS:
            orient = DEF_ORIENTS[orient]
        elif orient not in DEF_ORIENTS.values():
            fail(f"{path}:{number}: cannot read '{line}' (no orientation {orient})")
        if name in seen:
            fail(f"{path}:{number}: {name} is listed twice")
        seen.add(name)
        role = match.group(2)
        spares.append({"name": name, "master": master, "x": x, "y": y, "orient": orient, "cluster": cluster,
                       "role": role, "kind": re.sub(r"_\d+$", "", role)})
    if not spares:
        fail(f"{path} lists no spare cells")
    return spares


# Read the table of the spares that a metal-only change used
USED_COLUMNS = ["spares", "kind", "cluster", "end", "net", "new_net"]


def read_used(path):
    with open_input(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:len(USED_COLUMNS)] != USED_COLUMNS:
        fail(f"{path}: the first line does not begin with {' '.join(USED_COLUMNS)}")
    header = lines[0].split("\t")
    used = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: cannot read '{line}' ({len(fields)} columns, not {len(header)})")
        row = dict(zip(header, fields))
        row["spares"] = row["spares"].split(",")
        if row["kind"] not in ("buffer", "inverter pair") or len(row["spares"]) != (1 if row["kind"] == "buffer" else 2):
            fail(f"{path}:{number}: cannot read '{line}' (a buffer or an inverter pair)")
        used.append(row)
    return used


# Expected nets of each used spare's input and output
def used_pins(used):
    pins = {}
    for row in used:
        if row["kind"] == "buffer":
            pins[row["spares"][0]] = (row["net"], row["new_net"])
        else:
            middle = row["new_net"] + "_middle"
            pins[row["spares"][0]] = (row["net"], middle)
            pins[row["spares"][1]] = (middle, row["new_net"])
    return pins


# Read the macro classes, sizes and pins
def read_lef(paths):
    if not paths:
        fail("no LEF given (--lef, once a file)")
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = [words[1], "", "SIGNAL"]
                    macro["pins"][words[1]] = pin
                elif pin and words[0] == "END" and words[1] == pin[0]:
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    pin[1] = words[1]
                elif pin and words[0] == "USE":
                    pin[2] = words[1]
                elif not pin and words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif not pin and words[0] == "SIZE" and len(words) >= 4:
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
    if not macros:
        fail(f"no macros in {' '.join(paths)}")
    return macros


# Read the die, the components and, when asked, the nets of the given cells
# A net is kept whole when one of its pins is on a cell whose name starts with
# net_prefix, because the loads of a spare's output are the rest of its net.
# Each section read must end and hold as many statements as it declares, so
# that a cut file fails.
def read_def(path, net_prefix=None):
    layout = {"design": None, "units": None, "die": None, "components": {}, "nets": {}}
    wanted = ("COMPONENTS", "NETS") if net_prefix is not None else ("COMPONENTS",)
    declared = {}
    counted = {name: 0 for name in wanted}
    ended = set()
    section = None
    statement = []
    net = None
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
                elif words[0] in wanted and words[0] not in declared:
                    section = words[0]
                    declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else -1
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section = None
                if ended == set(wanted):
                    break
                continue
            if words[0] == "-":
                counted[section] += 1
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] == ";":
                    read_component(path, statement, layout)
                    statement = []
                continue
            if words[0] == "-":
                net = {"name": words[1].replace("\\", ""), "pins": [], "use": "SIGNAL", "open": True}
                read_net_words(words[2:], net)
            elif net is not None and (net["open"] or "USE" in words):
                read_net_words(words, net)
            if net is not None and words[-1] == ";":
                if any(cell.startswith(net_prefix) for cell, _ in net["pins"]):
                    layout["nets"][net["name"]] = net
                net = None
    if layout["units"] is None or layout["die"] is None or len(layout["die"]) != 4:
        fail(f"{path} has no units or no die area")
    for name in wanted:
        if name not in ended:
            fail(f"{path} has no complete {name} section")
        if counted[name] != declared[name]:
            fail(f"{path} declares {declared[name]} {name} and holds {counted[name]}")
    if not layout["components"]:
        fail(f"{path} has no components")
    return layout


def read_component(path, words, layout):
    if len(words) < 4 or words[0] != "-":
        fail(f"{path}: cannot read the component '{' '.join(words)}'")
    name, master = words[1].replace("\\", ""), words[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index in range(3, len(words) - 1):
        if words[index] == "+" and words[index + 1] in PLACEMENTS:
            component["status"] = words[index + 1]
            if words[index + 1] != "UNPLACED":
                try:
                    component["x"], component["y"] = int(words[index + 3]), int(words[index + 4])
                    component["orient"] = words[index + 6]
                except (IndexError, ValueError):
                    fail(f"{path}: cannot read the place of {name}")
    layout["components"][name] = component


# Take the pins and the use of a net from one line
# The pin list ends at the first option, and only the use is read after it.
def read_net_words(words, net):
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(" and net["open"] and index + 3 < len(words) and words[index + 3] == ")":
            cell, pin = words[index + 1].replace("\\", ""), words[index + 2]
            net["pins"].append((cell, pin) if cell != "PIN" else ("PIN " + pin.replace("\\", ""), ""))
            index += 4
            continue
        if word == "+":
            net["open"] = False
            if index + 2 < len(words) and words[index + 1] == "USE":
                net["use"] = words[index + 2]
        index += 1


def cell_size(macro, orient):
    width, height = macro["width"], macro["height"]
    return (height, width) if orient in TURNED else (width, height)


def unit_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return ""


# Find the box of each cluster from the table and the cell sizes
def cluster_boxes(spares, macros):
    boxes = {}
    for spare in spares:
        if spare["master"] not in macros:
            fail(f"no LEF macro {spare['master']} for {spare['name']}")
        width, height = cell_size(macros[spare["master"]], spare["orient"])
        box = boxes.setdefault(spare["cluster"], [spare["x"], spare["y"], spare["x"] + width, spare["y"] + height, 0])
        box[0], box[1] = min(box[0], spare["x"]), min(box[1], spare["y"])
        box[2], box[3] = max(box[2], spare["x"] + width), max(box[3], spare["y"] + height)
        box[4] += 1
    return dict(sorted(boxes.items(), key=lambda item: natural(item[0])))


def table_command(args):
    note(f"reading {args.table}")
    spares = read_table(args.table, args.prefix)
    macros = read_lef(args.lef)
    note(f"reading {args.layout}")
    layout = read_def(args.layout)
    units = layout["units"]
    clusters = cluster_boxes(spares, macros)
    centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in clusters.items()}
    note(f"{len(spares)} spares in {len(clusters)} clusters")

    # Find the registers
    registers = []
    for name, component in layout["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            fail(f"{args.layout}: no LEF macro {component['master']} for {name}")
        pins = macro["pins"]
        if name.startswith(args.prefix) or macro["class"] == "BLOCK":
            continue
        if "CLK" not in pins or not ("Q" in pins or "QN" in pins):
            continue
        if component["x"] is None:
            fail(f"register {name} is not placed")
        width, height = cell_size(macro, component["orient"])
        registers.append((name, component["x"] / units + width / 2, component["y"] / units + height / 2))
    if not registers:
        fail(f"{args.layout} holds no registers")
    note(f"{len(registers)} registers")

    # Measure each register's distance to its nearest cluster
    farthest = None
    total = 0.0
    for name, x, y in registers:
        distance, cluster = min((abs(x - centre[0]) + abs(y - centre[1]), cluster)
                                for cluster, centre in centres.items())
        total += distance
        if farthest is None or distance > farthest[0]:
            farthest = (distance, name, cluster)
    mean = total / len(registers)

    # Count the kinds
    kinds = {}
    for spare in spares:
        macro = macros[spare["master"]]
        entry = kinds.setdefault(spare["kind"], [set(), 0, 0.0])
        entry[0].add(spare["master"])
        entry[1] += 1
        entry[2] += macro["width"] * macro["height"]
    area = sum(entry[2] for entry in kinds.values())

    # Compare the table with the layout
    in_place = 0
    for spare in spares:
        component = layout["components"].get(spare["name"])
        if (component and component["master"] == spare["master"] and component["x"] == round(spare["x"] * units)
                and component["y"] == round(spare["y"] * units) and component["orient"] == spare["orient"]):
            in_place += 1

    # Write the report
    lines = [f"Spare cells of {layout['design']}", "",
             f"table      {args.table}", f"layout     {args.layout}",
             f"in place   {in_place} of {len(spares)} spares of the table stand in the layout at their place", "",
             "Spares", "", f"{'name':<28}{'kind':<10}{'x_um':>10}{'y_um':>10}  cluster"]
    for spare in spares:
        lines.append(f"{spare['name']:<28}{spare['kind']:<10}{spare['x']:>10.3f}{spare['y']:>10.3f}  "
                     f"{spare['cluster']}")
    lines += ["", "Clusters", "", f"{'cluster':<10}{'cells':>6}{'centre_x':>10}{'centre_y':>10}"]
    for cluster, box in clusters.items():
        lines.append(f"{cluster:<10}{box[4]:>6}{centres[cluster][0]:>10.3f}{centres[cluster][1]:>10.3f}")
    lines += ["", "Block", "", f"{'kind':<10}{'master':<24}{'cells':>6}{'area_um2':>10}"]
    for kind, (masters, count, kind_area) in kinds.items():
        lines.append(f"{kind:<10}{','.join(sorted(masters)):<24}{count:>6}{kind_area:>10.2f}")
    lines.append(f"{'total':<34}{len(spares):>6}{area:>10.2f}")
    summary = [f"clusters          {len(clusters)}",
               f"spare cells       {len(spares)}, {area:.2f} um2",
               f"registers         {len(registers)}",
               f"largest distance  {farthest[0]:.3f} um, {farthest[1]} to {farthest[2]}",
               f"mean distance     {mean:.3f} um"]
    lines += ["", "The distance runs from a register's centre to the centre of its nearest",
              "cluster, along x plus along y.", ""] + summary
    try:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.output}: {error}")
    for line in summary:
        note(line)
    note(f"wrote {args.output}")


# Compare the layout's spares with the table
def base_problems(spares, layout, prefix):
    problems = {"missing": [], "resized": [], "moved": [], "not fixed": [], "extra": []}
    units = layout["units"]
    components = layout["components"]
    for spare in spares:
        component = components.get(spare["name"])
        if component is None:
            problems["missing"].append(spare["name"])
            continue
        if component["master"] != spare["master"]:
            problems["resized"].append(f"{spare['name']} is {component['master']}, the table has {spare['master']}")
        table_place = (round(spare["x"] * units), round(spare["y"] * units), spare["orient"])
        layout_place = (component["x"], component["y"], component["orient"])
        if layout_place != table_place:
            where = "unplaced" if component["x"] is None else \
                f"{component['x'] / units:.3f} {component['y'] / units:.3f} {component['orient']}"
            problems["moved"].append(f"{spare['name']} at {where}, the table has "
                                     f"{spare['x']:.3f} {spare['y']:.3f} {spare['orient']}")
        if component["status"] not in FIXED_STATUSES:
            problems["not fixed"].append(f"{spare['name']} is {component['status']}")
    listed = {spare["name"] for spare in spares}
    for name in sorted(components):
        if name.startswith(prefix) and name not in listed:
            problems["extra"].append(f"{name} ({components[name]['master']}) is not in the table")
    return problems


# Check that every spare stands unused
# Inputs go to the cluster's tie nets, the flops' clocks to a clock net, and
# the tie cells drive their own cluster's nets alone.
def unused_problems(spares, layout, macros, prefix, used=None):
    problems = {"untied input": [], "loaded output": [], "tie net fault": [], "used spare fault": []}
    expected = used_pins(used or [])
    nets = layout["nets"]
    pin_nets = {}
    for net in nets.values():
        for pin in net["pins"]:
            pin_nets[pin] = net
    members = {}
    for spare in spares:
        members.setdefault(spare["cluster"], set()).add(spare["name"])
    for spare in spares:
        component = layout["components"].get(spare["name"])
        if component is None:
            continue
        macro = macros.get(component["master"])
        if macro is None:
            fail(f"no LEF macro {component['master']} for {spare['name']}")
        if spare["name"] in expected:
            input_net, output_net = expected[spare["name"]]
            for pin, direction, use in macro["pins"].values():
                if use in ("POWER", "GROUND"):
                    continue
                net = pin_nets.get((spare["name"], pin))
                net_name = net["name"] if net else "no net"
                wanted = input_net if direction == "INPUT" else output_net
                if net_name != wanted:
                    problems["used spare fault"].append(f"{spare['name']}/{pin} is on {net_name}, the change "
                                                        f"lists {wanted}")
            continue
        ties = {f"{prefix}{spare['cluster']}_low", f"{prefix}{spare['cluster']}_high"}
        for pin, direction, use in macro["pins"].values():
            if use in ("POWER", "GROUND"):
                continue
            net = pin_nets.get((spare["name"], pin))
            label = f"{spare['name']}/{pin}"
            net_name = net["name"] if net else "no net"
            if direction == "INPUT" and (use == "CLOCK" or pin == "CLK"):
                if net is None or net["use"] != "CLOCK":
                    problems["untied input"].append(f"{label} is on {net_name}, not a clock net")
            elif direction == "INPUT":
                if net_name not in ties:
                    problems["untied input"].append(f"{label} is on {net_name}")
            elif spare["role"] in ("tie_high", "tie_low"):
                wanted = f"{prefix}{spare['cluster']}_{spare['role'][4:]}"
                if net_name != wanted:
                    problems["tie net fault"].append(f"{label} drives {net_name}, not {wanted}")
            elif net is not None:
                loads = [f"{cell}/{load_pin}" if load_pin else cell for cell, load_pin in net["pins"]
                         if (cell, load_pin) != (spare["name"], pin)]
                if loads:
                    problems["loaded output"].append(f"{label} is on {net_name} with {plural(len(loads), 'other pin')} "
                                                     f"({', '.join(loads[:3])})")
    for cluster, names in members.items():
        for side in ("low", "high"):
            name = f"{prefix}{cluster}_{side}"
            if name not in nets:
                problems["tie net fault"].append(f"{name} is not in the layout")
                continue
            strangers = [cell for cell, _ in nets[name]["pins"] if cell not in names]
            if not nets[name]["pins"]:
                continue
            if strangers:
                problems["tie net fault"].append(f"{name} reaches {plural(len(strangers), 'pin')} outside {cluster} "
                                                 f"({', '.join(strangers[:3])})")
    return problems


def check_command(args):
    note(f"reading {args.table}")
    spares = read_table(args.table, args.prefix)
    macros = read_lef(args.lef) if args.unused else None
    note(f"reading {args.layout}")
    layout = read_def(args.layout, args.prefix if args.unused else None)
    note(f"{len(spares)} spares in the table, "
         f"{sum(name.startswith(args.prefix) for name in layout['components'])} in the layout")
    problems = base_problems(spares, layout, args.prefix)
    used = read_used(args.used) if args.used else []
    if used:
        note(f"{len(used_pins(used))} spares used by the change in {args.used}, each checked on its listed nets")
    if args.unused:
        note(f"{len(layout['nets'])} nets reach a spare")
        problems.update(unused_problems(spares, layout, macros, args.prefix, used))
    failures = []
    for kind, entries in problems.items():
        for entry in entries[:DETAIL_LIMIT]:
            note(f"{kind}: {entry}")
        if len(entries) > DETAIL_LIMIT:
            note(f"{kind}: {len(entries) - DETAIL_LIMIT} more")
        if entries:
            failures.append(plural(len(entries), kind) if kind in COUNTED else f"{len(entries)} {kind}")
    if failures:
        fail(f"{', '.join(failures)}, with {len(spares)} spares in the table")
    extra = ", every input tied and every output unloaded" if args.unused else ""
    if used and args.unused:
        extra = f", {len(used_pins(used))} used as the change lists them, every other input tied and output unloaded"
    print(f"spare_cells: PASS: {len(spares)} spares in place{extra}")


# Read the signal routing of every net: the text of its wiring, and its
# length on each layer in microns. A wire counts on the layer that its segment
# names, and a via on the layer of its name.
def read_routes(path):
    routes = {}
    section = False
    statement = []
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "NETS":
                    section = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            statement.extend(words)
            if statement[-1] == ";":
                name, route = net_route(statement)
                routes[name] = route
                statement = []
    if not section:
        fail(f"{path} has no NETS section")
    return routes


def net_route(words):
    name = words[1].replace("\\", "")
    lengths = {}
    wiring = []
    index = 0
    while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        index += 1
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            last = None
            wiring.append(f"{word} {layer}")
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            close = words.index(")", index)
            wiring.append(" ".join(words[index:close + 1]))
            index = close + 1
            last = None
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            point = [last[axis] if last and values[axis] == "*" else int(values[axis]) for axis in (0, 1)]
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            wiring.append(" ".join(words[index:close + 1]))
            index = close + 1
            continue
        if word == "+" or word == ";":
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            if word == ";":
                break
            index += 2
            continue
        if layer is not None and re.match(r"[A-Za-z]", word):
            via_layer = re.match(r"(?i)via(\d+)", word)
            key = f"V{via_layer.group(1)}" if via_layer else word
            lengths[key] = lengths.get(key, 0) + 1
            wiring.append(word)
        index += 1
    return name, {"wiring": " ".join(wiring), "lengths": lengths}


def route_length(route, units):
    return sum(value for key, value in route["lengths"].items() if key.startswith("M")) / units


# Report the spares that a metal-only change used, the nets that it changed
# and the wire that it added, against the layout it started from
def used_command(args):
    note(f"reading {args.used}")
    used = read_used(args.used)
    note(f"reading {args.base} and {args.layout}")
    base_units = read_def(args.base)["units"]
    units = read_def(args.layout)["units"]
    if base_units != units:
        fail(f"{args.base} and {args.layout} have different units")
    base = read_routes(args.base)
    final = read_routes(args.layout)
    changed = sorted(name for name in set(base) | set(final)
                     if name not in base or name not in final or base[name]["wiring"] != final[name]["wiring"])
    layers = {}
    for name in changed:
        for route, sign in ((final.get(name), 1), (base.get(name), -1)):
            if route is None:
                continue
            for key, value in route["lengths"].items():
                layers[key] = layers.get(key, 0) + sign * value
    touched = sorted((key for key, value in layers.items() if value != 0), key=natural)
    empty = {"wiring": "", "lengths": {}}
    lines = [f"Spares used by the metal-only change of {args.layout}", "",
             f"{'end':<44}{'kind':<15}{'spares':<34}{'wire um':>8}{'moved um':>9}"]
    total = 0.0
    kinds = {}
    clusters = {}
    for row in used:
        nets = [row["new_net"]] + ([row["new_net"] + "_middle"] if row["kind"] == "inverter pair" else [])
        missing = [net for net in nets if net not in final]
        if missing:
            fail(f"{', '.join(missing)} of {args.used} is not in {args.layout}")
        added = sum(route_length(final[net], units) for net in nets)
        added += route_length(final.get(row["net"], empty), units) - route_length(base.get(row["net"], empty), units)
        total += added
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
        clusters[row["cluster"]] = clusters.get(row["cluster"], 0) + 1
        lines.append(f"{row['end']:<44}{row['kind']:<15}{','.join(row['spares']):<34}{added:>8.1f}"
                     f"{float(row['distance_um']):>9.1f}")
    wire = sum(value for key, value in layers.items() if key.startswith("M")) / units
    summary = [f"ends served       {len(used)}",
               f"spares used       {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}",
               f"clusters          {', '.join(f'{cluster} {count}' for cluster, count in sorted(clusters.items()))}",
               f"nets changed      {len(changed)}",
               f"wire added        {wire:.1f} um in all changed nets, {total:.1f} um on the served nets",
               f"layers touched    {' '.join(touched) if touched else 'none'}"]
    lines += ["", "The wire counts each end's new nets and the change of its first net's wire; the",
              "distance runs from the end's pin to its spare, along x plus along y.", ""] + summary
    lines += ["", "Wire by layer, um (vias by count)", ""]
    for key in touched:
        value = layers[key] / units if key.startswith("M") else layers[key]
        lines.append(f"{key:<8}{value:>10.1f}" if key.startswith("M") else f"{key:<8}{value:>10d}")
    try:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.output}: {error}")
    for line in summary:
        note(line)
    note(f"wrote {args.output}")


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def dot(self, x, y, colour):
        x, y = int(round(x)), int(round(y))
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, filled=True):
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        for y in range(max(y0, 0), min(y1, self.height - 1) + 1):
            if filled or y in (y0, y1):
                for x in range(max(x0, 0), min(x1, self.width - 1) + 1):
                    self.dot(x, y, colour)
            else:
                self.dot(x0, y, colour)
                self.dot(x1, y, colour)

    def text(self, x, y, string, colour, scale=TEXT_SCALE):
        for index, character in enumerate(string.lower()):
            if character not in FONT:
                fail(f"no glyph for {character!r} in {string!r}")
            rows = bytes.fromhex(FONT[character])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        left = x + (6 * index + column) * scale
                        top = y + row * scale
                        self.box(left, top, left + scale - 1, top + scale - 1, colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        try:
            with open(path, "wb") as handle:
                handle.write(b"\x89PNG\r\n\x1a\n")
                handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
                handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
                handle.write(chunk(b"IEND", b""))
        except OSError as error:
            fail(f"cannot write {path}: {error}")


def blend(colour, share):
    return tuple(int(share * channel + (1 - share) * back) for channel, back in zip(colour, BACKGROUND))


def cluster_marker(canvas, left, top, right, bottom):
    canvas.box(left - 4, top - 4, right + 4, bottom + 4, SHADOW, filled=False)
    canvas.box(left - 3, top - 3, right + 3, bottom + 3, TEXT, filled=False)
    canvas.box(left - 2, top - 2, right + 2, bottom + 2, TEXT, filled=False)
    canvas.box(left - 1, top - 1, right + 1, bottom + 1, SHADOW, filled=False)


def picture_command(args):
    if not 600 <= args.width <= 1200:
        fail(f"a width of {args.width} pixels is outside 600 to 1200")
    note(f"reading {args.table}")
    spares = read_table(args.table, args.prefix)
    macros = read_lef(args.lef)
    note(f"reading {args.layout}")
    layout = read_def(args.layout)
    units = layout["units"]
    die = [value / units for value in layout["die"]]

    # Sort the cells into units, the SRAMs and the spares
    # Physical-only cells (fillers, decaps, taps) are left out.
    unit_cells = {}
    other_cells = []
    blocks = []
    for name, component in layout["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            fail(f"{args.layout}: no LEF macro {component['master']} for {name}")
        if component["x"] is None or name.startswith(args.prefix):
            continue
        width, height = cell_size(macro, component["orient"])
        box = (component["x"] / units, component["y"] / units, component["x"] / units + width,
               component["y"] / units + height)
        if macro["class"] == "BLOCK":
            blocks.append((name, *box))
        elif macro["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            unit = unit_of(name)
            if unit:
                unit_cells.setdefault(unit, []).append(box)
            else:
                other_cells.append(box)
    unit_names = sorted(unit_cells, key=natural)
    if len(unit_names) > len(PALETTE):
        fail(f"{len(unit_names)} units, but only {len(PALETTE)} colours")
    colours = dict(zip(unit_names, PALETTE))

    # Find the clusters where the layout holds them
    placed = []
    for spare in spares:
        component = layout["components"].get(spare["name"])
        if component is None or component["x"] is None:
            fail(f"{spare['name']} of the table is not placed in {args.layout}")
        placed.append(dict(spare, x=component["x"] / units, y=component["y"] / units, orient=component["orient"],
                           master=component["master"]))
    clusters = cluster_boxes(placed, macros)
    note(f"{sum(len(cells) for cells in unit_cells.values())} cells in {len(unit_names)} units, "
         f"{len(other_cells)} other cells, {len(blocks)} SRAMs, {len(clusters)} spare clusters")

    # Size the panels
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = (args.width - LEGEND_WIDTH - 3 * MARGIN) / die_width
    legend_height = (len(unit_names) + 11) * LINE_HEIGHT
    height = max(int(die_height * scale) + 2 * MARGIN, legend_height + 2 * MARGIN)
    canvas = Canvas(args.width, height)

    def place(x, y):
        return MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale

    def draw_cell(box, colour):
        left, top = place(box[0], box[3])
        right, bottom = place(box[2], box[1])
        canvas.box(left, top, max(left, right - 1), max(top, bottom - 1), colour)

    # Draw the die, the logic and the SRAMs
    for inset in (0, 1):
        canvas.box(MARGIN - inset, MARGIN - inset, MARGIN + die_width * scale + inset,
                   MARGIN + die_height * scale + inset, DIE, filled=False)
    for box in other_cells:
        draw_cell(box, blend(OTHER_LOGIC, OTHER_SHARE))
    for unit in unit_names:
        for box in unit_cells[unit]:
            draw_cell(box, blend(colours[unit], UNIT_SHARE))
    for name, x0, y0, x1, y1 in blocks:
        left, top = place(x0, y1)
        right, bottom = place(x1, y0)
        canvas.box(left, top, right, bottom, SRAM)
        bank = re.search(r"g_bank\[(\d+)\]", name)
        label = f"bank {bank.group(1)}" if bank else "sram"
        canvas.text((left + right) / 2 - 6 * len(label), (top + bottom) / 2 - 7, label, SRAM_TEXT)

    # Mark the clusters and name them
    for cluster, box in clusters.items():
        left, top = place(box[0], box[3])
        right, bottom = place(box[2], box[1])
        cluster_marker(canvas, left, top, right, bottom)
        label_left = (left + right) / 2 - 6 * len(cluster)
        label_top = top - 22
        canvas.box(label_left - 2, label_top - 2, label_left + 12 * len(cluster), label_top + 15, SHADOW)
        canvas.text(label_left, label_top, cluster, TEXT)

    # Mark the spares that a metal-only change used
    used_names = set(used_pins(read_used(args.used))) if args.used else set()
    for spare in placed:
        if spare["name"] not in used_names:
            continue
        macro = macros[spare["master"]]
        width, height = cell_size(macro, spare["orient"])
        left, top = place(spare["x"], spare["y"] + height)
        right, bottom = place(spare["x"] + width, spare["y"])
        middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
        canvas.box(middle_x - 5, middle_y - 5, middle_x + 5, middle_y + 5, SHADOW)
        canvas.box(middle_x - 4, middle_y - 4, middle_x + 4, middle_y + 4, USED)

    # Write the legend
    left = args.width - LEGEND_WIDTH - MARGIN + 6
    row = MARGIN
    for line in (f"spare cells of {layout['design']}", f"{len(spares)} cells in {len(clusters)} clusters"):
        canvas.text(left, row, line, TEXT)
        row += LINE_HEIGHT
    row += LINE_HEIGHT // 2
    canvas.text(left + 24, row, f"{'unit':<19}{'cells':>5}", TEXT)
    row += LINE_HEIGHT
    for unit in unit_names:
        canvas.box(left, row + 1, left + 14, row + 12, blend(colours[unit], UNIT_SHARE))
        canvas.text(left + 24, row, f"{unit:<19}{len(unit_cells[unit]):>5}", TEXT)
        row += LINE_HEIGHT
    canvas.box(left, row + 1, left + 14, row + 12, blend(OTHER_LOGIC, OTHER_SHARE))
    canvas.text(left + 24, row, f"{'no unit':<19}{len(other_cells):>5}", TEXT)
    row += LINE_HEIGHT + LINE_HEIGHT // 2
    canvas.box(left, row + 1, left + 14, row + 12, SRAM)
    canvas.text(left + 24, row, "sram", TEXT)
    row += LINE_HEIGHT
    cluster_marker(canvas, left + 4, row + 5, left + 10, row + 8)
    canvas.text(left + 24, row, "spare cluster", TEXT)
    if used_names:
        row += LINE_HEIGHT
        canvas.box(left + 1, row + 1, left + 11, row + 11, SHADOW)
        canvas.box(left + 2, row + 2, left + 10, row + 10, USED)
        canvas.text(left + 24, row, f"used spare ({len(used_names)})", TEXT)

    canvas.write(args.output)
    note(f"wrote {args.output}, {canvas.width} x {canvas.height}, {len(clusters)} clusters")


def main():
    parser = argparse.ArgumentParser(description="Report, check and draw the spare cells of a layout.")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells and their nets")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="write the spare report")
    table.add_argument("table", help="spare table of the flow")
    table.add_argument("layout", help="DEF of the layout")
    table.add_argument("output", help="report to write")
    table.add_argument("--lef", action="append", default=[], help="LEF with macro sizes, once a file")
    table.set_defaults(run=table_command)

    check = commands.add_parser("check", help="compare the layout's spares with the table")
    check.add_argument("table", help="spare table of the flow")
    check.add_argument("layout", help="DEF of the layout")
    check.add_argument("--unused", action="store_true", help="check also that every spare is tied off and unloaded")
    check.add_argument("--lef", action="append", default=[], help="LEF with macro pins, once a file (with --unused)")
    check.add_argument("--used", help="table of the spares that a metal-only change used (with --unused)")
    check.set_defaults(run=check_command)

    report = commands.add_parser("used", help="report the spares that a metal-only change used")
    report.add_argument("used", help="table of the spares that the change used")
    report.add_argument("base", help="DEF of the layout before the change")
    report.add_argument("layout", help="DEF of the changed layout")
    report.add_argument("output", help="report to write")
    report.set_defaults(run=used_command)

    picture = commands.add_parser("picture", help="draw the spare clusters on the die")
    picture.add_argument("table", help="spare table of the flow")
    picture.add_argument("layout", help="DEF of the layout")
    picture.add_argument("output", help="PNG to write")
    picture.add_argument("--lef", action="append", default=[], help="LEF with macro sizes, once a file")
    picture.add_argument("--width", type=int, default=1000, help="picture width in pixels, 600 to 1200")
    picture.add_argument("--used", help="table of the spares that a metal-only change used, marked in white")
    picture.set_defaults(run=picture_command)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
