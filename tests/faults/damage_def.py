#!/usr/bin/env python3
import argparse
import re
import sys

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class DamageError(Exception):
    pass


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        raise DamageError(f"no {name} section")
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def statement(lines, first, last, name):
    # The lines of one '- NAME ...' statement, up to the one that ends with ';'.
    start = next((index for index in range(first, last)
                  if re.match(rf"^\s*-\s+{re.escape(name)}\s", lines[index])), None)
    if start is None:
        raise DamageError(f"{name} not found")
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    return start, end


def die_centre(lines):
    for line in lines:
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            return (numbers[0] + numbers[2]) // 2, (numbers[1] + numbers[3]) // 2
    raise DamageError("no DIEAREA")


# DAMAGES
def turn_macro(lines, args):
    first, last = section(lines, "COMPONENTS")
    for index in range(first, last):
        match = re.match(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)(\s*;.*)$", lines[index])
        if match and match.group(3) == args.master:
            lines[index] = match.group(1) + args.orient + match.group(5)
            return f"macro {match.group(2)} turned from {match.group(4)} to {args.orient}"
    raise DamageError(f"no component of {args.master}")


def move_pin(lines, args):
    first, last = section(lines, "PINS")
    start, end = statement(lines, first, last, args.pin)
    x, y = die_centre(lines)
    for index in range(start, end + 1):
        match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[index])
        if match:
            lines[index] = (lines[index][:match.start()] + f"+ {match.group(1)} ( {x} {y} )"
                            + lines[index][match.end():])
            return f"pin {args.pin} moved from ({match.group(2)}, {match.group(3)}) to the die centre ({x}, {y})"
    raise DamageError(f"pin {args.pin} is not placed")


def route_top(lines, args):
    first, last = section(lines, "NETS")
    start, end = statement(lines, first, last, args.net)
    x, y = die_centre(lines)
    routed = any("ROUTED" in lines[index] for index in range(start, end + 1))
    wire = f"{'NEW' if routed else '+ ROUTED'} {args.layer} ( {x} {y} ) ( {x + 20000} * ) "
    line = lines[end]
    at = line.find("+ USE") if "+ USE" in line and not routed else line.rstrip().rfind(";")
    lines[end] = line[:at] + wire + line[at:]
    return f"net {args.net} given a 20 um wire on {args.layer}"


def swap_vt(lines, args):
    first, last = section(lines, "COMPONENTS")
    cells = []
    for index in range(first + 1, last):
        match = re.match(r"^(\s*-\s+\S+\s+)(\S+)(.*)$", lines[index])
        if not match:
            continue
        cell = STANDARD_CELL.match(match.group(2))
        if cell and not PHYSICAL.match(match.group(2)):
            cells.append((index, match, cell))
    total = len(cells)
    slvt = sum(1 for _, _, cell in cells if cell.group(2) == "SL")
    swapped = 0
    for index, match, cell in cells:
        if 100.0 * slvt / total > args.percent:
            break
        if cell.group(2) == "SL":
            continue
        lines[index] = match.group(1) + f"{cell.group(1)}_ASAP7_75t_SL" + match.group(3)
        slvt += 1
        swapped += 1
    return f"{swapped} cells swapped to SLVT, {100.0 * slvt / total:.1f}% of {total}"


def drop_nets(lines, args):
    first, last = section(lines, "NETS")
    del lines[first:last + 1]
    return f"NETS section removed ({last - first - 1} lines)"


def pad_scan(lines, args):
    # A hold buffer in front of the scan input on each of the first COUNT nets that reach one
    first, last = section(lines, "COMPONENTS")
    places = {}
    for index in range(first, last):
        match = re.match(r"^\s*-\s+(\S+)\s+\S+\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[index])
        if match:
            places[match.group(1)] = (match.group(2), match.group(3))
    net_first, net_last = section(lines, "NETS")
    components = []
    nets = []
    for index in range(net_first + 1, net_last):
        if len(nets) >= args.count:
            break
        match = re.search(r"\(\s*(\S+)\s+SI\s*\)", lines[index])
        if not match or not lines[index].lstrip().startswith("-"):
            continue
        flop = match.group(1)
        buffer = f"hold_fault_{len(nets)}"
        lines[index] = lines[index][:match.start()] + f"( {buffer} A )" + lines[index][match.end():]
        x, y = places.get(flop, ("0", "0"))
        components.append(f"    - {buffer} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
        nets.append(f"    - {buffer}_net ( {buffer} Y ) ( {flop} SI ) + USE SIGNAL ;")
    if len(nets) < args.count:
        raise DamageError(f"only {len(nets)} nets reach a scan input on their first line")
    lines[net_last:net_last] = nets
    lines[last:last] = components
    return f"{len(nets)} hold buffers put in front of scan inputs"


def tie_pair(lines, bit):
    # The used and unused cells of one REVISION pair, read from the bit net's connections.
    first, last = section(lines, "NETS")
    start, end = statement(lines, first, last, f"eco2_revision_{bit}")
    head = " ".join(lines[start:end + 1]).split(" + ", 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    high, low = f"eco2_revision_{bit}_high", f"eco2_revision_{bit}_low"
    if (high, "H") in connections:
        used, unused = high, low
    elif (low, "L") in connections:
        used, unused = low, high
    else:
        raise DamageError(f"net eco2_revision_{bit} is on neither tie cell")
    gates = [inst for inst, pin in connections if inst not in (high, low, "PIN")]
    return used, unused, gates


def placement(lines, name):
    first, last = section(lines, "COMPONENTS")
    start, end = statement(lines, first, last, name)
    match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(lines[start:end + 1]))
    if match is None:
        raise DamageError(f"{name} is not placed")
    return int(match.group(1)), int(match.group(2))


def drop_tie(lines, args):
    _, unused, _ = tie_pair(lines, args.bit)
    first, last = section(lines, "COMPONENTS")
    start, end = statement(lines, first, last, unused)
    del lines[start:end + 1]
    count = re.match(r"^COMPONENTS (\d+) ;", lines[first])
    lines[first] = f"COMPONENTS {int(count.group(1)) - 1} ;"
    return f"{unused}, the unused tie cell of bit {args.bit}, removed"


def cover_tie(lines, args):
    # One M2 wire of a neighbouring net on every M2 track inside the unused cell's row, across its width,
    # so that no track over its output pin is left free.
    used, unused, gates = tie_pair(lines, args.bit)
    x, y = placement(lines, unused)
    width = abs(placement(lines, used)[0] - x)
    rows = sorted({int(match.group(1)) for line in lines
                   for match in [re.match(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", line)] if match})
    height = min((row - y for row in rows if row > y), default=None)
    if height is None:
        raise DamageError(f"no row above {unused}")
    tracks = []
    for line in lines:
        match = re.match(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M2 ;", line)
        if match:
            start, count, step = (int(value) for value in match.groups())
            tracks += [start + step * index for index in range(count) if y < start + step * index < y + height]
    if not tracks:
        raise DamageError(f"no M2 track inside the row of {unused}")
    first, last = section(lines, "NETS")
    net = None
    for index in range(first + 1, last):
        match = re.match(r"^\s*-\s+(\S+)\s", lines[index])
        if match and match.group(1) != f"eco2_revision_{args.bit}" \
                and any(f"( {gate} " in lines[index] for gate in gates):
            net = match.group(1)
            break
    if net is None:
        raise DamageError(f"no other net on the gate of bit {args.bit}")
    start, end = statement(lines, first, last, net)
    routed = any("ROUTED" in lines[index] for index in range(start, end + 1))
    wires = " ".join(f"NEW M2 ( {x} {track} ) ( {x + width} * )" for track in sorted(set(tracks)))
    if not routed:
        wires = "+ ROUTED" + wires[3:]
    line = lines[end]
    at = line.rstrip().rfind(";")
    lines[end] = line[:at] + wires + " " + line[at:]
    return f"net {net} given M2 over {unused} on {len(set(tracks))} tracks"


def main():
    parser = argparse.ArgumentParser(description="Plants one fault in a DEF, in place.")
    parser.add_argument("def_file")
    actions = parser.add_subparsers(dest="action", required=True)
    turn = actions.add_parser("turn-macro")
    turn.add_argument("--master", default="fakeram_256x128")
    turn.add_argument("--orient", default="S")
    move = actions.add_parser("move-pin")
    move.add_argument("--pin", default="ingress_valid")
    route = actions.add_parser("route-top")
    route.add_argument("--net", default="ingress_valid")
    route.add_argument("--layer", default="M8")
    swap = actions.add_parser("swap-vt")
    swap.add_argument("--percent", type=float, default=40.0)
    actions.add_parser("drop-nets")
    pad = actions.add_parser("pad-scan")
    pad.add_argument("--count", type=int, default=600)
    drop = actions.add_parser("drop-tie")
    drop.add_argument("--bit", type=int, default=0)
    cover = actions.add_parser("cover-tie")
    cover.add_argument("--bit", type=int, default=2)
    args = parser.parse_args()

    damage = {"turn-macro": turn_macro, "move-pin": move_pin, "route-top": route_top, "swap-vt": swap_vt,
              "drop-nets": drop_nets, "pad-scan": pad_scan,
              "drop-tie": drop_tie, "cover-tie": cover_tie}[args.action]
    try:
        with open(args.def_file) as source:
            lines = source.read().split("\n")
        done = damage(lines, args)
    except (OSError, DamageError) as error:
        print(f"damage_def: {args.action} failed: {error}")
        return 1
    with open(args.def_file, "w") as target:
        target.write("\n".join(lines))
    print(f"damage_def: {done} in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
