#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

APB_PORTS = {"pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready",
             "pslverr"}
TEST_PORTS = {"test_mode", "scan_en", "scan_in", "scan_out", "bist_enable", "bist_done", "bist_fail"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_TOP = "M7"
ORIENTATIONS = {"N": "R0", "FN": "MY"}
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^spare_")
PHYSICAL_ONLY = ("SPACER", "WELLTAP")
# The technology LEF's spacing between a wide M4 wire (a strap) and a minimum-width one (a pin's wire)
M4_WIDE_SPACING = 0.072


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    sites = {}
    name = None
    pin = None
    site = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if name is None and words[0] == "SITE":
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "subclass": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                    if len(words) > 2 and words[2] != ";":
                        masters[name]["subclass"] = words[2]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin is not None and masters[name]["class"] == "BLOCK":
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d*)?", word)]
                    masters[name].setdefault("shapes", {}).setdefault(pin, []).append(tuple(numbers[-4:]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters, sites


# DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        raise CheckError("unterminated DEF statement: " + " ".join(text)[:80])


def read_def(path, special_wires=False):
    design = {"components": {}, "pins": {}, "nets": {}, "routed": {}, "special": {}, "rows": [], "wires": []}
    with open(path) as handle:
        lines = handle.read().splitlines()
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                       int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body, special_wires)
            section = None
        else:
            body.append(line)
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"DEF has no {key.upper()}")
    if not design["rows"] or not design["components"] or not design["nets"]:
        raise CheckError("DEF lacks rows, components or nets")
    return design


def parse_section(design, section, body, special_wires=False):
    for words in statements(body):
        if words[0] != "-":
            raise CheckError(f"unread {section} line: {' '.join(words)[:80]}")
        name = words[1]
        if section == "COMPONENTS":
            status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM")), None)
            if status is None:
                raise CheckError(f"component {name} is not placed")
            at = words.index(status)
            design["components"][name] = {"master": words[2], "x": int(words[at + 2]),
                                          "y": int(words[at + 3]), "orient": words[at + 5]}
        elif section == "PINS":
            pin = {"net": words[words.index("NET") + 1], "special": "SPECIAL" in words}
            if "DIRECTION" in words:
                pin["direction"] = words[words.index("DIRECTION") + 1]
            if "LAYER" in words:
                at = words.index("LAYER")
                pin["layer"] = words[at + 1]
                pin["shape"] = [int(words[at + 3]), int(words[at + 4]), int(words[at + 7]),
                                int(words[at + 8])]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    pin["x"] = int(words[at + 2])
                    pin["y"] = int(words[at + 3])
                    pin["orient"] = words[at + 5]
            design["pins"][name] = pin
        else:
            layers = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\b", " ".join(words)))
            if section == "NETS":
                # Connections come before the first '+', so the points of a wire are not read as pins.
                connections = " ".join(words).split(" + ", 1)[0]
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                design["routed"][name] = layers
            else:
                use = words[words.index("USE") + 1] if "USE" in words else None
                design["special"][name] = (use, layers)
                if special_wires:
                    design["wires"] += [(name,) + wire for wire in special_wiring(words)]


def special_wiring(words):
    # Each wire or via of a special net as (layer, width, points), a via being one point of width 0
    wires = []
    index = 0
    while index < len(words) - 2:
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and words[index + 1] in LAYERS:
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            points = []
            while index < len(words) and words[index] not in ("NEW", ";"):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index = words.index(")", index) + 1
                elif words[index] == "+" and words[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                elif words[index] == "+":
                    break
                else:
                    index += 1
            wires.append((layer, width, points))
        else:
            index += 1
    return wires


# GEOMETRY
def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def pin_box(pin, dbu):
    x0, y0, x1, y1 = pin["shape"]
    if pin["orient"] in ("E", "W", "FE", "FW"):
        x0, y0, x1, y1 = y0, x0, y1, x1
    return ((pin["x"] + min(x0, x1)) / dbu, (pin["y"] + min(y0, y1)) / dbu,
            (pin["x"] + max(x0, x1)) / dbu, (pin["y"] + max(y0, y1)) / dbu)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# CHECKS
def check_outline(design, masters, sites, netlist, args, report):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    if args.die is None:
        aspect = (x1 - x0) / (y1 - y0)
        report("outline", abs(aspect - args.aspect) <= 0.002 * args.aspect,
               f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f} for {args.aspect}")
    else:
        width, height = args.die
        report("outline", abs(x1 - x0 - width) < 0.5 / dbu and abs(y1 - y0 - height) < 0.5 / dbu,
               f"die {x1 - x0:.3f} x {y1 - y0:.3f} um ({(x1 - x0) * (y1 - y0):,.0f} um2), "
               f"planned {width:.3f} x {height:.3f} um")

    row_boxes = []
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise CheckError(f"no LEF for site {site}")
        row_boxes.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + sites[site][1]))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macro_area = 0.0
    placed_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif master["subclass"] not in PHYSICAL_ONLY:
            cell_area += width * height
        placed_area += width * height
    synthesized = 0.0
    for cell in netlist:
        width, height = masters[cell]["size"]
        if masters[cell]["class"] != "BLOCK":
            synthesized += width * height
    start = 100.0 * (synthesized + macro_area) / core_area
    placed = 100.0 * placed_area / core_area
    if args.die is not None:
        # An own outline has no utilization target, so the figures are printed and not judged.
        if core_area <= macro_area:
            raise CheckError(f"the macros ({macro_area:.1f} um2) fill the core ({core_area:.1f} um2)")
        print(f"utilization: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:,.0f} um2), "
              f"{100.0 * (cell_area + macro_area) / core_area:.1f}% with the macros, the cells "
              f"{100.0 * cell_area / (core_area - macro_area):.1f}% of the core outside the macros "
              f"({cell_area:,.0f} um2 of cells, fill and taps left out, {macro_area:,.0f} um2 of macros); "
              f"{start:.1f}% with the macros from the synthesized netlist; reported, not judged")
    elif args.utilization_max is None:
        report("utilization", abs(start - args.utilization) <= 1.0,
               f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {start:.1f}% from the "
               f"synthesized netlist for {args.utilization}%, {placed:.1f}% placed")
    else:
        report("utilization", start <= args.utilization_max,
               f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {start:.1f}% from the "
               f"synthesized netlist, at most {args.utilization_max}% in a fixed outline, {placed:.1f}% placed")
    return core


def check_macros(design, masters, sites, core, args, report):
    dbu = design["dbu"]
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"] == "BLOCK"}
    wrong = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in ORIENTATIONS]
    report("macro orientation", macros and not wrong,
           f"{len(macros)} macros, " + (", ".join(wrong) if wrong else "all R0 or MY"))

    boxes = sorted((box_of(c, masters, dbu), name, c["orient"]) for name, c in macros.items())
    faults = []
    row_height = max(height for width, height in sites.values())
    for (box, name, orient) in boxes:
        if abs(box[3] - core[3]) > row_height:
            faults.append(f"{name} not flush with the core top")
    for (left, left_name, left_orient), (right, right_name, right_orient) in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        facing = left_orient == "FN" and right_orient == "N"
        if facing and gap < args.channel - 0.001:
            faults.append(f"channel {gap:.3f} um between {left_name} and {right_name}")
        if not facing and gap < -0.001:
            faults.append(f"{left_name} overlaps {right_name}")
    halo_x, halo_y = args.halo
    keep_outs = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b, _, _ in boxes]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros:
            continue
        box = box_of(component, masters, dbu)
        if any(overlap(box, keep_out) for keep_out in keep_outs):
            intruders += 1
    if intruders:
        faults.append(f"{intruders} cells inside the macro keep-outs")
    report("keep-outs", not faults,
           "; ".join(faults) if faults else
           f"macros flush north, channels >= {args.channel} um, no cell within "
           f"{halo_x} x {halo_y} um of a macro")


def plain(name):
    return name.replace("\\", "")


def pin_edge(master, orient):
    # The side that a macro's signal pins stand on, from its LEF shapes, once mirrored as placed
    width = master["size"][0]
    sides = set()
    for pin, direction in master["pins"].items():
        if direction not in ("INPUT", "OUTPUT"):
            continue
        for x0, y0, x1, y1 in master.get("shapes", {}).get(pin, []):
            if min(x0, x1) <= 1e-3:
                sides.add("west")
            elif max(x0, x1) >= width - 1e-3:
                sides.add("east")
            else:
                sides.add("inside")
    if len(sides) != 1 or "inside" in sides:
        return None
    side = sides.pop()
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_macro_row(design, masters, args, report):
    dbu = design["dbu"]
    count, master_name = int(args.macros[0]), args.macros[1]
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"] == "BLOCK"}
    faults = []
    others = sorted({c["master"] for c in macros.values()} - {master_name})
    if others:
        faults.append(f"macros of {', '.join(others)}")
    if len(macros) != count:
        faults.append(f"{len(macros)} macros, planned {count}")
    boxes = sorted((box_of(c, masters, dbu), name, c["orient"]) for name, c in macros.items())
    if args.macro_bottom is not None:
        for box, name, orient in boxes:
            if abs(box[1] - args.macro_bottom) > 1e-3:
                faults.append(f"{plain(name)} lower edge at y {box[1]:.3f}, planned {args.macro_bottom:.3f}")

    # Each pin edge must face a channel, and across it the pin edge of the next macro
    edges = [pin_edge(masters[macros[name]["master"]], orient) for _, name, orient in boxes]
    channels = []
    for index, ((box, name, orient), edge) in enumerate(zip(boxes, edges)):
        if edge is None:
            faults.append(f"{plain(name)} has its signal pins on more than one edge")
            continue
        step = 1 if edge == "east" else -1
        if not 0 <= index + step < len(boxes):
            faults.append(f"{plain(name)} has its pins on the {edge} edge, with no macro across")
            continue
        other_box, other_name, _ = boxes[index + step]
        gap = other_box[0] - box[2] if step == 1 else box[0] - other_box[2]
        if edges[index + step] != ("west" if edge == "east" else "east"):
            faults.append(f"{plain(name)} pins face {plain(other_name)}, whose pins are on its "
                          f"{edges[index + step] or 'several'} edge")
        elif gap < args.channel - 0.001:
            faults.append(f"{plain(name)} pins face {plain(other_name)} across {gap:.3f} um")
        elif step == 1:
            channels.append((name, other_name, gap))
    report("macro row", not faults,
           "; ".join(faults[:10]) if faults else
           f"{len(macros)} {master_name}"
           + (f", lower edge at y {args.macro_bottom:.3f} um" if args.macro_bottom is not None else "")
           + ", pin edges facing across " + ", ".join(f"{gap:.3f} um ({plain(left)} | {plain(right)})"
                                                      for left, right, gap in channels))
    return [(box, name, edge) for (box, name, _), edge in zip(boxes, edges)], channels


def check_pin_strips(design, masters, boxes, args, report):
    # Beside each pin edge, over the macro's height, a strip holds no M4 power wire or via and no spare cell,
    # so that every pin can leave on M4.
    dbu = design["dbu"]
    width = args.pin_strip
    strips = []
    for box, name, edge in boxes:
        if edge == "east":
            strips.append(((box[2], box[1], box[2] + width, box[3]), name))
        elif edge == "west":
            strips.append(((box[0] - width, box[1], box[0], box[3]), name))
    faults = []
    straps = {}
    tracks = {name: pin_bands(design["components"][name], masters, box)
              for box, name, _ in boxes} if args.straps_between_pins else {}
    allowed = 0
    for net, layer, wire_width, points in design["wires"]:
        if layer != "M4" or not points:
            continue
        xs = [x / dbu for x, y in points]
        ys = [y / dbu for x, y in points]
        half = wire_width / dbu / 2
        if len(set(ys)) == 1:
            shape = (min(xs), ys[0] - half, max(xs), ys[0] + half)
        else:
            shape = (xs[0] - half, min(ys), xs[0] + half, max(ys))
        for strip, name in strips:
            if overlap(shape, strip) or (shape[0] == shape[2] and strip[0] < shape[0] < strip[2]
                                         and strip[1] < shape[1] < strip[3]):
                if args.straps_between_pins and not any(
                        shape[1] < high + M4_WIDE_SPACING - 1e-6 and shape[3] > low - M4_WIDE_SPACING + 1e-6
                        for low, high in tracks[name]):
                    allowed += 1
                    continue
                straps.setdefault(name, []).append((net, shape))
    where = " over a pin track" if args.straps_between_pins else ""
    for name, hits in straps.items():
        net, shape = hits[0]
        faults.append(f"{len(hits)} M4 power shape{'s' if len(hits) > 1 else ''}{where} in the pin strip of "
                      f"{plain(name)}, the first of {net} at ({shape[0]:.3f}, {shape[1]:.3f})")
    for cell, component in sorted(design["components"].items()):
        if not SPARE.match(cell):
            continue
        box = box_of(component, masters, dbu)
        for strip, name in strips:
            if overlap(box, strip):
                faults.append(f"spare {cell} in the pin strip of {plain(name)}")
    if len(strips) != len(boxes):
        faults.append("a macro with no single pin edge")
    if args.straps_between_pins:
        summary = (f"no spare cell within {width} um of the {len(strips)} pin edges, and the {allowed} M4 power "
                   f"shapes there {M4_WIDE_SPACING} um or more from every pin track")
    else:
        summary = f"no M4 power shape and no spare cell within {width} um of the {len(strips)} pin edges"
    report("pin strips", not faults, "; ".join(faults[:10]) if faults else summary)


def pin_bands(component, masters, box):
    # The y range of each signal pin of a macro, as placed
    master = masters[component["master"]]
    height = master["size"][1]
    bands = []
    for pin, direction in master["pins"].items():
        if direction not in ("INPUT", "OUTPUT"):
            continue
        for x0, y0, x1, y1 in master.get("shapes", {}).get(pin, []):
            low, high = min(y0, y1), max(y0, y1)
            if component["orient"] in ("S", "FS"):
                low, high = height - high, height - low
            bands.append((box[1] + low, box[1] + high))
    if not bands:
        raise CheckError(f"no signal pin shapes in the LEF of {component['master']}")
    return bands


def check_spare_set(design, report):
    # Release 1.1's cluster: two scan flops, a NAND2, a NOR2, two inverters, an AO22 and two buffers, with a tie
    # cell of its own. Repair may split the tie net over further tie cells, so ties count as at least one.
    wanted = [("scan flop", r"^SDFH", 2), ("NAND2", r"^NAND2x", 1), ("NOR2", r"^NOR2x", 1),
              ("inverter", r"^INVx", 2), ("AO22", r"^AO22x", 1), ("buffer", r"^BUFx", 2)]
    clusters = {}
    for name, component in design["components"].items():
        match = re.match(r"^spare_(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(component["master"])
    faults = []
    for number in sorted(clusters):
        masters = clusters[number]
        wrong = []
        for kind, pattern, count in wanted:
            found = sum(1 for master in masters if re.match(pattern, master))
            if found != count:
                wrong.append(f"{found} {kind} cells for {count}")
        if not any(TIE.match(master) for master in masters):
            wrong.append("no tie cell")
        if wrong:
            faults.append(f"cluster {number}: {', '.join(wrong)}")
    if not clusters:
        faults.append("no spare cells (spare_<n>_*)")
    report("spare clusters", not faults,
           "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "") if faults else
           f"{len(clusters)} clusters, each with release 1.1's cells and a tie cell")


def check_rows(design, masters, sites, core, boxes, channels, args, report):
    # No row may stand within a macro's halo, and each channel holds a row at every row position of the
    # macro band, across its width less the halo, so that its port registers, clock gates and taps have sites.
    dbu = design["dbu"]
    halo_x, halo_y = args.halo
    keep_outs = [((b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y), name) for b, name in boxes]
    row_boxes = []
    for site, x, y, count, step in design["rows"]:
        width, height = sites[site]
        row_boxes.append(((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + height), width, height))
    faults = []
    under = {}
    for box, _, _ in row_boxes:
        for keep_out, name in keep_outs:
            if overlap(box, keep_out):
                under.setdefault(name, []).append(box)
    for name, hits in under.items():
        faults.append(f"{len(hits)} row{'s' if len(hits) > 1 else ''} within the halo of {plain(name)}, "
                      f"the first at ({hits[0][0]:.3f}, {hits[0][1]:.3f})")
    by_name = dict((name, box) for box, name in boxes)
    site_width = min(width for _, width, _ in row_boxes)
    height = min(height for _, _, height in row_boxes)
    notes = []
    for left, right, gap in channels:
        x0 = by_name[left][2] + halo_x
        x1 = by_name[right][0] - halo_x
        y0 = max(by_name[left][1], by_name[right][1])
        y1 = min(by_name[left][3], by_name[right][3], core[3])
        first = core[1] + height * round((y0 - core[1]) / height + 0.4999)
        positions = [first + height * k for k in range(int((y1 - first) / height + 1e-6))]
        missing = [y for y in positions
                   if not any(abs(box[1] - y) < 1e-3 and box[0] <= x0 + site_width + 1e-3
                              and box[2] >= x1 - site_width - 1e-3 for box, _, _ in row_boxes)]
        if not positions:
            faults.append(f"channel {plain(left)} | {plain(right)} has no row position in the macro band")
        elif missing:
            faults.append(f"channel {plain(left)} | {plain(right)} lacks a row across x {x0:.3f} to {x1:.3f} "
                          f"at {len(missing)} of {len(positions)} row positions, the first at y {missing[0]:.3f}")
        else:
            notes.append(len(positions))
    report("rows", not faults and len(notes) == len(channels),
           "; ".join(faults[:10]) if faults else
           f"no row within {halo_x} x {halo_y} um of a macro, a row across each of the {len(channels)} channels "
           f"at all {' and '.join(str(count) for count in sorted(set(notes)))} row positions of the macro band")


def planned_edge(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base.startswith("ingress_"):
        return "west"
    if base.startswith("egress_"):
        return "east"
    if base in ("clk", "rst_n") or base in APB_PORTS or base in TEST_PORTS:
        return "south"
    return None


def check_pins(design, args, report):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    middle = (x0 + x1) / 2
    faults = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        count += 1
        if "x" not in pin or "shape" not in pin:
            faults.append(f"{name} unplaced")
            continue
        box = pin_box(pin, dbu)
        edges = [edge for edge, hit in (("west", box[0] <= x0 + 1e-3), ("east", box[2] >= x1 - 1e-3),
                                        ("south", box[1] <= y0 + 1e-3), ("north", box[3] >= y1 - 1e-3))
                 if hit]
        want = planned_edge(name)
        if want is None:
            faults.append(f"{name} has no planned edge")
        elif want not in edges:
            faults.append(f"{name} on {'/'.join(edges) or 'no edge'}, planned {want}")
        elif name in ("clk", "rst_n") and abs((box[0] + box[2]) / 2 - middle) > 0.05 * (x1 - x0):
            faults.append(f"{name} at x {(box[0] + box[2]) / 2:.1f}, off the middle {middle:.1f}")
    report("pin sides", count and not faults,
           "; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else "")
           if faults else f"{count} signal pins on their planned edges")


def check_layers(design, args, report):
    faults = []
    low, high = args.layers
    for layer in (low, high):
        if layer not in LAYERS:
            faults.append(f"unknown layer {layer}")
    if not faults and LAYERS.index(high) > LAYERS.index(SIGNAL_TOP):
        faults.append(f"signal routing up to {high}")
    for name, pin in design["pins"].items():
        if not pin["special"] and LAYERS.index(pin.get("layer", "M1")) > LAYERS.index(SIGNAL_TOP):
            faults.append(f"pin {name} on {pin['layer']}")
    for name, layers in design["routed"].items():
        above = [layer for layer in layers if LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP)]
        if above:
            faults.append(f"net {name} on {'/'.join(sorted(above))}")
    for name, (use, layers) in design["special"].items():
        if use not in ("POWER", "GROUND"):
            faults.append(f"special net {name} ({use}) on {'/'.join(sorted(layers))}")
    report("routing layers", not faults,
           "; ".join(faults[:10]) if faults else
           f"signals on {low} to {high}, M8 and M9 carry power alone")


def check_chains(design, masters, args, report):
    components = design["components"]
    driver = {}
    loads = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def single_input(inst):
        pins = masters[components[inst]["master"]]["pins"]
        inputs = [pin for pin, direction in pins.items()
                  if direction == "INPUT" and (inst, pin) in net_of]
        if "CLK" in inputs:
            return "CLK"
        return inputs[0] if len(inputs) == 1 else None

    def source_port(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            through = single_input(inst)
            if through is None:
                return None
            net = net_of[(inst, through)]
        return None

    def next_flop(net):
        frontier = [net]
        seen = set()
        found = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master = components[inst]["master"]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(inst)
                elif single_input(inst) == pin and len(masters[master]["pins"]) <= 4:
                    for out_pin, direction in masters[master]["pins"].items():
                        if direction == "OUTPUT" and (inst, out_pin) in net_of:
                            frontier.append(net_of[(inst, out_pin)])
        return found, seen

    plan = args.chains
    if len(plan) % 2:
        raise CheckError("--chains takes clock and count pairs")
    expected = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        expected += [clock] * int(count)
    faults = []
    stitched = set()
    lengths = []
    for index, clock in enumerate(expected):
        start = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        end = design["pins"].get(f"scan_out[{index}]", {}).get("net")
        if start is None or end is None:
            faults.append(f"chain {index} has no scan ports")
            continue
        net = start
        length = 0
        while True:
            flops, reached = next_flop(net)
            if end in reached and not flops:
                if length == 0:
                    faults.append(f"chain {index} is empty")
                lengths.append(length)
                break
            if len(flops) != 1:
                faults.append(f"chain {index} breaks after {length} flops")
                break
            flop = flops[0]
            if flop in stitched:
                faults.append(f"chain {index} meets {flop} twice")
                break
            stitched.add(flop)
            length += 1
            flop_clock = source_port(net_of.get((flop, "CLK")))
            if flop_clock != clock:
                faults.append(f"chain {index} holds {flop} on {flop_clock}, planned {clock}")
            net = net_of.get((flop, "QN"))
            if net is None:
                faults.append(f"chain {index} ends open at {flop}")
                break
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}

    # SPARE CELLS
    # Spare scan flops stay off the chains until a metal fix puts them to use. With SE and SI on a tie cell
    # they can neither load a chain nor take part in shift, so they are skipped. A spare with either pin
    # unconnected or on a live net is a scan flop outside every chain and fails, like any other.
    def untied(inst, pin):
        net = net_of.get((inst, pin))
        if net is None:
            return "unconnected"
        source = driver.get(net)
        if source is None:
            return f"net {net}, undriven"
        if source[0] == "PIN":
            return f"net {net}, from port {source[1]}"
        master = components[source[0]]["master"]
        if not TIE.match(master):
            return f"net {net}, from {master} {source[0]} pin {source[1]}"
        return None

    skipped = set()
    for name in sorted(scan_flops - stitched):
        if not SPARE.match(name):
            continue
        live = [(pin, untied(name, pin)) for pin in ("SE", "SI")]
        live = [(pin, source) for pin, source in live if source is not None]
        for pin, source in live:
            faults.append(f"spare {name} on no chain, {pin} not tied ({source})")
        if not live:
            skipped.add(name)
    checked = scan_flops - skipped
    loose = checked - stitched
    if loose:
        faults.append(f"{len(loose)} scan flops in no chain")
    unenabled = [name for name in checked if source_port(net_of.get((name, "SE"))) != "scan_en"]
    if unenabled:
        faults.append(f"{len(unenabled)} scan flops with SE off scan_en")
    if args.chain_max is not None:
        for index, length in enumerate(lengths):
            if length > args.chain_max:
                faults.append(f"chain {index} holds {length} flops, above {args.chain_max}")
    spare_note = f", {len(skipped)} tied spare scan flops skipped" if skipped else ""
    bound_note = f" (at most {args.chain_max})" if args.chain_max is not None else ""
    report("scan chains", not faults and len(lengths) == len(expected),
           "; ".join(faults[:10]) if faults else
           f"{len(lengths)} chains ({', '.join(f'{n} on {c}' for c, n in zip(plan[0::2], plan[1::2]))}), "
           f"{min(lengths)} to {max(lengths)} flops{bound_note}, {len(stitched)} scan flops in all{spare_note}")


def read_netlist(path, masters):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                cells.append(match.group(1))
    if not cells:
        raise CheckError(f"no cell instances read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the "
                                                 "floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--utilization", type=float, help="starting utilization, %%")
    parser.add_argument("--utilization-max", type=float, help="bound on the starting utilization, %%, "
                                                               "where the outline is given")
    parser.add_argument("--aspect", type=float, help="die width over height")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="an own outline: the die's size, um, in place of --aspect and --utilization; the "
                             "utilization is then reported and not judged")
    parser.add_argument("--channel", type=float, required=True, help="least channel between facing "
                                                                      "macros, um")
    parser.add_argument("--halo", type=float, nargs=2, required=True, help="macro keep-out x y, um")
    parser.add_argument("--layers", nargs=2, required=True, help="lowest and highest signal layer")
    parser.add_argument("--chains", nargs="+", required=True, help="clock and chain count pairs")
    parser.add_argument("--chain-max", type=int, help="most flops in one chain")
    parser.add_argument("--macros", nargs=2, metavar=("COUNT", "MASTER"),
                        help="check the macro row: this many macros of this master, each pin edge facing a "
                             "channel and the pin edge of the macro across it")
    parser.add_argument("--macro-bottom", type=float, help="lower edge of every macro, um (with --macros)")
    parser.add_argument("--rows", action="store_true", help="fail on a row within a macro's halo or a channel "
                                                            "without rows over the macro band (with --macros)")
    parser.add_argument("--spare-set", action="store_true", help="fail on a spare cluster without release 1.1's "
                                                                 "cells")
    parser.add_argument("--pin-strip", type=float, help="width beside each macro pin edge that holds no M4 "
                                                         "power shape and no spare cell, um (with --macros)")
    parser.add_argument("--straps-between-pins", action="store_true",
                        help="M4 power shapes may stand in a pin strip between the macro's pin rows, each at "
                             "least the wide-metal spacing from every pin (with --pin-strip)")
    args = parser.parse_args()
    if (args.macro_bottom is not None or args.rows or args.pin_strip is not None) and args.macros is None:
        parser.error("--macro-bottom, --rows and --pin-strip need --macros")
    if args.straps_between_pins and args.pin_strip is None:
        parser.error("--straps-between-pins needs --pin-strip")
    if args.die is None and (args.aspect is None or args.utilization is None):
        parser.error("give --aspect and --utilization, or --die for an own outline")
    if args.die is not None and (args.aspect is not None or args.utilization is not None
                                 or args.utilization_max is not None):
        parser.error("--die takes the place of --aspect, --utilization and --utilization-max")

    results = []

    def report(name, passed, text):
        results.append(bool(passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    try:
        masters, sites = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
        design = read_def(args.def_file, special_wires=args.pin_strip is not None)
        netlist = read_netlist(args.netlist, masters)
        core = check_outline(design, masters, sites, netlist, args, report)
        check_macros(design, masters, sites, core, args, report)
        if args.macros is not None:
            boxes, channels = check_macro_row(design, masters, args, report)
            if args.rows:
                check_rows(design, masters, sites, core, [(box, name) for box, name, _ in boxes], channels, args,
                           report)
            if args.pin_strip is not None:
                check_pin_strips(design, masters, boxes, args, report)
        if args.spare_set:
            check_spare_set(design, report)
        check_pins(design, args, report)
        check_layers(design, args, report)
        check_chains(design, masters, args, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check could not run: {error!r}")
        return 1
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
