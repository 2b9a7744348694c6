#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

BITS = range(4)
CONFIG_BASE = 12
HIGH_MASTER = "TIEHIx1_ASAP7_75t_R"
LOW_MASTER = "TIELOx1_ASAP7_75t_R"
OUTPUT_PIN = {HIGH_MASTER: "H", LOW_MASTER: "L"}
FLIP_LAYERS = {"M1", "V1", "M2"}
ACCESS_LAYER = "M2"
PIN_LAYER = "M1"
ORIENTATIONS = ("N", "S", "FN", "FS")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "REGIONS",
            "GROUPS", "SPECIALNETS", "NETS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS")
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK",
                "NONDEFAULTRULE", "PROPERTY", "SHIELDNET", "VOLTAGE", "COMPONENTPIN"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class CheckError(Exception):
    pass


# Release 1.4 names its pairs eco2_revision_<bit>_*, the four-macro derivative w256_revision_<bit>_*.
PREFIX = "eco2_"


def high_cell(bit):
    return f"{PREFIX}revision_{bit}_high"


def low_cell(bit):
    return f"{PREFIX}revision_{bit}_low"


def bit_net(bit):
    return f"{PREFIX}revision_{bit}"


# LEF
def lef_lines(path):
    # Comments go first, then quoted property strings, which span lines and hold words such as SPACING.
    with open(path) as lef:
        text = "\n".join(line.split("#", 1)[0] for line in lef.read().splitlines())
    text = re.sub(r'"[^"]*"', '""', text)
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if words:
            yield words


def read_lef(paths, dbu):
    tech = {"layers": {}, "order": [], "vias": {}}
    masters = {}

    def to_dbu(value):
        return round(float(value) * dbu)

    for path in paths:
        block = None
        name = None
        pin = None
        in_port = False
        layer = None
        for words in lef_lines(path):
            key = words[0]
            if block is None:
                if key in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = "skip", key
                elif key in ("VIARULE", "NONDEFAULTRULE", "SPACING", "SITE"):
                    block, name = "skip", (words[1] if len(words) > 1 and key != "SPACING" else key)
                elif key == "LAYER":
                    block, name = "layer", words[1]
                    tech["layers"][name] = {"type": None}
                    tech["order"].append(name)
                elif key == "VIA":
                    block, name = "via", words[1]
                    tech["vias"][name] = []
                    layer = None
                elif key == "MACRO":
                    block, name = "macro", words[1]
                    masters[name] = {"size": None, "pins": {}}
                    pin = None
                continue
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = None
                continue
            if block == "layer":
                record = tech["layers"][name]
                if key == "TYPE":
                    record["type"] = words[1]
                elif key in ("DIRECTION", "WIDTH") and key.lower() not in record:
                    record[key.lower()] = words[1] if key == "DIRECTION" else to_dbu(words[1])
                elif key == "SPACING" and len(words) == 3 and "spacing" not in record:
                    record["spacing"] = to_dbu(words[1])
            elif block == "via":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer is not None:
                    values = [to_dbu(value) for value in words[1:5]]
                    tech["vias"][name].append((layer, tuple(values)))
            elif block == "macro":
                master = masters[name]
                if key == "SIZE":
                    master["size"] = (to_dbu(words[1]), to_dbu(words[3]))
                elif key == "PIN" and pin is None:
                    pin = words[1]
                    master["pins"][pin] = []
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and in_port and key == "END":
                    in_port = False
                elif pin is not None and in_port and key == "LAYER":
                    layer = words[1]
                elif pin is not None and in_port and key == "RECT":
                    values = [value for value in words[1:] if value not in ("MASK", ";")]
                    if words[1] == "MASK":
                        values = values[1:]
                    x0, y0, x1, y1 = (to_dbu(value) for value in values[:4])
                    master["pins"][pin].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif pin is not None and in_port and key == "POLYGON":
                    raise CheckError(f"LEF pin {name} {pin} has a polygon, which this check does not read")
    if not tech["order"] or not masters:
        raise CheckError("the LEF files hold no layers or no cells")
    return tech, masters


# DEF
class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.layers = set()
        self.shapes = []


class Design:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.tracks = {}
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.sections = set()
        self.nets = {}
        self.fills = []


def statements(handle, first):
    text = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == first:
            if text:
                raise CheckError(f"unterminated {first} statement: {' '.join(text)[:80]}")
            return
        text += words
        if text[-1] == ";" or text[-1].endswith(";"):
            if text[-1] != ";":
                text[-1] = text[-1][:-1]
                text.append(";")
            yield text[:-1]
            text = []
    raise CheckError(f"DEF ends inside its {first} section")


def read_def(path, tech, keep):
    design = Design()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design.dbu = int(words[3])
            elif key == "ROW":
                design.rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                    "orient": words[5], "count": int(words[7]), "step": int(words[11])})
            elif key == "TRACKS":
                read_tracks(design, words)
            elif key == "PROPERTYDEFINITIONS" or (key in SECTIONS and len(words) >= 2
                                                  and re.fullmatch(r"\d+", words[1])):
                design.sections.add(key)
                if key in ("NETS", "SPECIALNETS", "FILLS") and "COMPONENTS" not in design.sections:
                    raise CheckError(f"{key} stands before COMPONENTS")
                body = statements(handle, key)
                if key == "VIAS":
                    for statement in body:
                        read_via(design, statement)
                elif key == "NONDEFAULTRULES":
                    for statement in body:
                        read_rule(design, statement)
                elif key == "COMPONENTS":
                    for statement in body:
                        read_component(design, statement)
                    keep.bands = keep.bands_for(design)
                elif key in ("NETS", "SPECIALNETS"):
                    for statement in body:
                        read_net(design, tech, statement, key == "SPECIALNETS", keep)
                elif key == "FILLS":
                    for statement in body:
                        read_fill(design, statement, keep)
                else:
                    for _ in body:
                        pass
            elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                design.sections.add("END DESIGN")
    return design


def read_tracks(design, words):
    try:
        axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
        layers = words[words.index("LAYER") + 1:]
    except (ValueError, IndexError):
        raise CheckError(f"unread TRACKS line: {' '.join(words)}")
    for layer in layers:
        if layer == ";":
            break
        design.tracks.setdefault((layer, axis), set()).update(start + step * index for index in range(count))


def read_via(design, words):
    name = words[1]
    options = split_options(words[2:])
    shapes = []
    if "VIARULE" in options:
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"][:2])
        bottom, cut, top = options["LAYERS"][:3]
        space_x, space_y = (int(value) for value in options["CUTSPACING"][:2])
        enclosure = [int(value) for value in options["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"])[:2])
        origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])[:2]]
        offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])[:4]]
        if "PATTERN" in options:
            raise CheckError(f"via {name} has a cut pattern, which this check does not read")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (enclosure_x, enclosure_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x = origin[0] + shift_x
            y = origin[1] + shift_y
            shapes.append((layer, (x - half_x - enclosure_x, y - half_y - enclosure_y,
                                   x + half_x + enclosure_x, y + half_y + enclosure_y)))
        shapes.append((cut, (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)))
    else:
        unread = [option for option in options if option not in ("RECT", "POLYGON")]
        if unread:
            raise CheckError(f"unread via {name}: + {unread[0]}")
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                at = index + 3
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                x0, y0, x1, y1 = (int(words[at + k]) for k in (1, 2, 5, 6))
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif word == "+" and words[index + 1] == "POLYGON":
                raise CheckError(f"via {name} has a polygon, which this check does not read")
    if not shapes:
        raise CheckError(f"via {name} has no shapes")
    design.vias[name] = shapes


def split_options(words):
    options = {}
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            options.setdefault(key, [])
        else:
            options[key].append(word)
    return options


def read_rule(design, words):
    name = words[1]
    rule = {}
    for index, word in enumerate(words):
        if word == "LAYER" and words[index - 1] == "+":
            layer = words[index + 1]
            if "WIDTH" in words[index:index + 4]:
                rule[layer] = int(words[index + 3])
    design.rules[name] = rule


def read_component(design, words):
    if words[0] != "-" or len(words) < 3:
        raise CheckError(f"unread COMPONENTS line: {' '.join(words)[:80]}")
    name, master = words[1], words[2]
    component = {"master": master, "status": "UNPLACED"}
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            component.update(status=status, x=int(words[at + 2]), y=int(words[at + 3]), orient=words[at + 5])
    design.components[name] = component


def read_net(design, tech, words, special, keep):
    if words[0] != "-" or len(words) < 2:
        raise CheckError(f"unread {'SPECIALNETS' if special else 'NETS'} line: {' '.join(words)[:80]}")
    name = words[1]
    net = design.nets.get(name) or Net(name)
    design.nets[name] = net
    index = 2
    count = len(words)
    while index < count and words[index] == "(":
        close = words.index(")", index)
        net.connections.append((words[index + 1], words[index + 2]))
        index = close + 1
    if index < count and words[index] == "MUSTJOIN":
        raise CheckError(f"net {name} is a MUSTJOIN net, which this check does not read")
    rule = None
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            raise CheckError(f"unread routing of net {name} at '{' '.join(words[index:index + 6])}'")
        key = words[index + 1]
        index += 2
        if key in WIRING:
            if key == "SHIELD":
                index += 1
            index = read_wiring(design, tech, net, words, index, special, rule, keep)
        elif key == "NONDEFAULTRULE":
            rule = design.rules.get(words[index])
            if rule is None:
                raise CheckError(f"net {name} names the undefined rule {words[index]}")
            index += 1
        elif special and key in ("RECT", "POLYGON", "VIA"):
            index = read_special_shape(net, words, index, key, keep)
        elif key in NET_KEYWORDS:
            index += 1
            while index < count and words[index] != "+":
                index += 1
        else:
            raise CheckError(f"unread keyword + {key} in net {name}")


def read_wiring(design, tech, net, words, index, special, rule, keep):
    count = len(words)
    while True:
        layer = words[index]
        if layer not in tech["layers"]:
            raise CheckError(f"net {net.name}: unknown layer {layer}")
        index += 1
        if special:
            width = int(words[index])
            index += 1
            default_extension = 0
        else:
            width = (rule or {}).get(layer) or tech["layers"][layer].get("width")
            if width is None:
                raise CheckError(f"no width for layer {layer}")
            default_extension = width // 2
        previous = None
        while index < count:
            word = words[index]
            if word == "NEW":
                index += 1
                break
            if word == "+":
                following = words[index + 1] if index + 1 < count else ""
                if special and following in ("SHAPE", "MASK"):
                    index += 3
                    continue
                if special and following == "STYLE":
                    raise CheckError(f"net {net.name} has a wire style, which this check does not read")
                return index
            if word == "(":
                x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                if words[index + 3] == ")":
                    extension, explicit = default_extension, False
                    index += 4
                elif words[index + 4] == ")":
                    extension, explicit = int(words[index + 3]), True
                    index += 5
                else:
                    raise CheckError(f"net {net.name}: unread point at '{' '.join(words[index:index + 6])}'")
                point = (x, y, extension)
                if previous is not None:
                    segment(net, layer, width, previous, point, keep)
                previous = point
            elif word == "TAPER":
                width = tech["layers"][layer]["width"]
                default_extension = width // 2
                index += 1
            elif word in ("MASK", "TAPERRULE"):
                index += 2
            elif word == "VIRTUAL":
                x = previous[0] if words[index + 2] == "*" else int(words[index + 2])
                y = previous[1] if words[index + 3] == "*" else int(words[index + 3])
                previous = (x, y, default_extension)
                index += 5
            elif word == "RECT":
                if previous is None:
                    raise CheckError(f"net {net.name}: RECT without a point")
                x0, y0, x1, y1 = (int(words[index + k]) for k in (2, 3, 4, 5))
                add_shape(net, layer, (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1),
                          keep)
                index += 7
            elif word == "DO":
                raise CheckError(f"net {net.name} has a via array, which this check does not read")
            elif word == "STYLE":
                raise CheckError(f"net {net.name} has a wire style, which this check does not read")
            elif word in design.vias or word in tech["vias"]:
                if previous is None:
                    raise CheckError(f"net {net.name}: via {word} without a point")
                layer = place_via(design, tech, net, word, layer, previous, keep)
                index += 1
                if index < count and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index] != "N":
                        raise CheckError(f"net {net.name}: via {word} turned {words[index]}, "
                                         "which this check does not read")
                    index += 1
            else:
                raise CheckError(f"unread routing of net {net.name} at '{' '.join(words[index:index + 6])}'")
        else:
            return index


def segment(net, layer, width, start, end, keep):
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width / 2
    if (x0, y0) == (x1, y1):
        return
    if y0 == y1:
        if x0 > x1:
            (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
        add_shape(net, layer, (x0 - e0, y0 - half, x1 + e1, y0 + half), keep)
    elif x0 == x1:
        if y0 > y1:
            (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
        add_shape(net, layer, (x0 - half, y0 - e0, x0 + half, y1 + e1), keep)
    else:
        raise CheckError(f"net {net.name} has a diagonal wire on {layer}")


def place_via(design, tech, net, name, layer, point, keep):
    shapes = design.vias.get(name) or tech["vias"][name]
    layers = []
    for via_layer, (x0, y0, x1, y1) in shapes:
        add_shape(net, via_layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1), keep)
        if tech["layers"].get(via_layer, {}).get("type") == "ROUTING" and via_layer not in layers:
            layers.append(via_layer)
    if len(layers) != 2 or layer not in layers:
        raise CheckError(f"net {net.name}: via {name} does not land on {layer}")
    return layers[1] if layers[0] == layer else layers[0]


def read_special_shape(net, words, index, key, keep):
    layer = words[index]
    index += 1
    while words[index] == "+":
        index += 3
    if key == "VIA":
        raise CheckError(f"net {net.name} has a + VIA shape, which this check does not read")
    points = []
    while index < len(words) and words[index] == "(":
        points.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    if len(points) < 2:
        raise CheckError(f"net {net.name}: unread + {key}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    add_shape(net, layer, (min(xs), min(ys), max(xs), max(ys)), keep)
    return index


def read_fill(design, words, keep):
    if words[:2] != ["-", "LAYER"]:
        raise CheckError(f"unread FILLS line: {' '.join(words)[:80]}")
    fill = Net("fill")
    layer = words[2]
    points = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
    if "POLYGON" in words or len(points) % 2:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        add_shape(fill, layer, (min(xs), min(ys), max(xs), max(ys)), keep)
    else:
        for (x0, y0), (x1, y1) in zip(points[0::2], points[1::2]):
            add_shape(fill, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), keep)
    design.fills.extend(fill.shapes)


class Keep:
    # Only the access layer's shapes in the rows of the tie pairs are kept, and every shape of a bit net.
    def __init__(self):
        self.bands = []
        self.bit_nets = {bit_net(bit) for bit in BITS}

    def bands_for(self, design):
        bands = []
        for bit in BITS:
            for name in (high_cell(bit), low_cell(bit)):
                component = design.components.get(name)
                if component and "y" in component:
                    bands.append((component["y"] - 1000, component["y"] + 1300))
        return bands


def add_shape(net, layer, box, keep):
    net.layers.add(layer)
    if net.name in keep.bit_nets:
        net.shapes.append((layer, box))
    elif layer == ACCESS_LAYER and any(box[1] < high and box[3] > low for low, high in keep.bands):
        net.shapes.append((layer, box))


# GEOMETRY
def pin_shapes(component, master, pin, layer):
    width, height = master["size"]
    x, y, orient = component["x"], component["y"], component["orient"]
    boxes = []
    for shape_layer, (x0, y0, x1, y1) in master["pins"].get(pin, []):
        if shape_layer != layer:
            continue
        if orient in ("FN", "S"):
            x0, x1 = width - x1, width - x0
        if orient in ("FS", "S"):
            y0, y1 = height - y1, height - y0
        boxes.append((x + x0, y + y0, x + x1, y + y1))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def um(value, dbu):
    return f"{value / dbu:.3f}"


# CHECKS
def find_access(design, tech, bit, unused, pin, masters):
    # Access on a track means an M2 stub can join the bit net's M2 to a V1 on the unused pin with no other
    # net's shape nearer than the spacing rule, so a flip touches M1, V1 and M2 alone.
    dbu = design.dbu
    net = design.nets[bit_net(bit)]
    component = design.components[unused]
    pins = pin_shapes(component, masters[component["master"]], pin, PIN_LAYER)
    if not pins:
        return None, [f"{unused} {pin} has no {PIN_LAYER} shape in the LEF"]
    direction = tech["layers"][ACCESS_LAYER].get("direction")
    axis = {"HORIZONTAL": "Y", "VERTICAL": "X"}.get(direction)
    if axis != "Y":
        return None, [f"{ACCESS_LAYER} runs {direction}, this check reads horizontal tracks only"]
    tracks = sorted(design.tracks.get((ACCESS_LAYER, axis), ()))
    if not tracks:
        return None, [f"the DEF has no {ACCESS_LAYER} TRACKS"]
    width = tech["layers"][ACCESS_LAYER]["width"]
    spacing = tech["layers"][ACCESS_LAYER]["spacing"]
    crossing = [track for track in tracks if any(box[1] <= track <= box[3] for box in pins)]
    if not crossing:
        return None, [f"no {ACCESS_LAYER} track crosses {unused} {pin}"]
    own = [box for layer, box in net.shapes if layer == ACCESS_LAYER]
    others = [(other.name, box) for other in design.nets.values() if other is not net
              for layer, box in other.shapes if layer == ACCESS_LAYER]
    others += [("fill", box) for layer, box in design.fills if layer == ACCESS_LAYER]
    misses = []
    for track in crossing:
        spans = [(box[0], box[2]) for box in pins if box[1] <= track <= box[3]]
        shapes = [(box[0], box[2]) for box in own if box[1] <= track <= box[3]]
        if not shapes:
            misses.append(f"track y {um(track, dbu)}: the bit net has no {ACCESS_LAYER} on it")
            continue
        gap, low, high = min(
            (max(0, shape[0] - span[1], span[0] - shape[1]),) + ends(span, shape)
            for span in spans for shape in shapes)
        zone = (low - width / 2 - spacing, track - width / 2 - spacing,
                high + width / 2 + spacing, track + width / 2 + spacing)
        blockers = sorted({name for name, box in others if overlaps(box, zone)})
        where = f"track y {um(track, dbu)}, x {um(low, dbu)} to {um(high, dbu)}"
        if blockers:
            misses.append(f"{where}: blocked by {', '.join(blockers[:6])}"
                          + (f" and {len(blockers) - 6} more" if len(blockers) > 6 else ""))
            continue
        length = "empty, the bit net's M2 crosses the pin" if gap == 0 else f"{um(gap, dbu)} um"
        return f"M2 access over {unused} {pin} on {where} (span {length}) is free", misses
    return None, misses


def ends(span, shape):
    if shape[0] > span[1]:
        return span[1], shape[0]
    if shape[1] < span[0]:
        return shape[1], span[0]
    point = max(span[0], shape[0])
    return point, point


def check_bit(design, tech, masters, bit, args, report):
    dbu = design.dbu
    components = design.components
    faults = []
    notes = []
    pair = {}
    for name, master in ((high_cell(bit), HIGH_MASTER), (low_cell(bit), LOW_MASTER)):
        component = components.get(name)
        if component is None:
            faults.append(f"{name} is missing from the DEF")
        elif component["master"] != master:
            faults.append(f"{name} is a {component['master']}, not a {master}")
        elif component["status"] == "UNPLACED" or "x" not in component:
            faults.append(f"{name} is not placed")
        elif component["orient"] not in ORIENTATIONS:
            faults.append(f"{name} is turned {component['orient']}")
        else:
            pair[name] = dict(component, name=name)
            notes.append(f"{name} at ({um(component['x'], dbu)}, {um(component['y'], dbu)}) {component['orient']}")

    # Connections of the pair
    net = design.nets.get(bit_net(bit))
    outputs = {high_cell(bit): OUTPUT_PIN[HIGH_MASTER], low_cell(bit): OUTPUT_PIN[LOW_MASTER]}
    on_nets = {name: sorted(other.name for other in design.nets.values()
                            if (name, pin) in other.connections or ("*", pin) in other.connections)
               for name, pin in outputs.items()}
    used = None
    if net is None:
        faults.append(f"net {bit_net(bit)} is missing")
    else:
        driving = [name for name, pin in outputs.items() if (name, pin) in net.connections]
        if len(driving) != 1:
            faults.append(f"net {bit_net(bit)} is on {len(driving)} of the pair's outputs")
        else:
            used = driving[0]
    for name, nets in on_nets.items():
        if name != used and nets:
            faults.append(f"{name} {outputs[name]}, the unused output, is on net {', '.join(nets)}")
        if name == used and nets != [bit_net(bit)]:
            faults.append(f"{name} {outputs[name]} is on nets {', '.join(nets)}")
    unused = None
    if used is not None:
        unused = low_cell(bit) if used == high_cell(bit) else high_cell(bit)
        value = int(used == high_cell(bit))
        notes.insert(0, f"{used} used, bit reads {value}")
        if args.revision is not None and value != (args.revision >> bit) & 1:
            faults.append(f"{used} is used, so the bit reads {value}, where REVISION {args.revision} "
                          f"gives {(args.revision >> bit) & 1}")

    # Row of the pair and its gate
    gate = None
    if net is not None:
        loads = [connection for connection in net.connections if connection[0] not in outputs]
        if len(loads) != 1 or loads[0][0] == "PIN":
            faults.append(f"net {bit_net(bit)} has {len(loads)} pins beside the pair's, "
                          f"({' '.join('/'.join(load) for load in loads) or 'none'}), where one gate takes the bit")
        else:
            gate = loads[0]
    if len(pair) == 2:
        left, right = sorted(pair.values(), key=lambda component: component["x"])
        left_width = masters[left["master"]]["size"][0]
        if left["y"] != right["y"] or left["orient"] != right["orient"]:
            faults.append("the pair is not in one row with one orientation")
        elif right["x"] - left["x"] != left_width:
            faults.append(f"the pair does not abut ({um(right['x'] - left['x'] - left_width, dbu)} um apart)")
        rows = [row for row in design.rows if row["y"] == left["y"]
                and row["x"] <= left["x"] and right["x"] < row["x"] + row["count"] * row["step"]]
        if not rows:
            faults.append(f"the pair is in no row at y {um(left['y'], dbu)}")
        else:
            notes.append(f"row {rows[0]['name']}")
        if gate is not None:
            gate_cell = components.get(gate[0])
            if gate_cell is None or "y" not in gate_cell:
                faults.append(f"gate {gate[0]} is not placed")
            else:
                notes.append(f"gate {gate[0]} {gate[1]} at ({um(gate_cell['x'], dbu)}, {um(gate_cell['y'], dbu)})")
                if gate_cell["y"] != left["y"]:
                    faults.append(f"gate {gate[0]} is at y {um(gate_cell['y'], dbu)}, "
                                  f"not in the pair's row at y {um(left['y'], dbu)}")
                elif args.abut_gate and used is not None:
                    faults += abutment(gate[0], gate_cell, left, right, used, masters, dbu)

    # Wiring and access
    if args.placed:
        notes.append("wiring not checked (placed database)")
    elif net is not None:
        layers = sorted(net.layers, key=tech["order"].index)
        if not layers:
            faults.append(f"net {bit_net(bit)} has no wiring")
        else:
            notes.append(f"wiring on {' '.join(layers)}")
            above = [layer for layer in layers if layer not in FLIP_LAYERS]
            if above:
                faults.append(f"net {bit_net(bit)} uses {' '.join(above)}, above M2")
        if unused in pair and layers:
            access, misses = find_access(design, tech, bit, unused, outputs[unused], masters)
            if access is None:
                faults.append(f"no free M2 access over {unused} {outputs[unused]}: " + "; ".join(misses))
            else:
                notes.append(access)

    print(f"bit {bit} (CONFIG bit {CONFIG_BASE + bit}): " + ", ".join(notes))
    for fault in faults:
        report(bit, fault)
    return used


def abutment(gate, gate_cell, left, right, used, masters, dbu):
    # The gate and both tie cells side by side, the used cell outermost, so that the bit net's M2 from the
    # used output to the gate crosses the open output.
    gate_width = masters[gate_cell["master"]]["size"][0]
    right_width = masters[right["master"]]["size"][0]
    used_cell = left if used == left.get("name") else right
    if gate_cell["x"] + gate_width == left["x"]:
        outer = right
    elif right["x"] + right_width == gate_cell["x"]:
        outer = left
    else:
        return [f"gate {gate} at x {um(gate_cell['x'], dbu)} does not abut the pair at x {um(left['x'], dbu)} to "
                f"{um(right['x'] + right_width, dbu)}"]
    if outer is not used_cell:
        return [f"{used}, the used cell, is not outermost: the open output is not between it and gate {gate}"]
    return []


def list_pairs(design, used):
    dbu = design.dbu
    print("| Bit | CONFIG bit | TIEHI | x, y (um) | TIELO | x, y (um) | Used |")
    print("| --- | --- | --- | --- | --- | --- | --- |")
    for bit in BITS:
        cells = []
        for name in (high_cell(bit), low_cell(bit)):
            component = design.components.get(name, {})
            place = f"{um(component['x'], dbu)}, {um(component['y'], dbu)}" if "x" in component else "not placed"
            cells += [name, place]
        print(f"| {bit} | {CONFIG_BASE + bit} | {' | '.join(cells)} | {used.get(bit) or 'none'} |")


def list_spares(design, masters):
    dbu = design.dbu
    clusters = {}
    for name, component in design.components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, component))
    if not clusters:
        return False
    for number in sorted(clusters):
        cells = clusters[number]
        boxes = []
        for _, component in cells:
            if "x" in component:
                width, height = masters[component["master"]]["size"]
                boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        tie = dict(cells).get(f"spare_{number}_tie_low", {})
        tie_place = f"({um(tie['x'], dbu)}, {um(tie['y'], dbu)})" if "x" in tie else "none"
        if boxes:
            box = (f"({um(min(b[0] for b in boxes), dbu)}, {um(min(b[1] for b in boxes), dbu)}) to "
                   f"({um(max(b[2] for b in boxes), dbu)}, {um(max(b[3] for b in boxes), dbu)})")
        else:
            box = "none placed"
        print(f"spare cluster {number}: tie cell at {tie_place}, cells in {box} um, {len(cells)} cells"
              + (f", {len(cells) - len(boxes)} not placed" if len(boxes) < len(cells) else ""))
    return True


def main():
    parser = argparse.ArgumentParser(description="Checks the REVISION tie pairs of a layout and the M2 access "
                                                 "over each unused tie output.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files, technology LEF included")
    parser.add_argument("--revision", type=int, help="REVISION that the pairs must give")
    parser.add_argument("--placed", action="store_true", help="the DEF is placed and not routed, so the "
                                                              "wiring and access checks are not run")
    parser.add_argument("--list", action="store_true", help="print the pairs as a table")
    parser.add_argument("--spares", action="store_true", help="print each spare cluster")
    parser.add_argument("--prefix", default="eco2_", help="prefix of the pairs' cell and net names")
    parser.add_argument("--abut-gate", action="store_true", help="also fail unless the gate and both tie cells "
                                                                 "abut, the used cell outermost")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    failed = []

    def report(bit, text):
        failed.append(bit)
        print(f"FAIL {bit}: {text}")

    try:
        paths = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
        if not paths:
            raise CheckError(f"no LEF files in {args.lef_dir}")
        with open(args.def_file) as handle:
            head = handle.read(4096)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
        if units is None:
            raise CheckError(f"{args.def_file} has no UNITS line in its header")
        tech, masters = read_lef(paths, int(units.group(1)))
        for layer in (PIN_LAYER, ACCESS_LAYER):
            if tech["layers"].get(layer, {}).get("width") is None:
                raise CheckError(f"the technology LEF gives no width for {layer}")
        if tech["layers"][ACCESS_LAYER].get("spacing") is None:
            raise CheckError(f"the technology LEF gives no spacing for {ACCESS_LAYER}")
        keep = Keep()
        design = read_def(args.def_file, tech, keep)
        needed = ["COMPONENTS", "NETS", "END DESIGN"] + ([] if args.placed else ["SPECIALNETS"])
        missing = [section for section in needed if section not in design.sections]
        if missing or not design.rows:
            raise CheckError(f"{args.def_file} lacks {', '.join(missing or ['ROW lines'])}")
        used = {}
        for bit in BITS:
            used[bit] = check_bit(design, tech, masters, bit, args, report)
        if args.list:
            list_pairs(design, used)
        if args.spares and not list_spares(design, masters):
            report("spares", "no spare cells (spare_<n>_*) in the DEF")
    except OSError as error:
        print(f"FAIL input: the check could not run: {error.strerror}: {error.filename}")
        print("check_tie_pairs: FAIL")
        return 1
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: the check could not run: {error!r}")
        print("check_tie_pairs: FAIL")
        return 1
    if failed:
        print(f"check_tie_pairs: FAIL on {', '.join(str(bit) for bit in sorted(set(failed), key=str))}")
        return 1
    value = sum(int(used[bit] == high_cell(bit)) << bit for bit in BITS)
    scope = "placement and connections only, wiring not checked" if args.placed else \
        "M1, V1 and M2 wiring, a free M2 access over every unused output"
    print(f"check_tie_pairs: PASS four pairs read REVISION {value}, each abutting in its gate's row; {scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
