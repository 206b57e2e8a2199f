#!/usr/bin/env python3
# ==========================================================================
# plant_stuck.py    Stuck-at faults planted in the netlist
# ==========================================================================
"""Pick detected faults from the pattern generator's fault list, tie each one
into a copy of the netlist and require the pattern simulation of its slice
to fail with a mismatch. With --tap-faults the faults come from the fault
simulation of the TAP test, one for each part of the TAP, and each copy runs
the whole TAP test."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")
DIRECTION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(\w+)\s*;")

# Pin direction and stuck value of the picks, taken in turn by the units
ROUNDS = (("input", "0"), ("output", "1"), ("input", "1"), ("output", "0"))
CHAIN_PICKS = 4


def fail(message):
    sys.exit(f"plant_stuck.py: {message}")


def key(site, value):
    return hashlib.sha256(f"{site} {value}".encode()).hexdigest()


# ==========================================================================
# Inputs
# ==========================================================================

def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    directions.setdefault(module, {})
                    continue
                match = DIRECTION.match(line)
                if match and module:
                    directions[module][match.group(2)] = match.group(1)
    return directions


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.instances = {}
        self.pads = {}
        start = None
        for number, line in enumerate(self.lines):
            if start is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    start = number
                    cell, name = match.group(1), match.group(2).lstrip("\\")
            if start is not None and line.rstrip().endswith(");"):
                self.instances[name] = (cell, start, number)
                if cell.startswith("sg13g2_IOPad"):
                    port = re.search(r"\.pad\(([^()]*)\)", " ".join(self.lines[start:number + 1]))
                    if port:
                        self.pads[port.group(1).strip()] = name
                start = None
        self.end = max(number for number, line in enumerate(self.lines) if line.strip() == "endmodule")

    def statement(self, name):
        cell, first, last = self.instances[name]
        return cell, first, last, "\n".join(self.lines[first:last + 1])


# Lines are: site, stuck value, unit, class, first detecting pattern (a
# number, chain or -) and the rule that decided the class
def read_faults(path):
    faults = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6 or fields[1] not in ("0", "1"):
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            site, value, unit, fault_class, first, _ = fields
            if fault_class == "detected" and not first.isdigit() \
                    or fault_class == "chain" and first != "chain" \
                    or fault_class not in ("detected", "chain") and first != "-":
                fail(f"{path}:{number}: class {fault_class} with first pattern {first}")
            faults.append({"site": site.lstrip("\\"), "value": value, "unit": unit,
                           "class": fault_class, "first": first})
    if not faults:
        fail(f"{path} holds no fault")
    return faults


def read_slices(path):
    slices = []
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                continue
            index, first, last, cycles, vectors = line.split()
            slices.append((int(index), int(first), int(last), int(cycles), vectors))
    if not slices:
        fail(f"{path} lists no slice")
    return slices


# ==========================================================================
# Selection
# ==========================================================================

def pin_of(fault, netlist, directions):
    """Return the instance, pin and direction of a fault, or the port."""
    site = fault["site"]
    if "/" not in site:
        if site not in netlist.pads:
            fail(f"fault site {site} is neither a cell pin nor a padded port")
        return None, site, "port"
    instance, pin = site.rsplit("/", 1)
    if instance not in netlist.instances:
        fail(f"fault site {site}: no instance {instance} in {netlist.path}")
    cell = netlist.instances[instance][0]
    direction = directions.get(cell, {}).get(pin)
    if direction is None:
        fail(f"fault site {site}: cell {cell} has no pin {pin} in the cell models")
    return instance, pin, direction


def select(faults, netlist, directions, count):
    """Chain test faults first, then one fault of each unit for each pin
    direction and stuck value, the units starting at different rounds, and
    always the fault of the lowest sha256 of its site and value, so that
    the pick is fixed and spread."""
    detected = [fault for fault in faults if fault["class"] in ("detected", "chain")]
    for fault in detected:
        fault["instance"], fault["pin"], fault["direction"] = pin_of(fault, netlist, directions)
        fault["key"] = key(fault["site"], fault["value"])

    chosen = []
    chain = sorted((fault for fault in detected if fault["first"] == "chain"), key=lambda fault: fault["key"])
    for value in ("0", "1"):
        chosen += [fault for fault in chain if fault["value"] == value][:CHAIN_PICKS // 2]

    patterned = sorted((fault for fault in detected if fault["first"] != "chain"), key=lambda fault: fault["key"])
    units = sorted({fault["unit"] for fault in patterned})
    for turn in range(len(ROUNDS)):
        for order, unit in enumerate(units):
            direction, value = ROUNDS[(order + turn) % len(ROUNDS)]
            for fault in patterned:
                if fault["unit"] == unit and fault["value"] == value \
                        and (fault["direction"] == direction or fault["direction"] == "port") \
                        and fault not in chosen:
                    chosen.append(fault)
                    break
    for fault in patterned + chain:
        if len(chosen) >= count:
            break
        if fault not in chosen:
            chosen.append(fault)
    return chosen[:count]


# ==========================================================================
# Planting
# ==========================================================================

def connection(text, pin):
    """Return the span of the expression connected to .pin( in text."""
    match = re.search(r"\.%s\s*\(" % re.escape(pin), text)
    if not match:
        return None
    start = match.end()
    depth = 1
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return start, position
        position += 1
    return None


def plant(netlist, fault, path):
    value = f"1'b{fault['value']}"
    lines = list(netlist.lines)
    if fault["direction"] == "port":
        instance, pin = netlist.pads[fault["site"]], "pad"
        cell = netlist.instances[instance][0]
        direction = "input" if cell == "sg13g2_IOPadIn" else "output"
    else:
        instance, pin, direction = fault["instance"], fault["pin"], fault["direction"]
    cell, first, last, text = netlist.statement(instance)
    span = connection(text, pin)
    if span is None:
        fail(f"{fault['site']}: pin {pin} is not connected in {instance}")
    net = text[span[0]:span[1]].strip()
    if not net or net.startswith("1'b"):
        fail(f"{fault['site']}: pin {pin} carries '{net}', no net to tie")
    if direction == "input":
        text = text[:span[0]] + value + text[span[1]:]
        extra = []
    else:
        text = text[:span[0]] + text[span[1]:]
        extra = [f" assign {net} = {value};"]
    lines[first:last + 1] = text.split("\n")
    shift = len(text.split("\n")) - (last - first + 1)
    end = netlist.end + shift
    lines[end:end] = extra
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return net


# ==========================================================================
# Runs
# ==========================================================================

def slice_of(fault, slices):
    if fault["first"] == "chain":
        return slices[0]
    number = int(fault["first"])
    for entry in slices:
        if entry[1] <= number < entry[2]:
            return entry
    fail(f"{fault['site']} stuck-at {fault['value']}: pattern {number} is in no slice")


def run_one(index, fault, netlist, slices, args):
    entry = slice_of(fault, slices)
    stem = os.path.join(args.work, f"fault_{index:03d}")
    planted = stem + ".v"
    net = plant(netlist, fault, planted)
    command = args.simulate.format(netlist=planted, vectors=entry[4])
    start = time.time()
    with open(stem + ".log", "w") as log:
        status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(stem + ".log") as log:
        text = log.read()
    mismatch = re.search(r"MISMATCH (cycle \d+ \([^)]*\) port \S+ expected \S+ seen \S+)", text)
    if status != 0 and mismatch:
        verdict = "DETECTED"
        detail = mismatch.group(1)
        os.remove(planted)
    elif status == 0 and re.search(r"^PATTERNS PASS", text, re.MULTILINE):
        verdict = "PASSED"
        detail = "the slice passed with the fault planted"
    else:
        verdict = "BROKEN"
        lines = [line for line in text.split("\n") if line.strip()]
        detail = f"exit {status}, no mismatch: {lines[-1] if lines else 'empty log'}"
    return index, fault, net, entry, verdict, detail, seconds


# ==========================================================================
# TAP test
# ==========================================================================

# Parts of the TAP, each as a test on the register that the fault reaches,
# the label of the cycle that first sees it and the unit, with the pin
# direction and stuck value tried first
TAP_PARTS = (
    ("instruction shift",   lambda f: f["register"] == "ir_shift",                                   ("input", "0")),
    ("instruction update",  lambda f: f["register"] == "instruction",                                ("output", "1")),
    ("state machine",       lambda f: f["register"] == "state",                                      ("input", "1")),
    ("reset controller",    lambda f: f["register"] == "tap_reset",                                  ("output", "0")),
    ("IDCODE",              lambda f: f["register"] == "dr_shift" and f["label"].startswith("idcode"), ("input", "0")),
    ("bypass",              lambda f: f["register"] == "dr_shift" and f["label"].startswith("bypass"), ("output", "1")),
    ("MBIST status",        lambda f: f["register"] == "dr_shift" and f["label"].startswith("mbist"),  ("input", "1")),
    ("tdo path",            lambda f: f["register"] in ("tdo", "tdo_en", "port:tdo"),                ("output", "0")),
    ("tdo enable",          lambda f: f["register"] == "tdo_en",                                     ("input", "1")),
    ("TAP inputs",          lambda f: f["unit"] in ("top", "port") and not TDO_REGISTER.search(f["register"]),
                            ("input", "0")),
)
TDO_REGISTER = re.compile(r"^port:tdo$|(^|/)tdo(_en)?$")


# Lines are: site, stuck value, unit, class, first, rule, class of the scan
# run, TAP test result, its first detecting cycle and the register reached
def read_tap_faults(path):
    faults = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 10 or fields[1] not in ("0", "1"):
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            site, value, unit, _, _, _, _, result, cycle, register = fields
            if result not in ("detected", "possible", "not_activated", "not_observed", "-") \
                    or (result in ("detected", "possible")) != cycle.isdigit():
                fail(f"{path}:{number}: TAP result {result} with cycle {cycle}")
            if result.startswith("not_"):
                result = "not_detected"
            if result in ("detected", "not_detected"):
                faults.append({"site": site.lstrip("\\"), "value": value, "unit": unit, "result": result,
                               "cycle": int(cycle) if result == "detected" else -1, "register": register})
    if not any(fault["result"] == "detected" for fault in faults):
        fail(f"{path} holds no fault that the TAP test detects")
    return faults


def read_labels(path):
    labels = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                if int(fields[0]) != len(labels):
                    fail(f"{path}: cycle {fields[0]} out of order")
                labels.append(fields[1])
    if not labels:
        fail(f"{path} holds no cycle")
    return labels


def select_tap(faults, netlist, directions, labels, count):
    """One fault of each part of the TAP, of the lowest sha256 of its site
    and value among those with the preferred pin direction and stuck value,
    or among all of the part; then further parts in turn up to count."""
    for fault in faults:
        fault["instance"], fault["pin"], fault["direction"] = pin_of(fault, netlist, directions)
        fault["key"] = key(fault["site"], fault["value"])
        if fault["cycle"] >= len(labels):
            fail(f"{fault['site']} stuck-at {fault['value']}: cycle {fault['cycle']} is not in the vector file")
        fault["label"] = labels[fault["cycle"]] if fault["cycle"] >= 0 else "-"
    faults = sorted((fault for fault in faults if fault["result"] == "detected"), key=lambda fault: fault["key"])
    chosen = []
    for turn in range(count):
        for part, test, (direction, value) in TAP_PARTS:
            if len(chosen) >= count:
                break
            members = [fault for fault in faults if test(fault) and fault not in chosen]
            if turn:
                value = "1" if value == "0" else "0"
            preferred = [fault for fault in members if fault["value"] == value
                         and fault["direction"] in (direction, "port")]
            pick = (preferred or members)[:1]
            for fault in pick:
                fault["part"] = part
            chosen += pick
        if len(chosen) >= count:
            break
    return chosen[:count]


def select_undetected(faults, netlist, directions, count):
    """Faults of the TAP and its pins that the fault simulation leaves
    undetected, of the lowest sha256 of their site and value."""
    left = [fault for fault in faults if fault["result"] == "not_detected"
            and fault["unit"] in ("u_core/u_jtag_tap", "top", "port")]
    for fault in left:
        fault["instance"], fault["pin"], fault["direction"] = pin_of(fault, netlist, directions)
        fault["key"] = key(fault["site"], fault["value"])
        fault["label"] = "-"
        fault["part"] = "undetected"
    return sorted(left, key=lambda fault: fault["key"])[:count]


def run_tap_one(index, fault, netlist, args):
    stem = os.path.join(args.work, f"fault_{index:03d}")
    os.makedirs(stem, exist_ok=True)
    planted = stem + ".v"
    net = plant(netlist, fault, planted)
    command = args.simulate.format(netlist=planted, dir=stem)
    start = time.time()
    with open(stem + ".log", "w") as log:
        status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = ""
    if os.path.exists(os.path.join(stem, "tap_sim.log")):
        with open(os.path.join(stem, "tap_sim.log")) as log:
            text = log.read()
    mismatch = re.search(r"MISMATCH cycle (\d+) \(([^)]*)\) port (\S+) expected (\S+) seen (\S+)", text)
    if fault["result"] == "not_detected" and (status == 0 or mismatch):
        # a check of the fault simulation's own misses, which fail no run
        if status == 0 and re.search(r"^PINS PASS", text, re.MULTILINE):
            verdict, detail = "AGREES", "the TAP test passed with the fault planted"
        else:
            verdict, detail = "MISSED", mismatch.group(0) if mismatch else f"exit {status}"
    elif status != 0 and mismatch:
        seen = int(mismatch.group(1))
        detail = mismatch.group(0)
        if seen > fault["cycle"]:
            verdict = "LATE"
            detail += f", the fault simulation gives cycle {fault['cycle']}"
        else:
            verdict = "DETECTED"
            if seen < fault["cycle"]:
                detail += f", before cycle {fault['cycle']} of the fault simulation"
            os.remove(planted)
    elif status == 0 and re.search(r"^PINS PASS", text, re.MULTILINE):
        verdict = "PASSED"
        detail = "the TAP test passed with the fault planted"
    else:
        verdict = "BROKEN"
        lines = [line for line in text.split("\n") if line.strip()]
        detail = f"exit {status}, no mismatch: {lines[-1] if lines else 'no testbench log'}"
    return index, fault, net, verdict, detail, seconds


def main_tap(args):
    os.makedirs(args.work, exist_ok=True)
    directions = read_directions(args.models)
    netlist = Netlist(args.netlist)
    faults = read_tap_faults(args.tap_faults)
    labels = read_labels(args.vectors)
    chosen = select_tap(faults, netlist, directions, labels, args.count)
    if len(chosen) < args.count:
        fail(f"only {len(chosen)} faults of the TAP parts to plant, {args.count} asked")
    parts = sorted({fault["part"] for fault in chosen})
    chosen += select_undetected(faults, netlist, directions, args.undetected)

    with open(os.path.join(args.work, "planted.txt"), "w") as out:
        out.write("# index site value unit direction part register first_cycle label\n")
        for index, fault in enumerate(chosen):
            out.write(f"{index} {fault['site']} {fault['value']} {fault['unit']} {fault['direction']} "
                      f"{fault['part'].replace(' ', '_')} {fault['register']} {fault['cycle']} {fault['label']}\n")
    print(f"{len(chosen)} faults of {len(parts)} parts of the TAP from {args.tap_faults}, list in "
          f"{os.path.join(args.work, 'planted.txt')}")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_tap_one, index, fault, netlist, args) for index, fault in enumerate(chosen)]
        for future in concurrent.futures.as_completed(futures):
            index, fault, net, verdict, detail, seconds = future.result()
            first = f"cycle {fault['cycle']} ({fault['label']})" if fault["cycle"] >= 0 else "not detected"
            print(f"fault {index:3d}  {fault['site']} stuck-at {fault['value']}  {fault['direction']}  "
                  f"{fault['part']}  {first}  {verdict}  {detail}  {seconds:.0f} s", flush=True)
            results.append((index, fault, verdict))

    missed = [result for result in results if result[2] == "MISSED"]
    for index, fault, _ in sorted(missed, key=lambda result: result[0]):
        print(f"MISSED BY THE FAULT SIMULATION: {fault['site']} stuck-at {fault['value']} ({fault['unit']})")
    broken_checks = [result for result in results if result[1]["result"] != "detected" and result[2] == "BROKEN"]
    if args.undetected:
        print(f"UNDETECTED {len(results) - args.count} faults planted that the fault simulation leaves: "
              f"{len(missed)} failed the TAP test all the same, {len(broken_checks)} runs broken")
    results = [result for result in results if result[1]["result"] == "detected"]
    bad = sorted((result for result in results if result[2] != "DETECTED"), key=lambda result: result[0])
    for index, fault, verdict in bad + broken_checks:
        print(f"PLANTED FAULT {verdict}: {fault['site']} stuck-at {fault['value']} ({fault['part']}), "
              f"which the fault simulation gives as {fault['result']}"
              + (f" in cycle {fault['cycle']}" if fault["cycle"] >= 0 else ""))
    detected = len(results) - len(bad)
    print(f"PLANTED {len(results)} faults in {len(parts)} parts of the TAP: {detected} detected, "
          f"{sum(1 for result in bad if result[2] == 'PASSED')} not detected, "
          f"{sum(1 for result in bad if result[2] == 'LATE')} detected later than simulated, "
          f"{sum(1 for result in bad if result[2] == 'BROKEN')} runs broken")
    if bad or broken_checks:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Plant detected stuck-at faults and simulate their slices")
    parser.add_argument("--faults", help="fault list of the pattern generator")
    parser.add_argument("--tap-faults", help="fault list of the TAP test's fault simulation")
    parser.add_argument("--vectors", help="vector file of the TAP test, for the cycle labels")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell model files, for pin directions")
    parser.add_argument("--slices", help="slices.txt of the vector files")
    parser.add_argument("--work", required=True, help="folder of the planted netlists and logs")
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--undetected", type=int, default=0,
                        help="with --tap-faults, also plant this many faults that the simulation leaves undetected")
    parser.add_argument("--simulate", required=True,
                        help="command line with {netlist} and {vectors}, or {netlist} and {dir} for the "
                             "TAP test, run by the shell")
    args = parser.parse_args()
    if args.tap_faults:
        if not args.vectors or args.faults or args.slices:
            fail("--tap-faults takes --vectors, and neither --faults nor --slices")
        main_tap(args)
        return
    if not args.faults or not args.slices:
        fail("--faults and --slices are required")

    os.makedirs(args.work, exist_ok=True)
    directions = read_directions(args.models)
    netlist = Netlist(args.netlist)
    faults = read_faults(args.faults)
    slices = read_slices(args.slices)
    chosen = select(faults, netlist, directions, args.count)
    if len(chosen) < args.count:
        fail(f"only {len(chosen)} detected faults to plant, {args.count} asked")
    units = sorted({fault["unit"] for fault in chosen})

    with open(os.path.join(args.work, "planted.txt"), "w") as out:
        out.write("# index site value unit direction first_pattern\n")
        for index, fault in enumerate(chosen):
            out.write(f"{index} {fault['site']} {fault['value']} {fault['unit']} {fault['direction']} "
                      f"{fault['first']}\n")
    print(f"{len(chosen)} faults of {len(units)} units from {args.faults}, list in "
          f"{os.path.join(args.work, 'planted.txt')}")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, index, fault, netlist, slices, args)
                   for index, fault in enumerate(chosen)]
        for future in concurrent.futures.as_completed(futures):
            index, fault, net, entry, verdict, detail, seconds = future.result()
            first = "chain test" if fault["first"] == "chain" else f"pattern {fault['first']}"
            print(f"fault {index:3d}  {fault['site']} stuck-at {fault['value']}  {fault['direction']}  "
                  f"{fault['unit']}  {first}  slice {entry[0]}  {verdict}  {detail}  {seconds:.0f} s",
                  flush=True)
            results.append((index, fault, verdict))

    passed = [result for result in results if result[2] == "PASSED"]
    broken = [result for result in results if result[2] == "BROKEN"]
    for index, fault, _ in sorted(passed, key=lambda result: result[0]):
        print(f"PLANTED FAULT NOT DETECTED: {fault['site']} stuck-at {fault['value']} ({fault['unit']}), "
              f"which the fault list gives as detected by "
              f"{'the chain test' if fault['first'] == 'chain' else 'pattern ' + fault['first']}")
    detected = len(results) - len(passed) - len(broken)
    print(f"PLANTED {len(results)} faults in {len(units)} units: {detected} detected, "
          f"{len(passed)} not detected, {len(broken)} runs broken")
    if passed or broken:
        sys.exit(1)


if __name__ == "__main__":
    main()
