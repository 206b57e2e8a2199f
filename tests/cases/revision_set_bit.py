#!/usr/bin/env python3
# ==========================================================================
# revision_set_bit.py    Moves one revision link to the other tie
# ==========================================================================

import argparse
import os
import re
import sys

CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef",
                        "sg13g2_stdcell.lef")

SEGMENT = re.compile(r"^\s*(\+ (?:FIXED|ROUTED)|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?"
                     r"\( (\d+) (\d+) \)(?: \( (\d+) (\d+) \))?(?: (\w+))?\s*;?\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def escaped(name):
    return name.replace("/", "\\/")


def section_range(lines, name):
    start = next((index for index, line in enumerate(lines) if line.split()[:1] == [name]), None)
    end = next((index for index, line in enumerate(lines) if line.split() == ["END", name]), None)
    if start is None or end is None:
        fail(f"the DEF has no {name} section")
    return start, end


def cell_size(master):
    with open(CELL_LEF) as text:
        body = text.read()
    found = re.search(r"^MACRO " + master + r"\n.*?^\s*SIZE (\S+) BY (\S+) ;", body, re.M | re.S)
    if not found:
        fail(f"{master} is not in {CELL_LEF}")
    return float(found.group(1)), float(found.group(2))


def component(lines, name):
    """Index and fields of a one-line COMPONENTS statement"""
    start, end = section_range(lines, "COMPONENTS")
    for index in range(start, end):
        words = lines[index].split()
        if words[:2] == ["-", escaped(name)]:
            if not lines[index].rstrip().endswith(";") or words[3:5] != ["+", "FIXED"]:
                fail(f"component {name} is not a one-line FIXED statement")
            return index, words
    fail(f"component {name} is not in the DEF")


def net_line(lines, instance, pin):
    """Index and name of the one-line NETS statement holding a pin"""
    start, end = section_range(lines, "NETS")
    key = f"( {escaped(instance)} {pin} )"
    found = [index for index in range(start, end) if key in lines[index]]
    if len(found) != 1 or not lines[found[0]].rstrip().endswith(";"):
        fail(f"{instance} {pin} is not on exactly one one-line net")
    return found[0], lines[found[0]].split()[1]


def special_net(lines, name):
    """First and last line of a SPECIALNETS statement and its segments"""
    start, end = section_range(lines, "SPECIALNETS")
    first = next((index for index in range(start, end) if lines[index].split()[:2] == ["-", name]), None)
    if first is None:
        fail(f"net {name} is not special")
    last = first
    while not lines[last].rstrip().endswith(";"):
        last += 1
    segments = []
    for line in lines[first + 1:last + 1]:
        found = SEGMENT.match(line)
        if not found:
            fail(f"special wiring not understood: {line.strip()}")
        layer, width = found.group(2), int(found.group(3))
        points = [(int(found.group(4)), int(found.group(5)))]
        if found.group(6):
            points.append((int(found.group(6)), int(found.group(7))))
        segments.append({"layer": layer, "width": width, "points": points, "via": found.group(8)})
    return first, last, segments


def write_segments(header, segments):
    out = [header]
    for index, segment in enumerate(segments):
        lead = "      + FIXED" if index == 0 else "      NEW"
        points = " ".join(f"( {x} {y} )" for x, y in segment["points"])
        via = f" {segment['via']}" if segment["via"] else ""
        out.append(f"{lead} {segment['layer']} {segment['width']} {points}{via}")
    out[-1] += " ;"
    return out


def box_of(segment):
    (x1, y1), (x2, y2) = segment["points"]
    half = segment["width"] // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)


def holds(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def revision_bit(lines, prefix, units):
    """Nets, vias, stubs and link of one revision bit as drawn"""
    link_index, link_net = net_line(lines, f"{prefix}/u_link", "A")
    hi_index, hi_net = net_line(lines, f"{prefix}/u_hi", "L_HI")
    lo_index, lo_net = net_line(lines, f"{prefix}/u_lo", "L_LO")
    if (hi_net == link_net) == (lo_net == link_net):
        fail(f"{prefix}/u_link A is not on exactly one tie")
    used, other = ("hi", "lo") if hi_net == link_net else ("lo", "hi")
    open_net = lo_net if used == "hi" else hi_net

    _, words = component(lines, f"{prefix}/u_link")
    width, height = cell_size(words[2])
    x, y = int(words[6]), int(words[7])
    link_box = (x, y, x + round(width * units), y + round(height * units))

    bit = {"used": used, "other": other, "link_net": link_net, "open_net": open_net,
           "nets": {"hi": hi_index, "lo": lo_index, "link": link_index}}
    for key, name in (("link_wiring", link_net), ("open_wiring", open_net)):
        bit[key] = special_net(lines, name)
    vias = [segment for segment in bit["link_wiring"][2] + bit["open_wiring"][2] if segment["via"]]
    wires = [segment for segment in bit["link_wiring"][2] + bit["open_wiring"][2]
             if not segment["via"] and segment["layer"] == "Metal2"]
    a_via = [via for via in vias if holds(link_box, via["points"][0])]
    if len(a_via) != 1 or len(vias) != 3:
        fail(f"{prefix} has {len(vias)} vias, {len(a_via)} of them on the buffer")
    bit["a_via"] = a_via[0]
    bit["open_via"] = next(segment for segment in bit["open_wiring"][2] if segment["via"])
    bit["used_via"] = next(via for via in vias if via is not bit["a_via"] and via is not bit["open_via"])
    stub_of = {}
    links = []
    for wire in wires:
        owners = [name for name in ("a_via", "open_via", "used_via") if holds(box_of(wire), bit[name]["points"][0])]
        if owners:
            stub_of[owners[0]] = wire
        else:
            links.append(wire)
    if len(stub_of) != 3 or len(links) != 1:
        fail(f"{prefix} has {len(stub_of)} stubs and {len(links)} links, not three and one")
    bit["stubs"] = stub_of
    bit["link"] = links[0]
    return bit


def column_link(bit, stub_name):
    """A vertical link from the far end of a stub up or down to the A stub"""
    stub = bit["stubs"][stub_name]
    half = stub["width"] // 2
    via_x = bit[stub_name]["points"][0][0]
    ends = sorted(point[0] for point in stub["points"])
    far = ends[0] if abs(ends[0] - via_x) > abs(ends[1] - via_x) else ends[1]
    column = far + half if far == ends[0] else far - half
    stub_y = stub["points"][0][1]
    a_y = bit["stubs"]["a_via"]["points"][0][1]
    return {"layer": "Metal2", "width": stub["width"], "via": None,
            "points": [(column, min(stub_y, a_y) - half), (column, max(stub_y, a_y) + half)]}


def units_of(lines):
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            return int(words[3])
    fail("the DEF has no UNITS line")


def replace_statement(lines, first, last, new_lines):
    return lines[:first] + new_lines + lines[last + 1:]


def move_link(lines, prefix):
    """The DEF with the link moved to the other tie's stub and the nets swapped"""
    units = units_of(lines)
    bit = revision_bit(lines, prefix, units)
    names = {"hi": (f"{prefix}/u_hi", "L_HI"), "lo": (f"{prefix}/u_lo", "L_LO")}
    used_pin = "( {} {} )".format(escaped(names[bit["used"]][0]), names[bit["used"]][1])
    other_pin = "( {} {} )".format(escaped(names[bit["other"]][0]), names[bit["other"]][1])

    link_segments = [bit["stubs"]["a_via"], bit["stubs"]["open_via"], column_link(bit, "open_via"),
                     bit["a_via"], bit["open_via"]]
    open_segments = [bit["stubs"]["used_via"], bit["used_via"]]

    # Later statements first, so that earlier line numbers hold
    edits = []
    for key, segments in (("link_wiring", link_segments), ("open_wiring", open_segments)):
        first, last, _ = bit[key]
        edits.append((first, last, write_segments(lines[first], segments)))
    for first, last, new_lines in sorted(edits, reverse=True):
        lines = replace_statement(lines, first, last, new_lines)

    link_index, _ = net_line(lines, f"{prefix}/u_link", "A")
    open_index, _ = net_line(lines, *names[bit["other"]])
    lines[link_index] = lines[link_index].replace(used_pin, other_pin)
    lines[open_index] = lines[open_index].replace(other_pin, used_pin)
    return lines, bit


def swap_netlist(text, prefix):
    """The netlist with the two tie outputs of one bit on each other's net"""
    found = {}
    for role, pin in (("hi", "L_HI"), ("lo", "L_LO")):
        pattern = re.compile(r"(\\" + re.escape(f"{prefix}/u_{role}") + r"\s+\(\s*\." + pin
                             + r"\()(\\\S+ |[^()\s]+)(\))")
        matches = pattern.findall(text)
        if len(matches) != 1:
            fail(f"{prefix}/u_{role} {pin} is not connected once in the netlist")
        found[role] = (pattern, matches[0][1])
    for role, other in (("hi", "lo"), ("lo", "hi")):
        pattern, _ = found[role]
        text = pattern.sub(lambda match, net=found[other][1]: match.group(1) + net + match.group(3), text)
    return text


def read_lines(path):
    with open(path) as text:
        return text.read().split("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--prefix", default="u_core/u_rev{bit}")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    args = parser.parse_args()

    prefix = args.prefix.format(bit=args.bit)
    lines, bit = move_link(read_lines(args.def_path), prefix)
    with open(args.out_def, "w") as out:
        out.write("\n".join(lines))
    with open(args.netlist) as text:
        netlist = swap_netlist(text.read(), prefix)
    with open(args.out_netlist, "w") as out:
        out.write(netlist)
    print(f"bit {args.bit}: link moved from the {bit['used']} stub to the {bit['other']} stub, "
          f"written to {args.out_def} and {args.out_netlist}")


if __name__ == "__main__":
    main()
