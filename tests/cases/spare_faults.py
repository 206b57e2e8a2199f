#!/usr/bin/env python3
# ==========================================================================
# spare_faults.py    Bad layouts for the spare check
# ==========================================================================
"""Write two bad copies of a layout and its netlist for check_spares.py:
no_group, with the group that is nearest to the most logic cells taken out,
and floating, with one input of one spare cut from its tie net."""

import argparse
import os
import re
import sys

SPARE = re.compile(r"^spare_(g[0-9]+)_")


def component_centres(lines):
    """Placement origin of every component, enough to rank the groups."""
    centres = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                centres[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return centres


def busiest_group(centres):
    groups = {}
    for name, (_, x, y) in centres.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append((x, y))
    points = {group: (sum(x for x, _ in items) / len(items), sum(y for _, y in items) / len(items))
              for group, items in groups.items()}
    if not points:
        sys.exit("no spare group in the layout")
    counts = dict.fromkeys(points, 0)
    for name, (master, x, y) in centres.items():
        if SPARE.match(name) or not master.startswith("sg13g2_") or "fill" in master:
            continue
        nearest = min(points, key=lambda group: abs(points[group][0] - x) + abs(points[group][1] - y))
        counts[nearest] += 1
    return max(counts, key=counts.get)


def drop_group(lines, group):
    """The DEF without the group's cells, its tie nets and its group members."""
    prefix = f"spare_{group}_"
    kept = []
    section = None
    skipping = False
    removed = 0
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "GROUPS"):
            section = words[0]
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        if section in ("COMPONENTS", "NETS") and len(words) > 1 and words[0] == "-" and words[1].startswith(prefix):
            removed += 1 if section == "COMPONENTS" else 0
            skipping = not line.rstrip().endswith(";")
            continue
        if section == "GROUPS":
            line = re.sub(rf"\s{re.escape(prefix)}\S+", "", line)
        kept.append(line)
    text = "".join(kept)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", text, flags=re.M)
    return text, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = open(args.def_file).readlines()
    netlist = open(args.netlist).read()

    # A group taken out of the layout and the netlist
    group = busiest_group(component_centres(lines))
    text, removed = drop_group(lines, group)
    statements = netlist.split(";")
    kept = [statement for statement in statements
            if not re.match(rf"\s*sg13g2_\w+\s+spare_{group}_", statement)]
    with open(os.path.join(args.out, "no_group.def"), "w") as target:
        target.write(text)
    with open(os.path.join(args.out, "no_group.v"), "w") as target:
        target.write(";".join(kept))
    print(f"no_group: group {group} taken out, {removed} cells")

    # One spare input cut from its tie net, in the layout and the netlist
    victim = "spare_g00_nand2_0"
    pin = "A"
    text = "".join(lines)
    pattern = re.compile(rf"\( {victim} {pin} \)\s*")
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        sys.exit(f"{victim}/{pin} is on no net of {args.def_file}")
    netlist_cut, count = re.subn(rf"(sg13g2_\w+\s+{victim}\s*\([^;]*?\.{pin})\(\w+\)", r"\1()", netlist, count=1)
    if count != 1:
        sys.exit(f"{victim}/{pin} is on no net of {args.netlist}")
    with open(os.path.join(args.out, "floating.def"), "w") as target:
        target.write(text)
    with open(os.path.join(args.out, "floating.v"), "w") as target:
        target.write(netlist_cut)
    print(f"floating: {victim}/{pin} cut from its tie net")


if __name__ == "__main__":
    main()
