#!/usr/bin/env python3
"""Splits the power check's instance report into classes of cell.

Reads sign-off's power/instances.tsv (each instance's internal, switching and leakage power) and the DEF
of the same layout, and sums the power of each class:

  macro            the SRAMs, as the Liberty view gives them (sign-off adds its macro adjustment on top)
  clock CELL       clock tree buffers by cell, and in a second table by level from the clock port and
                   by cell; a clock gate counts as a level
  clock gate       the integrated clock gates
  flop CELL        registers by cell family (scan flops, reset flops)
  hold <class>     hold buffers by the class of the endpoints that they delay (as hold_classes.py)
  repair           buffers and inverters that repair added (rebuffer, split, load_slew, wire and the like)
  port buffer      the buffers held at the ports
  scan enable      the scan enable tree
  eco              the cells of the ECO netlist patches, the spares and the REVISION tie pairs
  logic <unit>     other cells, by the unit of the first register or port that their output reaches

Leakage is given beside the total, since it cuts across the groups. With --leakage-tsv, a second
instance report (another corner) gives a further leakage column.

Usage: power_classes.py --tsv power/instances.tsv --def FINAL.def [--leakage-tsv SS/instances.tsv]
                        [--report report.json] [--macro-mw 0.79] [--title TEXT]
Exit 1 when a file cannot be read, the report has no instance, or an instance of the report is not in
the DEF.
"""
import argparse
import json
import re
import sys
from collections import defaultdict, deque

from hold_classes import read_def, hold_classes

REPAIR_PREFIXES = ("rebuffer", "split", "load_slew", "wire", "max_cap", "max_length", "input", "output",
                   "remap", "place", "gain", "clone")
UNITS = [("lane", r"^g_lane\[\d+\]\.|^g_lane_|^lane"), ("bank", r"^g_bank"), ("ingress", r"^u_ingress"),
         ("issue", r"^u_issue"), ("drain", r"^u_drain"), ("egress", r"^u_egress"),
         ("control", r"^u_control"), ("mbist", r"^u_mbist"), ("link", r"^u_link"), ("apb", r"^u_apb"),
         ("reset", r"^u_\w*reset"), ("sync", r"sync")]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return "top"


def read_tsv(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise ValueError(f"{path}: unparsed line {line!r}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--leakage-tsv")
    parser.add_argument("--report", help="sign-off's report.json of the same run, for the group figures")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="sign-off's adjustment per macro")
    parser.add_argument("--title", default="")
    parser.add_argument("--leakage-max", type=float, help="bound in mW on the cells' leakage at the other corner")
    args = parser.parse_args()

    try:
        rows = read_tsv(args.tsv)
        leak_rows = read_tsv(args.leakage_tsv) if args.leakage_tsv else None
        masters, nets = read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not rows or not masters or not nets:
        print("FAIL nothing read: the report has no instance, or the DEF no COMPONENTS or NETS")
        return 1
    # The DEF escapes brackets and dollar signs in names; the report does not.
    masters = {name.replace("\\", ""): master for name, master in masters.items()}
    nets = {net.replace("\\", ""): [(inst.replace("\\", ""), pin) for inst, pin in pins] for net, pins in nets.items()}
    if False:
        print("FAIL nothing read: the report has no instance, or the DEF no COMPONENTS or NETS")
        return 1
    missing = [name for name in rows if name not in masters]
    if missing:
        print(f"FAIL {len(missing)} instances of {args.tsv} are not in {args.def_path}, e.g. {missing[:3]}")
        return 1

    pins_of = defaultdict(list)
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst].append((pin, net))
            if inst == "PIN" or pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                driver.setdefault(net, (inst, pin))
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if driver.get(net) != (inst, pin):
                loads[net].append((inst, pin))

    def outputs(inst):
        return [net for pin, net in pins_of[inst] if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN")]

    def is_register(inst):
        return re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", masters.get(inst, "")) is not None

    # Clock tree levels: from each clock port through buffers and gates
    level = {}
    queue = deque()
    for net, pins in nets.items():
        if driver.get(net, ("", ""))[0] == "PIN" and re.search(r"(^|\W)p?clk$", net):
            queue.append((net, 1))
    while queue:
        net, depth = queue.popleft()
        for inst, pin in loads[net]:
            master = masters.get(inst, "")
            clocked = (master.startswith("BUF") and pin == "A") or (master.startswith("ICG") and pin == "CLK")
            if inst != "PIN" and clocked and inst not in level:
                level[inst] = depth
                for out in outputs(inst):
                    queue.append((out, depth + 1))

    holds, first_of, _, _, _ = hold_classes(masters, nets)

    # Unit of each remaining gate: the first register or port that its output reaches
    reach = {}
    frontier = deque()
    for inst in masters:
        if is_register(inst) or masters[inst].startswith("fakeram"):
            reach[inst] = unit_of(inst)
            frontier.append(inst)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN" and driver.get(net) != (inst, pin):
                drv = driver.get(net)
                if drv and drv[0] != "PIN" and drv[0] not in reach:
                    reach[drv[0]] = "port"
                    frontier.append(drv[0])
    while frontier:
        inst = frontier.popleft()
        for pin, net in pins_of[inst]:
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                continue
            drv = driver.get(net)
            if drv and drv[0] != "PIN" and drv[0] not in reach:
                reach[drv[0]] = reach[inst]
                frontier.append(drv[0])

    def class_of(name, master):
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("ICG"):
            return "clock gate"
        if name in level:
            return f"clock {master.split('_ASAP7')[0]}"
        if is_register(name):
            family = re.match(r"[A-Z]+", master).group(0)
            return f"flop {family}"
        if name in first_of:
            return f"hold {first_of[name]}"
        if name.startswith("port_buffer") or name.startswith("port_net"):
            return "port buffer"
        if name.startswith("scan_en"):
            return "scan enable"
        if name.startswith(("eco", "spare_", "w256_revision_")):
            return "eco"
        if name.startswith(REPAIR_PREFIXES) and re.match(r"(BUF|INV|HB)", master):
            return "repair"
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            return "fill"
        return f"logic {reach.get(name, 'unreached')}"

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    by_level = defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage, total) in rows.items():
        if name in level and not master.startswith("ICG"):
            cell = by_level[(level[name], master.split("_ASAP7")[0])]
            cell[0] += 1
            cell[1] += total
        entry = sums[class_of(name, master)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if leak_rows is not None:
            if name not in leak_rows:
                print(f"FAIL {name} is in {args.tsv} but not in {args.leakage_tsv}")
                return 1
            entry[5] += leak_rows[name][3]

    def order(key):
        kinds = ["clock", "flop", "hold", "repair", "port", "scan", "eco", "logic", "macro", "fill"]
        head = next((i for i, kind in enumerate(kinds) if key.startswith(kind)), len(kinds))
        return (head, key)

    print(f"power by class{': ' + args.title if args.title else ''} ({args.tsv}, {args.def_path})")
    extra = " | Leakage, other corner (mW)" if leak_rows is not None else ""
    print(f"| Class | Cells | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW){extra} |")
    print("| --- | ---: | ---: | ---: | ---: | ---: |" + (" ---: |" if leak_rows is not None else ""))
    totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for key in sorted(sums, key=order):
        entry = sums[key]
        if key == "fill" and entry[4] == 0.0:
            continue
        for i in range(6):
            totals[i] += entry[i]
        cells = f"| {key} | {entry[0]} | {entry[1]*1e3:.3f} | {entry[2]*1e3:.3f} | {entry[3]*1e3:.4f} | {entry[4]*1e3:.3f} |"
        if leak_rows is not None:
            cells += f" {entry[5]*1e3:.4f} |"
        print(cells)
    line = f"| all instances | {totals[0]} | {totals[1]*1e3:.3f} | {totals[2]*1e3:.3f} | {totals[3]*1e3:.4f} | {totals[4]*1e3:.3f} |"
    if leak_rows is not None:
        line += f" {totals[5]*1e3:.4f} |"
    print(line)
    cells = sorted({cell for _, cell in by_level}, key=lambda c: (len(c), c))
    print("clock buffers by level from the clock port (cells, mW); clock gates count as a level")
    print("| Level | " + " | ".join(cells) + " | All |")
    print("| ---: |" + " ---: |" * (len(cells) + 1))
    for depth in sorted({depth for depth, _ in by_level}):
        row = [by_level.get((depth, cell), [0, 0.0]) for cell in cells]
        print(f"| {depth} | " + " | ".join(f"{n} / {p*1e3:.3f}" if n else "" for n, p in row)
              + f" | {sum(n for n, _ in row)} / {sum(p for _, p in row)*1e3:.3f} |")
    macros = sum(1 for master in masters.values() if master.startswith("fakeram"))
    cells_only = totals[4] * 1e3 - sums["macro"][4] * 1e3
    print(f"cells without the macros: {cells_only:.3f} mW; leakage {(totals[3] - sums['macro'][3]) * 1e3:.4f} mW"
          + (f", other corner {(totals[5] - sums['macro'][5]) * 1e3:.4f} mW" if leak_rows is not None else ""))
    print(f"macro adjustment outside the report: {macros} x {args.macro_mw} mW = {macros * args.macro_mw:.2f} mW")
    if args.leakage_max is not None:
        if leak_rows is None:
            print("FAIL a bound on the other corner's leakage needs --leakage-tsv")
            return 1
        leakage = (totals[5] - sums["macro"][5]) * 1e3
        if leakage > args.leakage_max:
            print(f"FAIL cells' leakage at the other corner: {leakage:.4f} mW, above {args.leakage_max} mW")
            return 1
        print(f"PASS cells' leakage at the other corner: {leakage:.4f} mW, at most {args.leakage_max} mW")
    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
            groups = {key: figures[key] for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                    "combinational_power_mw", "macro_power_mw",
                                                    "leakage_power_mw")}
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {args.report}: {error}")
            return 1
        print("groups: " + ", ".join(f"{key} {value:.3f}" for key, value in groups.items())
              + f"; logic power (power_mw - macro_power_mw) {groups['power_mw'] - groups['macro_power_mw']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
