#!/usr/bin/env python3
"""Summarize the router's static IR analysis of a placed layout: the worst drop of each rail and bump offset."""
import argparse
import csv
import re
import sys
from pathlib import Path


def worst(path, supply):
    rows = 0
    drop = None
    with open(path) as handle:
        for row in csv.reader(handle):
            try:
                x, y, volts = float(row[-3]), float(row[-2]), float(row[-1])
            except (ValueError, IndexError):
                continue
            rows += 1
            here = abs(supply - volts) if supply else volts
            if drop is None or here > drop[0]:
                drop = (here, x, y, row[0])
    if not rows:
        sys.exit(f"ir_estimate: FAIL no voltages read from {path}")
    return drop, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with NET_OFFSET.voltage.csv files")
    parser.add_argument("--offsets", nargs="+", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--log", help="the analysis log, for the total power that it fed")
    parser.add_argument("--project-mw", type=float,
                        help="also give each drop scaled to this total power, the routed layout's by the same method")
    args = parser.parse_args()
    scale = None
    if args.log:
        powers = re.findall(r"^Total power\s*:\s*(\S+) W", Path(args.log).read_text(), re.M)
        if not powers:
            sys.exit(f"ir_estimate: FAIL no total power in {args.log}")
        total = 1e3 * float(powers[0])
        print(f"total power fed {total:.2f} mW")
        if args.project_mw:
            scale = args.project_mw / total
            print(f"projected figures scale each drop by {args.project_mw:.2f} / {total:.2f} = {scale:.3f}")
    header = f"{'offset':>8} {'VDD %':>7} {'VSS %':>7}"
    if scale:
        header += f" {'VDD proj':>9} {'VSS proj':>9}"
    print(header + "  worst places (um)")
    for offset in args.offsets:
        figures = []
        places = []
        for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
            path = Path(args.folder) / f"{net}_{offset}.voltage.csv"
            if not path.exists():
                sys.exit(f"ir_estimate: FAIL {path} is missing")
            (drop, x, y, name), _ = worst(path, supply)
            figures.append(100.0 * drop / args.volts)
            places.append(f"{net} {x:.1f} {y:.1f}")
        line = f"{offset:>8} {figures[0]:7.2f} {figures[1]:7.2f}"
        if scale:
            line += f" {figures[0] * scale:9.2f} {figures[1] * scale:9.2f}"
        print(line + "  " + ", ".join(places))


if __name__ == "__main__":
    main()
