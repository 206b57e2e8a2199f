#!/usr/bin/env python3
# ==========================================================================
# tap_vectors_bad.py    Bad inputs of the TAP fault simulation
# ==========================================================================

import argparse
import sys


def fail(message):
    sys.exit(f"tap_vectors_bad.py: {message}")


def read_lines(path):
    with open(path) as source:
        return source.read().split("\n")


def write_lines(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines))


def cycle_lines(lines):
    """Yield the index, fields and output names of every cycle line."""
    outputs = None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["outputs"]:
            outputs = fields[2:]
        elif len(fields) == 4 and fields[0].isdigit() and outputs:
            yield index, fields, outputs


# The first compared tdo bit of an IDCODE read
def flip(source, target):
    lines = read_lines(source)
    for index, fields, outputs in cycle_lines(lines):
        if not fields[1].lower().startswith("idcode"):
            continue
        column = outputs.index("tdo")
        was = fields[3][column]
        if was not in "01":
            continue
        expected = "1" if was == "0" else "0"
        fields[3] = fields[3][:column] + expected + fields[3][column + 1:]
        lines[index] = " ".join(fields)
        write_lines(target, lines)
        print(f"flipped cycle {fields[0]} ({fields[1]}) port tdo expected {expected} was {was}")
        return
    fail(f"{source} compares no tdo bit in a cycle labelled idcode")


# Ten cycles and the end line gone
def cut(source, target):
    lines = [line for line in read_lines(source) if line.strip()]
    if len(lines) < 20 or lines[-1] != "end":
        fail(f"{source} is too short or has no end line")
    write_lines(target, lines[:-11] + [""])
    print(f"cut {target} after line {len(lines) - 11}")


# An output character that the format does not have
def garble(source, target):
    lines = read_lines(source)
    cycles = list(cycle_lines(lines))
    if not cycles:
        fail(f"{source} has no cycle")
    index, fields, _ = cycles[len(cycles) // 2]
    fields[3] = "Q" + fields[3][1:]
    lines[index] = " ".join(fields)
    write_lines(target, lines)
    print(f"garbled line {index + 1} (cycle {fields[0]}): output Q")


def drop_fault(source, target):
    lines = read_lines(source)
    faults = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    if not faults:
        fail(f"{source} holds no fault")
    dropped = faults[len(faults) // 2]
    print(f"dropped line {dropped + 1}: {lines[dropped]}, {len(faults) - 1} faults left")
    write_lines(target, lines[:dropped] + lines[dropped + 1:])


def main():
    parser = argparse.ArgumentParser(description="Write one bad input of the TAP fault simulation")
    parser.add_argument("case", choices=("flip", "cut", "garble", "drop-fault"))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    {"flip": flip, "cut": cut, "garble": garble, "drop-fault": drop_fault}[args.case](args.source, args.target)


if __name__ == "__main__":
    main()
