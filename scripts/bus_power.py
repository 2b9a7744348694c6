#!/usr/bin/env python3
"""Switching power of the row buses: the nets driven by the banks' read registers, and the nets into their data registers."""
import argparse
import csv
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def bus_drivers(def_path, read_pattern, write_pattern):
    """Names of the instances that drive each bus's nets, read from the DEF's NETS section."""
    read, write = set(), set()
    text = open(def_path).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in nets.split(";"):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS]
        if any(fnmatch.fnmatchcase(inst, read_pattern) and pin in OUTPUT_PINS for inst, pin in pins):
            read.update(inst for inst in drivers if fnmatch.fnmatchcase(inst, read_pattern))
        if any(fnmatch.fnmatchcase(inst, write_pattern) and pin == "D" for inst, pin in pins):
            write.update(drivers)
    return read, write


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tsv", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--read", default="g_bank*u_bank*read_reg*")
    parser.add_argument("--write", default="g_bank*u_bank*data_reg*")
    parser.add_argument("--logic-mw", type=float, help="logic power, for the buses' share")
    args = parser.parse_args()

    try:
        read, write = bus_drivers(args.def_file, args.read, args.write)
        with open(args.tsv, newline="") as handle:
            switching = {row["instance"]: float(row["switching_w"]) for row in csv.DictReader(handle, delimiter="\t")}
    except (OSError, KeyError, ValueError) as error:
        print(f"bus_power: FAIL {error}")
        return 1
    if not read or not write:
        print(f"bus_power: FAIL {len(read)} read-bus and {len(write)} write-bus drivers found")
        return 1
    missing = [inst for inst in read | write if inst not in switching]
    if missing:
        print(f"bus_power: FAIL {len(missing)} drivers not in {args.tsv}, first {missing[0]}")
        return 1
    for name, drivers in (("read", read), ("write", write)):
        milliwatts = 1e3 * sum(switching[inst] for inst in drivers)
        share = f", {100 * milliwatts / args.logic_mw:.1f}% of the logic power" if args.logic_mw else ""
        print(f"bus_power: {name} bus, {len(drivers)} drivers, {milliwatts:.3f} mW of switching power{share}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
