#!/usr/bin/env python3
# ==========================================================================
# write_stil.py    STIL file of the scan patterns
# ==========================================================================

import argparse
import csv
import hashlib
import os
import sys

DESIGN        = "hualpen_tsc"
CHAINS        = 8
TABLE         = "scan_cycle"
PERIOD_NS     = 40
STROBE_NS     = 24
CLOCK_RISE_NS = 28
CLOCK_FALL_NS = 38
SETUP_CYCLES  = 4
RESET_CYCLES  = 2
FLUSH         = "0011"

SUPPLY_CELLS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
INPUT_CELLS  = ("sg13g2_IOPadIn",)
OUTPUT_CELLS = ("sg13g2_IOPadOut16mA", "sg13g2_IOPadTriOut16mA")

# Pins held by the test protocol, in setup, shift and capture
SETUP_VALUES   = {"test_mode": "1", "trst_n": "0", "tck": "0", "tms": "0", "rst_n": "1", "scan_en": "0",
                  "clk": "0"}
SHIFT_VALUES   = {"test_mode": "1", "trst_n": "0", "tck": "0", "tms": "0", "rst_n": "1", "scan_en": "1",
                  "clk": "0"}
CAPTURE_VALUES = {"test_mode": "1", "scan_en": "0", "trst_n": "0", "tck": "0", "clk": "P"}

EXPECT_CHARACTER = {"0": "L", "1": "H", "X": "X"}


def fail(message):
    sys.exit(f"write_stil.py: {message}")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def quoted(name):
    if '"' in name:
        fail(f"name {name} holds a double quote")
    return f'"{name}"'


# ==========================================================================
# Maps
# ==========================================================================

def read_csv(path, header):
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != header:
        fail(f"{path} does not start with the header {','.join(header)}")
    return rows[1:]


def read_pad_map(path):
    pads = []
    for row in read_csv(path, ["side", "order", "pad", "cell", "port_or_supply", "x_um", "y_um"]):
        if len(row) != 7:
            fail(f"{path}: line with {len(row)} fields: {','.join(row)}")
        side, order, pad, cell, port = row[:5]
        if cell in SUPPLY_CELLS:
            continue
        if cell in INPUT_CELLS:
            direction = "In"
        elif cell in OUTPUT_CELLS:
            direction = "Out"
        else:
            fail(f"{path}: pad {pad} has the unknown cell {cell}")
        pads.append({"side": side, "order": order, "pad": pad, "cell": cell, "port": port,
                     "direction": direction})
    return pads


# Lockup latches hold a map position but add no shift, so each chain keeps
# its flops apart from its latches.
def read_scan_map(path):
    chains = {}
    for row in read_csv(path, ["chain", "position", "instance", "tree", "scan_in", "scan_out"]):
        if len(row) != 6:
            fail(f"{path}: line with {len(row)} fields: {','.join(row)}")
        index, position, instance, tree, scan_in, scan_out = row
        chain = chains.setdefault(int(index), {"scan_in": scan_in, "scan_out": scan_out, "cells": []})
        if (scan_in, scan_out) != (chain["scan_in"], chain["scan_out"]):
            fail(f"{path}: chain {index} changes its pins at position {position}")
        if int(position) != len(chain["cells"]):
            fail(f"{path}: chain {index} skips to position {position}")
        chain["cells"].append((instance, tree == "lockup"))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain in chains.values():
        chain["flops"] = [instance for instance, lockup in chain["cells"] if not lockup]
        chain["lockups"] = [position for position, (_, lockup) in enumerate(chain["cells"]) if lockup]
    return chains


# ==========================================================================
# Pattern file
# ==========================================================================

class PatternReader:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.lines = [(number, line.rstrip("\n")) for number, line in enumerate(source, 1)
                          if line.strip() and not line.startswith("#")]
        self.index = 0

    def fail(self, number, message):
        fail(f"{self.path}:{number}: {message}")

    def next(self, keyword, count=None):
        if self.index >= len(self.lines):
            fail(f"{self.path}: ends where '{keyword}' is expected")
        number, line = self.lines[self.index]
        self.index += 1
        fields = line.split(" ")
        if fields[0] != keyword:
            self.fail(number, f"'{keyword}' expected: {line}")
        if "" in fields:
            self.fail(number, f"empty field: {line}")
        if count is not None and len(fields) != count + 1:
            self.fail(number, f"'{keyword}' takes {count} fields: {line}")
        return number, fields[1:]

    def peek(self):
        return self.lines[self.index][1].split(" ")[0] if self.index < len(self.lines) else None

    def done(self):
        if self.index < len(self.lines):
            number, line = self.lines[self.index]
            self.fail(number, f"line after the last pattern: {line}")


def check_string(reader, number, text, length, allowed, what):
    if len(text) != length:
        reader.fail(number, f"{what} has {len(text)} characters, {length} expected")
    wrong = set(text) - set(allowed)
    if wrong:
        reader.fail(number, f"{what} holds {''.join(sorted(wrong))}")


def to_integer(reader, number, text):
    if not text.isdigit():
        reader.fail(number, f"{text} is not a count")
    return int(text)


# A chain is written with its flops only, or with every map position where
# the latch positions carry the value of the flop before them.
def chain_bits(reader, number, chain, text, allowed, what):
    flops = len(chain["flops"])
    positions = len(chain["cells"])
    if len(text) == positions and positions != flops:
        check_string(reader, number, text, positions, allowed, what)
        for position in chain["lockups"]:
            if text[position] not in ("X", text[position - 1]):
                reader.fail(number, f"{what} gives the lockup latch at position {position} "
                                    f"{text[position]}, the flop before it {text[position - 1]}")
        return "".join(bit for position, bit in enumerate(text) if position not in chain["lockups"])
    check_string(reader, number, text, flops, allowed, what)
    return text


def read_patterns(path, chains, pads):
    reader = PatternReader(path)
    number, fields = reader.next("format", 2)
    if fields != ["hualpen-scan-patterns", "1"]:
        reader.fail(number, f"unknown format {' '.join(fields)}")
    number, fields = reader.next("design", 1)
    if fields[0] != DESIGN:
        reader.fail(number, f"design {fields[0]}, not {DESIGN}")
    number, netlist = reader.next("netlist", 2)
    number, fields = reader.next("chains", 1)
    if fields[0] != str(CHAINS):
        reader.fail(number, f"{fields[0]} chains, the scan map has {CHAINS}")

    for index in range(CHAINS):
        number, fields = reader.next("chain", 4)
        chain = chains[index]
        if fields[0] != str(index):
            reader.fail(number, f"chain {fields[0]} where chain {index} is expected")
        if fields[1:3] != [chain["scan_in"], chain["scan_out"]]:
            reader.fail(number, f"chain {index} from {fields[1]} to {fields[2]}, the scan map has "
                                f"{chain['scan_in']} to {chain['scan_out']}")
        if fields[3] not in (str(len(chain["flops"])), str(len(chain["cells"]))):
            reader.fail(number, f"chain {index} length {fields[3]}, the scan map has "
                                f"{len(chain['flops'])} flops and {len(chain['cells'])} positions")

    ports = {}
    for keyword, direction in (("inputs", "In"), ("outputs", "Out")):
        number, names = reader.next(keyword)
        mapped = sorted(pad["port"] for pad in pads if pad["direction"] == direction)
        if sorted(names) != mapped:
            reader.fail(number, f"{keyword} {' '.join(names)} differ from the pad map's {' '.join(mapped)}")
        ports[keyword] = names

    number, fields = reader.next("patterns", 1)
    count = to_integer(reader, number, fields[0])
    inputs, outputs = ports["inputs"], ports["outputs"]
    patterns = []
    closed = []
    for index in range(count):
        number, fields = reader.next("pattern", 1)
        if fields[0] != str(index):
            reader.fail(number, f"pattern {fields[0]} where pattern {index} is expected")
        pattern = {"number": index, "load": [], "unload": []}

        for chain_index in range(CHAINS):
            number, fields = reader.next("load", 2)
            if fields[0] != str(chain_index):
                reader.fail(number, f"load of chain {fields[0]} where chain {chain_index} is expected")
            pattern["load"].append(chain_bits(reader, number, chains[chain_index], fields[1], "01",
                                              f"load of chain {chain_index}"))

        number, fields = reader.next("capture", 1)
        check_string(reader, number, fields[0], len(inputs), "01P", "capture")
        for port, value in zip(inputs, fields[0]):
            if port in CAPTURE_VALUES and value != CAPTURE_VALUES[port]:
                reader.fail(number, f"capture puts {value} on {port}, the protocol holds "
                                    f"{CAPTURE_VALUES[port]}")
            if port not in CAPTURE_VALUES and value == "P":
                reader.fail(number, f"capture pulses {port}")
        pattern["capture"] = fields[0]

        number, fields = reader.next("expect", 1)
        check_string(reader, number, fields[0], len(outputs), "01X", "expect")
        pattern["expect"] = fields[0]

        for chain_index in range(CHAINS):
            number, fields = reader.next("unload", 2)
            if fields[0] != str(chain_index):
                reader.fail(number, f"unload of chain {fields[0]} where chain {chain_index} is expected")
            pattern["unload"].append(chain_bits(reader, number, chains[chain_index], fields[1], "01X",
                                                f"unload of chain {chain_index}"))
        patterns.append(pattern)

        # The end line closes each pattern or only the file, the same for all
        if index + 1 < count:
            closed.append(reader.peek() == "end")
            if closed[-1]:
                reader.next("end", 0)
    if len(set(closed)) > 1:
        fail(f"{path}: end lines close some patterns only")
    reader.next("end", 0)
    reader.done()
    return {"netlist": netlist, "inputs": inputs, "outputs": outputs, "patterns": patterns}


# ==========================================================================
# Scan data
# ==========================================================================

# The first character of a string is shifted first and ends in the flop
# next to the scan output, so a load is written reversed behind the padding
# of a short chain, and an unload reversed ahead of its padding.
def scan_in_data(load, depth):
    return "0" * (depth - len(load)) + load[::-1]


def scan_out_data(unload, depth):
    return "".join(EXPECT_CHARACTER[bit] for bit in unload[::-1]) + "X" * (depth - len(unload))


def flush_data(length, depth):
    stream = (FLUSH * (depth // len(FLUSH) + 1))[:depth]
    return stream, "".join(EXPECT_CHARACTER[bit] for bit in stream[depth - length:]) + "X" * (depth - length)


def vector_string(ports, values, default="0"):
    return "".join(values.get(port, default) for port in ports)


# ==========================================================================
# STIL text
# ==========================================================================

def write_stil(out, chains, pads, content):
    inputs, outputs = content["inputs"], content["outputs"]
    depth = max(len(chain["flops"]) for chain in chains.values())
    scan_inputs = [chains[index]["scan_in"] for index in range(CHAINS)]
    scan_outputs = [chains[index]["scan_out"] for index in range(CHAINS)]
    patterns = content["patterns"]
    write = out.write

    def group(ports):
        return "'" + " + ".join(quoted(port) for port in ports) + "'"

    def load_unload(loads, unloads, note):
        write(f"  Ann {{* {note} *}}\n")
        write('  Call "load_unload" {\n')
        for index in range(CHAINS):
            write(f"    {quoted(scan_inputs[index])} = {loads[index]};\n")
        for index in range(CHAINS):
            write(f"    {quoted(scan_outputs[index])} = {unloads[index]};\n")
        write("  }\n")

    write("STIL 1.0;\n\n")
    write("Header {\n")
    title = "stuck-at scan patterns" + (", sample" if content.get("sample") else "")
    write(f'  Title "{DESIGN} {title}";\n')
    write(f'  Source "{content["path"]}";\n')
    write(f"  Ann {{* pattern_file {content['path']} sha256 {content['sha256']} *}}\n")
    write(f"  Ann {{* netlist {content['netlist'][0]} sha256 {content['netlist'][1]} *}}\n")
    write(f"  Ann {{* patterns {len(patterns)} *}}\n")
    if content.get("sample"):
        write(f"  Ann {{* sample of {content['pattern_count']} patterns: {content['sample']} *}}\n")
    write("}\n\n")

    # Signals in pad map order
    write("Signals {\n")
    for pad in pads:
        attributes = ";"
        if pad["port"] in scan_inputs:
            attributes = " { ScanIn; }"
        elif pad["port"] in scan_outputs:
            attributes = " { ScanOut; }"
        write(f"  {quoted(pad['port'])} {pad['direction']}{attributes}"
              f"  // pad {pad['side']} {pad['order']} {pad['pad']}\n")
    write("}\n\n")

    write("SignalGroups {\n")
    write(f'  "all_inputs" = {group(inputs)};\n')
    write(f'  "all_outputs" = {group(outputs)};\n')
    write(f'  "scan_inputs" = {group(scan_inputs)};\n')
    write(f'  "scan_outputs" = {group(scan_outputs)};\n')
    write("}\n\n")

    write("ScanStructures {\n")
    for index in range(CHAINS):
        chain = chains[index]
        write(f'  ScanChain "chain{index}" {{\n')
        write(f"    ScanLength {len(chain['flops'])};\n")
        write(f"    ScanIn {quoted(chain['scan_in'])};\n")
        write(f"    ScanOut {quoted(chain['scan_out'])};\n")
        write("    ScanInversion 0;\n")
        write('    ScanMasterClock "clk";\n')
        for position in chain["lockups"]:
            write(f"    Ann {{* lockup latch {chain['cells'][position][0]} at map position {position} *}}\n")
        write("    ScanCells\n")
        for instance in chain["flops"]:
            write(f"      {quoted(instance)}\n")
        write("    ;\n")
        write("  }\n")
    write("}\n\n")

    write("Timing {\n")
    write(f'  WaveformTable "{TABLE}" {{\n')
    write(f"    Period '{PERIOD_NS}ns';\n")
    write("    Waveforms {\n")
    write("      \"all_inputs\" { 01 { '0ns' D/U; } }\n")
    write(f"      \"clk\" {{ P {{ '0ns' D; '{CLOCK_RISE_NS}ns' U; '{CLOCK_FALL_NS}ns' D; }} }}\n")
    write(f"      \"all_outputs\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}\n")
    write("    }\n")
    write("  }\n")
    write("}\n\n")

    write('PatternBurst "scan_burst" {\n')
    write('  PatList { "scan_patterns"; }\n')
    write("}\n\n")
    write('PatternExec {\n')
    write('  PatternBurst "scan_burst";\n')
    write("}\n\n")

    shift_inputs = vector_string(inputs, SHIFT_VALUES)
    write("Procedures {\n")
    write('  "load_unload" {\n')
    write(f'    W "{TABLE}";\n')
    write(f'    C {{ "all_inputs" = {shift_inputs}; "all_outputs" = {"X" * len(outputs)}; }}\n')
    write(f'    Shift {{ V {{ "scan_inputs" = {"#" * CHAINS}; "scan_outputs" = {"#" * CHAINS}; '
          f'"clk" = P; }} }}\n')
    write("  }\n")
    write('  "capture" {\n')
    write(f'    W "{TABLE}";\n')
    write(f'    V {{ "all_inputs" = {"%" * len(inputs)}; "all_outputs" = {"%" * len(outputs)}; }}\n')
    write("  }\n")
    write("}\n\n")

    # Every input leaves its unknown start value in the first setup cycle,
    # with clk and tck stopped and rst_n and trst_n low, so test_mode rises
    # in reset. rst_n is released with clk still stopped, which test mode
    # allows because it bypasses the reset synchronizers, and the chain
    # test starts with every scan flop at its reset value. trst_n stays low
    # throughout, so the TAP ignores the scan data on tdi.
    setup_inputs = vector_string(inputs, SETUP_VALUES)
    reset_inputs = vector_string(inputs, dict(SETUP_VALUES, rst_n="0"))
    write("MacroDefs {\n")
    write('  "test_setup" {\n')
    write(f'    W "{TABLE}";\n')
    for cycle in range(SETUP_CYCLES):
        values = reset_inputs if cycle < RESET_CYCLES else setup_inputs
        write(f'    V {{ "all_inputs" = {values}; "all_outputs" = {"X" * len(outputs)}; }}\n')
    write("  }\n")
    write("}\n\n")

    # Chain test, then each pattern's capture and its unload overlapped
    # with the next load
    write('Pattern "scan_patterns" {\n')
    write(f'  W "{TABLE}";\n')
    write('  Macro "test_setup";\n')
    flush = [flush_data(len(chains[index]["flops"]), depth) for index in range(CHAINS)]
    load_unload([stream for stream, _ in flush], ["X" * depth] * CHAINS, "chain test load")
    next_loads = ([scan_in_data(load, depth) for load in patterns[0]["load"]] if patterns
                  else ["0" * depth] * CHAINS)
    load_unload(next_loads, [expected for _, expected in flush],
                "chain test unload" + (", load of pattern 0" if patterns else ""))
    for pattern in patterns:
        number = pattern["number"]
        if pattern.get("source", number) != number:
            write(f"  Ann {{* pattern file number {pattern['source']} *}}\n")
        write(f"  Ann {{* pattern {number} *}}\n")
        write('  Call "capture" {\n')
        write(f'    "all_inputs" = {pattern["capture"]};\n')
        expect = "".join(EXPECT_CHARACTER[bit] for bit in pattern["expect"])
        write(f'    "all_outputs" = {expect};\n')
        write("  }\n")
        if number + 1 < len(patterns):
            loads = [scan_in_data(load, depth) for load in patterns[number + 1]["load"]]
            note = f"unload of pattern {number}, load of pattern {number + 1}"
        else:
            loads = ["0" * depth] * CHAINS
            note = f"unload of pattern {number}"
        load_unload(loads, [scan_out_data(unload, depth) for unload in pattern["unload"]], note)
    write("}\n")


# ==========================================================================
# Sample
# ==========================================================================

# FIRST,STEP keeps the first FIRST patterns, then every STEP-th and the
# last one, numbered again from 0. Each pattern keeps its own load and
# capture, so a sample is simulated like the whole set.
def sample_patterns(content, text):
    try:
        first, step = (int(value) for value in text.split(","))
    except ValueError:
        fail(f"--sample {text} is not FIRST,STEP")
    if first < 0 or step < 1:
        fail(f"--sample {text}: FIRST must be at least 0 and STEP at least 1")
    patterns = content["patterns"]
    kept = [pattern for pattern in patterns
            if pattern["number"] < first or pattern["number"] % step == 0
            or pattern["number"] == len(patterns) - 1]
    for index, pattern in enumerate(kept):
        pattern["source"] = pattern["number"]
        pattern["number"] = index
    content["pattern_count"] = len(patterns)
    content["sample"] = f"the first {first}, then one in {step} and the last"
    content["patterns"] = kept


def main():
    parser = argparse.ArgumentParser(description="Write the STIL file of a scan pattern file")
    parser.add_argument("patterns")
    parser.add_argument("--scan-map", default="doc/scan_map.csv")
    parser.add_argument("--pad-map", default="doc/pad_map.csv")
    parser.add_argument("--output", required=True)
    parser.add_argument("--sample", metavar="FIRST,STEP",
                        help="write the first FIRST patterns, then every STEP-th and the last")
    args = parser.parse_args()

    chains = read_scan_map(args.scan_map)
    pads = read_pad_map(args.pad_map)
    for index, chain in chains.items():
        for port, direction in ((chain["scan_in"], "In"), (chain["scan_out"], "Out")):
            if not any(pad["port"] == port and pad["direction"] == direction for pad in pads):
                fail(f"chain {index} uses {port}, which the pad map has not as an {direction.lower()}put")
    content = read_patterns(args.patterns, chains, pads)
    content["path"] = args.patterns
    content["sha256"] = sha256_of(args.patterns)
    if args.sample:
        sample_patterns(content, args.sample)
    for port in list(SETUP_VALUES) + list(CAPTURE_VALUES):
        if port not in content["inputs"]:
            fail(f"{args.patterns} has no input {port}")

    # Written beside and renamed, so a failed run leaves no partial file
    partial = args.output + ".partial"
    with open(partial, "w") as out:
        write_stil(out, chains, pads, content)
    os.replace(partial, args.output)
    print(f"{args.output}: {len(content['patterns'])} patterns, chain test, "
          f"{max(len(chain['flops']) for chain in chains.values())} shifts per load")


if __name__ == "__main__":
    main()
