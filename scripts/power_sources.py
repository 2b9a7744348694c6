#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise SystemExit(f"power_sources: no rectangular DIEAREA in {path}")
    die = [int(value) / units for value in die.groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"power_sources: no SPECIALNETS in {path}")
    straps = {}
    for net in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*){2})",
                                               net):
            (x1, y1), (x2, y2) = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.setdefault((name, layer), []).append(
                (int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units, int(width) / units))
    return die, straps


def feed_points(die, straps, args, offset_x, offset_y):
    (x_min, y_min, x_max, y_max) = die
    centre_x = (x_min + x_max) / 2 + offset_x
    centre_y = (y_min + y_max) / 2 + offset_y

    # BUMP GRID
    # Sites on the pitch about the die's centre, with the rails alternating
    # along both axes, so that each bump's four neighbours are of the other rail.
    columns = range(math.ceil((x_min - centre_x) / args.pitch), math.floor((x_max - centre_x) / args.pitch) + 1)
    rows = range(math.ceil((y_min - centre_y) / args.pitch), math.floor((y_max - centre_y) / args.pitch) + 1)
    sources = {net: [] for net in args.nets}
    bumps = {net: 0 for net in args.nets}
    for column in columns:
        for row in rows:
            net = args.nets[(column + row) % 2]
            bump_x = centre_x + column * args.pitch
            bump_y = centre_y + row * args.pitch
            left = max(bump_x - args.pad / 2, x_min)
            right = min(bump_x + args.pad / 2, x_max)
            bottom = max(bump_y - args.pad / 2, y_min)
            top = min(bump_y + args.pad / 2, y_max)

            # FEED POINTS
            # Points along the middle of every strap of the rail under the pad.
            found = 0
            for x1, y1, x2, y2, width in straps.get((net, args.layer), []):
                if x1 == x2 and left <= x1 <= right and min(y1, y2) <= top and max(y1, y2) >= bottom:
                    low, high = max(bottom, min(y1, y2)), min(top, max(y1, y2))
                    count = int((high - low) / args.step) + 1
                    points = [(x1, low + index * (high - low) / max(count - 1, 1)) for index in range(count)]
                elif y1 == y2 and bottom <= y1 <= top and min(x1, x2) <= right and max(x1, x2) >= left:
                    low, high = max(left, min(x1, x2)), min(right, max(x1, x2))
                    count = int((high - low) / args.step) + 1
                    points = [(low + index * (high - low) / max(count - 1, 1), y1) for index in range(count)]
                else:
                    continue
                sources[net].extend(points)
                found += 1
            if not found:
                raise SystemExit(f"power_sources: the {net} bump at ({bump_x:.3f}, {bump_y:.3f}) has no {args.layer} "
                                 f"strap of {net} under its pad")
            bumps[net] += 1
    return sources, bumps


def write_phases(die, straps, args):
    # PHASES
    # Phases that feed a rail at the same points share one file, so that its
    # analysis runs once: a shift by one pitch in x and y at once gives the same
    # grid, since the rails alternate along both axes.
    folder = Path(args.phase_dir)
    folder.mkdir(parents=True, exist_ok=True)
    files = {net: {} for net in args.nets}
    rows = []
    for offset_x in args.phases_x:
        for offset_y in args.phases_y:
            sources, _ = feed_points(die, straps, args, offset_x, offset_y)
            row = [f"{offset_x:g}", f"{offset_y:g}"]
            for net, volts in zip(args.nets, args.rail_volts):
                lines = [f"{x:.3f}, {y:.3f}, 1, {volts:g}\n" for x, y in sources[net]]
                key = "".join(sorted(lines))
                if key not in files[net]:
                    files[net][key] = f"{net}_{len(files[net])}"
                    (folder / f"{files[net][key]}.vsrc").write_text("".join(lines))
                row.append(files[net][key])
            rows.append(" ".join(row))
    (folder / "phases.txt").write_text("# x y " + " ".join(args.nets) + "\n" + "\n".join(rows) + "\n")
    for net in args.nets:
        print(f"# {len(rows)} phases, {len(files[net])} sets of {net} feed points", file=sys.stderr)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Print the bump feed points of the supplies as sign-off's power sources.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die and the supply straps")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's square pad, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the feed points along a strap, um")
    parser.add_argument("--layer", default="M9", help="layer of the straps that the bumps feed")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="the rail at the die's centre, then the other")
    parser.add_argument("--offset-x", type=float, default=0.0,
                        help="the grid's offset in x from the die's centre, um; the rails keep their alternation")
    parser.add_argument("--offset-y", type=float, default=0.0,
                        help="the grid's offset in y from the die's centre, um; the rails keep their alternation")
    parser.add_argument("--toml", action="store_true", help="write a whole configuration file with its [power] table")
    parser.add_argument("--title", default="", help="a first comment line for --toml")
    parser.add_argument("--vsrc", nargs=2, metavar=("NET", "VOLTS"),
                        help="write one rail's feed points as a source file of the router's IR analysis instead")
    parser.add_argument("--phase-dir", help="write the source files of every phase of --phases-x by --phases-y into "
                        "this folder instead, one a set of feed points, and a list of the phases and their files")
    parser.add_argument("--phases-x", type=float, nargs="+", default=[0.0], help="offsets in x for --phase-dir, um")
    parser.add_argument("--phases-y", type=float, nargs="+", default=[0.0], help="offsets in y for --phase-dir, um")
    parser.add_argument("--rail-volts", type=float, nargs=2, default=[0.7, 0.0],
                        help="the voltage of each of --nets, in order, for --phase-dir")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    if args.phase_dir:
        return write_phases(die, straps, args)
    sources, bumps = feed_points(die, straps, args, args.offset_x, args.offset_y)

    for net in args.nets:
        print(f"# {bumps[net]} {net} bumps, {len(sources[net])} feed points on {args.layer}", file=sys.stderr)
    if args.vsrc:
        net, volts = args.vsrc
        if net not in sources:
            raise SystemExit(f"power_sources: {net} is not one of {args.nets}")
        for x, y in sources[net]:
            print(f"{x:.3f}, {y:.3f}, 1, {volts}")
        return 0
    if args.toml:
        print("# POWER")
        if args.title:
            print(f"# {args.title}")
        print(f"# Generated by scripts/power_sources.py from {args.def_file}: bumps on a {args.pitch:g} um grid, "
              f"VDD and VSS alternating,")
        print(f"# each feeding its rail's {args.layer} straps under a {args.pad:g} um pad: "
              + " and ".join(f"{bumps[net]} {net}" for net in args.nets) + " bumps.")
        print("[power]")
    for net in args.nets:
        points = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
