#!/usr/bin/env python3
# ==========================================================================
# check_spares.py    Spare cell groups of a placed or final layout
# ==========================================================================

import argparse
import csv
import math
import os
import re
import sys

SPARE = re.compile(r"^spare_(g[0-9]+)_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ==========================================================================
# Cell views
# ==========================================================================

def read_lef(paths):
    """Size, class, pin directions and Metal1 pin shapes of every macro."""
    cells = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    cells[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "metal1": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT" and layer == "Metal1":
                    pin["metal1"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = layer = None
                    elif words[1] in cells:
                        macro = None
    if not cells:
        raise ParseError(f"no MACRO in {' '.join(paths)}")
    return cells


def read_via_landing(path):
    """Metal1 footprints of the default Via1 cuts, and the Metal2 track pitch."""
    text = open(path).read()
    landings = set()
    for match in re.finditer(r"Via\s+Via1_(?:XX|YX)\s+DEFAULT(.*?)END", text, re.S):
        rect = re.search(r"LAYER Metal1 ;\s*RECT (\S+) (\S+) (\S+) (\S+)", match.group(1))
        if rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            landings.add((x2 - x1, y2 - y1))
    metal2 = re.search(r"LAYER Metal2\b(.*?)END Metal2", text, re.S)
    pitch = re.search(r"PITCH\s+(\S+)", metal2.group(1)) if metal2 else None
    direction = re.search(r"DIRECTION\s+(\S+)", metal2.group(1)) if metal2 else None
    if not landings or not pitch or not direction or direction.group(1) != "VERTICAL":
        raise ParseError(f"no Via1 footprint or vertical Metal2 pitch in {path}")
    return sorted(landings), float(pitch.group(1))


def metal2_access(pin, landings, pitch):
    """How a pin is reached from Metal2: "track" where one of its Metal1
    shapes holds a Via1 footprint centred on a Metal2 track, "jog" where a
    shape holds one off the tracks and a Metal2 jog leads to a track, and
    "" where no shape holds one. Cells stand on the site grid and their
    widths are whole pitches, so the tracks lie at whole pitches from the
    cell origin in every orientation."""
    found = ""
    for x1, y1, x2, y2 in pin["metal1"]:
        for land_x, land_y in landings:
            if x2 - x1 + 1e-6 < land_x or y2 - y1 + 1e-6 < land_y:
                continue
            track = math.ceil((x1 + land_x / 2) / pitch - 1e-6) * pitch
            if track + land_x / 2 <= x2 + 1e-6:
                return "track"
            found = "jog"
    return found


# ==========================================================================
# Layout
# ==========================================================================

def statements(path, section):
    """Entries of one DEF section, each as one string without its ';'."""
    entries = []
    inside = False
    current = ""
    found = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not inside:
                if words and words[0] == section:
                    inside = found = True
                continue
            if words[:2] == ["END", section]:
                inside = False
                break
            current += " " + line.strip()
            while ";" in current:
                entry, current = current.split(";", 1)
                if entry.strip():
                    entries.append(entry.strip())
    if not found or inside:
        raise ParseError(f"no complete {section} section in {path}")
    if current.strip():
        raise ParseError(f"unterminated entry at the end of {section}: {current.strip()[:80]}")
    return entries


def read_def(path):
    layout = {"rows": [], "components": {}, "nets": {}, "groups": {}, "regions": {}}
    head = open(path).read(400000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    if not units:
        raise ParseError(f"no UNITS line in {path}")
    scale = float(units.group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", head, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not layout["rows"]:
        raise ParseError(f"no ROW lines in {path}")

    placement = re.compile(r"^- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for entry in statements(path, "COMPONENTS"):
        match = placement.match(entry)
        if match:
            name, master, _, status, x, y, orient = match.groups()
            layout["components"][plain(name)] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale,
                "orient": orient}
        elif re.match(r"^- (\S+) (\S+)", entry) and "UNPLACED" in entry:
            name, master = entry.split()[1:3]
            layout["components"][plain(name)] = {"master": master, "status": "UNPLACED"}
        else:
            raise ParseError(f"component entry not understood: {entry[:80]}")

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for entry in statements(path, "NETS"):
        if not entry.startswith("- "):
            raise ParseError(f"net entry not understood: {entry[:80]}")
        body, _, options = entry[2:].partition(" +")
        words = body.split(None, 1)
        name = plain(words[0])
        pins = [(plain(inst), pin) for inst, pin in connection.findall(words[1] if len(words) > 1 else "")]
        use = re.search(r"\+ USE (\S+)", " +" + options)
        layout["nets"][name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}

    try:
        for entry in statements(path, "REGIONS"):
            words = entry.split()
            numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            layout["regions"][words[1]] = numbers[:4]
        for entry in statements(path, "GROUPS"):
            words = entry.split()
            members = []
            region = None
            for index, word in enumerate(words[2:], 2):
                if word == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    break
                members.append(plain(word))
            layout["groups"][words[1]] = {"members": set(members), "region": region}
    except ParseError:
        pass
    return layout


# ==========================================================================
# Netlist
# ==========================================================================

def read_netlist(path):
    """Instances of a flat structural netlist as name -> (cell, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(rf"^({identifier})\s+({identifier})\s*\((.*)\)$", re.S)
    port = re.compile(rf"\.({identifier})\s*\(\s*([^()]*?)\s*\)")
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise ParseError(f"{path} holds {len(modules)} modules, not one flat module")
    instances = {}
    body = modules[0].split(";", 1)[1] if ";" in modules[0] else ""
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = instance.match(statement)
        if not match:
            raise ParseError(f"netlist statement not understood: {statement[:80]}")
        cell, name, ports = match.groups()
        connections = {}
        for pin, net in port.findall(ports):
            connections[pin] = plain(net).strip() if net else ""
        instances[plain(name).strip()] = (cell, connections)
    if not instances:
        raise ParseError(f"no instance in {path}")
    return instances


# ==========================================================================
# Checks
# ==========================================================================

def centre(component, cells):
    width, height = cells[component["master"]]["size"]
    return component["x"] + width / 2, component["y"] + height / 2


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]


def write_map(path, components):
    """Every spare cell with its group and the origin of its placement."""
    names = sorted(name for name in components if SPARE.match(name))
    if not names:
        print(f"FAULT no spare cell to map")
        sys.exit(1)
    with open(path, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["instance", "cell", "group", "x", "y"])
        for name in names:
            item = components[name]
            if item["status"] == "UNPLACED":
                print(f"FAULT {name} is not placed")
                sys.exit(1)
            writer.writerow([name, item["master"], SPARE.match(name).group(1), f"{item['x']:.2f}", f"{item['y']:.2f}"])
    print(f"CHECK spare map: {len(names)} cells written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed or final layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeatable")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--scan-map", required=True)
    parser.add_argument("--scan-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--area-cap", type=float, default=0.015)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--map", help="write the spare map to this CSV file")
    parser.add_argument("--map-only", action="store_true", help="write the map and leave out the checks")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        landings, pitch = read_via_landing(args.tech_lef)
        layout = read_def(args.def_file)
        netlist = read_netlist(args.netlist)
        with open(args.scan_map) as source:
            scan_rows = list(csv.DictReader(source))
        if not scan_rows or "instance" not in scan_rows[0]:
            raise ParseError(f"no instance column in {args.scan_map}")
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT input: {error}")
        print("CHECK SPARES FAIL: an input could not be read")
        sys.exit(2)

    components = layout["components"]
    if args.map:
        write_map(args.map, components)
        if args.map_only:
            return

    faults = []
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in cells})
    standard = {name: item for name, item in components.items()
                if item["master"] in cells and cells[item["master"]]["class"].startswith("CORE")}

    # Spares and groups
    groups = {}
    for name, item in standard.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    spares = {name for members in groups.values() for name in members}
    if not spares:
        faults.append("no spare cell in the layout")
    for name in sorted(spares):
        if standard[name]["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
    centres = {}
    for group, members in groups.items():
        points = [centre(components[name], cells) for name in members if components[name]["status"] != "UNPLACED"]
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Logic cells: standard cells with a function, spares and their ties left out
    logic = {name: item for name, item in standard.items()
             if name not in spares and cells[item["master"]]["class"] == "CORE"
             and not NOT_LOGIC.match(item["master"]) and item["status"] != "UNPLACED"}
    print(f"CHECK counted as logic: {len(logic)} placed standard cells of class CORE; not counted: "
          f"{len(spares)} spares and their ties, fillers, decaps, antenna diodes, pads, bond pads "
          f"and macros ({len(components) - len(logic) - len(spares)} others)")

    # Distance to the nearest group
    if centres and logic:
        points = list(centres.values())
        distances = []
        far = []
        for name, item in logic.items():
            x, y = centre(item, cells)
            gap = min(abs(x - group_x) + abs(y - group_y) for group_x, group_y in points)
            distances.append(gap)
            if gap > args.limit:
                far.append((gap, name))
        print(f"CHECK distance to the nearest group: largest {max(distances):.1f} um, "
              f"99th percentile {percentile(distances, 0.99):.1f} um, limit {args.limit:.0f} um "
              f"(Manhattan, cell centre to the centroid of the group's cells)")
        for gap, name in sorted(far, reverse=True)[:10]:
            faults.append(f"{name} is {gap:.1f} um from the nearest group")
        if len(far) > 10:
            faults.append(f"{len(far)} logic cells beyond {args.limit:.0f} um in all")

    # Area and utilization
    def area(items):
        return sum(cells[item["master"]]["size"][0] * cells[item["master"]]["size"][1] for item in items)

    spare_area = area(components[name] for name in spares)
    cell_area = area(item for name, item in standard.items()
                     if name not in spares and cells[item["master"]]["class"] == "CORE")
    macro_area = area(item for item in components.values()
                      if item["master"] in cells and cells[item["master"]]["class"] == "BLOCK")
    core_left = min(x for x, _, _ in layout["rows"])
    core_right = max(x + width for x, _, width in layout["rows"])
    core_bottom = min(y for _, y, _ in layout["rows"])
    row_height = min(cells[item["master"]]["size"][1] for item in standard.values())
    core_top = max(y for _, y, _ in layout["rows"]) + row_height
    core_area = (core_right - core_left) * (core_top - core_bottom)
    share = spare_area / cell_area if cell_area else 1.0
    print(f"CHECK spares: {len(groups)} groups, {len(spares)} cells, {spare_area:.1f} um2 "
          f"({spare_area / max(1, len(groups)):.1f} um2 a group), {100 * share:.2f}% of {cell_area:.0f} um2, "
          f"cap {100 * args.area_cap:.1f}% (standard cells of class CORE without the spares, "
          f"fillers, decaps and antenna diodes)")
    print(f"CHECK core utilization: {100 * (cell_area + macro_area) / core_area:.2f}% without the spares, "
          f"{100 * (cell_area + spare_area + macro_area) / core_area:.2f}% with them "
          f"(standard cells and macros over the core of {core_area:.0f} um2)")
    if share > args.area_cap:
        faults.append(f"spare area {100 * share:.2f}% of the standard-cell area, over the cap of "
                      f"{100 * args.area_cap:.1f}%")

    # Netlist agreement
    for name in sorted(spares):
        if name not in netlist:
            faults.append(f"{name} is in the layout but not in the netlist")
        elif netlist[name][0] != components[name]["master"]:
            faults.append(f"{name} is {netlist[name][0]} in the netlist, {components[name]['master']} in the layout")
    for name in sorted(item for item in netlist if SPARE.match(item) and item not in spares):
        faults.append(f"{name} is in the netlist but not in the layout")

    # Connections, from the layout and the netlist
    pin_net = {}
    for net_name, net in layout["nets"].items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = net_name
    drivers = {}
    for net_name, net in layout["nets"].items():
        for inst, pin in net["pins"]:
            item = components.get(inst)
            if item and item["master"] in cells and cells[item["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers.setdefault(net_name, []).append((inst, pin))
    scan_flops = {plain(row["instance"]) for row in scan_rows}
    tie_loads = {}
    clock_pins = {}
    checked_inputs = 0
    for name in sorted(spares):
        item = components[name]
        group = SPARE.match(name).group(1)
        master = item["master"]
        if name in scan_flops:
            faults.append(f"{name} is on a scan chain in the scan map")
        if master not in TIE_CELLS and master.startswith("sg13g2_") and re.search(r"dfr|sdf|dll|dfr", master) \
                and master != args.scan_cell:
            faults.append(f"{name} is a {master}, not a {args.scan_cell}")
        listed = netlist.get(name, (None, {}))[1]
        for pin, view in cells[master]["pins"].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net_name = pin_net.get((name, pin))
            listed_net = listed.get(pin, "")
            if view["direction"] == "OUTPUT":
                if master in TIE_CELLS:
                    continue
                if net_name or listed_net:
                    faults.append(f"{name}/{pin} output is connected to {net_name or listed_net}")
                continue
            checked_inputs += 1
            if not net_name:
                faults.append(f"{name}/{pin} is floating")
                continue
            if listed_net != net_name:
                faults.append(f"{name}/{pin} is on {net_name} in the layout, {listed_net or 'nothing'} in the netlist")
            if layout["nets"][net_name]["use"] == "CLOCK":
                clock_pins.setdefault(net_name, []).append(f"{name}/{pin}")
            sources = drivers.get(net_name, [])
            if len(sources) != 1 or components[sources[0][0]]["master"] not in TIE_CELLS \
                    or not sources[0][0].startswith(f"spare_{group}_"):
                what = ", ".join(f"{inst}/{port}" for inst, port in sources) or "nothing"
                faults.append(f"{name}/{pin} is driven by {what}, not by a tie cell of group {group}")
                if any(inst in scan_flops for inst, _ in sources):
                    faults.append(f"{name}/{pin} is driven by the scan flop output {what}")
                continue
            tie = sources[0][0]
            tie_loads.setdefault(tie, set()).add((name, pin))
            if pin == "RESET_B" and components[tie]["master"] != "sg13g2_tielo":
                faults.append(f"{name}/RESET_B is not held low")
    for net_name, pins in sorted(clock_pins.items()):
        faults.append(f"{net_name} is a clock net (USE CLOCK) and holds {len(pins)} spare pins: {' '.join(pins)}")
    for tie, loads in sorted(tie_loads.items()):
        net_name = pin_net.get((tie, "L_LO")) or pin_net.get((tie, "L_HI"))
        count = sum(1 for inst, pin in layout["nets"][net_name]["pins"] if (inst, pin) != (tie, "L_LO")
                    and (inst, pin) != (tie, "L_HI")) if net_name else len(loads)
        if count > args.tie_fanout:
            faults.append(f"{tie} drives {count} pins, over the fanout of {args.tie_fanout}")
        if count != len(loads):
            faults.append(f"{tie} also drives {count - len(loads)} pins outside the spares")
    print(f"CHECK spare inputs: {checked_inputs} pins checked for a tie cell of their own group with at most "
          f"{args.tie_fanout} loads, spare outputs for no connection, {len(clock_pins)} spare nets of type "
          f"CLOCK, scan map of {len(scan_flops)} chain cells searched for spares")
    flops = sorted(name for name in spares if components[name]["master"] == args.scan_cell)
    print(f"CHECK spare flops: {len(flops)} of type {args.scan_cell}, reset held low")

    # Bank region membership
    bank = layout["groups"].get("bank_group")
    region = layout["regions"].get(bank["region"]) if bank and bank["region"] else None
    if region:
        left, bottom, right, top = region
        for name in sorted(spares):
            x, y = centre(components[name], cells)
            inside = left <= x <= right and bottom <= y <= top
            if inside != (name in bank["members"]):
                faults.append(f"{name} {'lies in' if inside else 'lies outside'} the bank region but is "
                              f"{'not ' if inside else ''}a member of bank_group")

    # Unit regions: the box of a unit's cells, at least the limit wide. The
    # revision cells stand apart from the groups by design and are no unit.
    boxes = {}
    for name, item in logic.items():
        parts = name.split("/")
        if parts[0] != "u_core" or len(parts) < 3 or re.fullmatch(r"u_rev\d+", parts[1]):
            continue
        x, y = centre(item, cells)
        box = boxes.setdefault(parts[1], [x, y, x, y])
        boxes[parts[1]] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    missing = []
    for unit, (left, bottom, right, top) in sorted(boxes.items()):
        half_x = max((right - left) / 2, args.limit / 2)
        half_y = max((top - bottom) / 2, args.limit / 2)
        centre_x = (left + right) / 2
        centre_y = (bottom + top) / 2
        if not any(abs(x - centre_x) <= half_x and abs(y - centre_y) <= half_y for x, y in centres.values()):
            missing.append(unit)
            faults.append(f"unit u_core/{unit} has no group in its region")
    print(f"CHECK unit regions: {len(boxes) - len(missing)} of {len(boxes)} units under u_core hold a group "
          f"(box of the unit's cells, widened to {args.limit:.0f} um where smaller)")

    # Metal2 access of every spare pin, judged on the cell views
    access = {"track": [], "jog": [], "": []}
    for master in sorted({components[name]["master"] for name in spares}):
        for pin, view in cells[master]["pins"].items():
            if view["use"] not in ("POWER", "GROUND"):
                access[metal2_access(view, landings, pitch)].append(f"{master}/{pin}")
    for item in access[""]:
        faults.append(f"pin {item} holds no Via1 footprint")
    print(f"CHECK Metal2 access: {len(access['track'])} spare cell pins hold a Via1 footprint on a "
          f"Metal2 track of {pitch} um, {len(access['jog'])} off the tracks with a Metal2 jog "
          f"({' '.join(access['jog']) or 'none'}), {len(access[''])} none")

    for master in unknown:
        faults.append(f"cell {master} has no view in the LEF files given")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK SPARES FAIL: {len(faults)} faults in {os.path.basename(args.def_file)}")
        sys.exit(1)
    print(f"CHECK SPARES PASS: {os.path.basename(args.def_file)}")


if __name__ == "__main__":
    main()
