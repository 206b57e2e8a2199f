#!/usr/bin/env python3
# ==========================================================================
# tsc_model.py    Bit-exact reference model of the frame decode
# ==========================================================================

import argparse
import os
import random
import sys

# Keep NumPy on one thread. The matrices are small and the build machine
# runs other jobs.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

COLUMNS       = 64
CHIPS         = 128
CODES         = 128
ROWS          = 127
SLOTS         = 128
COMMON_SLOT   = 127
SAMPLE_BITS   = 14
SCALED_BITS   = 22
PIXEL_BITS    = 16
SEED_DEFAULT  = 0xACE1
LFSR_STEPS    = 16
TABLE_SETS    = 4
SET_WORDS     = 64
HEADER_MARK   = 0xA5
REPORT_WORDS  = 2 + COLUMNS * SLOTS

# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


# --------------------------------------------------------------------------
# Codes
# --------------------------------------------------------------------------

def code_bit(code, chip):
    return parity(code & chip)


def pass_code_bit(accumulator, pass_index, chip):
    return parity(accumulator & chip) ^ (pass_index & (chip >> 6) & 1)


def sign_matrix():
    """Entry (i, k) is +1 where code i has bit 0 in chip k, else -1."""
    signs = np.empty((CODES, CHIPS), dtype=np.int64)
    for code in range(CODES):
        for chip in range(CHIPS):
            signs[code, chip] = 1 - 2 * code_bit(code, chip)
    return signs


SIGNS = sign_matrix()


# --------------------------------------------------------------------------
# LFSR and permutation
# --------------------------------------------------------------------------

def seed_value(seed):
    seed &= 0xFFFF
    return SEED_DEFAULT if seed == 0 else seed


def lfsr_step(state):
    feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (state >> 1) | (feedback << 15)


class Lfsr:
    def __init__(self, seed):
        self.state = seed_value(seed)

    def draw(self):
        for _ in range(LFSR_STEPS):
            self.state = lfsr_step(self.state)
        return self.state


def shuffle(lfsr):
    forward = [row + 1 for row in range(ROWS)]
    for i in range(ROWS - 1, 0, -1):
        state = lfsr.draw()
        j = (state * (i + 1)) >> 16
        forward[i], forward[j] = forward[j], forward[i]
    return forward


def inverse(forward):
    table = [None] * CODES
    table[0] = COMMON_SLOT
    for row, code in enumerate(forward):
        table[code] = row
    return table


def frame_tables(seed, frames):
    """Forward tables of frames 0 to frames-1 of one acquisition."""
    lfsr = Lfsr(seed)
    return [shuffle(lfsr) for _ in range(frames)]


def slot_code(forward, slot):
    return forward[slot] if slot < ROWS else 0


# --------------------------------------------------------------------------
# Permutation memory
# --------------------------------------------------------------------------

# Each set holds 32 forward words (row slot s in byte s % 4 of word s / 4,
# slot 127 holding code 0) followed by 32 inverse words laid out the same
# way by code. Frame f uses set f % 4.

def table_set(frame):
    return frame % TABLE_SETS


def pack_bytes(values):
    words = []
    for base in range(0, len(values), 4):
        word = 0
        for lane in range(4):
            word |= (values[base + lane] & 0xFF) << (8 * lane)
        words.append(word)
    return words


def set_words(forward):
    slots = [slot_code(forward, slot) for slot in range(SLOTS)]
    return pack_bytes(slots) + pack_bytes(inverse(forward))


def perm_memory(tables):
    """Contents of u_perm after the sets of the given frames are written."""
    memory = [None] * (TABLE_SETS * SET_WORDS)
    for frame, forward in enumerate(tables):
        base = table_set(frame) * SET_WORDS
        memory[base:base + SET_WORDS] = set_words(forward)
    return memory


def inverse_word_address(frame, code):
    return table_set(frame) * SET_WORDS + 32 + code // 4


def read_table(memory, frame, code):
    word = memory[inverse_word_address(frame, code)]
    return (word >> (8 * (code % 4))) & 0xFF


# --------------------------------------------------------------------------
# Correlation
# --------------------------------------------------------------------------

def correlate_full(samples):
    """All 128 codes at once, samples indexed [column, chip]."""
    return np.asarray(samples, dtype=np.int64) @ SIGNS.T


def correlate_passes(samples, per_pass):
    """Accumulator i of pass p serves code per_pass * p + i."""
    samples = np.asarray(samples, dtype=np.int64)
    sums = np.zeros((samples.shape[0], CODES), dtype=np.int64)
    for pass_index in range(CODES // per_pass):
        signs = np.empty((per_pass, CHIPS), dtype=np.int64)
        for accumulator in range(per_pass):
            for chip in range(CHIPS):
                if per_pass == CODES:
                    bit = code_bit(accumulator, chip)
                else:
                    bit = pass_code_bit(accumulator, pass_index, chip)
                signs[accumulator, chip] = 1 - 2 * bit
        first = per_pass * pass_index
        sums[:, first:first + per_pass] = samples @ signs.T
    return sums


def decode_order():
    """Columns in arrival order, four AFEs of 16 columns interleaved."""
    return [16 * (slot % 4) + slot // 4 for slot in range(COLUMNS)]


def sums_digest(sums):
    """Digest of a burst's 21-bit sums, columns in decode order, codes in order."""
    words = [int(sums[column, code]) & 0x1FFFFF for column in decode_order() for code in range(CODES)]
    return digest(words)


def scale(total):
    return to_signed(total + 64, SCALED_BITS) >> 7


# --------------------------------------------------------------------------
# Frame engine
# --------------------------------------------------------------------------

class FrameEngine:
    """Image and baseline of consecutive frames, as the host sees them."""

    def __init__(self, per_pass=128):
        self.per_pass = per_pass
        self.baseline = [[0] * SLOTS for _ in range(COLUMNS)]
        self.baseline_valid = False

    def decode(self, samples, forward, capture=False):
        sums = correlate_passes(samples, self.per_pass)
        image = [[0] * SLOTS for _ in range(COLUMNS)]
        for column in range(COLUMNS):
            for slot in range(SLOTS):
                scaled = scale(int(sums[column, slot_code(forward, slot)]))
                if capture:
                    self.baseline[column][slot] = scaled
                    image[column][slot] = scaled
                    continue
                base = self.baseline[column][slot] if self.baseline_valid else 0
                image[column][slot] = saturate(scaled - base, PIXEL_BITS)
        if capture:
            self.baseline_valid = True
        return image


# --------------------------------------------------------------------------
# Host report
# --------------------------------------------------------------------------

def report_words(image, frame, capture):
    words = [(HEADER_MARK << 8) | int(capture), frame & 0xFFFF]
    for column in range(COLUMNS):
        for slot in range(SLOTS):
            words.append(image[column][slot] & 0xFFFF)
    return words


def report_bytes(words):
    stream = bytearray()
    for word in words:
        stream.append(word >> 8)
        stream.append(word & 0xFF)
    return bytes(stream)


def digest(words):
    total = 0
    for index, word in enumerate(words):
        total += (index + 1) * word
    return total & 0xFFFFFFFF


# --------------------------------------------------------------------------
# Bench stimulus
# --------------------------------------------------------------------------

def stimulus_word(frame, column, chip):
    mixed = (frame * 0x9E3779B1 + column * 0x85EBCA77 + chip * 0xC2B2AE3D) & 0xFFFFFFFF
    mixed ^= mixed >> 15
    return mixed & 0x3FFF


def sample_value(word, offset_binary=False):
    if offset_binary:
        return word - (1 << (SAMPLE_BITS - 1))
    return to_signed(word, SAMPLE_BITS)


def stimulus_frame(frame, offset_binary=False):
    samples = np.empty((COLUMNS, CHIPS), dtype=np.int64)
    for column in range(COLUMNS):
        for chip in range(CHIPS):
            word = stimulus_word(frame, column, chip)
            samples[column, chip] = sample_value(word, offset_binary)
    return samples


class Acquisitions:
    """Reports of a run, acquisition after acquisition, baseline carried over."""

    def __init__(self, seed=SEED_DEFAULT, captures=(), per_pass=128, offset_binary=False):
        self.seed = seed
        self.captures = set(captures)
        self.offset_binary = offset_binary
        self.engine = FrameEngine(per_pass)
        self.start()

    def start(self):
        self.lfsr = Lfsr(self.seed)
        self.tables = []

    def report(self, frame):
        while len(self.tables) <= frame:
            self.tables.append(shuffle(self.lfsr))
        capture = frame in self.captures
        samples = stimulus_frame(frame, self.offset_binary)
        image = self.engine.decode(samples, self.tables[frame], capture)
        return report_words(image, frame, capture)


# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, condition, name):
        if condition:
            self.passed += 1
            print(f"ok    {name}")
        else:
            self.failed += 1
            print(f"FAIL  {name}")


def synthesize(forward, gains, common, noise=None):
    """Samples of a panel with row gains g[row][column] and a common term."""
    row_signs = SIGNS[forward, :]
    samples = np.asarray(gains, dtype=np.int64).T @ row_signs
    samples += np.asarray(common, dtype=np.int64)[:, None]
    if noise is not None:
        samples += noise
    return samples


def selftest(seed, frames):
    checks = Checks()
    rng = random.Random(seed)

    # LFSR
    state = SEED_DEFAULT
    period = 0
    while True:
        state = lfsr_step(state)
        period += 1
        if state == SEED_DEFAULT or period > 1 << 16:
            break
    checks.expect(period == 65535, "LFSR period is 65535")
    checks.expect(seed_value(0) == SEED_DEFAULT, "seed 0 is replaced by 0xACE1")
    checks.expect(Lfsr(0).state == Lfsr(SEED_DEFAULT).state, "seed 0 and 0xACE1 start alike")

    # Codes
    gram = SIGNS @ SIGNS.T
    checks.expect(np.array_equal(gram, CHIPS * np.eye(CODES, dtype=np.int64)),
                  "codes are orthogonal")
    checks.expect(bool(np.all(SIGNS[0] == 1)), "code 0 is all ones")
    same = all(pass_code_bit(i, p, k) == code_bit(64 * p + i, k)
               for p in range(2) for i in range(64) for k in range(CHIPS))
    checks.expect(same, "pass code bits equal the code bits of 64p+i")

    # Permutation
    tables = frame_tables(seed, frames)
    bijective = all(sorted(forward) == list(range(1, CODES)) for forward in tables)
    checks.expect(bijective, f"{frames} forward tables are bijections onto 1..127")
    consistent = True
    for forward in tables:
        table = inverse(forward)
        consistent &= table[0] == COMMON_SLOT
        consistent &= all(table[forward[row]] == row for row in range(ROWS))
    checks.expect(consistent, "inverse tables are consistent")
    distinct = len({tuple(forward) for forward in tables}) == frames
    checks.expect(distinct, "every frame has its own permutation")
    carried = frame_tables(seed, 2)[1] != frame_tables(seed, 1)[0]
    checks.expect(carried, "LFSR state carries into the next frame")

    # Permutation memory
    memory = perm_memory(tables[:TABLE_SETS])
    readable = all(read_table(memory, frame, code) == inverse(tables[frame])[code]
                   for frame in range(TABLE_SETS) for code in range(CODES))
    checks.expect(readable, "inverse words read back from every set")
    slot_zero = all(memory[set_index * SET_WORDS + 31] >> 24 == 0
                    for set_index in range(TABLE_SETS))
    checks.expect(slot_zero, "forward slot 127 holds code 0")

    # Correlation widths
    equal = True
    for trial in range(4):
        samples = np.array([[rng.randint(-8192, 8191) for _ in range(CHIPS)]
                            for _ in range(COLUMNS)], dtype=np.int64)
        full = correlate_full(samples)
        equal &= np.array_equal(full, correlate_passes(samples, 128))
        equal &= np.array_equal(full, correlate_passes(samples, 64))
    checks.expect(equal, "64 and 128 accumulators give equal sums")

    # Sum range
    extremes = np.empty((CODES + 1, CHIPS), dtype=np.int64)
    for code in range(CODES):
        extremes[code] = np.where(SIGNS[code] > 0, 8191, -8192)
    extremes[CODES] = -8192
    sums = correlate_passes(extremes, 64)
    peaks = [int(sums[code, code]) for code in range(CODES)]
    lowest = int(sums[CODES, 0])
    checks.expect(peaks[0] == (1 << 20) - 128 and lowest == -(1 << 20),
                  "code 0 spans -2^20 to 2^20-128")
    checks.expect(max(peaks[1:]) == (1 << 20) - 64, "other codes reach 2^20-64, within 21 bits")
    checks.expect(scale(max(peaks)) == 8192 and scale(lowest) == -8192,
                  "scaled extremes are -8192 and 8192")

    # Rounding
    rounding = all(scale(total) == (total + 64) // 128 for total in range(-(1 << 20), 1 << 20, 37))
    checks.expect(rounding, "scaling rounds half up")

    # Inversion of a row pattern
    forward = tables[0]
    gains = [[rng.randint(-50, 50) for _ in range(COLUMNS)] for _ in range(ROWS)]
    common = [rng.randint(-500, 500) for _ in range(COLUMNS)]
    samples = synthesize(forward, gains, common)
    in_range = int(samples.max()) <= 8191 and int(samples.min()) >= -8192
    checks.expect(in_range, "synthesized samples fit 14 bits")
    image = FrameEngine(64).decode(samples, forward)
    exact = all(image[c][r] == gains[r][c] for c in range(COLUMNS) for r in range(ROWS))
    exact &= all(image[c][COMMON_SLOT] == common[c] for c in range(COLUMNS))
    checks.expect(exact, "row gains and common mode recovered exactly")

    noise = np.array([[rng.randint(-1, 1) for _ in range(CHIPS)] for _ in range(COLUMNS)])
    image = FrameEngine(128).decode(synthesize(forward, gains, common, noise), forward)
    close = all(abs(image[c][r] - gains[r][c]) <= 1 for c in range(COLUMNS) for r in range(ROWS))
    checks.expect(close, "row gains recovered within rounding under noise")

    # Baseline
    engine = FrameEngine()
    captured = engine.decode(samples, forward, capture=True)
    residue = engine.decode(samples, forward)
    flat = all(residue[c][s] == 0 for c in range(COLUMNS) for s in range(SLOTS))
    checks.expect(flat and captured[0][0] == gains[0][0], "capture then subtract leaves zero")
    checks.expect(saturate(40000, 16) == 32767 and saturate(-40000, 16) == -32768,
                  "saturation to 16 bits")

    # Report
    words = report_words(captured, 5, True)
    stream = report_bytes(words)
    checks.expect(len(words) == REPORT_WORDS and len(stream) == 2 * REPORT_WORDS,
                  "report is 8,194 words in 16,388 bytes")
    checks.expect(stream[:4] == bytes([0xA5, 0x01, 0x00, 0x05]), "header words, MSB first")
    checks.expect(words[2 + SLOTS] == captured[1][0] & 0xFFFF, "image is column-major")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def frame_list(text):
    if not text:
        return []
    return [int(item, 0) for item in text.split(",")]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hualpen-TSC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    test = commands.add_parser("selftest", help="check the model's invariants")
    test.add_argument("--seed", type=lambda text: int(text, 0), default=SEED_DEFAULT)
    test.add_argument("--frames", type=int, default=16)

    perm = commands.add_parser("perm", help="print forward and inverse tables")
    perm.add_argument("--seed", type=lambda text: int(text, 0), default=SEED_DEFAULT)
    perm.add_argument("--frames", type=int, default=1)

    report = commands.add_parser("digest", help="print the reports' digests for the bench formula")
    report.add_argument("--seed", type=lambda text: int(text, 0), default=SEED_DEFAULT)
    report.add_argument("--frames", type=int, default=3)
    report.add_argument("--capture", type=frame_list, default=[],
                        help="capture frames, comma separated")
    report.add_argument("--per-pass", type=int, choices=(64, 128), default=128)
    report.add_argument("--offset-binary", action="store_true")
    report.add_argument("--dump", help="write the report bytes of the last frame to this file")

    burst = commands.add_parser("sums", help="print the correlator sums digest of stimulus frames")
    burst.add_argument("--frames", type=int, default=1)
    burst.add_argument("--per-pass", type=int, choices=(64, 128), default=128)

    args = parser.parse_args(argv)

    if args.command == "selftest":
        return 0 if selftest(args.seed, args.frames) else 1

    if args.command == "perm":
        for frame, forward in enumerate(frame_tables(args.seed, args.frames)):
            print(f"frame {frame} set {table_set(frame)}")
            print("fwd " + " ".join(str(code) for code in forward))
            print("inv " + " ".join(str(row) for row in inverse(forward)))
        return 0

    if args.command == "sums":
        for frame in range(args.frames):
            sums = correlate_passes(stimulus_frame(frame), args.per_pass)
            print(f"SUMS frame {frame} {sums_digest(sums):08x}")
        return 0

    run = Acquisitions(args.seed, args.capture, args.per_pass, args.offset_binary)
    for frame in range(args.frames):
        words = run.report(frame)
        print(f"DIGEST frame {frame} {digest(words):08x}")
    if args.dump:
        with open(args.dump, "wb") as handle:
            handle.write(report_bytes(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
