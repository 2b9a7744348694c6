#!/usr/bin/env python3
"""Worst slack of the ingress window in a sign-off run, by mode: setup at SS and hold at FF.

Paths into the ingress registers start at the ingress inputs, and the ready path ends at ingress_ready.
The run fails unless ingress_ready keeps --ready-min ns of setup slack in every functional mode.
"""
import argparse
import math
import os
import sys


def read_slacks(path):
    """Rows 'slack  max|min  kind  count  value  endpoint  startpoint' of a timing table."""
    if not os.path.isfile(path):
        sys.exit(f"port_slack: FAIL {path} is missing")
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"port_slack: FAIL {path}:{number} is not a slack row: {line.strip()}")
        try:
            value = float(fields[4])
        except ValueError:
            sys.exit(f"port_slack: FAIL {path}:{number} has no slack value: {line.strip()}")
        rows.append((fields[1], value, fields[5], fields[6]))
    if not rows:
        sys.exit(f"port_slack: FAIL {path} has no slack rows")
    return rows


def worst(rows, kind, test):
    values = [value for check, value, end, start in rows if check == kind and test(end, start)]
    return min(values) if values else math.nan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "bist"])
    parser.add_argument("--ready-min", type=float, default=0.030)
    parser.add_argument("--reference", type=float, nargs=3, metavar=("INPUT_SETUP", "INPUT_HOLD", "READY_SETUP"),
                        help="another run's ingress input setup and hold and ingress_ready setup, in ps")
    parser.add_argument("--within", type=float, default=2.0, help="allowed distance from --reference, in ps")
    args = parser.parse_args()

    def is_input(end, start):
        return start.startswith("ingress_")

    def is_ready(end, start):
        return end == "ingress_ready"

    failed = []
    print(f"{'mode':6} {'ingress inputs setup':>21} {'ingress inputs hold':>20} {'ingress_ready setup':>20} "
          f"{'ingress_ready hold':>19}")
    for mode in args.modes:
        slow = read_slacks(os.path.join(args.run, "timing", mode, "SS", "sta.tsv"))
        fast = read_slacks(os.path.join(args.run, "timing", mode, "FF", "sta.tsv"))
        figures = [worst(slow, "max", is_input), worst(fast, "min", is_input),
                   worst(slow, "max", is_ready), worst(fast, "min", is_ready)]
        if any(math.isnan(value) for value in figures):
            failed.append(f"{mode}: a path of the ingress window is missing from the run")
        elif figures[2] < args.ready_min:
            failed.append(f"{mode}: ingress_ready has {figures[2] * 1000:.1f} ps of setup slack, "
                          f"below {args.ready_min * 1000:.0f} ps")
        elif args.reference:
            names = ["ingress input setup", "ingress input hold", "ingress_ready setup"]
            for name, value, reference in zip(names, [figures[0], figures[1], figures[2]], args.reference):
                if abs(value * 1000 - reference) > args.within:
                    failed.append(f"{mode}: {name} is {value * 1000:+.1f} ps, more than {args.within:.0f} ps "
                                  f"from {reference:+.1f} ps")
        print(f"{mode:6} " + " ".join(f"{value * 1000:>+17.1f} ps" for value in figures))
    for message in failed:
        print(f"port_slack: FAIL {message}")
    if failed:
        sys.exit(1)
    print(f"port_slack: PASS ingress_ready keeps {args.ready_min * 1000:.0f} ps of setup slack in "
          f"{', '.join(args.modes)}"
          + (f", each figure within {args.within:.0f} ps of the reference" if args.reference else ""))


if __name__ == "__main__":
    main()
