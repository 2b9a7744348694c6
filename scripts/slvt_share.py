#!/usr/bin/env python3

import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_in_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_in_verilog(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w.$\[\]]+)\s*\(", text, re.M)


def count(path):
    text = open(path, errors="replace").read()
    masters = masters_in_def(text) if re.search(r"^DESIGN\s", text, re.M) else masters_in_verilog(text)
    flavours = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[FLAVOURS[match.group(2)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF.")
    parser.add_argument("design", help="gate netlist (.v) or placed or routed DEF")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    try:
        flavours = count(args.design)
    except (OSError, ValueError) as error:
        print(f"slvt_share: cannot read {args.design}: {error}", file=sys.stderr)
        return 2
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: no standard cells found in {args.design}", file=sys.stderr)
        return 2

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.2f}%")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"{verdict} SLVT share {share:.2f}% of {total} cells, limit {args.max_percent:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
