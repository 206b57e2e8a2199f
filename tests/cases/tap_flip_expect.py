#!/usr/bin/env python3
# ==========================================================================
# tap_flip_expect.py    TAP test with one expected IDCODE bit flipped
# ==========================================================================

import argparse
import re
import sys

FLIP  = {"L": "H", "H": "L"}
LEVEL = {"L": "0", "H": "1"}

VECTOR = re.compile(r'(\s*V \{ "all_inputs" = [01P]+; "all_outputs" = )([LHXT]+)(; \}\s*)')


def fail(message):
    sys.exit(f"tap_flip_expect.py: {message}")


def output_column(lines, port):
    for line in lines:
        match = re.fullmatch(r'\s*"all_outputs" = \'(.*)\';\s*', line)
        if match:
            ports = [name.strip().strip('"') for name in match.group(1).split("+")]
            if ports.count(port) != 1:
                fail(f"all_outputs holds {port} {ports.count(port)} times")
            return ports.index(port)
    fail("no all_outputs group")


# The strobe of IDCODE bit BIT in the read that follows the label. The
# first compared tdo strobes of the read are the IDCODE, bit 0 first.
def flip(source, target, label, bit, port):
    with open(source) as stil:
        lines = stil.read().split("\n")
    column = output_column(lines, port)
    cycle = -1
    compared = None
    for number, line in enumerate(lines):
        match = VECTOR.fullmatch(line)
        if line.strip().startswith("V "):
            if not match:
                fail(f"{source}:{number + 1}: vector not understood: {line.strip()}")
            cycle += 1
        annotation = re.fullmatch(r"\s*Ann \{\* (.*) \*\}\s*", line)
        if annotation and compared is None and annotation.group(1) == label:
            compared = 0
            continue
        if annotation and compared is not None:
            break
        if compared is None or not match:
            continue
        data = match.group(2)
        if data[column] not in FLIP:
            continue
        if compared == bit:
            changed = data[:column] + FLIP[data[column]] + data[column + 1:]
            lines[number] = match.group(1) + changed + match.group(3)
            with open(target, "w") as out:
                out.write("\n".join(lines))
            print(f"flipped cycle {cycle} port {port} expected {LEVEL[FLIP[data[column]]]}, "
                  f"bit {bit} of the IDCODE read {label}, line {number + 1} of {source}")
            return
        compared += 1
    if compared is None:
        fail(f"{source} has no annotation {label}")
    fail(f"{source}: the read {label} has {compared} compared {port} strobes, bit {bit} asked for")


def header(lines, keyword):
    for line in lines:
        if line.startswith(keyword + " "):
            return line.split()[2:]
    fail(f"vector file has no {keyword} line")


# The one changed expected output between the good and the flipped vectors
def locate(good_path, bad_path):
    with open(good_path) as good, open(bad_path) as bad:
        good_lines = good.read().split("\n")
        bad_lines = bad.read().split("\n")
    if len(good_lines) != len(bad_lines):
        fail("the vector files differ in length")
    outputs = header(good_lines, "outputs")
    changes = [(one, other) for one, other in zip(good_lines, bad_lines)
               if one != other and not one.startswith("source ")]
    if len(changes) != 1:
        fail(f"{len(changes)} lines differ, one expected")
    one, other = changes[0][0].split(), changes[0][1].split()
    if len(one) != 4 or one[:3] != other[:3]:
        fail(f"the changed line is not one cycle's expected outputs: {changes[0][1]}")
    columns = [index for index, (a, b) in enumerate(zip(one[3], other[3])) if a != b]
    if len(columns) != 1:
        fail(f"{len(columns)} expected outputs changed in cycle {one[0]}, one expected")
    print(f"changed cycle {one[0]} ({one[1]}) port {outputs[columns[0]]} expected {other[3][columns[0]]}")


def main():
    parser = argparse.ArgumentParser(description="Flip one expected IDCODE bit of the TAP test, "
                                                 "or find the changed bit in its vectors")
    parser.add_argument("command", choices=("flip", "locate"))
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--label", default="idcode_1")
    parser.add_argument("--bit", type=int, default=18)
    parser.add_argument("--port", default="tdo")
    args = parser.parse_args()
    if not 0 <= args.bit < 32:
        fail(f"--bit {args.bit} is not an IDCODE bit")
    if args.command == "flip":
        flip(args.first, args.second, args.label, args.bit, args.port)
    else:
        locate(args.first, args.second)


if __name__ == "__main__":
    main()
