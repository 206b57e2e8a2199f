#!/usr/bin/env python3
# ==========================================================================
# sdf_annotation.py    SDF coverage of a netlist and timed-run checks
# ==========================================================================

import argparse
import collections
import fnmatch
import os
import re
import sys

# The kit's three-state pad model has no path from its enable, so the
# simulator leaves this row of the SDF unapplied
UNTIMED_ROWS = {("sg13g2_IOPadTriOut16mA", "c2p_en", "pad")}

CHECKS = ("SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM", "WIDTH", "PERIOD", "SKEW",
          "NOCHANGE")
ROW = re.compile(r"^\s*\((IOPATH|INTERCONNECT|" + "|".join(CHECKS) + r")\s+(.*)$", re.M)

SUMMARY_KEYS = ("SDF_CELLS", "SDF_IOPATH", "SDF_INTERCONNECT", "SDF_TIMINGCHECK", "SDF_ERRORS",
                "SDF_COVERAGE", "SDF_SHELLS", "TCHK")


def fail(message):
    sys.exit(f"sdf_annotation.py: {message}")


def write_file(path, text):
    with open(path + ".partial", "w") as out:
        out.write(text)
    os.replace(path + ".partial", path)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def instance_of(pin):
    """Instance of an SDF pin name, or None for a port of the top."""
    match = re.fullmatch(r"((?:[^/\\]|\\.)+)/([^/\\]+)", pin)
    return unescape(match.group(1)) if match else None


# ==========================================================================
# Inputs
# ==========================================================================

def split_cells(text, path):
    if not text.startswith("(DELAYFILE"):
        fail(f"{path} is not an SDF file")
    blocks = text.split("\n (CELL\n")
    if len(blocks) < 2:
        fail(f"{path} holds no CELL")
    return blocks


def read_sdf(path):
    """Cells of an SDF file as (type, instance, rows). The top has instance ''."""
    with open(path) as source:
        blocks = split_cells(source.read(), path)
    cells = []
    for block in blocks[1:]:
        kind = re.search(r'\(CELLTYPE "([^"]+)"\)', block)
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block)
        if not kind or not instance:
            fail(f"{path}: a CELL without CELLTYPE or INSTANCE")
        cells.append((kind.group(1), unescape(instance.group(1).strip()), ROW.findall(block)))
    return cells


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    instances = {}
    with open(path) as source:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def timed_cells(paths):
    """Each Liberty cell, with whether it has a timing arc."""
    cells = {}
    for path in paths:
        cell = None
        with open(path, errors="replace") as source:
            for line in source:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, False)
                elif cell and re.match(r"\s*timing\s*\(", line):
                    cells[cell] = True
    if not cells:
        fail("the Liberty files hold no cell")
    return cells


def read_summary(path):
    """KEY name=value lines, as {KEY: {name: number}}."""
    fields = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and words[0] in SUMMARY_KEYS:
                values = fields.setdefault(words[0], {})
                for word in words[1:]:
                    name, _, value = word.partition("=")
                    if not value.isdigit():
                        fail(f"{path}: {line.strip()} is not read")
                    values[name] = int(value)
    return fields


# ==========================================================================
# Simulation copy
# ==========================================================================

# The simulator applies no conditional check of a cell timed at its pins,
# so the conditions of those cells' checks are taken off and each check
# holds on every edge, which is stricter than the macro. The data checks of
# the synchronizer first stages are taken out, because their input changes
# at any time against their clock by design.
def prepare(args):
    with open(args.sdf) as source:
        blocks = split_cells(source.read(), args.sdf)
    conditions = 0
    dropped = 0
    stages = 0
    for index, block in enumerate(blocks[1:], 1):
        kind = re.search(r'\(CELLTYPE "([^"]+)"\)', block).group(1)
        instance = unescape(re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1).strip())
        unconditional = any(fnmatch.fnmatch(kind, pattern) for pattern in args.unconditional)
        asynchronous = any(fnmatch.fnmatch(instance, pattern) for pattern in args.async_data)
        if not unconditional and not asynchronous:
            continue
        stages += asynchronous
        kept = []
        for line in block.split("\n"):
            check = re.match(r"\s*\((" + "|".join(CHECKS) + r") (.*)", line)
            if check and asynchronous and re.match(r"\((?:posedge|negedge) D\) ", check.group(2)):
                dropped += 1
                continue
            if check and unconditional:
                line, count = re.subn(r"\(COND [^()]*? (\((?:posedge|negedge) [^()]*\))\)", r"\1", line)
                conditions += count
                if "COND" in line:
                    fail(f"{args.sdf}: a condition is left in '{line.strip()}'")
            kept.append(line)
        blocks[index] = "\n".join(kept)
    if args.async_data and not stages:
        fail(f"{args.sdf}: no instance matches {' '.join(args.async_data)}")
    write_file(args.out, "\n (CELL\n".join(blocks))
    print(f"{args.out}: {conditions} check conditions taken off {' '.join(args.unconditional) or 'no cell'}, "
          f"{dropped} data checks taken out of {stages} synchronizer first stages")


# ==========================================================================
# Expected annotation
# ==========================================================================

# Every instance whose Liberty cell has a timing arc must have a CELL in the
# SDF with a delay or a check, and every CELL must name an instance of the
# netlist of the same cell. Instances without an arc (fill, decap, tie,
# antenna, supply pads) have no CELL. The expected figures of the
# simulator follow from the SDF: every row applied, but for the rows that
# name an instance the netlist leaves out (bond pads, which are physical
# only), those in UNTIMED_ROWS, and the wires from the output pads to the
# ports, which end at the testbench and count as neither.
def expect(args):
    cells = read_sdf(args.sdf)
    netlist = read_netlist(args.netlist)
    liberty = timed_cells(args.lib)
    faults = []

    in_sdf = {}
    for kind, instance, rows in cells[1:]:
        if instance in in_sdf:
            faults.append(f"{instance} has two CELL entries")
        in_sdf[instance] = (kind, rows)
        if instance not in netlist:
            faults.append(f"CELL {instance} ({kind}) is not an instance of the netlist")
        elif netlist[instance] != kind:
            faults.append(f"CELL {instance} is a {kind}, the netlist has a {netlist[instance]}")
        elif not [row for row in rows if row[0] != "INTERCONNECT"]:
            faults.append(f"CELL {instance} ({kind}) has no delay or check")

    untimed = collections.Counter()
    timed = 0
    for instance, kind in netlist.items():
        if kind not in liberty:
            faults.append(f"{instance} is a {kind}, which no Liberty file has")
        elif liberty[kind]:
            timed += 1
            if instance not in in_sdf:
                faults.append(f"{instance} ({kind}) has a timing arc and no CELL")
        else:
            untimed[kind] += 1

    counts = collections.Counter()
    partial = set()
    nets = set()
    shells = 0
    shell_checks = 0
    for kind, instance, rows in cells:
        shell = any(fnmatch.fnmatch(kind, pattern) for pattern in args.shells)
        shells += shell and instance != ""
        for row, text in rows:
            if row == "IOPATH":
                counts["iopath"] += 1
                ends = re.match(r"(?:\((?:posedge|negedge) )?(\S+?)\)? (\S+)", text).groups()
                if (kind, *ends) in UNTIMED_ROWS:
                    counts["iopath_untimed"] += 1
                    partial.add(instance)
            elif row == "INTERCONNECT":
                counts["interconnect"] += 1
                source, load = text.split()[:2]
                nets.add(source)
                if any(name is not None and name not in netlist for name in map(instance_of, (source, load))):
                    counts["interconnect_outside"] += 1
                elif instance_of(load) is None:
                    counts["interconnect_ports"] += 1
            else:
                counts["checks"] += 1
                shell_checks += shell

    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        fail(f"{len(faults)} faults between {args.sdf} and {args.netlist}")

    annotatable = len(cells) - 1
    lines = [
        f"SDF_CELLS matched={len(cells)} total={len(cells)} missing=0 mismatched=0",
        f"SDF_IOPATH total={counts['iopath']} applied={counts['iopath'] - counts['iopath_untimed']}",
        f"SDF_INTERCONNECT total={counts['interconnect']} "
        f"applied={counts['interconnect'] - counts['interconnect_outside'] - counts['interconnect_ports']} "
        f"unresolved={counts['interconnect_outside']}",
        f"SDF_TIMINGCHECK total={counts['checks']} applied={counts['checks']}",
        "SDF_ERRORS skipped=0 parse=0",
        f"SDF_COVERAGE annotatable={annotatable} full={annotatable - len(partial)} partial={len(partial)} "
        f"none=0 default_rows=0",
        f"SDF_SHELLS matched={shells} total={shells} checks={shell_checks}",
    ]
    write_file(args.out, "\n".join(lines) + "\n")
    print(f"{args.netlist}: {len(netlist)} instances, {timed} with a timing arc, "
          f"{sum(untimed.values())} without ({', '.join(f'{kind} {count}' for kind, count in sorted(untimed.items()))})")
    print(f"{args.sdf}: {annotatable} instance cells, each an instance with a timing arc, "
          f"{counts['iopath']} delay rows, {counts['checks']} check rows, "
          f"{counts['interconnect']} interconnect rows on {len(nets)} nets")
    print(f"left unapplied by rule: {counts['iopath_untimed']} delay rows of {len(partial)} three-state pads, "
          f"{counts['interconnect_outside']} interconnect rows to bond pads outside the netlist, "
          f"{counts['interconnect_ports']} from output pads to the ports")


# ==========================================================================
# Run checks
# ==========================================================================

def check(args):
    wanted = read_summary(args.expect)
    seen = read_summary(args.summary)
    faults = []
    if "TCHK" not in seen:
        faults.append(f"TCHK: no check report line in {args.summary}")
    elif args.failing and seen["TCHK"]["violations"] == 0:
        faults.append("TCHK violations: none, where the run must fail its checks")
    for key, values in wanted.items():
        if key not in seen:
            faults.append(f"{key}: no such line in {args.summary}")
            continue
        for name, value in values.items():
            if seen[key].get(name) != value:
                faults.append(f"{key} {name}: {seen[key].get(name, 'none')}, expected {value}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        fail(f"{args.summary}: annotation or timing checks differ from {args.expect}")
    cells, iopath = seen["SDF_CELLS"], seen["SDF_IOPATH"]
    interconnect, checks = seen["SDF_INTERCONNECT"], seen["SDF_TIMINGCHECK"]
    coverage = seen["SDF_COVERAGE"]
    print(f"annotated: {cells['matched']} of {cells['total']} cells, {coverage['full']} of "
          f"{coverage['annotatable']} instances fully, {iopath['applied']} of {iopath['total']} delay rows, "
          f"{checks['applied']} of {checks['total']} check rows, {interconnect['applied']} of "
          f"{interconnect['total']} interconnect rows")


# A violation row is VIOLATION time instance cell check reference event
# limit short_by, in ps. Each is placed in the tester cycle of its
# reference event, named by that cycle's vector line, and given the data
# pins whose limit in the SDF equals the reported one.
def check_rows(path, instances, early):
    """{instance: [(check, data edge and pin, limit in ps)]} from an SDF file."""
    with open(path) as source:
        blocks = split_cells(source.read(), path)
    found = {}
    for block in blocks[1:]:
        instance = unescape(re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1).strip())
        if instance not in instances:
            continue
        rows = []
        for kind, text in ROW.findall(block):
            match = re.match(r"\((posedge|negedge) (\S+?)\) .*\((-?[\d.]+):[\d.-]*:(-?[\d.]+)\)\)?$", text)
            if kind != "IOPATH" and kind != "INTERCONNECT" and match:
                edge, pin, low, high = match.groups()
                value = float(low if early else high)
                rows.append((kind, f"{pin} {'rising' if edge == 'posedge' else 'falling'}", round(value * 1000)))
        found[instance] = rows
    return found


def violations(args):
    period_ps = round(args.period * 1000)
    rows = []
    with open(args.rows) as source:
        for line in source:
            words = line.split()
            if line.startswith("#"):
                continue
            if not words or words[0] != "VIOLATION" or len(words) != 9:
                fail(f"{args.rows}: '{line.strip()}' is not a violation row")
            rows.append(words[1:])

    # Format 1 lines are cycle, kind, pattern, shift, inputs, outputs and
    # format 2 lines cycle, label, inputs, outputs
    inputs = []
    body = []
    with open(args.vectors) as source:
        version = source.readline().split()
        if version[:1] != ["stil_vectors"] or version[1:] not in (["1"], ["2"]):
            fail(f"{args.vectors} is no vector file of format 1 or 2")
        for line in source:
            words = line.split()
            if words[:1] == ["inputs"]:
                inputs = words[2:]
            elif words and words[0].isdigit():
                if version[1] == "2":
                    words = [words[0], words[1], "", "", words[2]]
                body.append(words)
    if "scan_en" not in inputs:
        fail(f"{args.vectors} has no input scan_en")
    column = inputs.index("scan_en")

    # Every failed check counts, those at the first clock edge included. The
    # cycle of that edge is the first that pulses an input, and its count is
    # given apart for the record only.
    clocked = next((index for index, words in enumerate(body) if "P" in words[4]), None)
    if clocked is None:
        fail(f"{args.vectors} pulses no input")
    first_edge = sum(1 for row in rows if int(row[4]) // period_ps == clocked)
    limits = check_rows(args.sdf, {row[1] for row in rows}, args.corner == "fast") if args.sdf else {}
    faults = 0
    kinds = collections.Counter()
    for number, (time, instance, cell, kind, reference, event, limit, short) in enumerate(rows):
        index = int(reference) // period_ps
        if index + 1 < len(body):
            cycle, label, pattern, shift = body[index][:4]
            scan_en = (body[index][4][column], body[index + 1][4][column])
            if pattern:
                label = f"{label} {shift}, {'chain test' if pattern == '-1' else 'pattern ' + pattern}"
            where = f"cycle {cycle} ({label}), scan_en {scan_en[0]} then {scan_en[1]}"
        else:
            scan_en = (None, None)
            where = f"vector line {index}"
        # Limits are rounded to 1 ps, so several pins may match. Where scan_en
        # changes at this edge, the scan enable's edge of the same sense is
        # taken among them.
        pins = sorted({pin for check, pin, value in limits.get(instance, [])
                       if f"${check.lower()}" == kind and abs(value - int(limit)) <= 1})
        enable = f"SCE {'rising' if scan_en[1] == '1' else 'falling'}"
        if scan_en[0] != scan_en[1] and enable in pins:
            pins = [enable]
        kinds[(cell, kind, " or ".join(pins) or "pin unknown")] += 1
        driven = [pin for pin in pins if pin.split()[0] in args.scan_enable_pins]
        if args.require_scan_enable and (scan_en[0] == scan_en[1] or not driven):
            faults += 1
        if number < args.show:
            print(f"VIOLATION {kind} of {' or '.join(pins) or 'an unknown pin'} at {instance} ({cell}) in {where}: "
                  f"clock {int(reference) / 1000:.3f} ns, data {int(event) / 1000:.3f} ns, "
                  f"limit {int(limit) / 1000:.3f} ns, short by {int(short) / 1000:.3f} ns")
    print(f"{len(rows)} timing-check violations on {len({row[1] for row in rows})} instances "
          f"in {len({int(row[4]) // period_ps for row in rows})} cycles, "
          f"{first_edge} of them at the first clock edge (cycle {body[clocked][0]})")
    for (cell, kind, pins), count in sorted(kinds.items()):
        print(f"  {count} {kind} of {pins} on {cell}")
    if args.require_scan_enable:
        if not rows:
            fail("no violation, where the run must fail on its checks")
        if faults:
            fail(f"{faults} violations are not of a pin that scan_en drives at an edge where scan_en changes")
    elif rows:
        fail(f"{len(rows)} timing-check violations")


# The patterns of one netlist apply to another whose function the proofs
# show equal. Its cells with a timing arc must then be those of the first,
# each of the same cell, but for the named ones that the first adds.
def same_cells(args):
    liberty = timed_cells(args.lib)
    first, second = read_netlist(args.patterns_netlist), read_netlist(args.netlist)
    timed = [{name: kind for name, kind in netlist.items() if liberty.get(kind, True)} for netlist in (first, second)]
    missing = [name for name in args.added if timed[0].get(name) is None]
    if missing:
        fail(f"{args.patterns_netlist} has no instance {' '.join(missing)}")
    for name in args.added:
        del timed[0][name]
    faults = [f"{name} is a {kind} in {args.patterns_netlist}, a {timed[1].get(name, 'missing cell')} in "
              f"{args.netlist}" for name, kind in timed[0].items() if timed[1].get(name) != kind]
    faults += [f"{name} is in {args.netlist} alone" for name in timed[1] if name not in timed[0]]
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        fail(f"{len(faults)} cells differ beyond {' '.join(args.added)}")
    print(f"{args.netlist}: the {len(timed[1])} cells with a timing arc of {args.patterns_netlist}, "
          f"less {' '.join(args.added)}")


def main():
    parser = argparse.ArgumentParser(description="SDF coverage of a netlist and checks of timed runs")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="write the simulator's copy of an SDF file")
    command.add_argument("sdf")
    command.add_argument("--out", required=True)
    command.add_argument("--unconditional", nargs="+", default=[], metavar="CELL_PATTERN")
    command.add_argument("--async-data", nargs="+", default=[], metavar="INSTANCE_PATTERN")

    command = commands.add_parser("expect", help="check an SDF file against a netlist, write the expected report")
    command.add_argument("--sdf", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--lib", nargs="+", required=True)
    command.add_argument("--shells", nargs="+", default=[], metavar="CELL_PATTERN")
    command.add_argument("--out", required=True)

    command = commands.add_parser("check", help="compare a run's summary with the expected one")
    command.add_argument("--expect", required=True)
    command.add_argument("--summary", required=True)
    command.add_argument("--failing", action="store_true", help="the run must fail at least one timing check")

    command = commands.add_parser("violations", help="list a run's timing-check violations by cycle")
    command.add_argument("--rows", required=True)
    command.add_argument("--vectors", required=True)
    command.add_argument("--period", type=float, default=40.0)
    command.add_argument("--show", type=int, default=20)
    command.add_argument("--sdf", help="the run's SDF file, to name the pin of each check")
    command.add_argument("--corner", choices=("slow", "fast"), default="slow")
    command.add_argument("--require-scan-enable", action="store_true",
                         help="fail unless there are violations and each is a check of a pin that "
                              "scan_en drives at an edge where scan_en changes")
    command.add_argument("--scan-enable-pins", nargs="+", default=["SCE"],
                         help="pins that scan_en drives, for --require-scan-enable")

    command = commands.add_parser("same-cells", help="check that two netlists differ by the named cells alone")
    command.add_argument("--patterns-netlist", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--added", nargs="+", required=True)
    command.add_argument("--lib", nargs="+", required=True)

    args = parser.parse_args()
    {"prepare": prepare, "expect": expect, "check": check, "violations": violations,
     "same-cells": same_cells}[args.command](args)


if __name__ == "__main__":
    main()
