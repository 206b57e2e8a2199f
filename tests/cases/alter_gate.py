#!/usr/bin/env python3
# ==========================================================================
# alter_gate.py    Netlist copy with one NAND2 turned into a NOR2
# ==========================================================================
"""Write a copy of a gate netlist in which exactly one gate computes a
different function, as a bad input for the equivalence proof."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist to copy")
    parser.add_argument("output", help="altered copy")
    # The TAP answers on tdo within a few tck cycles of any pin activity, so
    # a changed gate there shows at a port and not only in a register.
    parser.add_argument("--unit", default="u_core/u_jtag_tap/",
                        help="instance prefix searched first")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.read().split("\n")

    # NAND2 and NOR2 share their pins (A, B, Y), so the swap keeps the
    # netlist legal and changes the function whenever A and B differ.
    pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+\\?)(\S+)(\s*\(.*)$")
    candidates = [(number, match) for number, line in enumerate(lines)
                  if (match := pattern.match(line))]
    preferred = [item for item in candidates if item[1].group(3).startswith(args.unit)]
    chosen = (preferred or candidates or [None])[0]
    if chosen is None:
        sys.exit("alter_gate.py: no sg13g2_nand2_1 in " + args.netlist)

    number, match = chosen
    lines[number] = f"{match.group(1)}sg13g2_nor2_1{match.group(2)}{match.group(3)}{match.group(4)}"
    with open(args.output, "w") as target:
        target.write("\n".join(lines))
    print(f"alter_gate.py: {match.group(3)} is now sg13g2_nor2_1 in {args.output}")


if __name__ == "__main__":
    main()
