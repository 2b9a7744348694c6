#!/usr/bin/env python3
"""Write the netlist patch of a functional ECO.

Reads the synthesized patch logic, its connection table and the start netlist, and writes the cells to add
and the pins to connect and reconnect, in the start netlist's names. Registers take the names that the
synthesis of the changed RTL gives them and become scan flops.
"""
import argparse
import os
import re
import sys

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PLAIN_FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_[RL]$")


def fail(message):
    sys.exit(f"eco_patch: FAIL {message}")


def expand(name):
    """paddr[2:11] -> paddr[2] ... paddr[11]; a plain name stands alone."""
    match = re.search(r"\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    low, high = int(match.group(1)), int(match.group(2))
    step = 1 if high >= low else -1
    return [name[:match.start()] + f"[{bit}]" + name[match.end():] for bit in range(low, high + step, step)]


def read_instances(path):
    """Instances of a flat netlist as {name: (master, {pin: net})}, and its assign statements."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    assigns = re.findall(r"^\s*assign\s+(.*?);", text, re.M)
    return instances, assigns


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if line:
            rows.append((number, line))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True, help="synthesized patch logic")
    parser.add_argument("--ports", required=True, help="connection table")
    parser.add_argument("--start", required=True, help="the start netlist")
    parser.add_argument("--synth", required=True, help="synthesis of the changed RTL, for register names")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--title", default="release 1.1, in the names of the release 1.0 final netlist")
    parser.add_argument("--start-release", default="1.0", help="the release of the start netlist, for the legend")
    parser.add_argument("--revision", type=int, help="the value that the tie nets carry, bit by bit")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    logic, assigns = read_instances(args.logic)
    if assigns:
        fail(f"the patch logic has assign statements, which the patch cannot carry: {assigns[:3]}")
    start, _ = read_instances(args.start)
    synth_names = {}
    for name in read_instances(args.synth)[0]:
        synth_names[name.split("$", 1)[0]] = name

    # start-netlist lookups
    pin_nets = {}
    port_loads = {}
    for name, (master, pins) in start.items():
        for pin, net in pins.items():
            pin_nets[(name, pin)] = net
            port_loads.setdefault(net, []).append((name, master, pin))

    def start_pin(reference, row):
        inst, _, pin = reference.rpartition("/")
        if (inst, pin) not in pin_nets:
            fail(f"line {row}: {reference} is not in the start netlist")
        return pin_nets[(inst, pin)]

    def port_net(port, row):
        loads = port_loads.get(port, [])
        buffers = [load for load in loads if load[1].startswith("BUF") and load[2] == "A"]
        if len(loads) == 1 and buffers:
            return start_pin(f"{buffers[0][0]}/Y", row)
        if not loads:
            fail(f"line {row}: port {port} drives nothing in the start netlist")
        return port

    # connection table
    inputs = {}
    reconnects = []
    ties = []
    registers = []
    for row, fields in read_table(args.ports):
        port, kind, rest = fields[0], fields[1], fields[2:]
        if kind == "register":
            base, offset, group = rest
            registers.append((port, base, int(offset), group))
            continue
        ports = expand(port)
        targets = expand(rest[0])
        if len(targets) != len(ports):
            fail(f"line {row}: {port} and {rest[0]} differ in width")
        for index, (name, target) in enumerate(zip(ports, targets)):
            if kind == "pin":
                inputs[name] = ("net", start_pin(target, row))
            elif kind == "port":
                inputs[name] = ("net", port_net(target, row))
            elif kind == "copy":
                inputs[name] = ("copy", start_pin(target, row))
            elif kind == "clock":
                inputs[name] = ("clock", target)
            elif kind == "tie":
                if args.revision is None:
                    fail(f"line {row}: a tie net needs --revision")
                net = args.prefix + target.replace("[", "_").replace("]", "")
                inputs[name] = ("net", net)
                ties.append((net, args.revision >> index & 1))
            elif kind == "reconnect":
                output = expand(rest[1])[index]
                inst, _, pin = target.rpartition("/")
                inputs[name] = ("net", start_pin(target, row))
                reconnects.append((inst, pin, output))
            else:
                fail(f"line {row}: unknown kind {kind}")

    # registers of the patch and their names after the change
    def register_name(name):
        base, _, _ = name.partition("$")
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", base)
        if not match:
            return None
        for port, target, offset, group in registers:
            if match.group(1) == port:
                full = target if match.group(2) is None else f"{target}[{int(match.group(2)) + offset}]"
                if full not in synth_names:
                    fail(f"register {name} maps to {full}, which the synthesis of the changed RTL lacks")
                return synth_names[full], group
        return None

    outputs = {net for _, _, net in reconnects}
    lines = [
        f"# Netlist patch of {args.title}.",
        f"# Generated by scripts/eco_patch.py from {os.path.dirname(args.ports)}/patch_logic.v and {args.ports}; do not edit.",
        "#",
        "# cell NAME MASTER             a cell to add",
        f"# pin CELL PIN NET             NET is a {args.start_release} net, or a new one named with the patch prefix",
        "# copy CELL PIN NET            NET or its buffered copy nearest to the cell",
        "# clock CELL PIN CLOCK         the nearest ungated leaf of CLOCK",
        "# scan CELL GROUP              a new scan flop, stitched into a chain of its clock beside GROUP",
        f"# reconnect INSTANCE PIN NET   a {args.start_release} pin moved to a new net",
    ]
    if ties:
        lines.append("# tie NET VALUE                a new net on the TIEHI or TIELO of its pair")
    cells = []
    seen_outputs = set()
    for name, (master, pins) in sorted(logic.items(), key=lambda item: item[0]):
        mapped = register_name(name)
        if PLAIN_FLOP.match(master):
            if not mapped:
                fail(f"register {name} has no entry in the connection table")
            cell, group = mapped
            master = SCAN_FLOP
        else:
            if mapped:
                fail(f"{name} is named as a register but is a {master}")
            cell, group = args.prefix + name.strip("_"), None
        cells.append(f"cell {cell} {master}")
        for pin, net in sorted(pins.items()):
            if net in inputs:
                kind, value = inputs[net]
                if kind == "net":
                    cells.append(f"pin {cell} {pin} {value}")
                else:
                    cells.append(f"{kind} {cell} {pin} {value}")
            elif net in outputs:
                seen_outputs.add(net)
                cells.append(f"pin {cell} {pin} {args.prefix}{net.replace('[', '_').replace(']', '')}")
            elif re.fullmatch(r"[\w\[\]]+", net):
                cells.append(f"pin {cell} {pin} {args.prefix}n{net.strip('_')}")
            else:
                fail(f"{name}/{pin} is on {net}, which the patch cannot name")
        if group:
            cells.append(f"scan {cell} {group}")
    missing = outputs - seen_outputs
    if missing:
        fail(f"no cell drives {sorted(missing)}")
    lines += cells
    for net, value in ties:
        lines.append(f"tie {net} {value}")
    for inst, pin, net in reconnects:
        lines.append(f"reconnect {inst} {pin} {args.prefix}{net.replace('[', '_').replace(']', '')}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    flops = sum(1 for line in cells if line.startswith("cell ") and line.endswith(SCAN_FLOP))
    gates = sum(1 for line in cells if line.startswith("cell ")) - flops
    print(f"eco_patch: {flops} registers, {gates} gates, {len(reconnects)} pins reconnected -> {args.output}")


if __name__ == "__main__":
    main()
