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


def macros_of(lines, master):
    # Lower-left corners of the macros of one master, west to east
    first, last = section(lines, "COMPONENTS")
    found = []
    for index in range(first, last):
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         lines[index])
        if match and match.group(2) == master:
            found.append((int(match.group(3)), int(match.group(4)), match.group(1).replace("\\", "")))
    if len(found) < 2:
        raise DamageError(f"fewer than two components of {master}")
    return sorted(found)


def units(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise DamageError("no UNITS line")


def rows_of(lines):
    rows = []
    for index, line in enumerate(lines):
        match = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", line)
        if match:
            name, site, x, y, orient, count, step = match.groups()
            rows.append((index, name, site, int(x), int(y), orient, int(count), int(step)))
    if not rows:
        raise DamageError("no ROW lines")
    return rows


def row_under_macro(lines, args):
    # A row of the site grid across the westmost macro, a few rows above its lower edge
    x, y, name = macros_of(lines, args.master)[0]
    rows = rows_of(lines)
    _, _, site, _, _, _, _, step = rows[0]
    pitch = min(abs(b[4] - a[4]) for a, b in zip(rows, rows[1:]) if b[4] != a[4])
    origin_x, origin_y = min(row[3] for row in rows), min(row[4] for row in rows)
    row_x = origin_x + step * -(-(x - origin_x) // step)
    row_y = origin_y + pitch * (-(-(y - origin_y) // pitch) + args.rows_up)
    template = next(row for row in rows if (row[4] - row_y) % (2 * pitch) == 0)
    count = args.sites
    lines.insert(rows[-1][0] + 1, f"ROW ROW_under_macro {site} {row_x} {row_y} {template[5]} DO {count} BY 1 "
                                  f"STEP {step} 0 ;")
    return f"row ROW_under_macro of {count} sites at ({row_x}, {row_y}) put under {name}"


def clear_channel(lines, args):
    # Every row piece between the facing edges of a channel, from the macros' lower edge up
    macros = macros_of(lines, args.master)
    if args.channel >= len(macros) - 1:
        raise DamageError(f"no channel {args.channel} among {len(macros)} macros")
    (left_x, left_y, left), (right_x, _, right) = macros[args.channel], macros[args.channel + 1]
    removed = [row for row in rows_of(lines)
               if row[4] >= left_y and row[3] > left_x and row[3] + row[6] * row[7] <= right_x]
    if not removed:
        raise DamageError(f"no row between {left} and {right}")
    for row in sorted(removed, reverse=True):
        del lines[row[0]]
    return f"{len(removed)} rows removed between {left} and {right} above y {left_y}"


def strap_strip(lines, args):
    # An M4 power wire in the channel, ending 1 um short of the west edge of the macro east of it, whose pins
    # face the channel
    x, y, name = macros_of(lines, args.master)[args.channel + 1]
    dbu = units(lines)
    first, last = section(lines, "SPECIALNETS")
    start, end = statement(lines, first, last, args.net)
    line = lines[end]
    at = line.rstrip().rfind(";")
    y_strap = y + 20 * dbu
    wire = f"NEW M4 {args.width} + SHAPE STRIPE ( {x - 6 * dbu} {y_strap} ) ( {x - dbu} {y_strap} ) "
    if "+ USE" in line:
        at = line.find("+ USE")
    lines[end] = line[:at] + wire + line[at:]
    return f"net {args.net} given an M4 wire from x {x - 6 * dbu} to {x - dbu} at y {y_strap}, beside {name}"


def spare_strip(lines, args):
    # The first spare cell moved to 2 um west of the macro east of the channel, on a row of its own orientation
    x, y, name = macros_of(lines, args.master)[args.channel + 1]
    spot = x - 2 * units(lines)
    rows = [row for row in rows_of(lines) if row[4] >= y and row[3] < spot < row[3] + row[6] * row[7]]
    if not rows:
        raise DamageError(f"no row west of {name}")
    row = rows[len(rows) // 2]
    first, last = section(lines, "COMPONENTS")
    for index in range(first, last):
        match = re.match(r"^(\s*-\s+(spare_\S+)\s+\S+\s.*\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+\s+-?\d+\s*(\)\s+)\S+(.*)$",
                         lines[index])
        if match:
            spot = row[3] + row[7] * ((spot - row[3]) // row[7])
            lines[index] = f"{match.group(1)} {spot} {row[4]} {match.group(3)}{row[5]}{match.group(4)}"
            return f"spare {match.group(2)} moved to ({spot}, {row[4]}), beside {name}"
    raise DamageError("no placed spare cell")


def tie_pair(lines, bit, prefix):
    # The used and unused cells of one REVISION pair, read from the bit net's connections.
    first, last = section(lines, "NETS")
    start, end = statement(lines, first, last, f"{prefix}revision_{bit}")
    head = " ".join(lines[start:end + 1]).split(" + ", 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    high, low = f"{prefix}revision_{bit}_high", f"{prefix}revision_{bit}_low"
    if (high, "H") in connections:
        used, unused = high, low
    elif (low, "L") in connections:
        used, unused = low, high
    else:
        raise DamageError(f"net {prefix}revision_{bit} is on neither tie cell")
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
    _, unused, _ = tie_pair(lines, args.bit, args.prefix)
    first, last = section(lines, "COMPONENTS")
    start, end = statement(lines, first, last, unused)
    del lines[start:end + 1]
    count = re.match(r"^COMPONENTS (\d+) ;", lines[first])
    lines[first] = f"COMPONENTS {int(count.group(1)) - 1} ;"
    return f"{unused}, the unused tie cell of bit {args.bit}, removed"


def cover_tie(lines, args):
    # One M2 wire of a neighbouring net on every M2 track inside the unused cell's row, across its width,
    # so that no track over its output pin is left free.
    used, unused, gates = tie_pair(lines, args.bit, args.prefix)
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
        if match and match.group(1) != f"{args.prefix}revision_{args.bit}" \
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


def flip_tie(lines, args):
    # The bit net moved from the used tie cell's output to the unused one's, as a metal revision does, with its
    # wiring left as it was
    used, unused, _ = tie_pair(lines, args.bit, args.prefix)
    pins = {f"{args.prefix}revision_{args.bit}_high": "H", f"{args.prefix}revision_{args.bit}_low": "L"}
    first, last = section(lines, "NETS")
    start, end = statement(lines, first, last, f"{args.prefix}revision_{args.bit}")
    old = re.compile(rf"\(\s*{re.escape(used)}\s+{pins[used]}\s*\)")
    for index in range(start, end + 1):
        lines[index], found = old.subn(f"( {unused} {pins[unused]} )", lines[index], count=1)
        if found:
            return f"bit {args.bit} moved from {used} {pins[used]} to {unused} {pins[unused]}"
    raise DamageError(f"{used} {pins[used]} not found on its bit net")


def shift_macro(lines, args):
    # The westmost macro of a master moved in y, off the north edge
    x, y, name = macros_of(lines, args.master)[0]
    dy = round(args.dy * units(lines))
    first, last = section(lines, "COMPONENTS")
    for index in range(first, last):
        match = re.match(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$",
                         lines[index])
        if match and match.group(2).replace("\\", "") == name and match.group(3) == args.master:
            lines[index] = f"{match.group(1)}{x} {y + dy}{match.group(6)}"
            return f"macro {name} moved from y {y} to {y + dy}"
    raise DamageError(f"macro {name} not found")


def die_height(lines, args):
    # The die given another height, its lower left corner kept
    for index, line in enumerate(lines):
        match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
        if match:
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            top = y0 + round(args.height * units(lines))
            lines[index] = f"DIEAREA ( {x0} {y0} ) ( {x1} {top} ) ;"
            return f"die top moved from y {y1} to {top}"
    raise DamageError("no two-corner DIEAREA line")


def drop_cell(lines, args):
    first, last = section(lines, "COMPONENTS")
    start, end = statement(lines, first, last, args.cell)
    del lines[start:end + 1]
    count = re.match(r"^COMPONENTS (\d+) ;", lines[first])
    lines[first] = f"COMPONENTS {int(count.group(1)) - 1} ;"
    # Its pins leave their nets too, as if the cell had been deleted from the design
    pin = re.compile(rf"\(\s*{re.escape(args.cell)}\s+\S+\s*\)\s*")
    net_first, net_last = section(lines, "NETS")
    pins = 0
    for index in range(net_first, net_last):
        lines[index], found = pin.subn("", lines[index])
        pins += found
    return f"{args.cell} removed, with its {pins} pin{'s' if pins != 1 else ''} on nets"


def part_tie(lines, args):
    # The gate of one bit moved a few sites away from its tie pair, in its row
    used, unused, gates = tie_pair(lines, args.bit, args.prefix)
    if len(gates) != 1:
        raise DamageError(f"{len(gates)} gates on the bit net of bit {args.bit}")
    gate_x, _ = placement(lines, gates[0])
    away = 1 if gate_x > placement(lines, unused)[0] else -1
    first, last = section(lines, "COMPONENTS")
    start, end = statement(lines, first, last, gates[0])
    for index in range(start, end + 1):
        match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[index])
        if match:
            x = int(match.group(2)) + away * args.sites * rows_of(lines)[0][7]
            lines[index] = (lines[index][:match.start()] + f"+ {match.group(1)} ( {x} {match.group(3)} )"
                            + lines[index][match.end():])
            return f"gate {gates[0]} of bit {args.bit} moved {args.sites} sites away from its tie pair, to x {x}"
    raise DamageError(f"gate {gates[0]} is not placed")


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
    drop.add_argument("--prefix", default="eco2_")
    cover = actions.add_parser("cover-tie")
    cover.add_argument("--bit", type=int, default=2)
    cover.add_argument("--prefix", default="eco2_")
    cell = actions.add_parser("drop-cell")
    cell.add_argument("--cell", default="spare_0_inv_0")
    part = actions.add_parser("part-tie")
    part.add_argument("--bit", type=int, default=0)
    part.add_argument("--prefix", default="eco2_")
    part.add_argument("--sites", type=int, default=2)
    flip = actions.add_parser("flip-tie")
    flip.add_argument("--bit", type=int, default=1)
    flip.add_argument("--prefix", default="eco2_")
    shift = actions.add_parser("shift-macro")
    shift.add_argument("--master", default="fakeram_256x128")
    shift.add_argument("--dy", type=float, default=-2.16, help="um")
    height = actions.add_parser("die-height")
    height.add_argument("--height", type=float, default=139.05, help="um")
    under = actions.add_parser("row-under-macro")
    under.add_argument("--master", default="fakeram7_256x256")
    under.add_argument("--rows-up", type=int, default=10, help="rows above the macro's lower edge")
    under.add_argument("--sites", type=int, default=100)
    clear = actions.add_parser("clear-channel")
    clear.add_argument("--master", default="fakeram7_256x256")
    clear.add_argument("--channel", type=int, default=0, help="the channel east of this macro, counted from "
                                                             "the west")
    strap = actions.add_parser("strap-strip")
    strap.add_argument("--master", default="fakeram7_256x256")
    strap.add_argument("--channel", type=int, default=0)
    strap.add_argument("--net", default="VDD")
    strap.add_argument("--width", type=int, default=120, help="DEF units")
    spare = actions.add_parser("spare-strip")
    spare.add_argument("--master", default="fakeram7_256x256")
    spare.add_argument("--channel", type=int, default=0)
    args = parser.parse_args()

    damage = {"turn-macro": turn_macro, "move-pin": move_pin, "route-top": route_top, "swap-vt": swap_vt,
              "drop-nets": drop_nets, "pad-scan": pad_scan,
              "drop-tie": drop_tie, "cover-tie": cover_tie, "part-tie": part_tie, "drop-cell": drop_cell,
              "flip-tie": flip_tie, "shift-macro": shift_macro, "die-height": die_height,
              "row-under-macro": row_under_macro, "clear-channel": clear_channel,
              "strap-strip": strap_strip, "spare-strip": spare_strip}[args.action]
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
