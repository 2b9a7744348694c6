"""Lists the instances with the largest static drop, per rail, from sign-off's IR voltage reports."""

import argparse
import csv
import sys
from pathlib import Path

SUPPLY_V = 0.7


def worst(path, rail, count, skip_fill):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            # The row end caps are tap cells too.
            if skip_fill and row["Instance"].startswith(("FILLER", "TAP", "PHY_EDGE")):
                continue
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            drops.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
    if not drops:
        raise ValueError("%s holds no instance" % path)
    drops.sort(key=lambda item: (-item[0], item[1]))
    return drops[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--all-cells", action="store_true", help="keep fill and tap cells")
    arguments = parser.parse_args()
    status = 0
    for rail in ("VDD", "VSS"):
        path = Path(arguments.ir_folder) / ("%s.voltage.csv" % rail)
        try:
            rows = worst(path, rail, arguments.count, not arguments.all_cells)
        except (OSError, KeyError, ValueError) as error:
            print("FAIL %s: %s" % (rail, error))
            status = 1
            continue
        print("%s: the %d worst instances" % (rail, len(rows)))
        print("| Instance | x (um) | y (um) | Drop (mV) | Drop (%) |")
        print("| --- | --- | --- | --- | --- |")
        for drop, name, x, y in rows:
            print("| %s | %.1f | %.1f | %.1f | %.2f |" % (name, x, y, drop * 1000, 100 * drop / SUPPLY_V))
    return status


if __name__ == "__main__":
    sys.exit(main())
