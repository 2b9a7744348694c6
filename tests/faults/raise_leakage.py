#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Deliberate test bug: gives one standard cell of a power instance "
                                             "report the leakage named, in place.")
parser.add_argument("tsv")
parser.add_argument("--mw", type=float, required=True, help="leakage of the cell, mW")
args = parser.parse_args()

lines = open(args.tsv).read().split("\n")
for index, line in enumerate(lines[1:], 1):
    fields = line.split("\t")
    if len(fields) >= 6 and "_ASAP7_75t_" in fields[1]:
        old = float(fields[4])
        fields[4] = f"{args.mw / 1000:.6e}"
        fields[5] = f"{float(fields[5]) - old + args.mw / 1000:.6e}"
        lines[index] = "\t".join(fields)
        open(args.tsv, "w").write("\n".join(lines))
        print(f"raise_leakage: {fields[0]} ({fields[1]}) leaks {args.mw} mW, was {old * 1000:.6f} mW")
        sys.exit(0)
sys.exit(f"raise_leakage: no standard cell in {args.tsv}")
