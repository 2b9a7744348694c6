#!/usr/bin/env python3
"""Tabulate the router's static IR analysis of a layout: the worst drop of each rail at each phase of the bump grid."""
import argparse
import re
import sys
from pathlib import Path


def read_phases(folder):
    lines = (folder / "phases.txt").read_text().splitlines()
    header = lines[0].split()
    if header[:3] != ["#", "x", "y"] or len(header) < 4:
        sys.exit(f"ir_estimate: FAIL {folder / 'phases.txt'} has no header '# x y NET ...'")
    nets = header[3:]
    phases = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 2 + len(nets):
            sys.exit(f"ir_estimate: FAIL unreadable phase line '{line}'")
        phases.append((float(fields[0]), float(fields[1]), fields[2:]))
    if not phases:
        sys.exit(f"ir_estimate: FAIL {folder / 'phases.txt'} lists no phases")
    return nets, phases


def read_drops(path):
    drops = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            name, drop, x, y, instance = fields
            drops[name] = (float(drop), float(x), float(y), instance)
        except ValueError:
            sys.exit(f"ir_estimate: FAIL unreadable line in {path}: '{line}'")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with phases.txt and drops.tsv")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--log", help="the analysis log, for the total power that it fed")
    parser.add_argument("--project-mw", type=float,
                        help="also give each drop scaled to this total power, the routed layout's by the same method")
    args = parser.parse_args()
    folder = Path(args.folder)
    nets, phases = read_phases(folder)
    drops = read_drops(folder / "drops.tsv")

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

    # PHASE TABLE
    # Neighbouring phases in x that feed every rail at the same points share
    # their runs, so they make one row.
    groups = []
    for x, y, names in sorted(phases, key=lambda phase: (phase[1], phase[0])):
        missing = [name for name in names if name not in drops]
        if missing:
            sys.exit(f"ir_estimate: FAIL no drop for {', '.join(missing)} (phase {x:g}, {y:g})")
        if groups and groups[-1]["y"] == y and groups[-1]["names"] == names:
            groups[-1]["x"][1] = x
        else:
            groups.append({"x": [x, x], "y": y, "names": names, "worst": [drops[name] for name in names]})

    def phase(group):
        low, high = group["x"]
        return (f"x {low:g}" if low == high else f"x {low:g} to {high:g}") + f", y {group['y']:g}"

    # SUMMARY
    runs = set(name for _, _, names in phases for name in names)
    print(f"{len(phases)} phases in {len(groups)} rows, {len(runs)} runs; a phase is the bump grid's offset in um "
          f"from the die's centre")
    for index, net in enumerate(nets):
        figures = [100 * group["worst"][index][0] / args.volts for group in groups]
        high = max(range(len(groups)), key=lambda row: figures[row])
        low = min(range(len(groups)), key=lambda row: figures[row])
        place = groups[high]["worst"][index]
        summary = (f"{net}: worst {figures[high]:.2f}% at phase {phase(groups[high])}, at {place[1]:.1f} "
                   f"{place[2]:.1f} um ({place[3]}); best {figures[low]:.2f}% at phase {phase(groups[low])}; "
                   f"spread {figures[high] - figures[low]:.2f} points")
        centred = [figure for group, figure in zip(groups, figures) if group["y"] == 0 and group["x"][0] == 0]
        if centred:
            summary += f"; {centred[0]:.2f}% at phase (0, 0)"
        print(summary)

    header = f"{'x from':>7} {'x to':>7} {'y':>7}" + "".join(f" {net + ' %':>7}" for net in nets)
    if scale:
        header += "".join(f" {net + ' proj':>9}" for net in nets)
    print(header + "  " + ", ".join(f"worst {net} pin (x y um, instance)" for net in nets))
    for group in groups:
        line = f"{group['x'][0]:7.2f} {group['x'][1]:7.2f} {group['y']:7.2f}"
        line += "".join(f" {100 * drop[0] / args.volts:7.2f}" for drop in group["worst"])
        if scale:
            line += "".join(f" {100 * scale * drop[0] / args.volts:9.2f}" for drop in group["worst"])
        print(line + "  " + ", ".join(f"{drop[1]:.1f} {drop[2]:.1f} {drop[3]}" for drop in group["worst"]))

if __name__ == "__main__":
    main()
