#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TIE_OUTPUT = {"TIEHI": "H", "TIELO": "L"}
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS")


class CheckError(Exception):
    pass


# TECHNOLOGY
def read_tech(path):
    # Layers in the LEF's order, the cut layers, and the layers of each via
    order = []
    cuts = set()
    vias = {}
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if not line[0].isspace() and words[0] == "LAYER" and via is None:
                order.append(words[1])
            elif words[:2] == ["TYPE", "CUT"] and via is None and order:
                cuts.add(order[-1])
            elif not line[0].isspace() and words[0] == "VIA":
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif via is not None and words[:2] == ["END", via]:
                via = None
    if not order or not cuts or not vias:
        raise CheckError(f"{path} holds no layers, cut layers or vias")
    return order, cuts, vias


# DEF
def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(words):
    # '- NAME ... ;' statements of one section
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        raise CheckError(f"unterminated statement: {' '.join(current)[:80]}")


class Design:
    def __init__(self, path):
        self.path = path
        self.sections = {}
        self.other = []
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            words = line.split()
            if words and words[0] in SECTIONS and len(words) >= 2 and words[1].isdigit():
                end = next((at for at in range(index + 1, len(lines))
                            if lines[at].split()[:2] == ["END", words[0]]), None)
                if end is None:
                    raise CheckError(f"{path}: {words[0]} has no END")
                self.sections[words[0]] = list(statements(tokens("\n".join(lines[index + 1:end]))))
                index = end + 1
                continue
            if words:
                self.other.append(" ".join(words))
            index += 1
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise CheckError(f"{path} has no {name} section")

    def named(self, section):
        found = {}
        for statement in self.sections.get(section, []):
            if statement[0] != "-" or len(statement) < 2:
                raise CheckError(f"{self.path}: unreadable {section} statement {' '.join(statement)[:80]}")
            found[statement[1]] = statement[2:]
        return found


def via_layers(design, tech_vias):
    layers = {name: list(found) for name, found in tech_vias.items()}
    for statement in design.sections.get("VIAS", []):
        name = statement[1]
        found = []
        for at, word in enumerate(statement):
            if word == "LAYERS":
                found += statement[at + 1:at + 4]
            elif word in ("RECT", "POLYGON") and statement[at - 1] == "+":
                found.append(statement[at + 1])
        layers[name] = sorted(set(found))
    return layers


def split_net(words):
    # Connections, then '+ KEY ...' items, one of which may be the wiring
    connections = []
    at = 0
    while at < len(words) and words[at] == "(":
        connections.append((words[at + 1], words[at + 2]))
        at += 4
    items = []
    wiring = []
    while at < len(words):
        if words[at] != "+":
            raise CheckError(f"unexpected {words[at]} in a net")
        key = words[at + 1]
        end = at + 2
        if key in WIRING:
            # The wiring runs to the next '+' that is not a SHAPE or MASK of a special wire.
            while end < len(words) and not (words[end] == "+" and words[end + 1] not in ("SHAPE", "MASK")):
                end += 1
            wiring.append((key, words[at + 2:end]))
        else:
            while end < len(words) and words[end] != "+":
                end += 1
            items.append(" ".join(words[at + 1:end]))
        at = end
    return connections, items, wiring


def elements(wiring, vias, cuts, special):
    # Each wire from point to point, each via and each rectangle, with the layers it lies on
    found = Counter()
    for kind, words in wiring:
        pieces = [[]]
        for word in words:
            if word == "NEW":
                pieces.append([])
            else:
                pieces[-1].append(word)
        for piece in pieces:
            if not piece:
                continue
            layer = piece[0]
            at = 1
            style = [kind]
            if special and at < len(piece) and re.fullmatch(r"\d+", piece[at]):
                style.append(piece[at])
                at += 1
            point = None
            while at < len(piece):
                word = piece[at]
                if word == "(":
                    close = piece.index(")", at)
                    values = piece[at + 1:close]
                    x = point[0] if values[0] == "*" and point else values[0]
                    y = point[1] if values[1] == "*" and point else values[1]
                    new = (int(x), int(y), values[2] if len(values) > 2 else "")
                    if point is not None:
                        ends = tuple(sorted([point, new]))
                        found[("wire", layer, ends, tuple(style))] += 1
                    point = new
                    at = close + 1
                elif word == "RECT":
                    box = [int(value) for value in piece[at + 2:at + 6]]
                    found[("rect", layer, (box[0] + point[0], box[1] + point[1],
                                           box[2] + point[0], box[3] + point[1]), tuple(style))] += 1
                    at += 7
                elif word == "VIRTUAL":
                    at = piece.index(")", at) + 1
                    point = None
                elif word == "+":
                    at += 1
                elif word == "TAPER":
                    style.append(word)
                    at += 1
                elif word in ("SHAPE", "MASK", "TAPERRULE", "STYLE"):
                    style.append(f"{word}={piece[at + 1]}")
                    at += 2
                else:
                    if word not in vias:
                        raise CheckError(f"via {word} is neither in the LEF nor in the DEF")
                    if point is None:
                        raise CheckError(f"via {word} stands before any point")
                    extra = []
                    at += 1
                    if at < len(piece) and piece[at] in ORIENTATIONS:
                        extra.append(piece[at])
                        at += 1
                    if at < len(piece) and piece[at] == "DO":
                        extra += piece[at:at + 7]
                        at += 7
                    found[("via", word, point[:2], tuple(style + extra))] += 1
                    # A path goes on from a via on its other metal layer.
                    others = [name for name in vias[word] if name != layer and name not in cuts]
                    if others:
                        layer = others[0]
    return merged(found)


def merged(found):
    # Wires in one line that touch or overlap become one, so that a wire split where a branch leaves it counts as
    # kept. Wires with an extension at either end stay as they are.
    lines = {}
    result = Counter()
    for element, count in found.items():
        if element[0] != "wire" or element[2][0][2] or element[2][1][2]:
            result[element] += count
            continue
        (x0, y0, _), (x1, y1, _) = element[2]
        if y0 == y1:
            key, span = (element[1], element[3], "y", y0), (min(x0, x1), max(x0, x1))
        elif x0 == x1:
            key, span = (element[1], element[3], "x", x0), (min(y0, y1), max(y0, y1))
        else:
            raise CheckError(f"a wire on {element[1]} is not straight: {element[2]}")
        lines.setdefault(key, []).append(span)
    for (layer, style, axis, at), spans in lines.items():
        spans.sort()
        runs = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], high)
            else:
                runs.append([low, high])
        for low, high in runs:
            ends = ((low, at, ""), (high, at, "")) if axis == "y" else ((at, low, ""), (at, high, ""))
            result[("wire", layer, ends, style)] += 1
    return result


def layers_of(element, vias):
    if element[0] == "via":
        return set(vias[element[1]])
    return {element[1]}


def pins_text(pins):
    return " ".join(f"{inst}/{pin}" for inst, pin in pins) or "nothing"


def length_of(found):
    total = 0
    for element, count in found.items():
        if element[0] == "wire":
            (x0, y0, _), (x1, y1, _) = element[2]
            total += count * (abs(x1 - x0) + abs(y1 - y0))
    return total


# MAPPING
def expected_connections(start, mapping, components):
    # Release 1.4's connections with the mapping applied
    nets = {name: Counter(pins) for name, pins in start.items()}

    def move(pin, old, new):
        if old not in nets or nets[old][pin] == 0:
            raise CheckError(f"the mapping moves {pin[0]} {pin[1]} off {old}, which it is not on")
        nets[old][pin] -= 1
        nets.setdefault(new, Counter())[pin] += 1

    for term in mapping["terms"]:
        tie = f"spare_{term['cluster']}_low"
        if tie not in mapping["tie_nets"]:
            raise CheckError(f"{term['cell']} is in cluster {term['cluster']}, whose tie net is not listed")
        for pin, net in term["inputs"].items():
            move((term["cell"], pin), tie, net)
        if "net" in term:
            nets.setdefault(term["net"], Counter())[(term["cell"], term["output"])] += 1
    for cut in mapping["cuts"]:
        for load in cut["loads"]:
            move((load["inst"], load["pin"]), cut["net"], cut["to"])
    for tie in mapping["ties"]:
        pins = []
        for cell in (tie["from"], tie["to"]):
            master = components.get(cell, [None])[0]
            kind = next((key for key in TIE_OUTPUT if master and master.startswith(key)), None)
            if kind is None:
                raise CheckError(f"{cell} is not a tie cell in the start DEF")
            pins.append((cell, TIE_OUTPUT[kind]))
        move(pins[0], tie["net"], tie["net"])
        nets[tie["net"]][pins[0]] -= 1
        nets[tie["net"]][pins[1]] += 1
    return {name: +pins for name, pins in nets.items()}


def mapped_nets(mapping):
    nets = {term["net"] for term in mapping["terms"] if "net" in term}
    nets |= set(mapping["joined"]) | set(mapping["tie_nets"])
    nets |= {cut["net"] for cut in mapping["cuts"]} | {tie["net"] for tie in mapping["ties"]}
    return nets


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Compares a metal-only change with its start layout.")
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--final", required=True, help="DEF of the layout after the change")
    parser.add_argument("--mapping", required=True, help="the change's mapping, as JSON")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--frozen-from", default="V5", help="this layer and every one above it are frozen")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.mapping) as handle:
            mapping = json.load(handle)
        order, cuts, tech_vias = read_tech(args.tech_lef)
        if args.frozen_from not in order:
            raise CheckError(f"layer {args.frozen_from} is not in {args.tech_lef}")
        frozen = set(order[order.index(args.frozen_from):])
        start = Design(args.start)
        final = Design(args.final)
        vias = via_layers(start, tech_vias)
        final_vias = via_layers(final, tech_vias)
        for name, layers in vias.items():
            if name in final_vias and final_vias[name] != layers:
                failures.append(f"via {name} is defined anew on {final_vias[name]}")
        vias.update(final_vias)
        mapped = mapped_nets(mapping)
        new_nets = {term["net"] for term in mapping["terms"] if "net" in term}

        # Everything but cells, pins and nets
        for line in sorted(set(start.other) ^ set(final.other)):
            failures.append(f"line changed outside the sections: {line[:100]}")
        for section in sorted(set(start.sections) | set(final.sections)):
            if section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                continue
            if start.sections.get(section) != final.sections.get(section):
                failures.append(f"section {section} changed")
        start_vias = {statement[1]: statement for statement in start.sections.get("VIAS", [])}
        for statement in final.sections.get("VIAS", []):
            if statement[1] in start_vias and start_vias[statement[1]] != statement:
                failures.append(f"via {statement[1]} changed")
        for name in set(start_vias) - {statement[1] for statement in final.sections.get("VIAS", [])}:
            failures.append(f"via {name} removed")

        # Cells and ports
        components = start.named("COMPONENTS")
        final_components = final.named("COMPONENTS")
        print(f"check_metal_change: {len(components)} cells in {args.start}, {len(final_components)} in {args.final}")
        for name in sorted(set(components) | set(final_components)):
            before, after = components.get(name), final_components.get(name)
            if before is None:
                failures.append(f"cell {name} added ({' '.join(after)})")
            elif after is None:
                failures.append(f"cell {name} removed ({' '.join(before)})")
            elif before != after:
                failures.append(f"cell {name} changed: {' '.join(before)} -> {' '.join(after)}")
        if start.named("PINS") != final.named("PINS"):
            changed = {name for name, words in start.named("PINS").items()
                       if final.named("PINS").get(name) != words}
            changed |= set(final.named("PINS")) - set(start.named("PINS"))
            failures.append(f"ports changed: {' '.join(sorted(changed))}")

        # Nets
        before_nets = {}
        after_nets = {}
        for design, store in ((start, before_nets), (final, after_nets)):
            for section, special in (("NETS", False), ("SPECIALNETS", True)):
                for name, words in design.named(section).items():
                    connections, items, wiring = split_net(words)
                    store[(section, name)] = (connections, items, elements(wiring, vias, cuts, special))
        start_pins = {name: [pin for pin in net[0]] for (section, name), net in before_nets.items()
                      if section == "NETS"}
        expected = expected_connections(start_pins, mapping, components)

        for key in sorted(set(before_nets) - set(after_nets)):
            failures.append(f"net {key[1]} removed")
        for key in sorted(set(after_nets) - set(before_nets)):
            if key[0] != "NETS" or key[1] not in new_nets:
                failures.append(f"net {key[1]} added, which the mapping does not make")
        for name in sorted(new_nets):
            if ("NETS", name) not in after_nets:
                failures.append(f"new net {name} is missing")

        rows = []
        for key in sorted(set(before_nets) | set(after_nets)):
            section, name = key
            connections, items, shapes = before_nets.get(key, ([], [], Counter()))
            final_connections, final_items, final_shapes = after_nets.get(key, ([], [], Counter()))
            if section == "NETS" and name in mapped:
                wanted = expected.get(name, Counter())
                extra = sorted((Counter(final_connections) - wanted).elements())
                missing = sorted((wanted - Counter(final_connections)).elements())
                if extra or missing:
                    failures.append(f"net {name} differs from the mapping: it has {pins_text(extra)} "
                                    f"and lacks {pins_text(missing)}")
            elif connections != final_connections or items != final_items:
                failures.append(f"net {name} changed its connections or attributes outside the mapping")
            removed = shapes - final_shapes
            added = final_shapes - shapes
            if not removed and not added:
                continue
            layers = set()
            for element in list(removed) + list(added):
                layers |= layers_of(element, vias)
            kept = sum((shapes & final_shapes).values())
            final_layers = set()
            for element in final_shapes:
                final_layers |= layers_of(element, vias)
            rows.append((name, length_of(shapes), length_of(final_shapes), sum(removed.values()),
                         sum(added.values()), kept, sorted(layers, key=order.index),
                         sorted(final_layers, key=order.index)))
            if section != "NETS" or name not in mapped:
                failures.append(f"net {name} outside the mapping changed its wiring on {' '.join(sorted(layers))}")
            if layers & frozen:
                failures.append(f"net {name} changed shapes on frozen layers "
                                f"{' '.join(sorted(layers & frozen, key=order.index))}")
            if section == "NETS" and name in mapped and not final_shapes and len(final_connections) > 1:
                failures.append(f"net {name} is not routed")
    except (OSError, CheckError, KeyError, ValueError, IndexError) as error:
        print(f"check_metal_change: FAIL the check could not run: {error}")
        return 1

    print(f"{'net':<20} {'before um':>10} {'after um':>9} {'removed':>8} {'added':>6} {'kept':>5}  "
          f"{'layers changed':<27} layers after")
    for name, before, after, removed, added, kept, layers, final_layers in rows:
        print(f"{name:<20} {before / 1000:>10.2f} {after / 1000:>9.2f} {removed:>8} {added:>6} {kept:>5}  "
              f"{' '.join(layers):<27} {' '.join(final_layers)}")
    changed_layers = sorted({layer for row in rows for layer in row[6]}, key=order.index)
    print(f"check_metal_change: {len(rows)} nets changed their wiring, on {' '.join(changed_layers) or 'no layer'}; "
          f"{len(mapped)} nets in the mapping; frozen: {' '.join(sorted(frozen, key=order.index))}")
    if failures:
        for failure in failures:
            print(f"check_metal_change: FAIL {failure}")
        return 1
    print("check_metal_change: PASS only the mapping's nets changed, below the frozen layers, and no cell or port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
