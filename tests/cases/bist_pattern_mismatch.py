#!/usr/bin/env python3
# ==========================================================================
# bist_pattern_mismatch.py    Mismatches of the BIST pattern with a stuck cell
# ==========================================================================

import argparse
import re
import sys

MACROS = ("u_samp0", "u_samp1", "u_samp2", "u_samp3", "u_base0", "u_base1", "u_img0", "u_img1", "u_perm")
ADDRESS_BITS = 10
REPORTED = 20

MISMATCH = re.compile(r"MISMATCH cycle (\d+) \((\S+)\) port (\S+) expected (\S+) seen (\S+)")
COUNTS   = re.compile(r"^(\d+) cycles, (\d+) compares, (\d+) mismatches$")


def fail(message):
    sys.exit(f"bist_pattern_mismatch.py: {message}")


def read_fault(text):
    fields = text.split(":")
    if len(fields) != 4 or fields[0] not in MACROS or not all(field.isdigit() for field in fields[1:]) \
            or fields[3] not in ("0", "1"):
        fail(f"fault {text} is not MACRO:ADDRESS:BIT:VALUE with one of {' '.join(MACROS)}")
    return fields[0], int(fields[1])


# Label and expected tdo of every cycle, from a vector file of format 2
def read_vectors(path):
    with open(path) as source:
        lines = source.read().split("\n")
    if not lines or lines[0] != "stil_vectors 2":
        fail(f"{path} is not a vector file of format 2")
    outputs = None
    cycles = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "outputs":
            outputs = fields[2:]
        elif fields[0].isdigit():
            if outputs is None or "tdo" not in outputs or len(fields) != 4:
                fail(f"{path}: cycle line before the outputs or without tdo: {line}")
            cycles[int(fields[0])] = (fields[1], fields[3][outputs.index("tdo")])
    if not cycles:
        fail(f"{path} holds no cycle")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Check that a planted stuck cell fails the BIST pattern "
                                                 "at its macro alone")
    parser.add_argument("--log", required=True)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--fault", required=True, metavar="MACRO:ADDRESS:BIT:VALUE")
    args = parser.parse_args()

    macro, address = read_fault(args.fault)
    cycles = read_vectors(args.vectors)
    with open(args.log) as source:
        lines = source.read().split("\n")
    mismatches = [match.groups() for match in map(MISMATCH.search, lines) if match]
    counts = [match.groups() for match in map(COUNTS.match, lines) if match]
    if len(counts) != 1:
        fail(f"{args.log} has {len(counts)} count lines, not one")
    if not mismatches:
        fail(f"{args.log} reports no mismatch")
    if len(mismatches) >= REPORTED or int(counts[0][2]) != len(mismatches):
        fail(f"{args.log} counts {counts[0][2]} mismatches and lists {len(mismatches)}")

    fail_label = f"fail_{macro}"
    address_label = f"fail_addr_{macro}"
    fail_bits = []
    address_cycles = [cycle for cycle in sorted(cycles)
                      if cycles[cycle][0] == address_label and cycles[cycle][1] != "X"]
    if len(address_cycles) != ADDRESS_BITS:
        fail(f"{args.vectors} compares {len(address_cycles)} bits under {address_label}, not {ADDRESS_BITS}")
    read_address = 0
    for cycle, label, port, expected, seen in mismatches:
        cycle = int(cycle)
        if cycle not in cycles or cycles[cycle][0] != label:
            fail(f"cycle {cycle} ({label}) is not a cycle of that label in {args.vectors}")
        if port != "tdo" or expected != cycles[cycle][1]:
            fail(f"cycle {cycle} ({label}): port {port} expected {expected}, the vectors compare tdo "
                 f"with {cycles[cycle][1]}")
        if label == fail_label:
            fail_bits.append((cycle, expected, seen))
        elif label == address_label and expected == "0" and seen == "1":
            read_address |= 1 << address_cycles.index(cycle)
        else:
            fail(f"mismatch at cycle {cycle} ({label}), outside the fields of {macro}")

    if len(fail_bits) != 1 or fail_bits[0][1:] != ("0", "1"):
        fail(f"{fail_label} mismatches {fail_bits}, not one with 0 expected and 1 seen")
    if read_address != address:
        fail(f"{address_label} reads {read_address}, the planted cell is at {address}")
    print(f"{fail_label} failed at cycle {fail_bits[0][0]}, {address_label} reads {read_address} "
          f"as planted, and no other field failed")


if __name__ == "__main__":
    main()
