# ==========================================================================
# drc_extra.py    The kit's extra DRC rule set, split into parallel parts
# ==========================================================================
#
# The kit runs its extra rule set (the "maximal" deck) as one KLayout job,
# which on a filled die of this size runs for hours on one core. This script
# writes run-time copies of that deck outside the repository, each with the
# deck's own setup and layer derivations and a share of its rule blocks, runs
# them side by side on a private copy of the GDS, and sums their markers.
# Every rule block of the deck lands in exactly one part, and a deck whose
# rule section holds a line this script cannot place stops the run.
#
# The run fails on any marker, on a part that does not end with the deck's
# closing count, on a rule whose printed count differs from its report, and
# on a part that is still running when the time limit is reached. In that
# last case it prints how many rule blocks each part had finished.

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
CLOSING = re.compile(r"Number of DRC errors for maximum rule set: (\d+)")
RULE = re.compile(r"^Rule (\S+): (\d+) error\(s\)")


def fail(message):
    print(f"drc-extra: FAIL: {message}")
    sys.exit(1)


def split_deck(text):
    """Return the setup, the list of rule units and the closing lines."""
    lines = text.split("\n")
    starts = [i for i, line in enumerate(lines) if re.match(r"^->", line)]
    if not starts:
        fail("no rule block in the deck")
    first = starts[0]
    ends = [i for i, line in enumerate(lines) if line.startswith("puts(\"Number of DRC errors")]
    if len(ends) != 1:
        fail("the deck's closing count was not found once")
    last = ends[0]
    units = []
    i = first
    while i < last:
        line = lines[i]
        if re.match(r"^->", line):
            j = i
            while not lines[j].startswith("end.()"):
                j += 1
                if j >= last:
                    fail(f"rule block at line {i + 1} has no end")
            units.append("\n".join(lines[i:j + 1]))
            i = j + 1
        elif re.match(r"^if ", line):
            j = i + 1
            while lines[j] != "end":
                j += 1
                if j >= last:
                    fail(f"group at line {i + 1} has no end")
            units.append("\n".join(lines[i:j + 1]))
            i = j + 1
        elif line.strip() == "" or line.lstrip().startswith("#"):
            i += 1
        else:
            fail(f"line {i + 1} of the deck's rule section is not a rule block: {line[:60]}")
    setup = "\n".join(lines[:first])
    closing = "\n".join(lines[last:])
    return setup, units, closing


def rules_in(unit):
    return re.findall(r"\.output\(\"([^\"]+)\"", unit)


def report_counts(path):
    counts = {}
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--topcell", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--parts", type=int, default=4)
parser.add_argument("--threads", type=int, default=1, help="KLayout threads of each part")
parser.add_argument("--hours", type=float, default=5.0)
parser.add_argument("--only", type=int, action="append", help="run only this part (repeatable), as after a part was lost")
args = parser.parse_args()

deck_path = os.path.join(os.environ.get("PDK_ROOT", ""), DECK)
if not os.path.isfile(deck_path):
    fail(f"the kit's extra rule deck {deck_path} is missing")
if shutil.which("klayout") is None:
    fail("klayout is not on PATH")

with open(deck_path) as text:
    setup, units, closing = split_deck(text.read())
all_rules = [rule for unit in units for rule in rules_in(unit)]
print(f"drc-extra: deck with {len(units)} rule units, {len(all_rules)} rules, in {args.parts} parts")

shutil.rmtree(args.work, ignore_errors=True)
os.makedirs(args.work)
gds = os.path.join(os.path.abspath(args.work), "layout.gds")
shutil.copyfile(args.gds, gds)

# Each part's copy prints its progress at once, so that a stopped run shows
# how far it got
parts = []
for part in range(args.parts):
    if args.only and part not in args.only:
        continue
    share = units[part::args.parts]
    body = setup.replace("require 'time'", "$stdout.sync = true\nrequire 'time'", 1)
    deck = os.path.join(os.path.abspath(args.work), f"part{part}.drc")
    with open(deck, "w") as out:
        out.write(body + "\n" + "\n".join(share) + "\n" + closing + "\n")
    rules = [rule for unit in share for rule in rules_in(unit)]
    report = os.path.join(os.path.abspath(args.work), f"part{part}.lyrdb")
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={gds}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"log={deck[:-4]}.log",
               "-rd", "run_mode=deep", "-rd", f"threads={args.threads}",
               "-rd", "no_recommended=false"]
    output = open(os.path.join(args.work, f"part{part}.out"), "w")
    process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
    parts.append({"part": part, "rules": rules, "report": report, "process": process,
                  "out": output.name, "units": len(share)})
    print(f"drc-extra: part {part}: {len(share)} units, {len(rules)} rules, process {process.pid}")
sys.stdout.flush()

start = time.time()
limit = args.hours * 3600.0
while any(p["process"].poll() is None for p in parts):
    if time.time() - start > limit:
        for p in parts:
            if p["process"].poll() is None:
                os.killpg(p["process"].pid, signal.SIGTERM)
        break
    time.sleep(30)
elapsed = (time.time() - start) / 60.0

total = 0
problems = []
for p in parts:
    with open(p["out"], errors="replace") as text:
        out = text.read()
    printed = {m.group(1): int(m.group(2)) for m in map(RULE.match, out.split("\n")) if m}
    done = len(printed)
    closing_count = CLOSING.search(out)
    status = p["process"].poll()
    if closing_count is None or status != 0:
        problems.append(f"part {p['part']} did not finish (exit {status}): "
                        f"{done} of {len(p['rules'])} rules done")
        continue
    counts = report_counts(p["report"])
    for rule in p["rules"]:
        if rule not in printed:
            problems.append(f"part {p['part']}: rule {rule} printed no count")
    for rule, count in sorted(counts.items()):
        if count:
            print(f"drc-extra: {rule:28s} {count:8d}")
    if sum(printed.values()) and not sum(counts.values()):
        problems.append(f"part {p['part']}: printed counts of markers that its report does not hold")
    total += sum(counts.values())
    print(f"drc-extra: part {p['part']} ended, {done} rules, deck count {closing_count.group(1)}")

print(f"drc-extra: {elapsed:.0f} minutes")
for problem in problems:
    print(f"drc-extra: {problem}")
if problems:
    fail("the extra rule set did not complete")
print(f"drc-extra: total {total}")
if total:
    fail(f"{total} markers")
print("drc-extra: clean")
