#!/usr/bin/env python3
# ==========================================================================
# check_revision.py    Revision cells in the final DEF and netlist
# ==========================================================================

import argparse
import collections
import csv
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ==========================================================================
# LEF
# ==========================================================================

def read_lef(paths):
    """Cell sizes, Metal1 pin shapes and fixed vias, in microns"""
    cells = {}
    vias = {}
    for path in paths:
        try:
            with open(path) as text:
                lines = text.read().splitlines()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = via = layer = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if key == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "pins": collections.defaultdict(list)}
            elif key == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
            elif key == "END" and len(words) >= 2:
                if words[1] == macro:
                    macro = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == via:
                    via = None
            elif macro and key == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN":
                pin = words[1]
            elif key == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif key == "RECT" and (pin or via):
                box = tuple(float(value) for value in words[1:5])
                if via:
                    vias[via].append((layer, box))
                elif layer == "Metal1":
                    cells[macro]["pins"][pin].append(box)
    return cells, vias


# ==========================================================================
# DEF
# ==========================================================================

TOKEN = re.compile(r"\(|\)|[^\s()]+")
ROUTING_LAYER = re.compile(r"^(Top)?Metal\d+$")


def statements(lines):
    """Statements of a DEF section, each as one string without its ';'"""
    part = []
    for line in lines:
        part.append(line)
        if line.rstrip().endswith(";"):
            text = " ".join(part).strip()
            part = []
            yield text[:-1].strip()
    if part:
        raise ParseError("a statement is not closed by ';'")


def sections(path):
    """Sections of a DEF file by name, as lists of lines, and the header"""
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    found = {}
    header = []
    name = None
    for line in lines:
        words = line.split()
        if name is None:
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS",
                                      "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                                      "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
                name = words[0]
                found[name] = []
            else:
                header.append(line)
        elif words[:2] == ["END", name]:
            name = None
        else:
            found[name].append(line)
    if name is not None:
        raise ParseError(f"section {name} of {path} has no END")
    if "END DESIGN" not in (line.strip() for line in header):
        raise ParseError(f"{path} has no END DESIGN")
    units = [line for line in header if line.split()[:3] == ["UNITS", "DISTANCE", "MICRONS"]]
    if len(units) != 1:
        raise ParseError(f"{path} has no UNITS DISTANCE MICRONS line")
    return found, header, int(units[0].split()[3])


def parse_component(text):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"component not understood: {text[:80]}")
    name, master = plain(words[1]), words[2]
    status = location = orient = None
    for index, word in enumerate(words):
        if word in ("+", ) and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            status = words[index + 1]
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise ParseError(f"placement of {name} not understood")
            location = (int(words[index + 3]), int(words[index + 4]))
            orient = words[index + 6]
        elif word == "+" and index + 1 < len(words) and words[index + 1] == "UNPLACED":
            status = "UNPLACED"
    return name, {"master": master, "status": status, "location": location, "orient": orient}


def parse_net(text, special, via_layers):
    """Connections and shapes of one NETS or SPECIALNETS statement.

    Shapes are ('wire', layer, width, (x1, y1), (x2, y2)), ('via', name,
    (x, y)) and ('rect', layer, box). Wires of special nets have flush ends,
    and those of regular nets have the width None. A path goes on after a
    via on the via's other routing layer, which via_layers gives by name.
    """
    tokens = TOKEN.findall(text)
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"net not understood: {text[:80]}")
    name = plain(tokens[1])
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ParseError(f"connection of {name} not understood")
        connections.append((plain(tokens[index + 1]), tokens[index + 2]))
        index += 4

    shapes = []
    layer = width = last = None
    routing = False
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            word = tokens[index + 1] if index + 1 < len(tokens) else ""
            if word in keywords:
                index += 2
                if word == "SHIELD":
                    index += 1
                layer, last, routing = tokens[index], None, True
                index += 1
                width = None
                if special:
                    width = int(tokens[index])
                    index += 1
                continue
            if word in ("SHAPE", "MASK", "STYLE") and routing:
                index += 3
                continue
            if word == "RECT" and special:
                box = [int(value) for value in tokens[index + 4:index + 6] + tokens[index + 8:index + 10]]
                shapes.append(("rect", tokens[index + 2], tuple(box)))
                index += 11
                routing = False
                continue
            routing = False
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
            if special:
                width = int(tokens[index])
                index += 1
            continue
        if token in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token == "TAPER":
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                raise ParseError(f"routing point of {name} not understood")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if last is not None and point != last:
                shapes.append(("wire", layer, width, last, point))
            last = point
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:end]]
            box = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
            shapes.append(("rect", layer, box))
            index = end + 1
            continue
        if token == "VIRTUAL":
            index += 1
            last = None
            continue
        if last is None:
            raise ParseError(f"via {token} of {name} has no point")
        if token not in via_layers:
            raise ParseError(f"via {token} of {name} is in no LEF and no VIAS section")
        others = [other for other in via_layers[token] if ROUTING_LAYER.match(other) and other != layer]
        if len(others) != 1 or layer not in via_layers[token]:
            raise ParseError(f"via {token} of {name} does not lead on from {layer}")
        shapes.append(("via", token, last))
        layer = others[0]
        index += 1
    return name, connections, shapes


def def_via_pads(lines, units):
    """Metal pads of the vias of a DEF VIAS section, relative to the via centre"""
    pads = {}
    for text in statements(lines):
        words = text.split()
        text = " ".join(words)
        name = words[1]
        pads[name] = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            pads[name].append((layer, (int(x1), int(y1), int(x2), int(y2))))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) \S+ (\S+) \+ CUTSPACING (\d+) (\d+)"
                         r" \+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: \+ ROWCOL (\d+) (\d+))?", text)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y = rule.group(1, 2, 3, 4, 5, 6)
            enclosures = [int(value) for value in rule.group(7, 8, 9, 10)]
            rows, columns = (int(rule.group(11)), int(rule.group(12))) if rule.group(11) else (1, 1)
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            for layer, (ex, ey) in ((bottom, enclosures[0:2]), (top, enclosures[2:4])):
                half_x, half_y = width // 2 + ex, height // 2 + ey
                pads[name].append((layer, (-half_x, -half_y, half_x, half_y)))
        elif not pads[name]:
            raise ParseError(f"via {name} of the VIAS section not understood")
    return pads


def wire_box(shape):
    """Rectangle of a wire of a special net, ends flush"""
    _, layer, width, (x1, y1), (x2, y2) = shape
    half = width // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    if y1 == y2:
        return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    raise ParseError(f"wire on {layer} is not horizontal or vertical")


def regular_box(shape, half):
    """Rectangle of a wire of a regular net, which extends half its width
    past each end"""
    _, layer, _, (x1, y1), (x2, y2) = shape
    if x1 != x2 and y1 != y2:
        raise ParseError(f"wire on {layer} is not horizontal or vertical")
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def merged(boxes):
    """Boxes with every two of one direction that lie on one line and touch
    joined into one, so that a stub drawn as several wires counts once"""
    boxes = list(boxes)
    joined = True
    while joined:
        joined = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first], boxes[second]
                across = a[2] - a[0] > a[3] - a[1] and b[2] - b[0] > b[3] - b[1]
                along = a[3] - a[1] > a[2] - a[0] and b[3] - b[1] > b[2] - b[0]
                if (across and (a[1], a[3]) == (b[1], b[3]) and a[0] <= b[2] and b[0] <= a[2]
                        or along and (a[0], a[2]) == (b[0], b[2]) and a[1] <= b[3] and b[1] <= a[3]):
                    boxes[first] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    del boxes[second]
                    joined = True
                    break
            if joined:
                break
    return boxes


def inside(inner, outer):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def place_box(box, location, orient, size, units):
    """A master-frame box in microns placed in the die, in database units"""
    width, height = size
    x1, y1, x2, y2 = box
    if orient not in ("N", "S", "FN", "FS"):
        raise ParseError(f"a revision cell is rotated ({orient})")
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (location[0] + round(x1 * units), location[1] + round(y1 * units),
            location[0] + round(x2 * units), location[1] + round(y2 * units))


# ==========================================================================
# Verilog
# ==========================================================================

def read_netlist_cells(path, names):
    """Master and pin connections of the named instances"""
    try:
        with open(path) as text:
            body = text.read()
    except OSError as error:
        raise ParseError(f"cannot read netlist {path}: {error.strerror}")
    if not re.search(r"^\s*module\s", body, re.M) or not re.search(r"^\s*endmodule\b", body, re.M):
        raise ParseError(f"{path} holds no module")
    cells = {}
    for name in names:
        pattern = re.compile(r"^\s*(\w+)\s+\\" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
        found = pattern.findall(body)
        if not found:
            pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
            found = pattern.findall(body)
        if len(found) > 1:
            raise ParseError(f"instance {name} is in the netlist {len(found)} times")
        if not found:
            continue
        master, pins = found[0]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            connections[pin] = net.strip() or None
        cells[name] = {"master": master, "pins": connections}
    return cells


# ==========================================================================
# Check
# ==========================================================================

class Report:
    def __init__(self):
        self.faults = 0

    def check(self, message):
        print(f"CHECK {message}")

    def fault(self, message):
        print(f"FAULT {message}")
        self.faults += 1


CELLS = (("hi", "sg13g2_tiehi", "L_HI"), ("lo", "sg13g2_tielo", "L_LO"), ("link", "sg13g2_buf_1", "A"))


def check_bit(bit, prefix, layout, cells, vias, units, reference, report):
    """Layout value of one bit, or None where it cannot be read"""
    components, nets_of_pin, net_shapes, net_pins, special, statuses, foreign = layout
    names = {role: f"{prefix}/u_{role}" for role, _, _ in CELLS}
    placed = {}
    for role, master, _ in CELLS:
        name = names[role]
        component = components.get(name)
        if component is None:
            report.fault(f"bit {bit}: {name} is not in the DEF")
            return None
        if component["master"] != master:
            report.fault(f"bit {bit}: {name} is {component['master']}, not {master}")
            return None
        if component["status"] != "FIXED":
            report.fault(f"bit {bit}: {name} is {component['status']}, not FIXED")
        if component["location"] is None:
            report.fault(f"bit {bit}: {name} has no place")
            return None
        placed[role] = component
        if reference is not None:
            before = reference.get(name)
            if before is None or (before["location"], before["orient"]) != (component["location"], component["orient"]):
                report.fault(f"bit {bit}: {name} is not at its floorplan place "
                             f"{before and before['location']} {before and before['orient']}")

    # Abutted pair and the buffer beside it
    hi, lo, link = placed["hi"], placed["lo"], placed["link"]
    hi_size, lo_size, link_size = (cells[placed[role]["master"]]["size"] for role in ("hi", "lo", "link"))
    hi_box = place_box((0, 0) + hi_size, hi["location"], "N", hi_size, units)
    lo_box = place_box((0, 0) + lo_size, lo["location"], "N", lo_size, units)
    link_box = place_box((0, 0) + link_size, link["location"], "N", link_size, units)
    abutted = (hi["location"][1] == lo["location"][1] and hi["orient"] == lo["orient"]
               and (hi_box[2] == lo_box[0] or lo_box[2] == hi_box[0]))
    if abutted:
        report.check(f"bit {bit}: tiehi and tielo abutted at ({hi_box[0] / units:.2f}, "
                     f"{hi_box[1] / units:.2f}) {hi['orient']}")
    else:
        report.fault(f"bit {bit}: tiehi at {hi['location']} {hi['orient']} and tielo at "
                     f"{lo['location']} {lo['orient']} are not abutted")
    pair = (min(hi_box[0], lo_box[0]), hi_box[1], max(hi_box[2], lo_box[2]), hi_box[3])
    beside = (abs(link_box[1] - pair[1]) == pair[3] - pair[1]
              and distance(link_box, pair) <= link_box[2] - link_box[0])
    if not beside:
        report.fault(f"bit {bit}: the buffer at {link['location']} is not beside its pair")

    # Via1 and a Metal2 stub on each pin
    stubs = {}
    pin_nets = {}
    for role, _, pin in CELLS:
        component = placed[role]
        net = nets_of_pin.get((names[role], pin))
        pin_nets[role] = net
        label = f"{names[role]}/{pin}"
        if net is None:
            report.fault(f"bit {bit}: {label} is on no net in the DEF")
            continue
        # The final stage writes the wiring as regular wiring, which the
        # extractor reads, with the status that keeps routers off it
        if net in special:
            report.fault(f"bit {bit}: net {net} of {label} has special wiring")
        if statuses.get(net) != ["FIXED"]:
            report.fault(f"bit {bit}: net {net} of {label} is wired "
                         f"{' '.join(statuses.get(net, [])) or 'not at all'}, not FIXED alone")
        pin_boxes = [place_box(box, component["location"], component["orient"],
                               cells[component["master"]]["size"], units)
                     for box in cells[component["master"]]["pins"][pin]]
        found = None
        for _, via_name, point in (shape for shape in net_shapes.get(net, []) if shape[0] == "via"):
            if via_name not in vias:
                raise ParseError(f"via {via_name} is in no LEF")
            layers = {layer: (point[0] + round(box[0] * units), point[1] + round(box[1] * units),
                              point[0] + round(box[2] * units), point[1] + round(box[3] * units))
                      for layer, box in vias[via_name]}
            if "Via1" not in layers or "Metal1" not in layers or "Metal2" not in layers:
                continue
            if any(inside(layers["Via1"], box) and inside(layers["Metal1"], box) for box in pin_boxes):
                found = layers
                break
        if found is None:
            report.fault(f"bit {bit}: no Via1 on {label}")
            continue
        touching_m2 = [box for box in net_shapes.get(net + "#metal2", []) if touching(box, found["Metal2"])]
        if not touching_m2:
            report.fault(f"bit {bit}: no Metal2 stub on the Via1 of {label}")
            continue
        stubs[role] = (found, touching_m2)
        report.check(f"bit {bit}: Via1 and Metal2 stub on {label} at "
                     f"({(found['Via1'][0] + found['Via1'][2]) / 2 / units:.3f}, "
                     f"{(found['Via1'][1] + found['Via1'][3]) / 2 / units:.3f}), net {net}")
    if len(stubs) != 3:
        return None

    # The link: every Metal2 shape of the bit's nets that is no stub
    bit_nets = sorted({net for net in pin_nets.values() if net})
    metal = [(net, box) for net in bit_nets for box in net_shapes.get(net + "#metal2", [])]
    stub_boxes = {role: set(boxes) for role, (_, boxes) in stubs.items()}
    all_stubs = set().union(*stub_boxes.values())
    links = [(net, box) for net, box in metal if box not in all_stubs]
    joined = {}
    for net, box in links:
        ends = [role for role in ("hi", "lo", "link") if any(touching(box, stub) for stub in stub_boxes[role])]
        joined[box] = ends
    to_ties = [(net, box) for net, box in links if "link" in joined[box]
               and ("hi" in joined[box]) != ("lo" in joined[box])]
    if len(links) != 1:
        report.fault(f"bit {bit}: {len(links)} Metal2 links between the stubs, not one")
    if any("hi" in joined[box] and "lo" in joined[box] for _, box in links) or len(to_ties) > 1:
        report.fault(f"bit {bit}: the A stub is joined to both tie stubs")

    # Metal2 pieces joined by touching, which must join A to exactly one tie
    parent = list(range(len(metal)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(metal)):
        for second in range(first + 1, len(metal)):
            if touching(metal[first][1], metal[second][1]):
                parent[root(first)] = root(second)
    group = {role: {root(index) for index, (_, box) in enumerate(metal) if box in stub_boxes[role]}
             for role in stub_boxes}
    with_a = [role for role in ("hi", "lo") if group[role] & group["link"]]
    if len(with_a) != 1:
        report.fault(f"bit {bit}: the A stub is joined to {len(with_a)} tie stubs, not one")
        return None
    used = with_a[0]
    value = 1 if used == "hi" else 0
    other = "lo" if used == "hi" else "hi"

    # Connectivity of the DEF against its metal
    if pin_nets["link"] != pin_nets[used]:
        report.fault(f"bit {bit}: the metal joins A to {names[used]} but the DEF nets differ "
                     f"({pin_nets['link']}, {pin_nets[used]})")
    if pin_nets[other] == pin_nets["link"]:
        report.fault(f"bit {bit}: the unused {names[other]} is on the net of A")
    if len(net_pins.get(pin_nets[other], [])) != 1:
        report.fault(f"bit {bit}: the net {pin_nets[other]} of the unused tie has "
                     f"{len(net_pins.get(pin_nets[other], []))} pins, not one")
    for net, box in metal:
        index = metal.index((net, box))
        in_a = root(index) in group["link"]
        if in_a and net != pin_nets["link"] or not in_a and net == pin_nets["link"]:
            report.fault(f"bit {bit}: Metal2 at {box} is on net {net} against its connection")
    space = min((distance(a, b) for net_a, a in metal for net_b, b in metal
                 if net_a != net_b), default=None)
    if space is not None and space < 0.21 * units:
        report.fault(f"bit {bit}: the two nets' Metal2 is {space / units:.3f} um apart, under 0.21 um")
    # The other column must stay free for the link: no Metal2 of another net
    # within the spacing of where the link would go
    other_via = stubs[other][0]["Via1"]
    via_x = (other_via[0] + other_via[2]) // 2
    other_stub = stubs[other][1][0]
    a_stub = stubs["link"][1][0]
    if other_stub[2] - other_stub[0] <= other_stub[3] - other_stub[1]:
        report.fault(f"bit {bit}: the stub of the unused {names[other]} is not horizontal")
    else:
        half = (other_stub[3] - other_stub[1]) // 2
        far = other_stub[0] if via_x - other_stub[0] > other_stub[2] - via_x else other_stub[2]
        column = far + half if far == other_stub[0] else far - half
        ends = ((other_stub[1] + other_stub[3]) // 2, (a_stub[1] + a_stub[3]) // 2)
        free = (column - half, min(ends) - half, column + half, max(ends) + half)
        used_shapes = [box for _, box in metal if box not in stub_boxes[other] and box not in stub_boxes["link"]]
        clash = [box for box in foreign + used_shapes if distance(box, free) < 0.21 * units]
        if clash:
            report.fault(f"bit {bit}: the other column at x {column / units:.3f} um is taken by "
                         f"{len(clash)} Metal2 shapes, such as {clash[0]}")
        else:
            report.check(f"bit {bit}: the other column at x {column / units:.3f} um is free for the link")

    if len(links) == 1 and len(to_ties) == 1:
        box = links[0][1]
        report.check(f"bit {bit}: one Metal2 link ({box[0] / units:.3f}, {box[1] / units:.3f}) to "
                     f"({box[2] / units:.3f}, {box[3] / units:.3f}) joins A to {names[used]}, value {value}")
    return value


def run_check(args):
    report = Report()
    bits = [int(bit) for bit in args.bits.split(",")]
    cells, vias = read_lef([args.tech_lef, args.cell_lef])
    for master in ("sg13g2_tiehi", "sg13g2_tielo", "sg13g2_buf_1"):
        if master not in cells or cells[master]["size"] is None:
            raise ParseError(f"{master} is in no LEF")

    found, _, units = sections(args.def_path)
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise ParseError(f"{args.def_path} has no {name} section")
    prefixes = [args.prefix.format(bit=bit) for bit in bits]
    wanted = tuple(prefix + "/" for prefix in prefixes)

    components = {}
    for text in statements(found["COMPONENTS"]):
        if any(prefix in plain(text) for prefix in prefixes):
            name, component = parse_component(text)
            components[name] = component

    # Metal2 of every other net near the group, which must keep clear of
    # the free columns
    margin = 5 * units
    near = [min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin] \
        if (boxes := [place_box((0, 0) + cells[component["master"]]["size"], component["location"], "N",
                                cells[component["master"]]["size"], units)
                      for component in components.values() if component["location"]
                      and component["master"] in cells]) else None
    pads = {name: [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes]
            for name, shapes in vias.items()}
    pads.update(def_via_pads(found.get("VIAS", []), units))
    via_layers = {name: {layer for layer, _ in shapes} for name, shapes in pads.items()}
    default_width = round(0.2 * units)
    foreign = []

    def collect(shapes, special_net, wide):
        for shape in shapes:
            if shape[0] == "wire" and shape[1] == "Metal2":
                if special_net:
                    box = wire_box(shape)
                else:
                    half = (2 * default_width if wide else default_width) // 2
                    (x1, y1), (x2, y2) = shape[3], shape[4]
                    box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            elif shape[0] == "rect" and shape[1] == "Metal2":
                box = shape[2]
            elif shape[0] == "via":
                if shape[1] not in pads:
                    raise ParseError(f"via {shape[1]} is in no LEF and no VIAS section")
                x, y = shape[2]
                found_pads = [(x + pad[0], y + pad[1], x + pad[2], y + pad[3])
                              for layer, pad in pads[shape[1]] if layer == "Metal2"]
                if not found_pads:
                    continue
                box = found_pads[0]
            else:
                continue
            if near and touching(box, near):
                foreign.append(box)

    nets_of_pin = {}
    net_pins = {}
    statuses = {}
    revision_nets = set()
    net_shapes = {}
    for text in statements(found["NETS"]):
        name, connections, shapes = parse_net(text, False, via_layers)
        ours = [pin for instance, pin in connections if instance.startswith(wanted)]
        if ours:
            net_pins[name] = connections
            for instance, pin in connections:
                nets_of_pin[(instance, pin)] = name
        if set(ours) & {"L_HI", "L_LO", "A"}:
            revision_nets.add(name)
            statuses[name] = re.findall(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b", text)
            if "NONDEFAULTRULE" in text:
                raise ParseError(f"revision net {name} has a non-default rule")
            net_shapes[name] = shapes
            net_shapes[name + "#metal2"] = merged(
                regular_box(shape, default_width // 2) if shape[0] == "wire" else shape[2]
                for shape in shapes if shape[0] != "via" and shape[1] == "Metal2")
        else:
            collect(shapes, False, "NONDEFAULTRULE" in text)

    special = set()
    for text in statements(found["SPECIALNETS"]):
        name, _, shapes = parse_net(text, True, via_layers)
        if name in revision_nets:
            special.add(name)
        else:
            collect(shapes, True, False)

    report.check(f"{len(foreign)} Metal2 shapes of other nets within 5 um of the revision cells")

    reference = None
    if args.floorplan_def:
        floorplan, _, floorplan_units = sections(args.floorplan_def)
        if floorplan_units != units or "COMPONENTS" not in floorplan:
            raise ParseError(f"{args.floorplan_def} has other units or no COMPONENTS")
        reference = {}
        for text in statements(floorplan["COMPONENTS"]):
            if any(prefix in plain(text) for prefix in prefixes):
                name, component = parse_component(text)
                reference[name] = component

    layout = (components, nets_of_pin, net_shapes, net_pins, special, statuses, foreign)
    values = {}
    for bit, prefix in zip(bits, prefixes):
        values[bit] = check_bit(bit, prefix, layout, cells, vias, units, reference, report)

    # Netlist
    names = [f"{prefix}/u_{role}" for prefix in prefixes for role, _, _ in CELLS]
    netlist = read_netlist_cells(args.netlist, names)
    netlist_values = {}
    for bit, prefix in zip(bits, prefixes):
        missing = [f"{prefix}/u_{role}" for role, _, _ in CELLS if f"{prefix}/u_{role}" not in netlist]
        if missing:
            report.fault(f"bit {bit}: {' '.join(missing)} not in the netlist")
            continue
        wrong = [f"{prefix}/u_{role}" for role, master, _ in CELLS
                 if netlist[f"{prefix}/u_{role}"]["master"] != master]
        if wrong:
            report.fault(f"bit {bit}: {' '.join(wrong)} of another cell in the netlist")
            continue
        a_net = netlist[f"{prefix}/u_link"]["pins"].get("A")
        hi_net = netlist[f"{prefix}/u_hi"]["pins"].get("L_HI")
        lo_net = netlist[f"{prefix}/u_lo"]["pins"].get("L_LO")
        if a_net is None or (a_net == hi_net) == (a_net == lo_net):
            report.fault(f"bit {bit}: netlist has u_link A on {a_net}, L_HI on {hi_net}, "
                         f"L_LO on {lo_net}, not on exactly one tie")
            continue
        netlist_values[bit] = 1 if a_net == hi_net else 0
        tie = "u_hi L_HI" if a_net == hi_net else "u_lo L_LO"
        report.check(f"bit {bit}: netlist joins u_link A to {tie} on {a_net}, value {netlist_values[bit]}")
        if values[bit] is not None and values[bit] != netlist_values[bit]:
            report.fault(f"bit {bit}: the netlist gives {netlist_values[bit]}, the layout {values[bit]}")

    # Version
    if all(values[bit] is not None for bit in bits):
        version = sum(values[bit] << index for index, bit in enumerate(bits))
        pattern = "".join(str(values[bit]) for bit in reversed(bits))
        if version == args.expect:
            report.check(f"version read from the layout {version} ({pattern}), expected {args.expect}")
        else:
            report.fault(f"version read from the layout {version} ({pattern}), expected {args.expect}")
    else:
        report.fault("the version cannot be read from the layout")
    if len(netlist_values) == len(bits):
        version = sum(netlist_values[bit] << index for index, bit in enumerate(bits))
        report.check(f"version of the netlist {version}")

    if args.map and report.faults == 0:
        with open(args.map, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["bit", "tiehi", "tiehi_x_um", "tiehi_y_um", "tielo", "tielo_x_um",
                             "tielo_y_um", "link", "link_x_um", "link_y_um", "used_tie", "value"])
            for bit, prefix in zip(bits, prefixes):
                row = [bit]
                for role in ("hi", "lo", "link"):
                    name = f"{prefix}/u_{role}"
                    x, y = components[name]["location"]
                    row += [name, f"{x / units:.3f}", f"{y / units:.3f}"]
                row += [f"{prefix}/u_{'hi' if values[bit] else 'lo'}", values[bit]]
                writer.writerow(row)
        report.check(f"map written to {args.map}")

    return report.faults


# ==========================================================================
# Layer comparison
# ==========================================================================

def layer_shapes(path, tech_vias):
    """Components, other sections and routed shapes of a DEF by layer"""
    found, header, units = sections(path)
    for name in ("COMPONENTS", "NETS"):
        if name not in found:
            raise ParseError(f"{path} has no {name} section")
    components = {}
    for text in statements(found["COMPONENTS"]):
        name, component = parse_component(text)
        components[name] = component
    via_layers = {}
    for text in statements(found.get("VIAS", [])):
        name = text.split()[1]
        via_layers[name] = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            via_layers[name] |= set(layers.groups())
    layers_of_via = {name: {layer for layer, _ in shapes} for name, shapes in tech_vias.items()}
    layers_of_via.update(via_layers)
    by_layer = collections.defaultdict(collections.Counter)
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for text in statements(found.get(section, [])):
            _, _, shapes = parse_net(text, special, layers_of_via)
            for shape in shapes:
                if shape[0] == "via":
                    by_layer["via " + shape[1]][shape[2]] += 1
                elif shape[0] == "wire":
                    by_layer[shape[1]][shape[2:]] += 1
                else:
                    by_layer[shape[1]][shape[2]] += 1
    others = {name: lines for name, lines in found.items()
              if name not in ("COMPONENTS", "NETS", "SPECIALNETS")}
    return components, others, header, by_layer, via_layers


def run_compare(args, tech_vias):
    report = Report()
    before = layer_shapes(args.compare[0], tech_vias)
    after = layer_shapes(args.compare[1], tech_vias)
    components_a, others_a, header_a, layers_a, vias_a = before
    components_b, others_b, header_b, layers_b, vias_b = after

    moved = [name for name in components_a if components_a[name] != components_b.get(name)]
    moved += [name for name in components_b if name not in components_a]
    if moved:
        report.fault(f"{len(moved)} cells differ in master or place, such as {moved[0]}")
    else:
        report.check(f"{len(components_a)} cells, same masters and places")
    if header_a != header_b:
        report.fault("the header differs (die, rows, tracks or units)")
    for name in sorted(set(others_a) | set(others_b)):
        if others_a.get(name) != others_b.get(name):
            report.fault(f"section {name} differs")

    def layers_of(via, known):
        if via in known:
            return known[via]
        if via in tech_vias:
            return {layer for layer, _ in tech_vias[via]}
        raise ParseError(f"via {via} is in no LEF and no VIAS section")

    allowed = set(args.allow.split(","))
    counted = collections.Counter()
    changed = collections.Counter()
    for key in sorted(set(layers_a) | set(layers_b)):
        if key.startswith("via "):
            via = key[4:]
            touched = layers_of(via, vias_a) | layers_of(via, vias_b)
        else:
            touched = {key}
        difference = (layers_a[key] - layers_b[key]) + (layers_b[key] - layers_a[key])
        for layer in touched:
            counted[layer] += sum(layers_a[key].values())
            changed[layer] += sum(difference.values())
    for layer in sorted(counted):
        if not changed[layer]:
            report.check(f"{layer}: {counted[layer]} shapes, the same")
        elif layer in allowed:
            report.check(f"{layer}: {changed[layer]} of {counted[layer]} shapes differ")
        else:
            report.fault(f"{layer}: {changed[layer]} of {counted[layer]} shapes differ")
    if not any(changed[layer] for layer in allowed):
        report.fault(f"no shape on {args.allow} differs")
    return report.faults


# ==========================================================================
# Main
# ==========================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path")
parser.add_argument("--netlist")
parser.add_argument("--expect", type=int)
parser.add_argument("--floorplan-def")
parser.add_argument("--map")
parser.add_argument("--bits", default="28,29,30,31")
parser.add_argument("--prefix", default="u_core/u_rev{bit}")
parser.add_argument("--tech-lef", default=os.path.join(PLATFORM_LEF, "sg13g2_tech.lef"))
parser.add_argument("--cell-lef", default=os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"))
parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"))
parser.add_argument("--allow", default="Metal2")
args = parser.parse_args()

try:
    if args.compare:
        _, tech_vias = read_lef([args.tech_lef])
        faults = run_compare(args, tech_vias)
    else:
        if not args.def_path or not args.netlist or args.expect is None:
            parser.error("--def, --netlist and --expect are needed")
        faults = run_check(args)
except (ParseError, ValueError, IndexError, KeyError) as error:
    print(f"FAULT input not understood: {error}")
    sys.exit(2)

print(f"{'FAIL' if faults else 'PASS'}: {faults} faults")
sys.exit(1 if faults else 0)
