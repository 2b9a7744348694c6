#!/usr/bin/env python3
"""Deliberate test bug: sets the setup slack of every ingress_ready path in a sign-off run's functional
timing tables to a value below the release 1.1 target."""
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run")
parser.add_argument("--slack", type=float, required=True)
args = parser.parse_args()

changed = 0
for mode in ("func", "bist"):
    path = os.path.join(args.run, "timing", mode, "SS", "sta.tsv")
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "max" and fields[5] == "ingress_ready":
            fields[4] = f"{args.slack:.6f}"
            lines[index] = "\t".join(fields)
            changed += 1
    open(path, "w").write("\n".join(lines))
if not changed:
    sys.exit("cut_ready_slack: no ingress_ready row found")
print(f"cut_ready_slack: {changed} rows set to {args.slack} ns")
