#!/usr/bin/env python3
# Picture of an engineering change

"""Draw the cells that a change added, removed, resized or moved.

The left panel is the die with its macros and a frame around the changed area;
the right panel is that area, each cell drawn from its DEF place and LEF size:
added logic cells red, the places of removed ones blue, resized or moved ones
orange, the other logic cells grey and fill dark grey.
"""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (16, 16, 16),
    "die": (60, 60, 60),
    "macro": (90, 130, 90),
    "frame": (255, 220, 0),
    "cell": (150, 150, 150),
    "fill": (55, 55, 55),
    "added": (230, 40, 40),
    "removed": (60, 110, 255),
    "changed": (255, 150, 0),
}


def fail(message):
    print(f"patch_picture: FAIL: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components of a DEF: name to (master, x, y, orientation) in microns, and the die box."""
    components = {}
    units = 1000.0
    die = None
    in_components = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [number / units for number in numbers[:4]]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components:
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if "(" in statement:
                    at = statement.index("(")
                    components[statement[1]] = (statement[2], float(statement[at + 1]) / units,
                                                float(statement[at + 2]) / units, statement[at + 4])
                statement = []
    if die is None or not components:
        fail(f"{path} has no die area or no components")
    return components, die


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(COLOURS["background"]) * (width * height))

    def box(self, x0, y0, x1, y1, colour, filled=True):
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, self.width - 1), min(y1, self.height - 1)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if filled or x in (x0, x1) or y in (y0, y1):
                    offset = 3 * ((self.height - 1 - y) * self.width + x)
                    self.pixels[offset:offset + 3] = bytes(colour)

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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, once a file")
    parser.add_argument("--margin", type=float, default=6.0, help="microns around the changed cells")
    parser.add_argument("--scale", type=float, default=40.0, help="pixels a micron in the close view")
    args = parser.parse_args()

    print(f"patch_picture: reading {args.start} and {args.final}")
    sizes = read_lef_sizes(args.lef)
    start, die = read_def(args.start)
    final, _ = read_def(args.final)
    for master in {entry[0] for entry in final.values()} | {entry[0] for entry in start.values()}:
        if master not in sizes:
            fail(f"no LEF size for {master}")

    def is_fill(master):
        return master.startswith(("FILLER", "DECAP", "TAPCELL"))

    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    changed = [name for name in final if name in start and final[name][:3] != start[name][:3]]
    logic = [name for name in added + removed + changed
             if not is_fill((final.get(name) or start.get(name))[0])]
    if not logic:
        fail("no logic cell was added, removed, resized or moved")
    print(f"patch_picture: {len(added)} cells added, {len(removed)} removed, {len(changed)} resized or moved, "
          f"{len(logic)} of them logic")

    def extent(name, table):
        master, x, y, orientation = table[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    boxes = [extent(name, final if name in final else start) for name in logic]
    area = [min(box[0] for box in boxes) - args.margin, min(box[1] for box in boxes) - args.margin,
            max(box[2] for box in boxes) + args.margin, max(box[3] for box in boxes) + args.margin]

    # Draw the die with the frame of the close view
    die_scale = 400.0 / (die[3] - die[1])
    overview_width = int((die[2] - die[0]) * die_scale)
    close_width = int((area[2] - area[0]) * args.scale)
    close_height = int((area[3] - area[1]) * args.scale)
    height = max(400, close_height)
    canvas = Canvas(overview_width + 20 + close_width, height)
    canvas.box(0, 0, overview_width - 1, 399, COLOURS["die"])
    for name, (master, x, y, orientation) in final.items():
        width, tall = sizes[master]
        if width * tall > 50:
            canvas.box(x * die_scale, y * die_scale, (x + width) * die_scale, (y + tall) * die_scale, COLOURS["macro"])
    for offset in (0, 1, 2):
        canvas.box(area[0] * die_scale - offset, area[1] * die_scale - offset,
                   area[2] * die_scale + offset, area[3] * die_scale + offset, COLOURS["frame"], filled=False)

    # Draw the close view
    left = overview_width + 20

    def draw(box, colour, filled=True):
        x0 = left + (box[0] - area[0]) * args.scale
        x1 = left + (box[2] - area[0]) * args.scale - 1
        y0 = (box[1] - area[1]) * args.scale
        y1 = (box[3] - area[1]) * args.scale - 1
        if x1 < left or x0 > left + close_width or y1 < 0 or y0 > close_height:
            return
        canvas.box(max(x0, left), y0, min(x1, left + close_width - 1), y1, colour, filled)

    for name, entry in final.items():
        box = extent(name, final)
        if is_fill(entry[0]):
            colour = COLOURS["fill"]
        elif name in added:
            colour = COLOURS["added"]
        elif name in changed:
            colour = COLOURS["changed"]
        else:
            colour = COLOURS["cell"]
        draw(box, colour)
        draw(box, COLOURS["background"], filled=False)
    for name in removed:
        if not is_fill(start[name][0]):
            for inset in (0, 1, 2):
                box = extent(name, start)
                draw((box[0] + inset / args.scale, box[1] + inset / args.scale,
                      box[2] - inset / args.scale, box[3] - inset / args.scale), COLOURS["removed"], filled=False)
    canvas.write(args.output)
    print(f"patch_picture: wrote {args.output}, {canvas.width} x {canvas.height}, close view "
          f"{area[0]:.1f} {area[1]:.1f} to {area[2]:.1f} {area[3]:.1f} um")


if __name__ == "__main__":
    main()
