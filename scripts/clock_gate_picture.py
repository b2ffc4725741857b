#!/usr/bin/env python3
# Picture of the clock gates

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (24, 24, 24)
DIE = (160, 160, 160)
SRAM = (70, 70, 84)
SRAM_TEXT = (170, 170, 190)
TEXT = (230, 230, 230)
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (70, 130, 255), (245, 130, 48), (180, 90, 230),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 170, 160), (220, 190, 255),
    (200, 140, 70), (255, 250, 200), (120, 220, 255), (170, 255, 195), (170, 170, 40), (255, 160, 160),
    (150, 100, 255), (255, 120, 0), (100, 200, 120), (200, 60, 140),
]
LEGEND_WIDTH = 372
MARGIN = 12
TEXT_SCALE = 2
LINE_HEIGHT = 22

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


def fail(message):
    print(f"clock_gate_picture: FAIL: {message}")
    sys.exit(1)


# Read the gate and unit tables of the report
def read_report(path):
    gates = []
    units = {}
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                if section == "gates" and gates:
                    section = None
                elif section == "units" and units:
                    break
                continue
            if words[0] == "gate" and words[-1] == "box_y1":
                section = "gates"
                continue
            if words[0] == "unit" and words[1] == "gates":
                section = "units"
                continue
            try:
                if section == "gates":
                    if len(words) != 13:
                        raise ValueError(f"{len(words)} columns, not 13")
                    numbers = [float(word) for word in words[2:4] + words[5:]]
                    gates.append({"name": words[0], "cell": words[1], "x": numbers[0], "y": numbers[1],
                                  "unit": words[4], "registers": int(words[5]), "box": numbers[6:10]})
                elif section == "units":
                    if len(words) != 7 or not words[4].endswith("%"):
                        raise ValueError("not a unit row")
                    units[words[0]] = (int(words[1]), int(words[2]), int(words[3]), float(words[4][:-1]))
            except ValueError as error:
                fail(f"{path}:{number}: cannot read the line ({error})")
    if not gates or "total" not in units:
        fail(f"{path} has no gate table or no unit table")
    for gate in gates:
        if gate["unit"] not in units:
            fail(f"{path}: unit {gate['unit']} of {gate['name']} is missing from the unit table")
    return gates, units


# Read the macro sizes and classes
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = ["", 0.0, 0.0]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    macros[macro][0] = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    macros[macro][1:] = [float(words[1]), float(words[3])]
    return macros


# Read the die, the blocks and the gate cells of the DEF
def read_def(path, macros):
    units = 1000.0
    die = None
    design = None
    blocks = []
    gate_cells = {}
    in_components = False
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components:
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                name, master = statement[1].replace("\\", ""), statement[2]
                if master not in macros:
                    fail(f"{path}: no LEF macro {master} for {name}")
                if master.startswith("ICG"):
                    gate_cells[name] = master
                if macros[master][0] == "BLOCK" and "(" in statement:
                    at = statement.index("(")
                    x, y = float(statement[at + 1]) / units, float(statement[at + 2]) / units
                    width, height = macros[master][1:]
                    if statement[at + 4] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    blocks.append((name, x, y, x + width, y + height))
                statement = []
    if die is None or not in_components:
        fail(f"{path} has no die area or no components")
    return design, die, blocks, gate_cells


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

    def disc(self, x, y, outer, colour, inner=-1.0):
        for dy in range(-int(outer) - 1, int(outer) + 2):
            for dx in range(-int(outer) - 1, int(outer) + 2):
                if inner * inner < dx * dx + dy * dy <= outer * outer:
                    self.dot(x + dx, y + dy, colour)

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

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def blend(colour, share):
    return tuple(int(share * channel + (1 - share) * back) for channel, back in zip(colour, BACKGROUND))


def main():
    parser = argparse.ArgumentParser(description="Draw the clock gates of a layout, coloured by unit.")
    parser.add_argument("report", help="clock gate report")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF with macro sizes, once a file")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels, 1200 at most")
    args = parser.parse_args()
    if not 600 <= args.width <= 1200:
        fail(f"a width of {args.width} pixels is outside 600 to 1200")

    # Read the inputs and match the gates
    print(f"clock_gate_picture: reading {args.report} and {args.layout}")
    gates, units = read_report(args.report)
    design, die, blocks, gate_cells = read_def(args.layout, read_lef(args.lef))
    names = {gate["name"] for gate in gates}
    if names != set(gate_cells):
        missing = sorted(set(gate_cells) - names)[:3]
        extra = sorted(names - set(gate_cells))[:3]
        fail(f"the report lists {len(names)} gates, the layout holds {len(gate_cells)} "
             f"(not in the report: {missing}, not in the layout: {extra})")
    gated_units = sorted({gate["unit"] for gate in gates}, key=lambda unit: re.sub(
        r"\d+", lambda match: match.group().zfill(4), unit))
    if len(gated_units) > len(PALETTE):
        fail(f"{len(gated_units)} units with gates, but only {len(PALETTE)} colours")
    colours = dict(zip(gated_units, PALETTE))

    # Size the panels
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = (args.width - LEGEND_WIDTH - 3 * MARGIN) / die_width
    legend_height = (len(gated_units) + 8) * LINE_HEIGHT
    height = max(int(die_height * scale) + 2 * MARGIN, legend_height + 2 * MARGIN)
    canvas = Canvas(args.width, height)

    def place(x, y):
        return MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale

    # Draw the die and the SRAMs
    for inset in (0, 1):
        canvas.box(MARGIN - inset, MARGIN - inset, MARGIN + die_width * scale + inset,
                   MARGIN + die_height * scale + inset, DIE, filled=False)
    for name, x0, y0, x1, y1 in blocks:
        left, top = place(x0, y1)
        right, bottom = place(x1, y0)
        canvas.box(left, top, right, bottom, SRAM)
        bank = re.search(r"g_bank\[(\d+)\]", name)
        label = f"bank {bank.group(1)}" if bank else "sram"
        canvas.text((left + right) / 2 - 6 * len(label), (top + bottom) / 2 - 7, label, SRAM_TEXT)

    # Draw the register spreads, the largest first, then the gates
    for gate in sorted(gates, key=lambda gate: -(gate["box"][2] - gate["box"][0]) * (gate["box"][3] - gate["box"][1])):
        left, top = place(gate["box"][0], gate["box"][3])
        right, bottom = place(gate["box"][2], gate["box"][1])
        canvas.box(left - 1, top - 1, right + 1, bottom + 1, blend(colours[gate["unit"]], 0.5), filled=False)
    for gate in gates:
        x, y = place(gate["x"], gate["y"])
        colour = colours[gate["unit"]]
        if "." in gate["name"]:
            canvas.disc(x, y, 7.5, (0, 0, 0))
            canvas.disc(x, y, 6.5, colour, inner=4.5)
        canvas.disc(x, y, 4, (0, 0, 0))
        canvas.disc(x, y, 3, colour)

    # Write the legend
    left = args.width - LEGEND_WIDTH - MARGIN + 6
    row = MARGIN
    total_gates, gated, registers, share = units["total"]
    for line in (f"clock gates of {design}", f"{total_gates} gates, {gated} of {registers}",
                 f"registers gated ({share:.1f}%)"):
        canvas.text(left, row, line, TEXT)
        row += LINE_HEIGHT
    row += LINE_HEIGHT // 2
    canvas.text(left + 24, row, f"{'unit':<16}{'gates':>5}{'share':>7}", TEXT)
    row += LINE_HEIGHT
    for unit in gated_units:
        unit_gates, _, _, unit_share = units[unit]
        canvas.box(left, row + 1, left + 14, row + 12, colours[unit])
        canvas.text(left + 24, row, f"{unit:<18}{unit_gates:>3}{unit_share:>6.1f}%", TEXT)
        row += LINE_HEIGHT
    row += LINE_HEIGHT // 2
    canvas.disc(left + 7, row + 6, 3, TEXT)
    canvas.text(left + 24, row, "inferred gate", TEXT)
    row += LINE_HEIGHT
    canvas.disc(left + 7, row + 6, 6.5, TEXT, inner=4.5)
    canvas.disc(left + 7, row + 6, 3, TEXT)
    canvas.text(left + 24, row, "clock_gate wrapper", TEXT)
    row += LINE_HEIGHT
    canvas.box(left, row, left + 14, row + 12, blend(TEXT, 0.5), filled=False)
    canvas.text(left + 24, row, "spread of its registers", TEXT)

    canvas.write(args.output)
    print(f"clock_gate_picture: wrote {args.output}, {canvas.width} x {canvas.height}, "
          f"{len(gates)} gates of {len(gated_units)} units")


if __name__ == "__main__":
    main()
