#!/usr/bin/env python3
# ==========================================================================
# revision_faults.py    Bad revision layouts and netlists for the check
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from revision_set_bit import (component, escaped, fail, free_column, link_paths, read_lines, revision_bit,
                              swap_netlist, tie_path, units_of, write_net)


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines))
    print(f"wrote {path}")


def rewired(lines, statement, paths):
    """The DEF with one revision net's wiring replaced by paths"""
    first, last, _ = statement
    return lines[:first] + write_net(lines[first], paths) + lines[last + 1:]


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--prefix", default="u_core/u_rev{bit}")
parser.add_argument("--out-dir", required=True)
args = parser.parse_args()

os.makedirs(args.out_dir, exist_ok=True)
lines = read_lines(args.def_path)
units = units_of(lines)

# Bit 29 loses its link: the tie's stub and the A stub stay, apart
prefix = args.prefix.format(bit=29)
bit = revision_bit(lines, prefix)
linked = bit["link"][2]
(a_x, a_y), via = linked["a"], linked["via"]
apart = [tie_path(linked), f"Metal2 ( {linked['far']} {a_y} ) ( {a_x} * ) {via}"]
write(os.path.join(args.out_dir, "link_removed.def"), rewired(lines, bit["link"], apart))

# Bit 30 gets a second link, to the unused tie's stub
prefix = args.prefix.format(bit=30)
bit = revision_bit(lines, prefix)
column, tie_y, a_y = free_column(bit)
both = link_paths(bit["link"][2]) + [f"Metal2 ( {column} {tie_y} ) ( * {a_y} )"]
write(os.path.join(args.out_dir, "link_both.def"), rewired(lines, bit["link"], both))

# Bit 31's tielo moves two sites east of its tiehi
prefix = args.prefix.format(bit=31)
index, words = component(lines, f"{prefix}/u_lo")
moved = list(lines)
words[6] = str(int(words[6]) + round(0.96 * units))
moved[index] = lines[index][:len(lines[index]) - len(lines[index].lstrip())] + " ".join(words)
write(os.path.join(args.out_dir, "not_abutted.def"), moved)

# Bit 31's link is routed, which routers may move, not fixed
bit = revision_bit(lines, prefix)
first, last, _ = bit["link"]
routed = list(lines)
routed[first + 1] = routed[first + 1].replace("+ FIXED", "+ ROUTED", 1)
write(os.path.join(args.out_dir, "link_routed.def"), routed)

# The netlist has bit 28 on the other tie, the layout not
prefix = args.prefix.format(bit=28)
with open(args.netlist) as text:
    netlist = swap_netlist(text.read(), prefix)
path = os.path.join(args.out_dir, "netlist_disagrees.v")
with open(path, "w") as out:
    out.write(netlist)
print(f"wrote {path}")

# A wire of bit 28's output net runs through the column that its link
# would take
prefix = args.prefix.format(bit=28)
bit = revision_bit(lines, prefix)
column, tie_y, a_y = free_column(bit)
net = next(index for index, line in enumerate(lines)
           if line.split()[:1] == ["-"] and f"( {escaped(prefix)}\\/u_link X )" in line)
end = next(index for index in range(net, len(lines)) if lines[index].rstrip().endswith(";"))
if "ROUTED" not in " ".join(lines[net:end + 1]):
    fail(f"the output net of {prefix}/u_link is not routed")
taken = list(lines)
taken[end] = taken[end].rstrip()[:-1].rstrip() + (f"\n      NEW Metal2 ( {column} {min(tie_y, a_y)} )"
                                                   f" ( * {max(tie_y, a_y)} ) ;")
write(os.path.join(args.out_dir, "column_taken.def"), taken)

# A DEF cut short in its nets
cut = next(index for index, line in enumerate(lines) if line.split()[:1] == ["NETS"])
write(os.path.join(args.out_dir, "truncated.def"), lines[:cut + 50])
