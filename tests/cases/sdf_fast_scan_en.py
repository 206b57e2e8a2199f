#!/usr/bin/env python3
# ==========================================================================
# sdf_fast_scan_en.py    SDF copy with the scan_en tree's delays at zero
# ==========================================================================

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
TREE_CELLS = re.compile(r"^sg13g2_(buf|dlygate4sd[0-9])_\d+$")
TRIPLE = re.compile(r"\(-?[0-9.]*:-?[0-9.]*:-?[0-9.]*\)")


def fail(message):
    sys.exit(f"sdf_fast_scan_en.py: {message}")


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and the loads of each net"""
    with open(path) as source:
        text = source.read()
    instances = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        name = name.lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, loads


def escaped(name):
    return re.sub(r"([^\w/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Write an SDF copy whose scan_en tree has no delay")
    parser.add_argument("sdf")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pad", default="u_pad_scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    if args.pad not in instances:
        fail(f"{args.netlist} has no instance {args.pad}")
    cell, pins = instances[args.pad]
    if "p2c" not in pins:
        fail(f"{args.pad} ({cell}) has no net on p2c")

    # Buffers and delay cells from the pad's core net to the enables
    tree = set()
    nets = [pins["p2c"]]
    sources = {f"{args.pad}/p2c"}
    enables = 0
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            load_cell, load_pins = instances[name]
            if pin == "SCE":
                enables += 1
            if TREE_CELLS.match(load_cell) and pin == "A" and name not in tree:
                tree.add(name)
                output = load_pins.get("X")
                if output:
                    nets.append(output)
                    sources.add(f"{name}/X")
    if not tree or enables == 0:
        fail(f"no buffer tree from {args.pad} to a scan enable in {args.netlist}")

    with open(args.sdf) as source:
        blocks = source.read().split("\n (CELL\n")
    zeroed_cells = 0
    zeroed_wires = 0
    wanted = {f"(INSTANCE {escaped(name)})" for name in tree}
    for index, block in enumerate(blocks):
        head = block.split("\n", 2)
        if len(head) > 1 and head[0].strip() == '(CELLTYPE "hualpen_tsc")':
            lines = block.split("\n")
            for number, line in enumerate(lines):
                match = re.match(r"\s*\(INTERCONNECT (\S+) ", line)
                if match and match.group(1).replace("\\", "") in sources:
                    lines[number] = TRIPLE.sub("(0.000::0.000)", line)
                    zeroed_wires += 1
            blocks[index] = "\n".join(lines)
        elif len(head) > 1 and head[1].strip() in wanted:
            blocks[index] = "\n".join(TRIPLE.sub("(0.000::0.000)", line) if "(IOPATH" in line else line
                                      for line in block.split("\n"))
            zeroed_cells += 1
    if zeroed_cells != len(tree) or zeroed_wires == 0:
        fail(f"{zeroed_cells} of {len(tree)} tree cells and {zeroed_wires} wires found in {args.sdf}")

    with open(args.out + ".partial", "w") as out:
        out.write("\n (CELL\n".join(blocks))
    os.replace(args.out + ".partial", args.out)
    print(f"{args.out}: scan_en tree of {len(tree)} cells and {zeroed_wires} wires to {enables} enables "
          f"at no delay")


if __name__ == "__main__":
    main()
