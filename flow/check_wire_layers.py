#!/usr/bin/env python3
# ==========================================================================
# check_wire_layers.py    Routed signal wires held to Metal1 to Metal5
# ==========================================================================
"""Read the NETS section of a routed DEF and fail on any signal or clock
wire or via above the highest signal layer. Supply nets (SPECIALNETS) and
the ports' pin shapes lie outside that section and are not read."""

import argparse
import re
import sys

ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS_ABOVE = re.compile(r"^TopVia")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    inside = False
    seen_section = False
    net = None
    nets = 0
    faults = []
    with open(args.def_file) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                seen_section = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                inside = False
                continue
            if not inside:
                continue
            if words[0] == "-":
                net = words[1]
                nets += 1
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layer = words[index + 1]
                    if layer not in ALLOWED:
                        faults.append(f"{net}: wire on {layer}")
                    elif any(VIAS_ABOVE.match(item) for item in words[index + 2:]):
                        faults.append(f"{net}: via above {layer}")

    if not seen_section:
        sys.exit(f"CHECK WIRE LAYERS FAIL: no NETS section in {args.def_file}")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK WIRE LAYERS FAIL: {len(faults)} wires or vias above Metal5 in {nets} nets")
        sys.exit(1)
    print(f"CHECK WIRE LAYERS PASS: {nets} nets, every wire on Metal1 to Metal5")


if __name__ == "__main__":
    main()
