#!/usr/bin/env python3
"""Congestion picture of a global route, one panel a routing layer.

Each gcell shows its wires against the free tracks less the layer adjustment;
grey gcells have no free track.
"""

import argparse
import struct
import sys
import zlib

# Colour steps of usage against the adjusted capacity
STEPS = [
    (0.0, (20, 20, 60)),
    (0.5, (30, 110, 170)),
    (0.75, (60, 170, 90)),
    (0.9, (230, 200, 40)),
    (1.0, (220, 40, 30)),
]
SRAM_COLOUR = (200, 200, 200)
BLOCKED_COLOUR = (90, 90, 90)
CHANNEL_COLOUR = (255, 255, 255)
GAP = 6


class MapError(Exception):
    pass


# Read the gcell map
def read_map(path):
    sram_boxes = []
    cells = []
    die = channel = layers = shares = None
    with open(path) as channel_file:
        for number, line in enumerate(channel_file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "die":
                    die = (int(words[1]), int(words[2]))
                elif key == "channel":
                    channel = tuple(int(word) for word in words[1:5])
                elif key == "sram":
                    sram_boxes.append(tuple(int(word) for word in words[1:5]))
                elif key == "layers":
                    layers = words[1:]
                elif key == "shares":
                    shares = [float(word) for word in words[1:]]
                elif key == "gcell":
                    box = tuple(int(word) for word in words[1:5])
                    values = [float(word) for word in words[5:]]
                    cells.append((box, values))
                else:
                    raise MapError(f"{path}:{number}: unknown line {key}")
            except (IndexError, ValueError) as error:
                raise MapError(f"{path}:{number}: cannot read the line ({error})")
    if die is None or channel is None or not layers or shares is None or not cells:
        raise MapError(f"{path}: the map lacks its die, channel, layers, shares or gcells")
    if len(shares) != len(layers) or any(len(values) != 3 * len(layers) for _, values in cells):
        raise MapError(f"{path}: the gcells do not give tracks, blocked tracks and usage for each layer")
    return die, channel, sram_boxes, layers, shares, cells


# Blend the colour steps
def colour(ratio):
    if ratio <= STEPS[0][0]:
        return STEPS[0][1]
    for (low, low_colour), (high, high_colour) in zip(STEPS, STEPS[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return STEPS[-1][1]


# Write an RGB picture
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the congestion of each routing layer from a gcell map.")
    parser.add_argument("map", help="gcell map written by scripts/channel_usage.tcl")
    parser.add_argument("picture", help="PNG file to write")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--columns", type=int, default=2, help="panels a row")
    arguments = parser.parse_args()

    print(f"congestion_picture: reading {arguments.map}", flush=True)
    try:
        die, channel, sram_boxes, layers, shares, cells = read_map(arguments.map)
    except (OSError, MapError) as error:
        print(f"congestion_picture: {error}")
        print("congestion_picture: FAIL")
        return 1

    # Lay out the gcell grid
    xs = sorted({box[0] for box, _ in cells})
    ys = sorted({box[1] for box, _ in cells})
    column_of = {x: index for index, x in enumerate(xs)}
    row_of = {y: index for index, y in enumerate(ys)}
    scale = arguments.scale
    panel_width = len(xs) * scale
    panel_height = len(ys) * scale
    panel_columns = arguments.columns
    panel_rows = (len(layers) + panel_columns - 1) // panel_columns
    width = panel_columns * panel_width + (panel_columns - 1) * GAP
    height = panel_rows * panel_height + (panel_rows - 1) * GAP
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    def to_pixel(panel_x, panel_y, dbu_x, dbu_y):
        column = sum(1 for x in xs if x <= dbu_x) - 1
        row = sum(1 for y in ys if y <= dbu_y) - 1
        return panel_x + max(column, 0) * scale, panel_y + (len(ys) - 1 - max(row, 0)) * scale + scale - 1

    def outline(panel_x, panel_y, box, rgb):
        x0, y1 = to_pixel(panel_x, panel_y, box[0], box[1])
        x1, y0 = to_pixel(panel_x, panel_y, box[2] - 1, box[3] - 1)
        y0 -= scale - 1
        x1 += scale - 1
        for x in range(x0, x1 + 1):
            paint(x, y0, rgb)
            paint(x, y1, rgb)
        for y in range(y0, y1 + 1):
            paint(x0, y, rgb)
            paint(x1, y, rgb)

    # Paint each layer's panel, north up
    for index, layer in enumerate(layers):
        panel_x = (index % panel_columns) * (panel_width + GAP)
        panel_y = (index // panel_columns) * (panel_height + GAP)
        full = 0
        for box, values in cells:
            tracks, blocked, usage = values[3 * index:3 * index + 3]
            aim = (tracks - blocked) * shares[index]
            wires = max(usage - blocked, 0.0)
            if aim <= 0 and wires == 0:
                rgb = BLOCKED_COLOUR
            else:
                ratio = wires / aim if aim > 0 else 2.0
                if ratio >= 1.0:
                    full += 1
                rgb = colour(ratio)
            x = panel_x + column_of[box[0]] * scale
            y = panel_y + (len(ys) - 1 - row_of[box[1]]) * scale
            for dy in range(scale):
                for dx in range(scale):
                    paint(x + dx, y + dy, rgb)
        for box in sram_boxes:
            outline(panel_x, panel_y, box, SRAM_COLOUR)
        outline(panel_x, panel_y, channel, CHANNEL_COLOUR)
        print(f"congestion_picture: {layer} panel, {full} gcells at or over the adjusted capacity", flush=True)

    write_png(arguments.picture, width, height, pixels)
    print(f"congestion_picture: wrote {arguments.picture}, {width} x {height}, panels {' '.join(layers)} "
          f"in rows of {panel_columns}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
