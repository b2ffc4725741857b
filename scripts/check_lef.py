#!/usr/bin/env python3
# Abstract against the final layout

import argparse
import re
import sys
from fractions import Fraction

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS", "GCELLGRID"}
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}


class InputError(Exception):
    pass


def say(text):
    print(f"check_lef: {text}", flush=True)


def microns(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return "(" + " ".join(microns(value, units) for value in box) + ")"


# Split a text into tokens with brackets and semicolons apart
def tokenize(text):
    return re.sub(r"([();])", r" \1 ", text).split()


class Tokens:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.index = 0
        self.where = where

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise InputError(f"{self.where}: ends early, expected {expected or 'more'}")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise InputError(f"{self.where}: expected '{expected}', found '{token}' near '{self.context()}'")
        self.index += 1
        return token

    def integer(self):
        token = self.take()
        if not re.fullmatch(r"-?\d+", token):
            raise InputError(f"{self.where}: expected an integer, found '{token}' near '{self.context()}'")
        return int(token)

    def number(self):
        token = self.take()
        try:
            return Fraction(token)
        except ValueError:
            raise InputError(f"{self.where}: expected a number, found '{token}' near '{self.context()}'")

    def context(self):
        return " ".join(self.tokens[max(0, self.index - 6):self.index + 4])


# Read the abstract
def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    stream = Tokens(tokenize(text), path)
    lef = {"units": None, "macros": {}}
    while stream.peek() is not None:
        keyword = stream.take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            stream.take()
            stream.take(";")
        elif keyword == "UNITS":
            while stream.peek() != "END":
                unit = stream.take()
                if unit == "DATABASE":
                    stream.take("MICRONS")
                    lef["units"] = stream.integer()
                elif unit in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                    stream.take()
                    stream.number()
                else:
                    raise InputError(f"{path}: cannot read the unit '{unit}'")
                stream.take(";")
            stream.take("END")
            stream.take("UNITS")
        elif keyword == "MACRO":
            if lef["units"] is None:
                raise InputError(f"{path}: a macro comes before the database units")
            name = stream.take()
            lef["macros"][name] = read_macro(stream, name, lef["units"])
        elif keyword == "END" and stream.peek() == "LIBRARY":
            stream.take()
            if stream.peek() is not None:
                raise InputError(f"{path}: text after END LIBRARY")
        else:
            raise InputError(f"{path}: cannot read '{keyword}' near '{stream.context()}'")
    if lef["units"] is None:
        raise InputError(f"{path} has no DATABASE MICRONS")
    if not lef["macros"]:
        raise InputError(f"{path} holds no macro")
    return lef


# Take a LEF value onto its database grid
def lef_grid(value, units, where):
    scaled = value * units
    if scaled.denominator != 1:
        raise InputError(f"{where}: {float(value)} is off the {units} per micron grid")
    return int(scaled)


def read_rect(stream, units, where):
    if stream.peek() == "MASK":
        stream.take()
        stream.integer()
    if stream.peek() == "ITERATE":
        raise InputError(f"{where}: iterated rectangles are not read")
    values = [lef_grid(stream.number(), units, where) for _ in range(4)]
    stream.take(";")
    return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


# Read the layers and rectangles of a port or of the obstructions
def read_geometry(stream, units, where):
    shapes = []
    layer = None
    while stream.peek() != "END":
        keyword = stream.take()
        if keyword == "LAYER":
            layer = stream.take()
            while stream.peek() != ";":
                option = stream.take()
                if option in ("SPACING", "DESIGNRULEWIDTH"):
                    stream.number()
                elif option != "EXCEPTPGNET":
                    raise InputError(f"{where}: cannot read the layer option '{option}'")
            stream.take(";")
        elif keyword == "WIDTH":
            stream.number()
            stream.take(";")
        elif keyword == "CLASS":
            stream.take()
            stream.take(";")
        elif keyword == "RECT":
            if layer is None:
                raise InputError(f"{where}: a rectangle before any layer")
            shapes.append((layer, read_rect(stream, units, where)))
        else:
            raise InputError(f"{where}: cannot read '{keyword}' near '{stream.context()}', "
                             f"only layers and rectangles are compared")
    stream.take("END")
    return shapes


def read_macro(stream, name, units):
    macro = {"class": None, "size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obstructions": []}
    where = f"macro {name}"
    while True:
        keyword = stream.take()
        if keyword == "END":
            stream.take(name)
            return macro
        if keyword == "CLASS":
            words = []
            while stream.peek() != ";":
                words.append(stream.take())
            stream.take(";")
            macro["class"] = " ".join(words)
        elif keyword == "FOREIGN":
            foreign = stream.take()
            offset = (0, 0)
            if stream.peek() != ";":
                offset = (lef_grid(stream.number(), units, where), lef_grid(stream.number(), units, where))
                if stream.peek() != ";":
                    stream.take()
            stream.take(";")
            macro["foreign"] = (foreign, offset)
        elif keyword == "ORIGIN":
            macro["origin"] = (lef_grid(stream.number(), units, where), lef_grid(stream.number(), units, where))
            stream.take(";")
        elif keyword == "SIZE":
            width = lef_grid(stream.number(), units, where)
            stream.take("BY")
            macro["size"] = (width, lef_grid(stream.number(), units, where))
            stream.take(";")
        elif keyword in ("SYMMETRY", "SITE"):
            while stream.peek() != ";":
                stream.take()
            stream.take(";")
        elif keyword == "PIN":
            pin_name = stream.take()
            if pin_name in macro["pins"]:
                raise InputError(f"{where}: pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_lef_pin(stream, pin_name, units)
        elif keyword == "OBS":
            macro["obstructions"] += read_geometry(stream, units, f"{where} obstructions")
        else:
            raise InputError(f"{where}: cannot read '{keyword}' near '{stream.context()}'")


def read_lef_pin(stream, name, units):
    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "ports": 0}
    where = f"pin {name}"
    while True:
        keyword = stream.take()
        if keyword == "END":
            stream.take(name)
            return pin
        if keyword == "DIRECTION":
            pin["direction"] = stream.take()
            if stream.peek() == "TRISTATE":
                stream.take()
            stream.take(";")
        elif keyword in ("USE", "SHAPE"):
            value = stream.take()
            stream.take(";")
            if keyword == "USE":
                pin["use"] = value
        elif keyword == "PORT":
            pin["shapes"] += read_geometry(stream, units, where)
            pin["ports"] += 1
        else:
            raise InputError(f"{where}: cannot read '{keyword}' near '{stream.context()}'")


# Read a point of a DEF statement, with '*' for the previous value
def read_point(stream, previous=None, extension=False):
    stream.take("(")
    values = []
    for axis in range(2):
        if stream.peek() == "*":
            stream.take()
            if previous is None:
                raise InputError(f"{stream.where}: '*' in the first point near '{stream.context()}'")
            values.append(previous[axis])
        else:
            values.append(stream.integer())
    extra = 0
    if extension and stream.peek() != ")":
        extra = stream.integer()
    stream.take(")")
    return values[0], values[1], extra


# Read one pin of the DEF, with its shapes in die coordinates
def read_def_pin(tokens, origin, where):
    stream = Tokens(tokens, where)
    stream.take("-")
    name = stream.take()
    stream.where = f"{where}, pin {name}"
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    while stream.peek() is not None:
        stream.take("+")
        keyword = stream.take()
        if keyword == "NET":
            pin["net"] = stream.take()
        elif keyword == "SPECIAL":
            pass
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = stream.take()
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = stream.take()
            if stream.peek() == "MASK":
                stream.take()
                stream.integer()
            if stream.peek() != "(":
                raise InputError(f"{stream.where}: cannot read the layer option '{stream.peek()}'")
            corner = read_point(stream)
            port["shapes"].append((layer, corner[:2], read_point(stream)[:2]))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or port["place"] is not None:
                raise InputError(f"{stream.where}: a placement without its own port")
            x, y, _ = read_point(stream)
            orientation = stream.take()
            if orientation not in ORIENTATIONS:
                raise InputError(f"{stream.where}: unknown orientation {orientation}")
            port["place"] = (x, y, orientation)
        else:
            raise InputError(f"{stream.where}: cannot read '+ {keyword}', only nets, directions, uses, "
                             f"ports, layer rectangles and placements are read")

    # Place each shape
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise InputError(f"{stream.where}: a port is not placed")
        if not port["shapes"]:
            raise InputError(f"{stream.where}: a port has no shape")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, first, second in port["shapes"]:
            corners = [turn(*first), turn(*second)]
            xs = [x + corner[0] - origin[0] for corner in corners]
            ys = [y + corner[1] - origin[1] for corner in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    pin["shapes"] = shapes
    return name, pin


# Read the wires and rectangles of one special net on the strap layer
def read_special_net(tokens, strap_layer, origin, where):
    stream = Tokens(tokens, where)
    stream.take("-")
    name = stream.take()
    stream.where = f"{where}, special net {name}"
    while stream.peek() == "(":
        while stream.take() != ")":
            pass
    straps = []
    wires = 0

    def add(layer, box):
        if layer == strap_layer:
            straps.append((box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1]))

    while stream.peek() is not None:
        stream.take("+")
        keyword = stream.take()
        if keyword == "USE":
            stream.take()
        elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                stream.take()
            while True:
                wires += 1
                for layer, box in read_wire(stream):
                    add(layer, box)
                if stream.peek() != "NEW":
                    break
                stream.take()
        elif keyword in ("SHAPE", "MASK"):
            stream.take()
        elif keyword == "RECT":
            layer = stream.take()
            first = read_point(stream)
            second = read_point(stream)
            add(layer, (min(first[0], second[0]), min(first[1], second[1]),
                        max(first[0], second[0]), max(first[1], second[1])))
        else:
            raise InputError(f"{stream.where}: cannot read '+ {keyword}' near '{stream.context()}'")
    return name, straps, wires


# Turn one special wire into rectangles, flush at its ends unless a point extends it
def read_wire(stream):
    layer = stream.take()
    width = stream.integer()
    while stream.peek() == "+" and stream.peek(1) in ("SHAPE", "STYLE", "MASK"):
        stream.take()
        stream.take()
        stream.take()
    points = []
    after_via = False
    while stream.peek() not in (None, "NEW", "+"):
        token = stream.peek()
        if token == "(":
            if after_via:
                raise InputError(f"{stream.where}: a wire goes on after a via near '{stream.context()}'")
            points.append(read_point(stream, points[-1] if points else None, extension=True))
        elif token == "MASK":
            stream.take()
            stream.take()
        else:
            stream.take()
            if stream.peek() in ORIENTATIONS:
                stream.take()
            if stream.peek() == "DO":
                raise InputError(f"{stream.where}: via arrays are not read")
            after_via = True
    boxes = []
    if width % 2:
        raise InputError(f"{stream.where}: odd wire width {width} on {layer}")
    half = width // 2
    for (x1, y1, extend1), (x2, y2, extend2) in zip(points, points[1:]):
        if x1 == x2 and y1 == y2:
            continue
        if x1 != x2 and y1 != y2:
            raise InputError(f"{stream.where}: diagonal wire on {layer}")
        if x1 == x2:
            low, high = (y1 - extend1, y2 + extend2) if y1 < y2 else (y2 - extend2, y1 + extend1)
            boxes.append((layer, (x1 - half, low, x1 + half, high)))
        else:
            low, high = (x1 - extend1, x2 + extend2) if x1 < x2 else (x2 - extend2, x1 + extend1)
            boxes.append((layer, (low, y1 - half, high, y1 + half)))
    return boxes


# Read the die, the pins and the special nets of the DEF
def read_def(path, sections=("PINS", "SPECIALNETS"), strap_layer="M9"):
    layout = {"design": None, "units": None, "die": None, "pins": None, "specialnets": None}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        lines = iter(enumerate(handle, start=1))
        continued = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if continued:
                continued = not line.rstrip().endswith(";")
                continue
            if keyword in DEF_STATEMENTS:
                continued = not line.rstrip().endswith(";")
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            elif keyword == "DESIGN":
                layout["design"] = words[1]
            elif keyword == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise InputError(f"{path}:{number}: cannot read the units '{line.strip()}'")
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4 or not line.rstrip().endswith(";"):
                    raise InputError(f"{path}:{number}: the die is not one rectangle on one line")
                layout["die"] = (min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3]))
            elif keyword in DEF_SECTIONS:
                wanted = keyword in sections
                statements = []
                text = []
                declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                closed = False
                for inner, body in lines:
                    stripped = body.strip()
                    if stripped.startswith("END ") and stripped.split()[1] == keyword:
                        closed = True
                        break
                    if not wanted:
                        continue
                    if not stripped or stripped.startswith("#"):
                        continue
                    if not text:
                        first = inner
                    text.append(stripped)
                    if stripped.endswith(";"):
                        statements.append((first, tokenize(" ".join(text))[:-1]))
                        text = []
                if not closed:
                    raise InputError(f"{path}: the section {keyword} has no END")
                if not wanted:
                    continue
                if text:
                    raise InputError(f"{path}: the section {keyword} ends inside a statement")
                if declared is not None and declared != len(statements):
                    raise InputError(f"{path}: the section {keyword} declares {declared} statements and holds "
                                     f"{len(statements)}")
                layout[keyword.lower()] = statements
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    for needed in ("design", "units", "die"):
        if layout[needed] is None:
            raise InputError(f"{path} has no {needed.upper() if needed != 'die' else 'DIEAREA'}")
    origin = layout["die"][:2]

    # Pins
    if "PINS" in sections:
        if layout["pins"] is None:
            raise InputError(f"{path} has no PINS section")
        pins = {}
        for number, tokens in layout["pins"]:
            name, pin = read_def_pin(tokens, origin, f"{path}:{number}")
            if name in pins:
                raise InputError(f"{path}:{number}: pin {name} is given twice")
            pins[name] = pin
        layout["pins"] = pins

    # Special nets
    if "SPECIALNETS" in sections:
        if layout["specialnets"] is None:
            raise InputError(f"{path} has no SPECIALNETS section")
        nets = {}
        for number, tokens in layout["specialnets"]:
            name, straps, wires = read_special_net(tokens, strap_layer, origin, f"{path}:{number}")
            nets[name] = {"straps": straps, "wires": wires}
        layout["specialnets"] = nets
    return layout


# Find the parts of the die that no rectangle covers
def uncovered(die, rectangles):
    x1, y1, x2, y2 = die
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rectangles]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x1, x2} | {box[0] for box in clipped} | {box[2] for box in clipped})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        cursor = y1
        for low, high in spans:
            if low > cursor:
                pieces.append((left, cursor, right, low))
            cursor = max(cursor, high)
        if cursor < y2:
            pieces.append((left, cursor, right, y2))
    return pieces


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# Compare pins, names, directions and shapes
def check_pins(lef_pins, def_pins, units, scale):
    results = []
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in missing[:8]:
        say(f"pin {name} is in the DEF and not in the abstract")
    for name in extra[:8]:
        say(f"pin {name} is in the abstract and not in the DEF")
    results.append((not missing and not extra and bool(def_pins),
                    f"pin names: {len(lef_pins)} in the abstract, {len(def_pins)} in the DEF, "
                    f"{len(missing)} missing from the abstract, {len(extra)} not in the DEF"))

    common = sorted(set(def_pins) & set(lef_pins))
    kinds = []
    for name in common:
        lef_kind = (lef_pins[name]["direction"], lef_pins[name]["use"])
        def_kind = (def_pins[name]["direction"], def_pins[name]["use"])
        if lef_kind != def_kind:
            kinds.append(f"pin {name} is {' '.join(map(str, lef_kind))} in the abstract and "
                         f"{' '.join(map(str, def_kind))} in the DEF")
    for fault in kinds[:8]:
        say(fault)
    results.append((not kinds, f"pin directions and uses: {len(common)} pins compared, {len(kinds)} differ"))

    compared = 0
    unequal = []
    for name in common:
        lef_shapes = sorted((layer, tuple(value * scale[0] for value in box))
                            for layer, box in lef_pins[name]["shapes"])
        def_shapes = sorted((layer, tuple(value * scale[1] for value in box))
                            for layer, box in def_pins[name]["shapes"])
        compared += max(len(lef_shapes), len(def_shapes))
        if lef_shapes != def_shapes:
            for shape in [shape for shape in lef_shapes if shape not in def_shapes][:2]:
                unequal.append(f"pin {name}: abstract {shape[0]} {box_text(shape[1], units)} is not in the DEF")
            for shape in [shape for shape in def_shapes if shape not in lef_shapes][:2]:
                unequal.append(f"pin {name}: DEF {shape[0]} {box_text(shape[1], units)} is not in the abstract")
    for fault in unequal[:8]:
        say(fault)
    layers = sorted({layer for name in common for layer, _ in lef_pins[name]["shapes"]})
    results.append((not unequal and compared > 0,
                    f"pin shapes in die coordinates: {compared} compared on {', '.join(layers)}, "
                    f"{len(unequal)} differences"))
    return results


# Check that the obstructions and pins cover each layer
def check_obstructions(macro, die, layers, margin, units, scale):
    results = []
    obstructions = {}
    for layer, box in macro["obstructions"]:
        obstructions.setdefault(layer, []).append(tuple(value * scale for value in box))
    pin_shapes = {}
    for pin in macro["pins"].values():
        for layer, box in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(tuple(value * scale for value in box))
    reach = round(margin * units)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    under = 0
    for layer in layers:
        grown = [(a - reach, b - reach, c + reach, d + reach) for a, b, c, d in pin_shapes.get(layer, [])]
        pieces = uncovered(die, obstructions.get(layer, []) + grown)
        area = sum((c - a) * (d - b) for a, b, c, d in pieces)
        if pieces:
            extent = (min(p[0] for p in pieces), min(p[1] for p in pieces),
                      max(p[2] for p in pieces), max(p[3] for p in pieces))
            largest = max(pieces, key=lambda p: (p[2] - p[0]) * (p[3] - p[1]))
            gap = (f"{area / units / units:.3f} um2 open in {len(pieces)} pieces within {box_text(extent, units)}, "
                   f"largest {box_text(largest, units)}")
        else:
            gap = "0 um2 open"
        say(f"{layer}: {len(obstructions.get(layer, []))} obstruction rectangles, "
            f"{len(pin_shapes.get(layer, []))} pin shapes, {gap}")
        results.append((not pieces and layer in obstructions,
                        f"{layer} covered by obstructions and pins outside {margin:g} um around each pin: "
                        f"{100.0 * (die_area - area) / die_area:.3f} % of the die, {gap}"))
        for box in pin_shapes.get(layer, []):
            if any(contains(block, box) for block in obstructions.get(layer, [])):
                under += 1
    total = sum(len(pin_shapes.get(layer, [])) for layer in layers)
    say(f"{under} of {total} pin shapes on {layers[0]} to {layers[-1]} lie under an obstruction of their own layer")
    return results


# Check the supply pins against the straps
def check_supplies(lef_pins, def_pins, special, layer, units, scale):
    results = []
    for name, use in SUPPLY_USES.items():
        if name not in lef_pins or name not in def_pins:
            results.append((False, f"supply pin {name} is missing from the "
                                   f"{'abstract' if name not in lef_pins else 'DEF'}"))
            continue
        net = def_pins[name]["net"] or name
        if net not in special:
            results.append((False, f"supply pin {name}: the DEF has no special net {net}"))
            continue
        straps = sorted(tuple(value * scale[1] for value in box) for box in special[net]["straps"])
        shapes = [(shape_layer, tuple(value * scale[0] for value in box))
                  for shape_layer, box in lef_pins[name]["shapes"]]
        faults = []
        if lef_pins[name]["use"] != use:
            faults.append(f"{name} has use {lef_pins[name]['use']}, not {use}")
        if not straps:
            faults.append(f"special net {net} has no {layer} wire")
        for shape_layer, box in shapes:
            if shape_layer != layer:
                faults.append(f"{name} has a shape on {shape_layer} {box_text(box, units)}")
            elif not any(contains(strap, box) for strap in straps):
                faults.append(f"{name} shape {box_text(box, units)} lies on no {layer} strap of {net}")
        boxes = [box for shape_layer, box in shapes if shape_layer == layer]
        absent = [strap for strap in straps if strap not in boxes]
        for strap in absent:
            faults.append(f"{net} strap {box_text(strap, units)} is not a pin shape of {name}")
        for fault in faults[:8]:
            say(fault)
        results.append((not faults, f"supply pin {name}: {len(shapes)} shapes on {layer}, {len(straps)} {layer} "
                                    f"straps of {net} in the DEF, {len(faults)} faults"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Compare the LEF abstract of a block with its final DEF.")
    parser.add_argument("lef_file", metavar="LEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--macro", help="the macro to check, by default the DEF's design")
    parser.add_argument("--obstruction-layers", default="M1,M2,M3,M4,M5,M6,M7")
    # Allow no open space around the pins by default, because the abstract writer obstructs every occupied
    # layer over the whole die, pins included.
    parser.add_argument("--pin-margin", type=float, default=0.0,
                        help="open space allowed around each pin shape, in um")
    parser.add_argument("--supply-layer", default="M9")
    arguments = parser.parse_args()
    layers = arguments.obstruction_layers.split(",")

    try:
        say(f"reading {arguments.lef_file}")
        lef = read_lef(arguments.lef_file)
        say(f"reading {arguments.def_file}")
        layout = read_def(arguments.def_file, strap_layer=arguments.supply_layer)
    except InputError as error:
        say(error)
        say("FAIL")
        return 1

    macro_name = arguments.macro or layout["design"]
    if macro_name not in lef["macros"]:
        say(f"the abstract has no macro {macro_name}, only {', '.join(sorted(lef['macros']))}")
        say("FAIL")
        return 1
    macro = lef["macros"][macro_name]
    def_units = layout["units"]
    lef_units = lef["units"]
    units = lef_units * def_units
    scale = (def_units, lef_units)
    x1, y1, x2, y2 = layout["die"]
    die = (0, 0, (x2 - x1) * lef_units, (y2 - y1) * lef_units)
    special = layout["specialnets"]
    say(f"macro {macro_name}: {len(macro['pins'])} pins, {len(macro['obstructions'])} obstruction rectangles; "
        f"DEF: {len(layout['pins'])} pins, special nets {', '.join(sorted(special))} with "
        f"{sum(net['wires'] for net in special.values())} wires and vias, "
        f"{sum(len(net['straps']) for net in special.values())} of them {arguments.supply_layer} straps")
    say(f"open space allowed within {arguments.pin_margin:g} um of each pin shape on {layers[0]} to {layers[-1]}")

    # Macro
    results = []
    size = macro["size"]
    if size is None:
        results.append((False, f"macro {macro_name} has no SIZE"))
    else:
        width, height = size[0] * def_units, size[1] * def_units
        results.append(((width, height) == die[2:],
                        f"SIZE {microns(width, units)} x {microns(height, units)} um, die "
                        f"{microns(die[2], units)} x {microns(die[3], units)} um"))
    foreign = macro["foreign"][1] if macro["foreign"] else (0, 0)
    results.append((macro["class"] == "BLOCK" and macro["origin"] == (0, 0) and foreign == (0, 0),
                    f"macro class {macro['class']}, origin {macro['origin'][0] / lef_units:g} "
                    f"{macro['origin'][1] / lef_units:g}, foreign offset {foreign[0] / lef_units:g} "
                    f"{foreign[1] / lef_units:g}"))

    # Pins, obstructions and supplies
    results += check_pins(macro["pins"], layout["pins"], units, scale)
    results += check_obstructions(macro, die, layers, arguments.pin_margin, units, def_units)
    results += check_supplies(macro["pins"], layout["pins"], special, arguments.supply_layer, units, scale)

    for ok, text in results:
        say(f"{'pass' if ok else 'FAIL'}: {text}")
    failed = sum(1 for ok, _ in results if not ok)
    say(f"{len(results) - failed} passed, {failed} failed")
    say("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
