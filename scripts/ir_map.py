#!/usr/bin/env python3
"""Draws the static drop of one rail as a PNG heat map, from the per-instance voltage report."""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="RAIL.voltage.csv")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--full-scale", type=float, default=2.4, help="drop in percent drawn as the hottest colour")
    parser.add_argument("--spots", type=int, default=8, help="hot bins to list")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    points = []
    try:
        with open(args.report, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["Instance"].startswith(("FILLER", "TAP", "PHY_EDGE")):
                    continue
                volts = float(row["Voltage"])
                drop = args.supply - volts if args.rail == "VDD" else volts
                points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / args.supply,
                               row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {args.report}: {error}")
        return 1
    if not points:
        print(f"FAIL {args.report}: no instance rows")
        return 1

    width = int(max(p[0] for p in points) / args.bin) + 2
    height = int(max(p[1] for p in points) / args.bin) + 2
    worst = numpy.zeros((height, width))
    names = {}
    for x, y, pct, name in points:
        column, row = int(x / args.bin), int(y / args.bin)
        if pct > worst[row, column]:
            worst[row, column] = pct
            names[(row, column)] = name

    level = numpy.clip(worst / args.full_scale, 0.0, 1.0)
    pixels = numpy.zeros((height, width, 3))
    pixels[..., 0] = 255 * numpy.clip(2 * level, 0, 1)
    pixels[..., 1] = 255 * numpy.clip(2 - 2 * level, 0, 1) * (level > 0)
    pixels[..., 2] = 255 * (level > 0) * (level < 0.25)
    pixels = pixels[::-1]
    pixels = numpy.repeat(numpy.repeat(pixels, args.scale, axis=0), args.scale, axis=1)
    write_png(args.output, pixels)

    order = numpy.dstack(numpy.unravel_index(numpy.argsort(-worst, axis=None), worst.shape))[0]
    print(f"{args.rail}: worst {worst.max():.2f}% of {args.supply} V; hottest {args.bin:g} um bins")
    print("| x (um) | y (um) | Drop (%) | Instance |")
    print("| --- | --- | --- | --- |")
    for row, column in order[: args.spots]:
        print(f"| {column * args.bin:.0f} | {row * args.bin:.0f} | {worst[row, column]:.2f} | {names[(row, column)]} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
