#!/usr/bin/env python3
# ==========================================================================
# bist_pattern_cut_wait.py    BIST pattern with its wait cut short
# ==========================================================================

import argparse
import re
import sys

WAIT = "  Ann {* wait *}"


def fail(message):
    sys.exit(f"bist_pattern_cut_wait.py: {message}")


def main():
    parser = argparse.ArgumentParser(description="Keep the first KEEP tck cycles of the BIST pattern's wait")
    parser.add_argument("stil")
    parser.add_argument("output")
    parser.add_argument("--keep", type=int, required=True, metavar="TCK_CYCLES")
    args = parser.parse_args()

    with open(args.stil) as source:
        lines = source.read().split("\n")
    tck = next((re.search(r"tck (\d+) clk cycles", line) for line in lines
                if line.startswith("  Ann {* clk ")), None)
    if tck is None:
        fail(f"{args.stil} names no tck cycle in its header")
    cycle = int(tck.group(1))
    if lines.count(WAIT) != 1:
        fail(f"{args.stil} has {lines.count(WAIT)} wait annotations, not one")

    # Whole tck cycles go, so every later vector keeps its tck phase
    kept = []
    waiting = False
    wait_vectors = 0
    for line in lines:
        if line.startswith("  Ann {*"):
            waiting = line == WAIT
        if waiting and line.startswith("  V {"):
            wait_vectors += 1
            if wait_vectors > args.keep * cycle:
                continue
        kept.append(line)
    if wait_vectors % cycle or not 0 < args.keep < wait_vectors // cycle:
        fail(f"the wait has {wait_vectors} vectors, {cycle} to a tck cycle, and cannot keep {args.keep} tck cycles")

    with open(args.output, "w") as out:
        out.write("\n".join(kept))
    print(f"{args.output}: wait of {args.keep} tck cycles ({args.keep * cycle} clk cycles), "
          f"{wait_vectors // cycle - args.keep} taken out")


if __name__ == "__main__":
    main()
