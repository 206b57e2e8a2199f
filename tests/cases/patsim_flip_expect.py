#!/usr/bin/env python3
# ==========================================================================
# patsim_flip_expect.py    STIL file with one expected bit flipped
# ==========================================================================

import argparse
import re
import sys

FLIP = {"L": "H", "H": "L"}


def fail(message):
    sys.exit(f"patsim_flip_expect.py: {message}")


# The middle strobe of the first scan output in the chain test unload
def flip(source, target):
    with open(source) as stil:
        lines = stil.read().split("\n")
    start = next((number for number, line in enumerate(lines) if "chain test unload" in line), None)
    if start is None:
        fail(f"{source} has no chain test unload")
    for number in range(start, len(lines)):
        match = re.fullmatch(r'(\s*"([^"]+)" = )([LHX]+);', lines[number])
        if match:
            data = match.group(3)
            position = len(data) // 2
            if data[position] not in FLIP:
                continue
            lines[number] = match.group(1) + data[:position] + FLIP[data[position]] + data[position + 1:] + ";"
            with open(target, "w") as out:
                out.write("\n".join(lines))
            print(f"flipped line {number + 1} of {source}: {match.group(2)} strobe {position} "
                  f"{data[position]} to {FLIP[data[position]]}")
            return
        if lines[number].strip() == "}":
            break
    fail(f"{source}: no scan output with a compared middle strobe in the chain test unload")


def header(lines):
    for line in lines:
        if line.startswith("outputs "):
            return line.split()[2:]
    fail("vector file has no outputs line")


# The one changed cycle between the good and the flipped vector files
def locate(good_path, bad_path):
    with open(good_path) as good, open(bad_path) as bad:
        good_lines = good.read().split("\n")
        bad_lines = bad.read().split("\n")
    if len(good_lines) != len(bad_lines):
        fail("the vector files differ in length")
    outputs = header(good_lines)
    changes = [(one, other) for one, other in zip(good_lines, bad_lines)
               if one != other and not one.startswith(("source ", "netlist "))]
    if len(changes) != 1:
        fail(f"{len(changes)} lines differ, one expected")
    one, other = changes[0][0].split(), changes[0][1].split()
    columns = [index for index, (a, b) in enumerate(zip(one[5], other[5])) if a != b]
    if one[:5] != other[:5] or len(columns) != 1:
        fail(f"the changed line is not one expected bit: {changes[0][1]}")
    print(f"flipped cycle {one[0]} port {outputs[columns[0]]} expected {other[5][columns[0]]}")


def main():
    parser = argparse.ArgumentParser(description="Flip one expected bit of a STIL file, or find it in vectors")
    parser.add_argument("command", choices=("flip", "locate"))
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    if args.command == "flip":
        flip(args.first, args.second)
    else:
        locate(args.first, args.second)


if __name__ == "__main__":
    main()
