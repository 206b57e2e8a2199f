#!/usr/bin/env python3
# ==========================================================================
# write_tap_stil.py    STIL file of the TAP test
# ==========================================================================

import argparse
import os
import sys

from write_stil import read_pad_map, quoted

DESIGN  = "hualpen_tsc"
TABLE   = "tap_cycle"
PATTERN = "tap_test"
BURST   = "tap_burst"

# tck at 10 MHz. tms and tdi may change up to 40 ns after a rising tck
# edge. They change at 0 ns, 40 ns after the rise at 60 ns of the cycle
# before, so they are tested at the 60 ns of setup that this leaves. The
# pulse must end within its cycle, so tck is high for 35 ns only. tdo
# changes on the falling edge and must be valid 40 ns before the next rise,
# which at the 50% duty cycle of the timing budget is 10 ns after the fall.
# It is strobed at 5 ns, 10 ns after the fall at 95 ns of the cycle before,
# because a strobe 40 ns before the rise would allow it 25 ns here.
PERIOD_NS   = 100
CHANGE_NS   = 0
TCK_RISE_NS = 60
TCK_FALL_NS = 95
STROBE_NS   = 5

# Hualpen-TSC interface specification, section 7
IDCODE_VALUE  = 0x275C0001
IR_BITS       = 4
IR_CAPTURE    = 0b0101
IR_IDCODE     = 0b0001
IR_MBIST_CTRL = 0b1000
IR_MBIST_STAT = 0b1001
IR_BYPASS     = 0b1111
UNLISTED      = (0b0011, 0b1011)

# MBIST_STAT as read, least significant bit first. rst_n is low throughout,
# and a read during or after rst_n returns the reset value, 0 in every
# field (interface specification, section 3.2, and integration notes,
# section 7.2). Nothing sets a field after it: the one Update-DR of
# MBIST_CTRL shifts a 0 and falls in rst_n low, which ignores a start
# without setting REFUSED, and ABORTED is set only when a TAP reset ends a
# run in progress.
STAT_FIELDS = (
    # name        first  bits  value
    ("DONE",          0,    1, 0),
    ("BUSY",          1,    1, 0),
    ("REFUSED",       2,    1, 0),
    ("ABORTED",       3,    1, 0),
    ("FAIL",          4,    9, 0),
    ("FAIL_ADDR",    13,   90, 0),
)
STAT_BITS = 103

# Pins held for the whole test. The core stays in reset with clk stopped:
# rst_n clears MBIST_STAT at once, without a clk edge (interface
# specification, section 3.2), and the status is read through the TAP
# alone, so the test needs no core clock and no tck against clk timing.
HELD = {"clk": "0", "rst_n": "0", "test_mode": "0", "scan_en": "0",
        "afe_sdata[0]": "0", "afe_sdata[1]": "0", "afe_sdata[2]": "0", "afe_sdata[3]": "0",
        "spi_sclk": "0", "spi_cs_n": "1", "spi_mosi": "0"}
TAP_INPUTS = ("tck", "tms", "tdi", "trst_n")

# Opening vectors with tck stopped and trst_n low, 200 ns, then one with
# trst_n released and tck still stopped
START_VECTORS = 2

# Shifted in behind the data registers, so that they come out after exactly
# the register's length
BYPASS_DATA = "0110100111000101"
TRAIL_DATA  = "11010011"

EXPECT_CHARACTER = {"0": "L", "1": "H", "X": "X", "Z": "T"}


def fail(message):
    sys.exit(f"write_tap_stil.py: {message}")


def hex_value(text):
    try:
        return int(text, 16)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not a hexadecimal number")


def bits_of(value, count):
    """Bits of value, least significant first, as shifted"""
    return "".join(str((value >> index) & 1) for index in range(count))


STAT_VALUE = "".join(bits_of(value, bits) for _, _, bits, value in STAT_FIELDS)


# ==========================================================================
# TAP model
# ==========================================================================

# Next state for tms 0 and tms 1, IEEE 1149.1
NEXT_STATE = {
    "test_logic_reset": ("run_test_idle", "test_logic_reset"),
    "run_test_idle":    ("run_test_idle", "select_dr"),
    "select_dr":        ("capture_dr", "select_ir"),
    "capture_dr":       ("shift_dr", "exit1_dr"),
    "shift_dr":         ("shift_dr", "exit1_dr"),
    "exit1_dr":         ("pause_dr", "update_dr"),
    "pause_dr":         ("pause_dr", "exit2_dr"),
    "exit2_dr":         ("shift_dr", "update_dr"),
    "update_dr":        ("run_test_idle", "select_dr"),
    "select_ir":        ("capture_ir", "test_logic_reset"),
    "capture_ir":       ("shift_ir", "exit1_ir"),
    "shift_ir":         ("shift_ir", "exit1_ir"),
    "exit1_ir":         ("pause_ir", "update_ir"),
    "pause_ir":         ("pause_ir", "exit2_ir"),
    "exit2_ir":         ("shift_ir", "update_ir"),
    "update_ir":        ("run_test_idle", "select_dr"),
}


class Tap:
    """The TAP as the specification describes it, None where unknown. One
    call of cycle() is one tester cycle: inputs at 0 ns, the strobe, the
    rising and the falling tck edge."""

    def __init__(self, idcode):
        self.idcode = idcode
        self.state = None
        self.instruction = None
        self.ir_shift = None
        self.dr_shift = None
        self.tdo = None

    def captured(self):
        if self.instruction == IR_IDCODE:
            return bits_of(self.idcode, 32)
        if self.instruction == IR_MBIST_STAT:
            return STAT_VALUE
        # BYPASS, MBIST_CTRL and every unlisted code capture 0 into one bit
        return "0"

    # The first trst_n cycle compares nothing: the state before it is
    # unknown and no delay from trst_n to tdo is specified. A cycle with
    # tck stopped changes nothing but through trst_n.
    def cycle(self, trst_n, tms, tdi, clocked=True):
        if trst_n == "0":
            expected = "X" if self.state is None else "Z"
            self.state = "test_logic_reset"
            self.instruction = IR_IDCODE
            self.tdo = "Z"
            return expected
        expected = self.tdo
        if self.state is None:
            fail("the TAP is driven before any reset")
        if not clocked:
            return expected

        # Rising edge
        if self.state == "capture_ir":
            self.ir_shift = bits_of(IR_CAPTURE, IR_BITS)
        elif self.state == "shift_ir":
            self.ir_shift = self.ir_shift[1:] + tdi
        elif self.state == "capture_dr":
            self.dr_shift = self.captured()
        elif self.state == "shift_dr":
            self.dr_shift = self.dr_shift[1:] + tdi
        self.state = NEXT_STATE[self.state][int(tms)]

        # Falling edge
        if self.state == "test_logic_reset":
            self.instruction = IR_IDCODE
        elif self.state == "update_ir":
            self.instruction = int(self.ir_shift[::-1], 2)
        if self.state == "shift_ir":
            self.tdo = self.ir_shift[0]
        elif self.state == "shift_dr":
            self.tdo = self.dr_shift[0]
        else:
            self.tdo = "Z"
        return expected


# ==========================================================================
# Test
# ==========================================================================

class TapTest:
    def __init__(self, inputs, outputs, idcode):
        self.inputs = inputs
        self.outputs = outputs
        self.idcode = idcode
        self.tap = Tap(idcode)
        self.items = []

    def label(self, name):
        self.items.append(("label", name))

    def note(self, text):
        self.items.append(("note", text))

    def vector(self, tms, tdi="0", trst_n="1", tck="P"):
        values = dict(HELD, tck=tck, tms=tms, tdi=tdi, trst_n=trst_n)
        tdo = self.tap.cycle(trst_n, tms, tdi, tck == "P")
        if tdo is None:
            fail("tdo expected before it is known")
        expected = {port: "X" for port in self.outputs}
        expected["tdo"] = tdo
        self.items.append(("vector", "".join(values[port] for port in self.inputs),
                           "".join(EXPECT_CHARACTER[expected[port]] for port in self.outputs)))

    def path(self, moves, start):
        if self.tap.state != start:
            fail(f"a move from {start} made in {self.tap.state}")
        for tms in moves:
            self.vector(tms)

    def shift(self, data, final):
        for index, tdi in enumerate(data):
            self.vector("1" if index == len(data) - 1 else "0", tdi)
        if self.tap.state != final:
            fail(f"the shift ends in {self.tap.state}")

    # From Run-Test/Idle through Shift-IR back to Run-Test/Idle
    def scan_ir(self, data):
        self.path("1100", "run_test_idle")
        self.shift(data, "exit1_ir")
        self.path("10", "exit1_ir")

    def scan_dr(self, data):
        self.path("100", "run_test_idle")
        self.shift(data, "exit1_dr")
        self.path("10", "exit1_dr")

    # Ones fill the register, so the BYPASS capture after it shows as a 0
    def read_idcode(self):
        self.note(f"IDCODE {self.idcode:08X} out first, then the {len(TRAIL_DATA)} bits shifted in")
        self.path("0", "test_logic_reset")
        self.scan_dr(TRAIL_DATA + "1" * 32)


def build(inputs, outputs, idcode):
    test = TapTest(inputs, outputs, idcode)

    # Every input leaves its unknown start value with both clocks stopped
    # and both resets low, so no tck edge sees an unknown input. trst_n is
    # released before the first edge. rst_n stays low for the whole test.
    test.label("start")
    for _ in range(START_VECTORS):
        test.vector("0", trst_n="0", tck="0")
    test.vector("0", tck="0")

    # trst_n low for 300 ns, with tms low, which would leave Test-Logic-Reset
    test.label("trst_reset")
    for _ in range(3):
        test.vector("0", trst_n="0")
    test.label("idcode_1")
    test.read_idcode()

    # Eight bits through the 4-bit register: the capture value, then the
    # first four bits shifted in. The last four load BYPASS.
    test.label("ir_capture")
    test.note(f"capture {IR_CAPTURE:04b} out least significant bit first, then 0110")
    test.scan_ir("0110" + bits_of(IR_BYPASS, IR_BITS))

    # Each data scan before a capture of 0 ends with a 1, so the capture shows
    test.label("bypass")
    test.note(f"capture 0, then {BYPASS_DATA} one cycle late")
    test.scan_dr(BYPASS_DATA + "1")

    for code in UNLISTED:
        test.label(f"bypass_{code:04b}")
        test.note(f"unlisted code {code:04b}, then capture 0 and {BYPASS_DATA} one cycle late")
        test.scan_ir(bits_of(code, IR_BITS))
        test.scan_dr(BYPASS_DATA + "1")

    # The last bit shifted in is 0, so Update-DR requests no BIST start
    test.label("mbist_ctrl")
    test.note("MBIST_CTRL captures 0, and the last bit shifted in is 0")
    test.scan_ir(bits_of(IR_MBIST_CTRL, IR_BITS))
    test.scan_dr("1011010")

    test.label("mbist_stat")
    for name, first, bits, value in STAT_FIELDS:
        test.note(f"MBIST_STAT bits {first} to {first + bits - 1} {name} {value}" if bits > 1
                  else f"MBIST_STAT bit {first} {name} {value}")
    test.note(f"then the {len(TRAIL_DATA)} bits shifted in")
    test.scan_ir(bits_of(IR_MBIST_STAT, IR_BITS))
    test.scan_dr(TRAIL_DATA + "0" * STAT_BITS)

    # Five tms ones from Shift-DR of MBIST_STAT, the first of them ending
    # the shift, then one more in Test-Logic-Reset
    test.label("tms_reset")
    test.path("100", "run_test_idle")
    test.shift("01", "exit1_dr")
    test.path("1111", "exit1_dr")
    test.path("1", "test_logic_reset")
    test.label("idcode_2")
    test.read_idcode()

    # trst_n from Pause-DR with BYPASS loaded
    test.label("trst_setup")
    test.scan_ir(bits_of(IR_BYPASS, IR_BITS))
    test.path("100", "run_test_idle")
    test.shift("1101", "exit1_dr")
    test.path("0", "exit1_dr")
    test.label("trst_reset_2")
    for _ in range(2):
        test.vector("0", trst_n="0")
    test.label("idcode_3")
    test.read_idcode()

    test.label("end")
    test.path("11", "run_test_idle")
    return test


# ==========================================================================
# STIL text
# ==========================================================================

def write_stil(out, pads, test):
    inputs, outputs = test.inputs, test.outputs
    write = out.write

    def group(ports):
        return "'" + " + ".join(quoted(port) for port in ports) + "'"

    write("STIL 1.0;\n\n")
    write("Header {\n")
    write(f'  Title "{DESIGN} TAP test";\n')
    write(f"  Ann {{* tck {1000 // PERIOD_NS} MHz, inputs change at {CHANGE_NS} ns, tck rises at "
          f"{TCK_RISE_NS} ns and falls at {TCK_FALL_NS} ns, tdo strobed at {STROBE_NS} ns *}}\n")
    held = ", ".join(f"{port} {value}" for port, value in HELD.items())
    write(f"  Ann {{* held: {held} *}}\n")
    write("  Ann {* compared: tdo alone, every other output X *}\n")
    write("}\n\n")

    write("Signals {\n")
    for pad in pads:
        write(f"  {quoted(pad['port'])} {pad['direction']};  // pad {pad['side']} {pad['order']} {pad['pad']}\n")
    write("}\n\n")

    write("SignalGroups {\n")
    write(f'  "all_inputs" = {group(inputs)};\n')
    write(f'  "all_outputs" = {group(outputs)};\n')
    write("}\n\n")

    write("Timing {\n")
    write(f'  WaveformTable "{TABLE}" {{\n')
    write(f"    Period '{PERIOD_NS}ns';\n")
    write("    Waveforms {\n")
    write(f"      \"all_inputs\" {{ 01 {{ '{CHANGE_NS}ns' D/U; }} }}\n")
    write(f"      \"tck\" {{ P {{ '0ns' D; '{TCK_RISE_NS}ns' U; '{TCK_FALL_NS}ns' D; }} }}\n")
    write(f"      \"all_outputs\" {{ LHXT {{ '0ns' X; '{STROBE_NS}ns' L/H/X/T; }} }}\n")
    write("    }\n")
    write("  }\n")
    write("}\n\n")

    write(f'PatternBurst "{BURST}" {{\n')
    write(f'  PatList {{ "{PATTERN}"; }}\n')
    write("}\n\n")
    write("PatternExec {\n")
    write(f'  PatternBurst "{BURST}";\n')
    write("}\n\n")

    write(f'Pattern "{PATTERN}" {{\n')
    write(f'  W "{TABLE}";\n')
    for item in test.items:
        if item[0] == "label":
            write(f"  Ann {{* {item[1]} *}}\n")
        elif item[0] == "note":
            write(f"  // {item[1]}\n")
        else:
            write(f'  V {{ "all_inputs" = {item[1]}; "all_outputs" = {item[2]}; }}\n')
    write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the STIL file of the TAP test")
    parser.add_argument("--pad-map", default="doc/pad_map.csv")
    parser.add_argument("--output", required=True)
    parser.add_argument("--idcode", type=hex_value, default=IDCODE_VALUE, metavar="HEX",
                        help="expected IDCODE, for a trial on the netlist of an earlier release")
    args = parser.parse_args()

    if not args.output.endswith(".stil"):
        fail(f"--output {args.output} does not end in .stil")
    folder = os.path.dirname(args.output) or "."
    if not os.path.isdir(folder):
        fail(f"--output {args.output}: no folder {folder}")
    if not os.path.isfile(args.pad_map):
        fail(f"no pad map {args.pad_map}")
    pads = read_pad_map(args.pad_map)
    inputs = [pad["port"] for pad in pads if pad["direction"] == "In"]
    outputs = [pad["port"] for pad in pads if pad["direction"] == "Out"]
    for port in list(HELD) + list(TAP_INPUTS):
        if inputs.count(port) != 1:
            fail(f"{args.pad_map} has {inputs.count(port)} inputs {port}, one expected")
    if outputs.count("tdo") != 1:
        fail(f"{args.pad_map} has {outputs.count('tdo')} outputs tdo, one expected")
    unheld = sorted(set(inputs) - set(HELD) - set(TAP_INPUTS))
    if unheld:
        fail(f"{args.pad_map} has inputs that the test does not hold: {' '.join(unheld)}")

    position = 0
    for name, first, bits, _ in STAT_FIELDS:
        if first != position:
            fail(f"MBIST_STAT field {name} starts at bit {first}, {position} expected")
        position += bits
    if position != STAT_BITS:
        fail(f"MBIST_STAT fields hold {position} bits, {STAT_BITS} expected")

    if not 0 <= args.idcode < 1 << 32:
        fail(f"--idcode {args.idcode:X} does not fit 32 bits")
    test = build(inputs, outputs, args.idcode)
    partial = args.output + ".partial"
    with open(partial, "w") as out:
        write_stil(out, pads, test)
    os.replace(partial, args.output)
    vectors = sum(1 for item in test.items if item[0] == "vector")
    print(f"{args.output}: {vectors} vectors, {vectors * PERIOD_NS / 1000:g} us at "
          f"{1000 // PERIOD_NS} MHz")


if __name__ == "__main__":
    main()
