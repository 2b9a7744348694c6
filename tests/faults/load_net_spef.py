#!/usr/bin/env python3
"""Deliberate test bug: scale the capacitance of one net in a SPEF file, in place."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--net", required=True)
parser.add_argument("--factor", type=float, default=20.0)
args = parser.parse_args()

lines = open(args.spef).read().split("\n")
index = None
for line in lines:
    match = re.match(r"^\*(\d+) (\S+)$", line)
    if match and match.group(2) == args.net:
        index = match.group(1)
        break
if index is None:
    sys.exit(f"load_net_spef: {args.net} is not in the name map of {args.spef}")

scaled = 0
inside = False
in_caps = False
for number, line in enumerate(lines):
    if line.startswith(f"*D_NET *{index} "):
        inside = True
        fields = line.split()
        lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) * args.factor:g}"
        continue
    if not inside:
        continue
    if line.startswith("*END"):
        break
    if line.startswith("*CAP"):
        in_caps = True
        continue
    if line.startswith("*RES"):
        in_caps = False
    if in_caps and line.strip():
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * args.factor:g}"
        lines[number] = " ".join(fields)
        scaled += 1
if not scaled:
    sys.exit(f"load_net_spef: no capacitance of {args.net} found")
open(args.spef, "w").write("\n".join(lines))
print(f"load_net_spef: {scaled} capacitances of {args.net} scaled by {args.factor:g}")
