#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Moves one scan flop's SI onto its own D net, in place.")
    parser.add_argument("netlist")
    parser.add_argument("--skip", type=int, default=100, help="scan flops passed over before the one broken")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # FIND A LINKED FLOP
    chosen = None
    seen = 0
    for match in SCAN_FLOP.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if "SI" not in pins or "D" not in pins or "'" in pins["SI"] or "'" in pins["D"]:
            continue
        if pins["SI"].strip() == pins["D"].strip():
            continue
        seen += 1
        if seen > args.skip:
            chosen = match, pins
            break
    if chosen is None:
        print(f"break_scan_link: no scan flop to break in {args.netlist}")
        return 1

    # REWIRE SI
    match, pins = chosen
    # An escaped net name keeps the space that ends it.
    body = re.sub(r"\.SI\([^()]*\)", lambda old: f".SI({pins['D']})", match.group(3), count=1)
    text = text[:match.start(3)] + body + text[match.end(3):]
    with open(args.netlist, "w") as target:
        target.write(text)
    print(f"break_scan_link: {match.group(2)} SI moved from {pins['SI'].strip()} to its D net {pins['D'].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
