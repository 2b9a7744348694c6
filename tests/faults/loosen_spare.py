#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SPARE = re.compile(r"^spare_")
SCAN_FLOP = re.compile(r"^SDFH")
TIE = re.compile(r"^TIE(HI|LO)")


class DamageError(Exception):
    pass


# NETLIST
def loosen_netlist(text):
    spare = None
    flops = []
    driven = {}
    scan_inputs = set()
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        if SPARE.match(name) or TIE.match(cell):
            if spare is None and SCAN_FLOP.match(cell) and "SI" in pins:
                spare = match
            continue
        if "Y" in pins:
            driven[pins["Y"].strip()] = name
        if "SI" in pins:
            scan_inputs.add(pins["SI"].strip())
        if SCAN_FLOP.match(cell) and "D" in pins:
            flops.append((name, pins["D"]))
    if spare is None:
        raise DamageError("no spare scan flop with an SI pin")

    # The new source is a gate-driven data net of a working flop that feeds no scan input, so that only the
    # spare rule can catch it. An escaped net name keeps the space that ends it.
    flop, net = next(((flop, net) for flop, net in flops
                      if net.strip() in driven and net.strip() not in scan_inputs and "'" not in net), (None, None))
    if net is None:
        raise DamageError("no scan flop whose D is driven by a gate")
    body = spare.group(3)
    old = PIN.search(body[body.index(".SI("):]).group(2).strip()
    body = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", body, count=1)
    text = text[:spare.start(3)] + body + text[spare.end(3):]
    return text, f"{spare.group(2)} SI moved from {old or 'nothing'} to {net.strip()}, the D net of {flop}"


# DEF
def loosen_def(text):
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise DamageError("no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))
    spares = sorted(name for name, master in masters.items() if SPARE.match(name) and SCAN_FLOP.match(master))
    if not spares:
        raise DamageError("no spare scan flop")
    spare = spares[0]

    # Connections stand before the first '+' of a net, ahead of its wires.
    statements = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets.group(1), re.M | re.S):
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        statements.append((match, set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))))
    tie = next((match for match, pins in statements if (spare, "SI") in pins), None)
    data_net = {pin[0]: index for index, (match, pins) in enumerate(statements) for pin in pins if pin[1] == "D"}
    target = None
    for flop in sorted(name for name, master in masters.items()
                       if SCAN_FLOP.match(master) and not SPARE.match(name) and name in data_net):
        match, pins = statements[data_net[flop]]
        if any(pin == "Y" and not SPARE.match(inst) for inst, pin in pins) and all(pin != "SI" for _, pin in pins):
            target = flop, match
            break
    if target is None:
        raise DamageError("no scan flop whose D is driven by a gate")

    # Edits go from the end of the file backwards, so earlier offsets stay valid.
    flop, match = target
    base = nets.start(1)
    edits = [(base + match.end(1), base + match.end(1), f" ( {spare} SI )")]
    if tie is not None:
        connection = re.search(rf"\s*\(\s*{re.escape(spare)}\s+SI\s*\)", tie.group(2))
        start = base + tie.start(2) + connection.start()
        edits.append((start, base + tie.start(2) + connection.end(), ""))
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    old = tie.group(1) if tie is not None else "nothing"
    return text, f"{spare} SI moved from {old} to {match.group(1)}, the D net of {flop}"


def main():
    parser = argparse.ArgumentParser(description="Moves one spare scan flop's SI off its tie and onto the D net "
                                                 "of a working flop, in place.")
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    args = parser.parse_args()

    with open(args.design) as source:
        text = source.read()
    try:
        if re.search(r"^DESIGN\s", text, re.M):
            text, change = loosen_def(text)
        else:
            text, change = loosen_netlist(text)
    except DamageError as error:
        print(f"loosen_spare: {error} in {args.design}")
        return 1
    with open(args.design, "w") as target:
        target.write(text)
    print(f"loosen_spare: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
