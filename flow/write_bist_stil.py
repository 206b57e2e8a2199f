#!/usr/bin/env python3
# ==========================================================================
# write_bist_stil.py    STIL file of the memory BIST run
# ==========================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from write_stil import quoted, read_pad_map, read_scan_map  # noqa: E402

DESIGN        = "hualpen_tsc"
TABLE         = "bist_cycle"
PATTERN       = "bist_pattern"
PERIOD_NS     = 9.708
CHANGE_NS     = 0.0
CLOCK_RISE_NS = 2.427
CLOCK_FALL_NS = 7.281
STROBE_NS     = 8.0

# Interface limits
TCK_MIN_PERIOD_NS = 100.0
TMS_CHANGE_NS     = 40.0
RESET_MIN_CYCLES  = 8
TRST_MIN_NS       = 100.0
SPI_MIN_PHASE     = 8
SPI_MISO_RELEASE  = 3
SPI_BITS          = 32

# Opening vectors with clk stopped, 106.8 ns
START_VECTORS = 11

# Defaults of the pattern
TCK_CYCLE     = 11
TCK_HIGH      = 4
SPI_PHASE     = 10
RESET_CYCLES  = 24
SPI_DELAY     = 8
MARGIN_CYCLES = 256

# Registers
REG_CTRL       = 0x0001
REG_STATUS     = 0x0002
STATUS_IDLE    = 0x0001
IR_MBIST_CTRL  = 0b1000
IR_MBIST_STAT  = 0b1001
IR_CAPTURE     = 0b0101
STAT_BITS      = 103
MACROS         = ("u_samp0", "u_samp1", "u_samp2", "u_samp3", "u_base0", "u_base1", "u_img0", "u_img1",
                  "u_perm")
FLAG_NAMES     = ("done", "busy", "refused", "aborted")
FAIL_ADDR_BITS = 10

# March C- on the 1024-word macros: operations per address of each element
MARCH_OPS      = (1, 2, 2, 2, 2, 1)
MARCH_WORDS    = 1024

# Sequencer cycles around the March elements: PREPARE 2 and RISE 1 before,
# FALL 1, LOWER 1, DRAIN 6 and FINISH 1 after, DONE set at the end of FINISH
SEQUENCER_ENTRY = 3
SEQUENCER_EXIT  = 9

# Rising clk edge after the falling tck edge at which a start is taken,
# one later when the edge falls within the first stage's setup time
CROSSING_CYCLES = 6

FIXED_INPUTS = {"test_mode": "0", "scan_en": "0", "afe_sdata[0]": "0", "afe_sdata[1]": "0",
                "afe_sdata[2]": "0", "afe_sdata[3]": "0"}
DRIVEN_INPUTS = ("rst_n", "trst_n", "tck", "tms", "tdi", "spi_sclk", "spi_cs_n", "spi_mosi")
COMPARED_OUTPUTS = ("tdo", "spi_miso")
OUTPUT_CHARACTER = {"0": "L", "1": "H", "X": "X", "Z": "T"}


def fail(message):
    sys.exit(f"write_bist_stil.py: {message}")


def run_cycles():
    return SEQUENCER_ENTRY + MARCH_WORDS * sum(MARCH_OPS) + SEQUENCER_EXIT


def field_of_bit(bit):
    if bit < len(FLAG_NAMES):
        return FLAG_NAMES[bit]
    if bit < len(FLAG_NAMES) + len(MACROS):
        return f"fail_{MACROS[bit - len(FLAG_NAMES)]}"
    return f"fail_addr_{MACROS[(bit - len(FLAG_NAMES) - len(MACROS)) // FAIL_ADDR_BITS]}"


# Passing values: DONE alone. FAIL_ADDR is compared at 0 too, because the
# comparators clear it at the start and load it only on a miscompare.
def passing_status():
    return ["1"] + ["0"] * (STAT_BITS - 1)


# ==========================================================================
# Arguments
# ==========================================================================

def check_arguments(args):
    if args.tck_cycle * PERIOD_NS < TCK_MIN_PERIOD_NS:
        fail(f"a tck cycle of {args.tck_cycle} clk cycles is {args.tck_cycle * PERIOD_NS:.3f} ns, "
             f"shorter than {TCK_MIN_PERIOD_NS:.0f} ns")
    if args.tck_high < 1 or args.tck_high >= args.tck_cycle:
        fail(f"tck high for {args.tck_high} of {args.tck_cycle} clk cycles leaves no high or low phase")
    if args.tck_high * PERIOD_NS > TMS_CHANGE_NS:
        fail(f"tms and tdi change at the falling tck edge, {args.tck_high * PERIOD_NS:.3f} ns after "
             f"the rising edge, later than {TMS_CHANGE_NS:.0f} ns")
    if args.spi_phase < SPI_MIN_PHASE:
        fail(f"spi_sclk high and low for {args.spi_phase} clk cycles, fewer than {SPI_MIN_PHASE}")
    if args.margin < 0:
        fail(f"a wait margin of {args.margin} clk cycles is negative")
    if args.reset_cycles < RESET_MIN_CYCLES:
        fail(f"rst_n low for {args.reset_cycles} clk cycles, fewer than {RESET_MIN_CYCLES}")


# ==========================================================================
# TAP
# ==========================================================================

NEXT_STATE = {
    "TEST_LOGIC_RESET": ("RUN_TEST_IDLE", "TEST_LOGIC_RESET"),
    "RUN_TEST_IDLE":    ("RUN_TEST_IDLE", "SELECT_DR"),
    "SELECT_DR":        ("CAPTURE_DR", "SELECT_IR"),
    "CAPTURE_DR":       ("SHIFT_DR", "EXIT1_DR"),
    "SHIFT_DR":         ("SHIFT_DR", "EXIT1_DR"),
    "EXIT1_DR":         ("PAUSE_DR", "UPDATE_DR"),
    "PAUSE_DR":         ("PAUSE_DR", "EXIT2_DR"),
    "EXIT2_DR":         ("SHIFT_DR", "UPDATE_DR"),
    "UPDATE_DR":        ("RUN_TEST_IDLE", "SELECT_DR"),
    "SELECT_IR":        ("CAPTURE_IR", "TEST_LOGIC_RESET"),
    "CAPTURE_IR":       ("SHIFT_IR", "EXIT1_IR"),
    "SHIFT_IR":         ("SHIFT_IR", "EXIT1_IR"),
    "EXIT1_IR":         ("PAUSE_IR", "UPDATE_IR"),
    "PAUSE_IR":         ("PAUSE_IR", "EXIT2_IR"),
    "EXIT2_IR":         ("SHIFT_IR", "UPDATE_IR"),
    "UPDATE_IR":        ("RUN_TEST_IDLE", "SELECT_DR"),
}


class TapSteps:
    def __init__(self):
        self.steps = []

    def step(self, tms, label, tdi=0):
        self.steps.append({"tms": str(tms), "tdi": str(tdi), "label": label})

    def shift_ir(self, code, label):
        for tms in (1, 1, 0, 0):
            self.step(tms, label)
        for index in range(4):
            self.step(int(index == 3), label, (code >> index) & 1)
        self.step(1, label)
        self.step(0, label)


# Steps the passing chip through the sequence and gives each step's tdo at
# its falling edge, and the step whose falling edge requests the start
def tap_expectations(steps):
    state = "TEST_LOGIC_RESET"
    instruction = None
    ir_bits = []
    dr_bits = []
    requests = []
    for index, step in enumerate(steps):
        if state == "UPDATE_IR":
            instruction = sum(int(bit) << position for position, bit in enumerate(ir_bits))
        if state == "UPDATE_DR" and instruction == IR_MBIST_CTRL and dr_bits[0] == "1":
            requests.append(index)
        if state == "SHIFT_IR":
            step["tdo"] = ir_bits[0]
        elif state == "SHIFT_DR":
            step["tdo"] = dr_bits[0]
        else:
            step["tdo"] = "Z"

        if state == "CAPTURE_IR":
            ir_bits = [str((IR_CAPTURE >> position) & 1) for position in range(4)]
        elif state == "SHIFT_IR":
            ir_bits = ir_bits[1:] + [step["tdi"]]
        elif state == "CAPTURE_DR":
            dr_bits = passing_status() if instruction == IR_MBIST_STAT else ["0"]
        elif state == "SHIFT_DR":
            dr_bits = dr_bits[1:] + [step["tdi"]]
        state = NEXT_STATE[state][int(step["tms"])]
    return requests


# ==========================================================================
# Vectors
# ==========================================================================

class Vectors:
    def __init__(self, count):
        self.count = count
        self.level = {port: [value] * count for port, value in FIXED_INPUTS.items()}
        for port in DRIVEN_INPUTS:
            self.level[port] = ["0"] * count
        self.level["clk"] = ["P"] * count
        self.expect = {port: ["X"] * count for port in COMPARED_OUTPUTS}
        self.label = [None] * count

    def hold(self, port, first, last, value):
        self.level[port][first:last] = [value] * (last - first)

    def name(self, first, last, label):
        self.label[first:last] = [label] * (last - first)

    # Copies of the first vector with clk stopped, ahead of the rest
    def open(self, count, label):
        for port, levels in self.level.items():
            levels[:0] = ["0" if port == "clk" else levels[0]] * count
        for levels in self.expect.values():
            levels[:0] = ["X"] * count
        self.label[:0] = [label] * count
        self.count += count


def spi_length(phase):
    return (2 * SPI_BITS + 1) * phase


# One transaction from START: spi_cs_n falls with the first bit on
# spi_mosi, spi_miso is compared in the last cycle before each rising
# spi_sclk edge, and spi_cs_n rises one phase after the last falling edge.
def spi_transaction(vectors, start, phase, read, address, data):
    word = (int(read) << 31) | (address << 16) | (0 if read else data)
    rising = [start + phase + 2 * phase * index for index in range(SPI_BITS)]
    falling = [edge + phase for edge in rising]
    end = start + spi_length(phase)
    vectors.hold("spi_cs_n", start, end, "0")
    for index in range(SPI_BITS):
        vectors.hold("spi_sclk", rising[index], falling[index], "1")
        first = start if index == 0 else falling[index - 1]
        vectors.hold("spi_mosi", first, falling[index], str((word >> (31 - index)) & 1))
        value = (data >> (31 - index)) & 1 if read and index >= 16 else 0
        vectors.expect["spi_miso"][rising[index] - 1] = str(value)
    return end


def build(args):
    cycle, high = args.tck_cycle, args.tck_high
    low = cycle - high
    run = run_cycles()
    wait_steps = math.ceil((CROSSING_CYCLES + run + args.margin) / cycle)

    # TAP sequence after the SPI accesses
    tap = TapSteps()
    tap.step(0, "mbist_start")
    tap.shift_ir(IR_MBIST_CTRL, "mbist_start")
    for tms in (1, 0, 0):
        tap.step(tms, "mbist_start")
    tap.step(1, "mbist_start", 1)
    tap.step(1, "mbist_start")
    for _ in range(wait_steps):
        tap.step(0, "wait")
    tap.shift_ir(IR_MBIST_STAT, "mbist_stat")
    for tms in (1, 0, 0):
        tap.step(tms, "mbist_stat")
    for bit in range(STAT_BITS):
        tap.step(int(bit == STAT_BITS - 1), field_of_bit(bit))
    tap.step(1, "mbist_stat")
    tap.step(0, "mbist_stat")
    tap.step(0, "end")

    # Reset, with trst_n released in the middle of a low tck phase
    trst_release = next(vector for vector in range(args.reset_cycles, args.reset_cycles + cycle)
                        if vector % cycle == low // 2)
    if trst_release * PERIOD_NS < TRST_MIN_NS:
        fail(f"trst_n low for {trst_release * PERIOD_NS:.3f} ns, shorter than {TRST_MIN_NS:.0f} ns")
    spi_start = args.reset_cycles + SPI_DELAY
    transactions = ((False, REG_CTRL, 0x0000), (True, REG_STATUS, STATUS_IDLE))
    spi_end = spi_start + len(transactions) * (spi_length(args.spi_phase) + 2 * args.spi_phase)

    tap_first = math.ceil(spi_end / cycle)
    steps = [{"tms": "1", "tdi": "0", "label": None} for _ in range(tap_first)] + tap.steps
    requests = tap_expectations(steps)
    if len(requests) != 1 or steps[requests[0]]["label"] != "wait":
        fail(f"the sequence requests {len(requests)} starts, not one at the start of the wait")
    vectors = Vectors(len(steps) * cycle)

    # Inputs
    vectors.hold("rst_n", args.reset_cycles, vectors.count, "1")
    vectors.hold("trst_n", trst_release, vectors.count, "1")
    vectors.hold("spi_cs_n", 0, vectors.count, "1")
    # tck stays stopped until trst_n is released. The steps before hold
    # tms high in Test-Logic-Reset, so they change nothing without it.
    for index, step in enumerate(steps):
        first = index * cycle
        if first + low > trst_release:
            vectors.hold("tck", first + low, first + cycle, "1")
        vectors.hold("tms", first, first + cycle, step["tms"])
        vectors.hold("tdi", first, first + cycle, step["tdi"])
    start = spi_start
    for read, address, data in transactions:
        end = spi_transaction(vectors, start, args.spi_phase, read, address, data)
        start = end + 2 * args.spi_phase

    # tdo once per tck cycle before its rising edge, and spi_miso there
    # too while it is released
    for index, step in enumerate(steps):
        strobe = index * cycle + low - 1
        vectors.expect["tdo"][strobe] = step["tdo"]
        released = vectors.level["spi_cs_n"][max(0, strobe - SPI_MISO_RELEASE):strobe + 1]
        if strobe > SPI_MISO_RELEASE and all(level == "1" for level in released):
            vectors.expect["spi_miso"][strobe] = "Z"

    # Labels
    vectors.name(0, spi_start, "reset")
    vectors.name(spi_start, tap_first * cycle, "spi_idle")
    for index in range(tap_first, len(steps)):
        vectors.name(index * cycle, (index + 1) * cycle, steps[index]["label"])

    # Every input leaves its unknown start value with clk and tck stopped
    # and both resets low. rst_n then needs clk edges, because the divider
    # clears only at a clk edge while the core reset is low and the core
    # synchronizer releases only on clk, so clk starts with rst_n still low.
    # trst_n is released with tck stopped.
    vectors.open(START_VECTORS, "start")

    summary = {
        "tck_cycle": cycle, "tck_high": high, "spi_phase": args.spi_phase, "run": run,
        "crossing": CROSSING_CYCLES, "margin": args.margin, "wait_steps": wait_steps,
        "wait_cycles": wait_steps * cycle, "request": START_VECTORS + requests[0] * cycle,
        "vectors": vectors.count, "trst_release": START_VECTORS + trst_release, "start": START_VECTORS,
        "reset_cycles": args.reset_cycles,
    }
    return vectors, summary


# ==========================================================================
# STIL text
# ==========================================================================

def port_order(ports):
    return sorted(ports, key=lambda port: ("[" in port, port.split("[")[0],
                                           int(port.split("[")[1][:-1]) if "[" in port else 0))


def check_ports(pads, vectors):
    inputs = {pad["port"] for pad in pads if pad["direction"] == "In"}
    outputs = {pad["port"] for pad in pads if pad["direction"] == "Out"}
    differ = sorted(inputs ^ set(vectors.level)) + sorted(set(vectors.expect) - outputs)
    if differ:
        fail(f"the pad map and the pattern differ in {' '.join(differ)}")


def write_stil(out, chains, pads, vectors, summary):
    inputs = port_order(pad["port"] for pad in pads if pad["direction"] == "In")
    outputs = port_order(pad["port"] for pad in pads if pad["direction"] == "Out")
    scan_inputs = [chains[index]["scan_in"] for index in sorted(chains)]
    scan_outputs = [chains[index]["scan_out"] for index in sorted(chains)]
    write = out.write

    def group(ports):
        return "'" + " + ".join(quoted(port) for port in ports) + "'"

    write("STIL 1.0;\n\n")
    write("Header {\n")
    write(f'  Title "{DESIGN} memory BIST";\n')
    write(f"  Ann {{* clk {PERIOD_NS} ns, tck {summary['tck_cycle']} clk cycles "
          f"({summary['tck_high']} high), spi_sclk {2 * summary['spi_phase']} clk cycles *}}\n")
    write(f"  Ann {{* wait {summary['wait_cycles']} clk cycles: crossing {summary['crossing']}, "
          f"run {summary['run']}, margin {summary['wait_cycles'] - summary['crossing'] - summary['run']} *}}\n")
    write(f"  Ann {{* start {summary['start']} vectors with clk stopped, rst_n low to vector "
          f"{summary['start'] + summary['reset_cycles']}, trst_n low to vector {summary['trst_release']} *}}\n")
    write(f"  Ann {{* vectors {summary['vectors']} *}}\n")
    write("}\n\n")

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

    write("Timing {\n")
    write(f'  WaveformTable "{TABLE}" {{\n')
    write(f"    Period '{PERIOD_NS}ns';\n")
    write("    Waveforms {\n")
    write(f"      \"all_inputs\" {{ 01 {{ '{CHANGE_NS:g}ns' D/U; }} }}\n")
    write(f"      \"clk\" {{ P {{ '0ns' D; '{CLOCK_RISE_NS}ns' U; '{CLOCK_FALL_NS}ns' D; }} }}\n")
    write(f"      \"all_outputs\" {{ LHXT {{ '0ns' X; '{STROBE_NS:g}ns' L/H/X/T; }} }}\n")
    write("    }\n")
    write("  }\n")
    write("}\n\n")

    write('PatternBurst "bist_burst" {\n')
    write(f'  PatList {{ "{PATTERN}"; }}\n')
    write("}\n\n")
    write("PatternExec {\n")
    write('  PatternBurst "bist_burst";\n')
    write("}\n\n")

    write(f'Pattern "{PATTERN}" {{\n')
    write(f'  W "{TABLE}";\n')
    label = None
    for vector in range(vectors.count):
        if vectors.label[vector] != label:
            label = vectors.label[vector]
            write(f"  Ann {{* {label} *}}\n")
        levels = "".join(vectors.level[port][vector] for port in inputs)
        expects = "".join(OUTPUT_CHARACTER[vectors.expect[port][vector]] if port in vectors.expect else "X"
                          for port in outputs)
        write(f'  V {{ "all_inputs" = {levels}; "all_outputs" = {expects}; }}\n')
    write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the STIL file of the memory BIST run")
    parser.add_argument("--scan-map", default="doc/scan_map.csv")
    parser.add_argument("--pad-map", default="doc/pad_map.csv")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tck-cycle", type=int, default=TCK_CYCLE, metavar="CYCLES",
                        help="clk cycles of one tck cycle")
    parser.add_argument("--tck-high", type=int, default=TCK_HIGH, metavar="CYCLES",
                        help="clk cycles of the high tck phase")
    parser.add_argument("--spi-phase", type=int, default=SPI_PHASE, metavar="CYCLES",
                        help="clk cycles of each spi_sclk phase")
    parser.add_argument("--reset-cycles", type=int, default=RESET_CYCLES, metavar="CYCLES",
                        help="clk cycles with rst_n low")
    parser.add_argument("--margin", type=int, default=MARGIN_CYCLES, metavar="CYCLES",
                        help="clk cycles of the wait beyond the crossing and the run")
    args = parser.parse_args()
    check_arguments(args)
    for path in (args.scan_map, args.pad_map):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    chains = read_scan_map(args.scan_map)
    pads = read_pad_map(args.pad_map)
    vectors, summary = build(args)
    check_ports(pads, vectors)

    partial = args.output + ".partial"
    with open(partial, "w") as out:
        write_stil(out, chains, pads, vectors, summary)
    os.replace(partial, args.output)
    print(f"{args.output}: {summary['vectors']} vectors, {summary['vectors'] * PERIOD_NS / 1000:.2f} us, "
          f"wait {summary['wait_cycles']} clk cycles from the start request at vector {summary['request']}")


if __name__ == "__main__":
    main()
