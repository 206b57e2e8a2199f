#!/usr/bin/env python3
# ==========================================================================
# inject_fault.py    Faulty copies of the chip for the netlist tests
# ==========================================================================
"""Write a copy of a netlist or RTL file with exactly one fault, as the bad
input on which a netlist test must fail."""

import argparse
import csv
import re
import sys

def fail(message):
    sys.exit(f"inject_fault.py: {message}")


def read_lines(path):
    with open(path) as source:
        return source.read().split("\n")


def write_lines(path, lines):
    with open(path, "w") as target:
        target.write("\n".join(lines))


def find_instance(lines, name):
    """Line range of one instance, from its header to the closing ');'."""
    header = re.compile(r"^\s*(\w+)\s+(?:#\(.*\)\s+)?\\?" + re.escape(name) + r"\s+\(")
    found = [number for number, line in enumerate(lines) if header.match(line)]
    if len(found) != 1:
        fail(f"instance {name} found {len(found)} times")
    first = found[0]
    last = first
    while not lines[last].rstrip().endswith(");"):
        last += 1
        if last == len(lines):
            fail(f"instance {name} has no end")
    return first, last


def reconnect(lines, name, pin, value):
    """Connect one pin of one instance to a constant, returning the old net."""
    first, last = find_instance(lines, name)
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    hits = [number for number in range(first, last + 1) if pattern.search(lines[number])]
    if len(hits) != 1:
        fail(f"pin {pin} of {name} found {len(hits)} times")
    old = pattern.search(lines[hits[0]]).group(1).strip()
    lines[hits[0]] = pattern.sub(f".{pin}({value})", lines[hits[0]], count=1)
    return old


# ==========================================================================
# Faults
# ==========================================================================

def scan_cut(args):
    with open(args.scan_map) as source:
        rows = [row for row in csv.DictReader(source)
                if int(row["chain"]) == args.chain and row["tree"] != "lockup"]
    if not rows:
        fail(f"chain {args.chain} has no flops in {args.scan_map}")
    rows.sort(key=lambda row: int(row["position"]))
    victim = rows[len(rows) // 2]["instance"]

    lines = read_lines(args.netlist)
    old = reconnect(lines, victim, "SCD", "1'b0")
    write_lines(args.output, lines)
    print(f"inject_fault.py: chain {args.chain} cut at {victim} (scan input {old} tied low) in {args.output}")


def reset_drop(args):
    lines = read_lines(args.netlist)
    old = reconnect(lines, args.instance, "RESET_B", "1'b1")
    write_lines(args.output, lines)
    print(f"inject_fault.py: reset of {args.instance} ({old}) tied high in {args.output}")


def rtl_reset(args):
    lines = read_lines(args.source)
    hits = [number for number, line in enumerate(lines) if line.strip() == args.statement]
    if len(hits) != 1:
        fail(f"'{args.statement}' found {len(hits)} times in {args.source}")
    del lines[hits[0]]
    write_lines(args.output, lines)
    print(f"inject_fault.py: '{args.statement}' removed from line {hits[0] + 1} in {args.output}")


# ==========================================================================
# Command line
# ==========================================================================

def macro_enable(args):
    lines = read_lines(args.netlist)
    reconnect(lines, f"{args.macro}/u_macro", "A_MEN", "1'b1")
    write_lines(args.output, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scan-cut", help="tie low the scan input of the middle flop of a chain")
    command.add_argument("netlist")
    command.add_argument("scan_map")
    command.add_argument("output")
    command.add_argument("--chain", type=int, default=3)
    command.set_defaults(run=scan_cut)

    command = commands.add_parser("reset-drop", help="tie the reset of one netlist flop inactive")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--instance", default="u_core/u_host_port/host_valid$_DFF_PN0_")
    command.set_defaults(run=reset_drop)

    command = commands.add_parser("rtl-reset", help="remove one reset assignment from an RTL file")
    command.add_argument("source")
    command.add_argument("output")
    command.add_argument("--statement", default="host_valid <= 1'b0;")
    command.set_defaults(run=rtl_reset)

    command = commands.add_parser("macro-enable", help="tie the functional enable of one SRAM macro high")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--macro", default="u_core/u_base0")
    command.set_defaults(run=macro_enable)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
