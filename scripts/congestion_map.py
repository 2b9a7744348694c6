#!/usr/bin/env python3
"""Draws the global route's wires per gcell against the layer's tracks as a PNG heat map, from its segments."""
import argparse
import re
import sys

import numpy

from ir_map import write_png

LAYERS = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}


def read_def(path):
    die = None
    pitches = {}
    macros = []
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) for value in match.groups()]
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\w+) ;", text, re.M):
        # Horizontal layers route on Y tracks, vertical ones on X tracks.
        # A layer with several track patterns (M2 in the rows) adds them up, as tracks per database unit.
        if layer in LAYERS and (axis == "Y") == (LAYERS[layer] == "H"):
            pitches[layer] = pitches.get(layer, 0.0) + 1.0 / int(step)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram\S*) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        macros.append((name, master, int(x), int(y)))
    return units, die, pitches, macros


def read_segments(path):
    """Wires as (x1, y1, x2, y2, layer) between gcell centres; vias are left out."""
    wires = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[2] == fields[5] and fields[2] in LAYERS:
                x1, y1, x2, y2 = (int(fields[index]) for index in (0, 1, 3, 4))
                if (x1, y1) != (x2, y2):
                    wires.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), fields[2]))
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell side, um")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-size", nargs=2, type=float, default=[33.25, 84.0], help="macro width and height, um")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--full-scale", type=float, default=1.0, help="demand over tracks drawn as the hottest colour")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        units, die, pitches, macros = read_def(args.def_file)
        boxes = read_segments(args.segments)
    except (OSError, AttributeError, ValueError) as error:
        print(f"congestion_map: FAIL {error}")
        return 1
    if not boxes or len(pitches) != len(LAYERS):
        print(f"congestion_map: FAIL {len(boxes)} wires, tracks of {sorted(pitches)} read")
        return 1

    # A wire takes a track in each gcell that it enters or leaves.
    gcell = round(args.gcell * units)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    for x1, y1, x2, y2, layer in boxes:
        c1, c2 = (x1 - die[0]) // gcell, (x2 - die[0]) // gcell
        r1, r2 = (y1 - die[1]) // gcell, (y2 - die[1]) // gcell
        demand[layer][r1:r2 + 1, c1:c2 + 1] += 1

    # Macros block M1 to M4 over their area.
    width, height = (round(value * units) for value in args.macro_size)
    covered = numpy.zeros((rows, columns), dtype=bool)
    for _, _, x, y in macros:
        covered[(y - die[1]) // gcell:(y + height - die[1]) // gcell, (x - die[0]) // gcell:(x + width - die[0]) // gcell] = True

    # Share of each gcell's tracks taken on its fullest layer. Supply straps are not taken off the tracks.
    usage = numpy.zeros((rows, columns))
    for layer, grid in demand.items():
        share = grid / (gcell * pitches[layer])
        if layer in ("M2", "M3", "M4"):
            share[covered] = 0.0
        usage = numpy.maximum(usage, share)

    level = numpy.clip(usage / args.full_scale, 0.0, 1.0)
    pixels = numpy.zeros((rows, columns, 3))
    pixels[..., 0] = 255 * numpy.clip(2 * level, 0, 1)
    pixels[..., 1] = 255 * numpy.clip(2 - 2 * level, 0, 1) * (level > 0.02)
    pixels[..., 2] = 40
    pixels[covered, 2] = 120
    over = usage > 1.0
    pixels[over] = (255, 255, 255)
    image = numpy.repeat(numpy.repeat(pixels[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.output, image)

    hot = numpy.argwhere(usage > 0.9)
    print(f"congestion_map: {rows} x {columns} gcells of {gcell / units:.3f} um, {len(boxes)} wires; "
          f"{len(hot)} gcells above 90% of a layer's tracks, {int(over.sum())} above 100%; "
          f"worst {usage.max():.2f}; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
