#!/usr/bin/env python3
"""Open the hand-off abstract's obstructions at the signal pins and between the upper straps."""

import argparse
import re
import sys

from check_lef import InputError, read_def

# Opening around each signal pin on its own layer, in um: one M4 or M5 track pitch
PIN_MARGIN_UM = 0.048
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS = ["M8", "M9"]
SUPPLY_NETS = ["VDD", "VSS"]


def number_text(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def say(text):
    print(f"abstract_lef: {text}", flush=True)


# Cut openings out of the die and return the rest as rectangles
def die_without(die, openings):
    x1, y1, x2, y2 = die
    cuts = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in openings]
    cuts = [cut for cut in cuts if cut[0] < cut[2] and cut[1] < cut[3]]
    xs = sorted({x1, x2, *[cut[0] for cut in cuts], *[cut[2] for cut in cuts]})
    ys = sorted({y1, y2, *[cut[1] for cut in cuts], *[cut[3] for cut in cuts]})
    runs = {}
    for row in range(len(ys) - 1):
        low, high = ys[row], ys[row + 1]
        open_columns = [column for column in range(len(xs) - 1)
                        if not any(cut[0] <= xs[column] and xs[column + 1] <= cut[2] and
                                   cut[1] <= low and high <= cut[3] for cut in cuts)]
        spans = []
        for column in open_columns:
            if spans and spans[-1][1] == xs[column]:
                spans[-1][1] = xs[column + 1]
            else:
                spans.append([xs[column], xs[column + 1]])
        runs[row] = [tuple(span) for span in spans]

    # Merge equal spans of neighbouring rows
    rectangles = []
    open_spans = {}
    for row in range(len(ys) - 1):
        current = set(runs[row])
        for span in list(open_spans):
            if span not in current:
                rectangles.append((span[0], open_spans.pop(span), span[1], ys[row]))
        for span in runs[row]:
            open_spans.setdefault(span, ys[row])
    for span, low in open_spans.items():
        rectangles.append((span[0], low, span[1], ys[-1]))
    return sorted(rectangles)


# Read the pins' shapes and the obstructions of the abstract
def read_abstract(text):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = {"shapes": shapes, "use": re.search(r"^\s+USE (\S+) ;", match.group(2), flags=re.M)}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, flags=re.M | re.S)
    if not pins or not obs:
        raise InputError("the abstract has no pins or no obstructions")
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers[layer] = []
        elif words[:1] == ["RECT"] and layer is not None:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            raise InputError(f"cannot read the obstruction line '{line.strip()}'")
    return pins, layers, obs


def main():
    parser = argparse.ArgumentParser(description="Open the abstract's obstructions at the pins and above M7.")
    parser.add_argument("abstract", help="LEF abstract as the layout tool writes it")
    parser.add_argument("layout", help="final DEF, for the M8 and M9 straps")
    parser.add_argument("output", help="LEF to write")
    arguments = parser.parse_args()

    say(f"reading {arguments.abstract}")
    try:
        with open(arguments.abstract) as handle:
            text = handle.read()
        pins, layers, obs = read_abstract(text)
        size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, flags=re.M)
        if not size:
            raise InputError("the abstract has no SIZE")
        die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
        for layer in SIGNAL_LAYERS + STRAP_LAYERS:
            if layers.get(layer) != [die]:
                raise InputError(f"the obstruction on {layer} is not one rectangle over the die")

        # Open each signal pin's layer around the pin
        openings = {}
        for name, pin in pins.items():
            if pin["use"] and pin["use"].group(1) in ("POWER", "GROUND"):
                continue
            for layer, (x1, y1, x2, y2) in pin["shapes"]:
                if layer not in SIGNAL_LAYERS:
                    raise InputError(f"pin {name} has a shape on {layer}")
                openings.setdefault(layer, []).append(
                    (x1 - PIN_MARGIN_UM, y1 - PIN_MARGIN_UM, x2 + PIN_MARGIN_UM, y2 + PIN_MARGIN_UM))
        for layer, cuts in openings.items():
            layers[layer] = die_without(die, cuts)
            say(f"{layer}: {len(cuts)} pin openings of {PIN_MARGIN_UM} um margin, "
                f"{len(layers[layer])} obstruction rectangles")

        # Obstruct M8 and M9 only where the block's straps run
        for layer in STRAP_LAYERS:
            design = read_def(arguments.layout, sections=("SPECIALNETS",), strap_layer=layer)
            units = design["units"]
            straps = []
            for net in SUPPLY_NETS:
                if net not in design["specialnets"]:
                    raise InputError(f"{arguments.layout} has no special net {net}")
                straps.extend(design["specialnets"][net]["straps"])
            if not straps:
                raise InputError(f"{arguments.layout} has no strap on {layer}")
            layers[layer] = sorted({tuple(round(value / units, 4) for value in strap) for strap in straps})
            say(f"{layer}: {len(layers[layer])} strap rectangles")
    except (OSError, InputError, ValueError) as error:
        say(str(error))
        say("FAIL")
        return 1

    # Write the abstract with the new obstructions
    lines = ["  OBS"]
    for layer, rectangles in layers.items():
        lines.append(f"    LAYER {layer} ;")
        for rectangle in rectangles:
            lines.append("     RECT  " + " ".join(number_text(value) for value in rectangle) + " ;")
    lines.append("  END")
    text = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
