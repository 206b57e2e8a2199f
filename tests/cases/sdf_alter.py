#!/usr/bin/env python3
# ==========================================================================
# sdf_alter.py    Faulty SDF copies for the annotation checks
# ==========================================================================

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"sdf_alter.py: {message}")


def escaped(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an SDF file with one cell altered")
    parser.add_argument("sdf")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop", action="store_true", help="leave the instance's CELL out")
    action.add_argument("--output-pin", nargs=2, metavar=("FROM", "TO"),
                        help="name another output pin in the instance's delay rows")
    args = parser.parse_args()

    with open(args.sdf) as source:
        blocks = source.read().split("\n (CELL\n")
    wanted = f"(INSTANCE {escaped(args.instance)})"
    found = [index for index, block in enumerate(blocks) if wanted in block.split("\n", 3)[1]]
    if len(found) != 1:
        fail(f"{args.sdf} has {len(found)} CELL entries of {args.instance}")
    index = found[0]
    if args.drop:
        del blocks[index]
        change = "CELL left out"
    else:
        old, new = args.output_pin
        blocks[index], count = re.subn(rf"(\(IOPATH \S+ ){re.escape(old)} ", rf"\g<1>{new} ", blocks[index])
        if not count:
            fail(f"{args.instance} has no delay row to {old}")
        change = f"{count} delay rows to {new} instead of {old}"

    with open(args.out + ".partial", "w") as out:
        out.write("\n (CELL\n".join(blocks))
    os.replace(args.out + ".partial", args.out)
    print(f"{args.out}: {args.instance}, {change}")


if __name__ == "__main__":
    main()
