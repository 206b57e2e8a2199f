#!/usr/bin/env python3
# ==========================================================================
# crosscheck.py    Testbench digests against the reference model
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tsc_model

DIGEST_LINE = re.compile(r"\b(DIGEST|SUMS)\s+frame\s+(\d+)\s+(?:0x)?([0-9a-fA-F]{1,8})\s*$")
KEYWORD     = re.compile(r"\b(DIGEST|SUMS)\b")


def parse_log(path):
    entries = []
    malformed = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if not KEYWORD.search(line):
                continue
            match = DIGEST_LINE.search(line)
            if match:
                kind, frame, value = match.groups()
                entries.append((number, kind, int(frame), int(value, 16)))
            else:
                malformed.append((number, line.rstrip()))
    return entries, malformed


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Recompute the DIGEST (host report) and SUMS (correlator burst) lines "
                    "of a testbench log with the reference model.")
    parser.add_argument("log")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=tsc_model.SEED_DEFAULT)
    parser.add_argument("--capture", type=tsc_model.frame_list, default=[],
                        help="capture frames, comma separated frame numbers")
    parser.add_argument("--offset-binary", action="store_true",
                        help="the bench sends the stimulus words as offset binary")
    parser.add_argument("--per-pass", type=int, choices=(64, 128), default=128)
    args = parser.parse_args(argv)

    if not os.path.isfile(args.log):
        print(f"FAIL  no log at {args.log}")
        return 1
    entries, malformed = parse_log(args.log)

    # A frame number that does not rise starts a new acquisition, which
    # reloads the LFSR from the seed and keeps the baseline.
    run = tsc_model.Acquisitions(args.seed, args.capture, args.per_pass, args.offset_binary)
    passed = 0
    failed = len(malformed)
    previous = None
    for number, line in malformed:
        print(f"FAIL  line {number}: unreadable digest: {line}")
    for number, kind, frame, seen in entries:
        if kind == "SUMS":
            sums = tsc_model.correlate_passes(tsc_model.stimulus_frame(frame), args.per_pass)
            expected = tsc_model.sums_digest(sums)
        else:
            if previous is not None and frame <= previous:
                run.start()
            previous = frame
            expected = tsc_model.digest(run.report(frame))
        if seen == expected:
            passed += 1
            print(f"ok    line {number}: {kind} frame {frame} {seen:08x}")
        else:
            failed += 1
            print(f"FAIL  line {number}: {kind} frame {frame} log {seen:08x} model {expected:08x}")

    if not entries:
        print(f"FAIL  no DIGEST or SUMS line in {args.log}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
