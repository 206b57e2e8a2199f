#!/usr/bin/env python3
# ==========================================================================
# revision_set_bit.py    Moves one revision link to the other tie
# ==========================================================================

import argparse
import re
import sys

# The wiring that the final stage writes for a revision net: a path from
# the tie's Via1 along its stub to the column, on a link net up the column
# and along the A stub to the buffer's Via1, and a branch for the part of
# the A stub beyond the column
PATH = re.compile(r"^\s*\+ FIXED Metal1 \( (\d+) (\d+) \) (\w+) \( (\d+) \* \)"
                  r"(?: \( \* (\d+) \) \( (\d+) \* \) (\w+))?\s*(;)?\s*$")
BRANCH = re.compile(r"^\s*NEW Metal2 \( (\d+) (\d+) \) \( (\d+) \* \)\s*;\s*$")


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


def net_statement(lines, instance, pin):
    """First and last line and name of the NETS statement holding a pin on
    its first line"""
    start, end = section_range(lines, "NETS")
    key = f"( {escaped(instance)} {pin} )"
    found = [index for index in range(start, end) if key in lines[index]]
    if len(found) != 1 or lines[found[0]].split()[:1] != ["-"]:
        fail(f"{instance} {pin} is not on the first line of exactly one net")
    last = found[0]
    while not lines[last].rstrip().endswith(";"):
        last += 1
        if last >= end:
            fail(f"the net of {instance} {pin} is not closed")
    return found[0], last, lines[found[0]].split()[1]


def wiring(lines, first, last):
    """Tie via, via name, column, A via and far end of the A stub of a
    revision net's wiring; the A via and the far end are None on the
    unused tie's net"""
    body = lines[first + 1:last + 1]
    if not body:
        fail(f"net {lines[first].split()[1]} has no wiring")
    path = PATH.match(body[0])
    if not path or (path.group(8) is None) != (len(body) > 1) or len(body) > 2:
        fail(f"revision wiring not understood: {' '.join(line.strip() for line in body)}")
    wired = {"tie": (int(path.group(1)), int(path.group(2))), "via": path.group(3),
             "column": int(path.group(4)), "a": None, "far": None}
    if path.group(5):
        if path.group(7) != wired["via"]:
            fail(f"the two vias of net {lines[first].split()[1]} differ")
        wired["a"] = (int(path.group(6)), int(path.group(5)))
        wired["far"] = wired["column"]
    if len(body) == 2:
        branch = BRANCH.match(body[1])
        if not branch or wired["a"] is None or (int(branch.group(1)), int(branch.group(2))) \
                != (wired["column"], wired["a"][1]):
            fail(f"revision branch not understood: {body[1].strip()}")
        wired["far"] = int(branch.group(3))
    return wired


def tie_path(wired):
    """The tie's via and its stub to the column"""
    x, y = wired["tie"]
    return f"Metal1 ( {x} {y} ) {wired['via']} ( {wired['column']} * )"


def link_paths(wired):
    """The paths of a link net as the final stage writes them"""
    (x, y), (a_x, a_y) = wired["tie"], wired["a"]
    paths = [f"Metal1 ( {x} {y} ) {wired['via']} ( {wired['column']} * ) ( * {a_y} ) ( {a_x} * ) "
             f"{wired['via']}"]
    if wired["far"] != wired["column"]:
        paths.append(f"Metal2 ( {wired['column']} {a_y} ) ( {wired['far']} * )")
    return paths


def write_net(header, paths):
    """A NETS statement with its first line and regular fixed wiring"""
    out = [header]
    for index, path in enumerate(paths):
        out.append(f"      {'+ FIXED' if index == 0 else 'NEW'} {path}")
    out[-1] += " ;"
    return out


def revision_bit(lines, prefix):
    """Nets and wiring of one revision bit as drawn"""
    link_first, link_last, link_net = net_statement(lines, f"{prefix}/u_link", "A")
    hi_first, hi_last, hi_net = net_statement(lines, f"{prefix}/u_hi", "L_HI")
    lo_first, lo_last, lo_net = net_statement(lines, f"{prefix}/u_lo", "L_LO")
    if (hi_net == link_net) == (lo_net == link_net):
        fail(f"{prefix}/u_link A is not on exactly one tie")
    used, other = ("hi", "lo") if hi_net == link_net else ("lo", "hi")
    open_first, open_last = (lo_first, lo_last) if used == "hi" else (hi_first, hi_last)
    bit = {"used": used, "other": other,
           "link": (link_first, link_last, wiring(lines, link_first, link_last)),
           "open": (open_first, open_last, wiring(lines, open_first, open_last))}
    if bit["link"][2]["a"] is None or bit["open"][2]["a"] is not None:
        fail(f"{prefix}: the link net does not reach A, or the unused tie's net does")
    return bit


def free_column(bit):
    """Column and the two ends of the link that the unused tie would take"""
    opened, linked = bit["open"][2], bit["link"][2]
    return opened["column"], opened["tie"][1], linked["a"][1]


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
    bit = revision_bit(lines, prefix)
    names = {"hi": (f"{prefix}/u_hi", "L_HI"), "lo": (f"{prefix}/u_lo", "L_LO")}
    used_pin = "( {} {} )".format(escaped(names[bit["used"]][0]), names[bit["used"]][1])
    other_pin = "( {} {} )".format(escaped(names[bit["other"]][0]), names[bit["other"]][1])

    # The A stub keeps its far end, and the link takes the other column
    linked, opened = bit["link"][2], bit["open"][2]
    new_link = dict(linked, tie=opened["tie"], column=opened["column"])
    new_open = dict(opened, tie=linked["tie"], column=linked["column"])

    # Later statements first, so that earlier line numbers hold
    edits = []
    for key, paths, swap in (("link", link_paths(new_link), (used_pin, other_pin)),
                             ("open", [tie_path(new_open)], (other_pin, used_pin))):
        first, last, _ = bit[key]
        if swap[0] not in lines[first]:
            fail(f"{prefix}: the {key} net does not name {swap[0]} on its first line")
        edits.append((first, last, write_net(lines[first].replace(*swap), paths)))
    for first, last, new_lines in sorted(edits, reverse=True):
        lines = replace_statement(lines, first, last, new_lines)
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
