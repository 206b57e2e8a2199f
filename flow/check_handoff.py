# ==========================================================================
# check_handoff.py    Content checks of the hand-off folder
# ==========================================================================

import argparse
import csv
import os
import re
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

PAD_MAP_HEADER = ["side", "order", "pad", "cell", "port_or_supply", "x_um", "y_um"]
SCAN_MAP_HEADER = ["chain", "position", "instance", "tree", "scan_in", "scan_out"]
SIDES = ["south", "west", "north", "east"]
SUPPLY_CELLS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")

faults = []


def fault(view, message):
    faults.append(f"{view}: {message}")
    print(f"FAULT {view}: {message}")


def passed(view, message):
    print(f"CHECK {view}: {message}")


def layout_settings():
    values = {}
    with open(os.path.join(FLOW_DIR, "settings.tcl")) as source:
        for line in source:
            match = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


# ==========================================================================
# Files
# ==========================================================================

def check_files(folder, expected):
    present = set(os.listdir(folder)) - {"manifest.csv"}
    for name in sorted(set(expected) - present):
        fault("files", f"{name} is missing")
    for name in sorted(present - set(expected)):
        fault("files", f"{name} is not a hand-off file")
    for name in sorted(set(expected) & present):
        if os.path.getsize(os.path.join(folder, name)) == 0:
            fault("files", f"{name} is empty")
    passed("files", f"{len(set(expected) & present)} of {len(expected)} files present")


# ==========================================================================
# Maps
# ==========================================================================

def read_csv(path, header, view):
    if not os.path.isfile(path):
        return None
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != header:
        fault(view, f"header is {rows[0] if rows else 'missing'}, not {header}")
        return None
    body = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            fault(view, f"line {number} has {len(row)} fields")
            continue
        body.append(dict(zip(header, row)))
    return body


def check_pad_map(path):
    rows = read_csv(path, PAD_MAP_HEADER, "pad map")
    if rows is None:
        return None
    names = set()
    for side in SIDES:
        orders = [int(row["order"]) for row in rows if row["side"] == side]
        if orders != list(range(1, len(orders) + 1)):
            fault("pad map", f"the {side} side is not numbered 1 to {len(orders)} in order")
    for row in rows:
        if row["side"] not in SIDES:
            fault("pad map", f"{row['pad']} stands on side {row['side']}")
        if row["pad"] in names:
            fault("pad map", f"{row['pad']} is listed twice")
        names.add(row["pad"])
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            fault("pad map", f"{row['pad']} has coordinates {row['x_um']}, {row['y_um']}")
            row["x"] = row["y"] = None
        row["supply"] = row["cell"] in SUPPLY_CELLS
    supplies = sum(row["supply"] for row in rows)
    passed("pad map", f"{len(rows)} pads, {len(rows) - supplies} signal and {supplies} supply")
    return rows


def check_scan_map(path, pads, chain_count):
    rows = read_csv(path, SCAN_MAP_HEADER, "scan map")
    if rows is None:
        return None
    signal_ports = {row["port_or_supply"] for row in pads if not row["supply"]} if pads else set()
    chains = {}
    for row in rows:
        chains.setdefault(row["chain"], []).append(row)
        if row["tree"] not in ("clk_core", "clk_if", "lockup"):
            fault("scan map", f"{row['instance']} is on tree {row['tree']}")
    if sorted(chains) != sorted(str(chain) for chain in range(chain_count)):
        fault("scan map", f"chains {sorted(chains)}, not 0 to {chain_count - 1}")
    for chain, members in sorted(chains.items()):
        positions = [int(row["position"]) for row in members]
        if positions != list(range(len(members))):
            fault("scan map", f"chain {chain} positions do not run from 0 to {len(members) - 1}")
        for key in ("scan_in", "scan_out"):
            ports = {row[key] for row in members}
            if len(ports) != 1:
                fault("scan map", f"chain {chain} names {len(ports)} {key} ports")
            elif pads and not ports <= signal_ports:
                fault("scan map", f"chain {chain} {key} {ports.pop()} is no signal pad of the pad map")
    lockups = sum(row["tree"] == "lockup" for row in rows)
    passed("scan map", f"{len(chains)} chains, {len(rows) - lockups} flops and {lockups} lockups")
    return rows


# ==========================================================================
# Scan patterns
# ==========================================================================

# Every input is driven in the first vector with both clocks stopped and
# both resets low, and the first clock edge comes no sooner than START_NS
START_CLOCKS = ("clk", "tck")
START_RESETS = ("rst_n", "trst_n")
START_NS     = 100.0


def check_start(text, view):
    group = re.search(r'"all_inputs"\s*=\s*\'([^\']*)\'', text)
    period = re.search(r"Period\s+'(\d+(?:\.\d+)?)ns'", text)
    if group is None or period is None:
        fault(view, "no all_inputs group or no period, so the start-up cannot be checked")
        return
    inputs = re.findall(r'"([^"]+)"', group.group(1))
    missing = [name for name in START_CLOCKS + START_RESETS if name not in inputs]
    if missing:
        fault(view, f"no input {' '.join(missing)} in all_inputs, so the start-up cannot be checked")
        return

    # The scan file starts with its setup macro, and its first shift pulses
    # clk. A pin pattern starts with the first vectors of its Pattern block.
    if "ScanStructures" in text:
        setup = re.search(r'"test_setup"\s*\{(.*?)\n  \}', text, re.S)
        body = setup.group(1) if setup else ""
    else:
        body = text[text.find('\nPattern "'):] if '\nPattern "' in text else ""
    vectors = re.findall(r'^\s*V\s*\{\s*"all_inputs"\s*=\s*([^;]+);', body, re.M)
    if not vectors:
        fault(view, "no vector of all_inputs at the start")
        return
    vectors = [vector.replace(" ", "") for vector in vectors]
    if any(len(vector) != len(inputs) for vector in vectors):
        fault(view, "a start vector does not give every input of all_inputs")
        return
    levels = [dict(zip(inputs, vector)) for vector in vectors]
    wrong = [f"{name} {levels[0][name]}" for name in START_CLOCKS + START_RESETS if levels[0][name] != "0"]
    if wrong or set(vectors[0]) - set("01"):
        fault(view, f"the first vector drives {', '.join(wrong) or 'an input to neither 0 nor 1'}, "
                    f"where every input is driven, clk and tck stopped and rst_n and trst_n low")
        return
    stopped = next((index for index, level in enumerate(levels)
                    if any(level[clock] != "0" for clock in START_CLOCKS)), len(levels))
    start_ns = stopped * float(period.group(1))
    if start_ns < START_NS:
        fault(view, f"the first clock edge comes {start_ns:g} ns from the start, sooner than {START_NS:g} ns")
        return
    passed(view, f"starts with clk and tck stopped for {start_ns:g} ns, rst_n and trst_n low")


def check_stil(path, scan_rows):
    with open(path) as source:
        text = source.read()
    if not text.startswith("STIL 1.0"):
        fault("stil", f"{os.path.basename(path)} does not open with STIL 1.0")
        return
    chains = re.findall(r'ScanChain\s+"([^"]+)"\s*\{(.*?)\}', text, re.S)
    if scan_rows is None:
        fault("stil", "no scan map to compare the scan structures with")
        return
    expected = {}
    for row in scan_rows:
        if row["tree"] != "lockup":
            entry = expected.setdefault(row["chain"], [row["scan_in"], row["scan_out"], 0])
            entry[2] += 1
    if len(chains) != len(expected):
        fault("stil", f"{len(chains)} scan chains, the scan map has {len(expected)}")
    for (name, body), (chain, (scan_in, scan_out, length)) in zip(chains, sorted(expected.items(), key=lambda item: int(item[0]))):
        found_length = re.search(r'ScanLength\s+(\d+)', body)
        found_in = re.search(r'ScanIn\s+"([^"]+)"', body)
        found_out = re.search(r'ScanOut\s+"([^"]+)"', body)
        if (found_length is None or int(found_length.group(1)) != length or found_in is None
                or found_in.group(1) != scan_in or found_out is None or found_out.group(1) != scan_out):
            fault("stil", f"scan chain {name} differs from chain {chain} of the scan map")
    patterns = len(re.findall(r'"capture"', text))
    if "Pattern " not in text or patterns < 2:
        fault("stil", "no pattern block with capture cycles")
        return
    passed("stil", f"{len(chains)} scan chains as in the scan map, {patterns - 1} capture calls")
    check_start(text, "stil")


def check_program_stil(path, view, scan_path):
    """A pin pattern of the test program: STIL with the scan file's signals and vectors only"""
    with open(path) as source:
        text = source.read()
    if not text.startswith("STIL 1.0"):
        fault(view, f"{os.path.basename(path)} does not open with STIL 1.0")
        return
    signals = lambda content: re.search(r"Signals\s*\{(.*?)\}\s*SignalGroups", content, re.S)
    own = signals(text)
    if own is None:
        fault(view, "no Signals block")
        return
    pins = lambda block: re.findall(r'"([^"]+)"\s+(In|Out|InOut)\b', block)
    if scan_path and os.path.isfile(scan_path):
        scan = signals(open(scan_path).read())
        if scan is None or pins(scan.group(1)) != pins(own.group(1)):
            fault(view, "its signals differ from those of the scan patterns")
    if "ScanStructures" in text or re.search(r"^\s*(Shift|Loop)\b", text, re.M):
        fault(view, "holds scan structures, shifts or loops, where a pin pattern is expected")
    vectors = len(re.findall(r"^\s*V\s*\{", text, re.M))
    if vectors == 0:
        fault(view, "no vector")
        return
    passed(view, f"{vectors} vectors")
    check_start(text, view)


# ==========================================================================
# GDS
# ==========================================================================

def check_gds(path, top):
    sys.path.insert(0, os.path.join(FLOW_DIR, "gds"))
    try:
        import klayout.db as db
        import settings as gds_settings
    except Exception as error:
        fault("gds", f"cannot be read here: {error}")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fault("gds", f"cannot be read: {error}")
        return None
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        fault("gds", f"top cells are {names}, not {top}")
        return None
    cell = layout.top_cell()
    children = {layout.cell(index).name for index in cell.each_child_cell()}
    if gds_settings.SEAL_CELL not in children:
        fault("gds", f"{top} holds no {gds_settings.SEAL_CELL} cell")
    unfilled = []
    for name, layers in gds_settings.LAYERS.items():
        index = layout.find_layer(*layers["fill"])
        if index is None or cell.begin_shapes_rec(index).at_end():
            unfilled.append(name)
    if unfilled:
        fault("gds", f"no fill on {', '.join(unfilled)}")
    box = cell.dbbox()
    passed("gds", f"top {top}, {box.width():g} x {box.height():g} um, "
                  f"{len(gds_settings.LAYERS) - len(unfilled)} fill layers")
    return box.width(), box.height()


# ==========================================================================
# Abstract
# ==========================================================================

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": []}
    pin = None
    layer = None
    in_obs = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = (layer, *map(float, words[1:5]))
                (macro["obs"] if in_obs else pin["rects"]).append(rect)
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and in_obs:
                in_obs = False
    return macro


def overlaps(a, b):
    return a[0] == b[0] and min(a[3], b[3]) > max(a[1], b[1]) and min(a[4], b[4]) > max(a[2], b[2])


def check_lef(path, top, pads, ports, gds_size):
    macro = read_lef(path)
    if macro["name"] != top:
        fault("lef", f"macro {macro['name']}, not {top}")
        return
    if gds_size and macro["size"] and any(abs(a - b) > 0.001 for a, b in zip(macro["size"], gds_size)):
        fault("lef", f"size {macro['size']} differs from the GDS, {gds_size}")
    pins = macro["pins"]
    if ports is not None and pads is not None:
        expected = set(ports) | {row["port_or_supply"] for row in pads}
        for name in sorted(expected - set(pins)):
            fault("lef", f"pin {name} is missing")
        for name in sorted(set(pins) - expected):
            fault("lef", f"pin {name} is neither a port nor a supply")
    if pads is not None:
        for row in pads:
            rects = pins.get(row["port_or_supply"], {"rects": []})["rects"]
            centres = [((r[1] + r[3]) / 2, (r[2] + r[4]) / 2) for r in rects]
            if row["x"] is not None and not any(abs(x - row["x"]) < 0.01 and abs(y - row["y"]) < 0.01
                                                for x, y in centres):
                fault("lef", f"no shape of pin {row['port_or_supply']} is centred on pad {row['pad']} "
                             f"at {row['x']:g}, {row['y']:g}")
        for name, pin in pins.items():
            count = sum(row["port_or_supply"] == name for row in pads)
            if len(pin["rects"]) != count:
                fault("lef", f"pin {name} has {len(pin['rects'])} shapes for {count} pads")
    covered = sorted({name for name, pin in pins.items()
                      for rect in pin["rects"] for block in macro["obs"] if overlaps(rect, block)})
    if covered:
        fault("lef", f"{len(covered)} pins lie under a blockage of their layer, first {covered[0]}")
    passed("lef", f"macro {top}, {len(pins)} pins, {sum(len(p['rects']) for p in pins.values())} shapes")


# ==========================================================================
# Netlist
# ==========================================================================

def check_netlist(path, top, scan_rows, scan_cell, lockup_cell):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fault("netlist", f"module {top} is missing")
        return None
    body = match.group(2)
    ports = []
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    instances = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        instances[name.lstrip("\\")] = cell
    scan_pattern = re.compile(rf"^{re.escape(re.sub(r'_[0-9]+$', '', scan_cell))}_\d+$")
    scan_flops = sum(bool(scan_pattern.match(cell)) for name, cell in instances.items()
                     if not name.startswith("spare_"))
    netlist_instances.update(instances)
    lockups = sum(cell == lockup_cell for cell in instances.values())
    if scan_rows is not None:
        mapped_lockups = sum(row["tree"] == "lockup" for row in scan_rows)
        if scan_flops != len(scan_rows) - mapped_lockups:
            fault("netlist", f"{scan_flops} scan flops, and the scan map chains {len(scan_rows) - mapped_lockups}")
        if lockups != mapped_lockups:
            fault("netlist", f"{lockups} lockup latches, and the scan map holds {mapped_lockups}")
        missing = [row["instance"] for row in scan_rows if row["instance"] not in instances]
        if missing:
            fault("netlist", f"{len(missing)} instances of the scan map are missing, first {missing[0]}")
    passed("netlist", f"module {top}, {len(ports)} ports, {len(instances)} instances, "
                      f"{scan_flops} scan flops, {lockups} lockups")
    return ports


SPARE_MAP_HEADER = ["instance", "cell", "group", "x", "y"]
REVISION_MAP_HEADER = ["bit", "tiehi", "tiehi_x_um", "tiehi_y_um", "tielo", "tielo_x_um", "tielo_y_um",
                       "link", "link_x_um", "link_y_um", "used_tie", "value"]


def check_spare_map(path, instances):
    rows = read_csv(path, SPARE_MAP_HEADER, "spare map")
    if rows is None:
        return
    if not rows:
        fault("spare map", "holds no spare")
        return
    for row in rows:
        if instances and instances.get(row["instance"]) != row["cell"]:
            fault("spare map", f"{row['instance']} ({row['cell']}) is not in the netlist as such")
            break
    groups = {row["group"] for row in rows}
    passed("spare map", f"{len(rows)} spares in {len(groups)} groups")


def check_revision_map(path, instances):
    rows = read_csv(path, REVISION_MAP_HEADER, "revision map")
    if rows is None:
        return
    if sorted(row["bit"] for row in rows) != ["28", "29", "30", "31"]:
        fault("revision map", "does not hold bits 28 to 31 once each")
        return
    version = 0
    for row in rows:
        for role in ("tiehi", "tielo", "link"):
            if instances and row[role] not in instances:
                fault("revision map", f"{row[role]} is not in the netlist")
        if row["value"] not in ("0", "1") or row["used_tie"] != row["tiehi" if row["value"] == "1" else "tielo"]:
            fault("revision map", f"bit {row['bit']} names {row['used_tie']} for value {row['value']}")
        version |= int(row["value"] == "1") << (int(row["bit"]) - 28)
    passed("revision map", f"four revision cells, version {version}")


# ==========================================================================
# Timing models
# ==========================================================================

def corner_conditions(corner):
    match = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        return None
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    return voltage, temperature


def read_liberty(path):
    """Library attributes, pins and the first clock-to-output value of each output."""
    model = {"library": None, "cells": [], "attributes": {}, "pins": {}}
    stack = []
    pin = None
    arc = None
    with open(path) as source:
        for line in source:
            line = line.strip()
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "library":
                    model["library"] = name
                elif kind == "cell":
                    model["cells"].append(name)
                elif kind == "pin" and len(stack) >= 3:
                    pin = model["pins"].setdefault(name, {"direction": None, "clock_to_output": None})
                elif kind == "timing":
                    arc = {"type": None}
                elif kind == "cell_rise" and arc is not None and pin is not None:
                    arc["rise"] = True
                continue
            if line.startswith("}"):
                if stack:
                    kind = stack.pop()
                    if kind == "pin":
                        pin = None
                    elif kind == "timing":
                        arc = None
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                key, value = attribute.groups()
                if len(stack) == 1:
                    model["attributes"][key] = value
                elif pin is not None and arc is None and key == "direction":
                    pin["direction"] = value
                elif arc is not None and key == "timing_type":
                    arc["type"] = value
                continue
            values = re.match(r"values\s*\(\s*\"([-\d.eE+]+)", line)
            if values and arc is not None and arc.get("rise") and stack and stack[-1] == "cell_rise":
                if arc["type"] in ("rising_edge", "falling_edge") and pin["clock_to_output"] is None:
                    pin["clock_to_output"] = float(values.group(1))
    return model


def check_liberty(folder, top, corners, ports):
    models = {}
    for corner in corners:
        path = os.path.join(folder, f"{top}_{corner}.lib")
        if not os.path.isfile(path):
            continue
        model = read_liberty(path)
        view = f"lib {corner}"
        if model["library"] != f"{top}_{corner}":
            fault(view, f"library {model['library']}, not {top}_{corner}")
        if model["cells"] != [top]:
            fault(view, f"cells {model['cells']}, not {top}")
        conditions = corner_conditions(corner)
        try:
            found = (float(model["attributes"]["nom_voltage"]), float(model["attributes"]["nom_temperature"]))
        except (KeyError, ValueError):
            found = None
        if conditions is None or found != conditions:
            fault(view, f"nominal voltage and temperature {found}, the corner is {conditions}")
        if ports is not None and set(model["pins"]) != set(ports):
            fault(view, f"pins differ from the netlist ports: {sorted(set(model['pins']) ^ set(ports))[:4]}")
        arcs = {name: pin["clock_to_output"] for name, pin in model["pins"].items()
                if pin["direction"] == "output" and pin["clock_to_output"] is not None}
        if not arcs:
            fault(view, "no output has a clock-to-output arc")
        models[corner] = arcs
        passed(view, f"{len(model['pins'])} pins, {len(arcs)} clocked outputs")

    # Corners are listed from slow to fast, and every clocked output must
    # leave sooner at each faster corner
    listed = [corner for corner in corners if corner in models]
    for slower, faster in zip(listed, listed[1:]):
        common = sorted(set(models[slower]) & set(models[faster]))
        wrong = [name for name in common if not models[slower][name] > models[faster][name]]
        if not common:
            fault("lib corners", f"{slower} and {faster} share no clocked output")
        elif wrong:
            name = wrong[0]
            fault("lib corners", f"{len(wrong)} of {len(common)} outputs are not faster at {faster} than at "
                                 f"{slower}, first {name} ({models[faster][name]:g} against {models[slower][name]:g} ns)")
        else:
            name = common[0]
            passed("lib corners", f"{faster} faster than {slower} on all {len(common)} clocked outputs "
                                  f"({name} {models[faster][name]:g} against {models[slower][name]:g} ns)")


# ==========================================================================
# Parasitics
# ==========================================================================

def read_spef(path):
    design = None
    unit = None
    nets = 0
    total = 0.0
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
    return design, unit, nets, total


def check_spef(folder, top, corners):
    figures = {}
    for corner in corners:
        path = os.path.join(folder, f"{top}_{corner}.spef")
        if not os.path.isfile(path):
            continue
        design, unit, nets, total = read_spef(path)
        view = f"spef {corner}"
        if design != top:
            fault(view, f"design {design}, not {top}")
        figures[corner] = (unit, nets, total)
        passed(view, f"{nets} nets, {total:.1f} in all (unit {unit})")
    listed = [corner for corner in corners if corner in figures]
    for slower, faster in zip(listed, listed[1:]):
        (slow_unit, slow_nets, slow_total), (fast_unit, fast_nets, fast_total) = figures[slower], figures[faster]
        if slow_unit != fast_unit or slow_nets != fast_nets:
            fault("spef corners", f"{slower} and {faster} differ in unit or net count")
        elif not slow_total > fast_total:
            fault("spef corners", f"{faster} carries {fast_total:.1f} against {slow_total:.1f} at {slower}, "
                                  "not less")
        else:
            passed("spef corners", f"{faster} carries less capacitance than {slower}")


# ==========================================================================
# Constraints
# ==========================================================================

def source_constraints(path, seen=None):
    """Clock names of a mode's source file and of the files it sources, and its case analysis."""
    seen = seen if seen is not None else set()
    clocks, cases = set(), {}
    if path in seen:
        return clocks, cases
    seen.add(path)
    text = open(path).read()
    clocks |= set(re.findall(r"create_(?:generated_)?clock\s+-name\s+(\S+)", text))
    for value, port in re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+?)\}?\]", text):
        cases[port.strip()] = value
    for name in re.findall(r"^\s*source\s+\[file join \$\w+\s+(\S+?)\]", text, re.M):
        more_clocks, _ = source_constraints(os.path.join(os.path.dirname(path), name), seen)
        clocks |= more_clocks
    return clocks, cases


INPUT_DELAY = re.compile(r"set_input_delay\s+(?:(\S+)\s+-clock\s+\[get_clocks\s+\{?(\w+)\}?\]\s+(-min|-max)"
                         r"|-clock\s+(\w+)\s+(-min|-max)\s+(\S+))[^\n]*?\[get_ports\s+(?:\{([^}]+)\}|([^\]\s]+))\]")


def input_delays(text):
    """(port, clock, min or max, delay) of every set_input_delay, as written or as in a source file"""
    delays = set()
    for match in INPUT_DELAY.finditer(text):
        if match.group(1) is not None:
            delay, clock, bound = match.group(1), match.group(2), match.group(3)
        else:
            clock, bound, delay = match.group(4), match.group(5), match.group(6)
        delays.add(((match.group(7) or match.group(8)).strip(), clock, bound, float(delay)))
    return delays


def check_sdc(folder, top, modes, sdc_dir):
    for mode in modes:
        path = os.path.join(folder, f"{top}_{mode}.sdc")
        if not os.path.isfile(path):
            continue
        view = f"sdc {mode}"
        source = os.path.join(sdc_dir, f"{mode}.sdc")
        clocks, cases = source_constraints(source)
        text = open(path).read()
        written_clocks = set(re.findall(r"create_(?:generated_)?clock\s+-name\s+(\S+)", text))
        written_cases = {port.strip(): value for value, port in
                         re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+?)\}?\]", text)}
        for name in sorted(clocks - written_clocks):
            fault(view, f"clock {name} of the source is missing")
        for name in sorted(written_clocks - clocks):
            fault(view, f"clock {name} is not in the source")
        for port, value in sorted(cases.items()):
            if written_cases.get(port) != value:
                fault(view, f"{port} is held at {written_cases.get(port, 'no value')}, the source holds {value}")
        for port in sorted(set(written_cases) - set(cases)):
            fault(view, f"{port} is held at {written_cases[port]}, the source holds it at no value")

        # Input delays written on a named port in the mode's own file, such
        # as scan_en's in capture, must reach the view as they are
        written = input_delays(text)
        for port, clock, bound, delay in sorted(input_delays(open(source).read())):
            if not any(abs(w[3] - delay) < 1e-6 for w in written if w[:3] == (port, clock, bound)):
                fault(view, f"{port} has no input delay {bound} {delay} against {clock}")
        passed(view, f"{len(written_clocks)} clocks, case analysis on {', '.join(sorted(written_cases))}")


# ==========================================================================
# Run
# ==========================================================================

parser = argparse.ArgumentParser(description="Content checks of the hand-off folder")
parser.add_argument("folder")
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True, help="from slow to fast")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--sdc-dir", required=True)
parser.add_argument("--patterns", action="store_true", help="the folder holds the scan patterns as STIL")
parser.add_argument("--test-program", action="store_true",
                    help="the folder also holds the TAP test and the memory BIST pattern as STIL")
args = parser.parse_args()

if not os.path.isdir(args.folder):
    print(f"FAULT files: {args.folder} is not a folder")
    sys.exit(1)

settings = layout_settings()
top = args.top
expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", "scan_map.csv", "pad_map.csv", "spare_map.csv",
            "revision_map.csv"]
expected += [f"{top}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
expected += [f"{top}_{mode}.sdc" for mode in args.modes]
if args.patterns:
    expected.append(f"{top}.stil")
if args.test_program:
    expected += [f"{top}_tap.stil", f"{top}_mbist.stil"]


def located(name):
    path = os.path.join(args.folder, name)
    return path if os.path.isfile(path) else None


netlist_instances = {}
check_files(args.folder, expected)
pads = check_pad_map(located("pad_map.csv")) if located("pad_map.csv") else None
scan_rows = (check_scan_map(located("scan_map.csv"), pads, int(settings["scan_chain_count"]))
             if located("scan_map.csv") else None)
gds_size = check_gds(located(f"{top}.gds"), top) if located(f"{top}.gds") else None
ports = (check_netlist(located(f"{top}.v"), top, scan_rows, settings["scan_cell"], settings["lockup_cell"])
         if located(f"{top}.v") else None)
if located(f"{top}.lef"):
    check_lef(located(f"{top}.lef"), top, pads, ports, gds_size)
if located("spare_map.csv"):
    check_spare_map(located("spare_map.csv"), netlist_instances)
if located("revision_map.csv"):
    check_revision_map(located("revision_map.csv"), netlist_instances)
check_liberty(args.folder, top, args.corners, ports)
check_spef(args.folder, top, args.corners)
check_sdc(args.folder, top, args.modes, args.sdc_dir)
if args.patterns and located(f"{top}.stil"):
    check_stil(located(f"{top}.stil"), scan_rows)
if args.test_program:
    for kind in ("tap", "mbist"):
        if located(f"{top}_{kind}.stil"):
            check_program_stil(located(f"{top}_{kind}.stil"), f"stil {kind}", located(f"{top}.stil"))

print(f"handoff check: {len(faults)} faults in {args.folder}")
sys.exit(1 if faults else 0)
