# ==========================================================================
# drc_summary.py    Markers per rule from the kit's DRC reports
# ==========================================================================

import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--reports", required=True)
parser.add_argument("--noted", default="", help="rules that are printed and not counted (regular expression)")
args = parser.parse_args()

# A run that stopped early leaves no closing line, and counts as failed
if not os.path.isfile(args.log):
    fail(f"{args.log} is missing")
with open(args.log, errors="replace") as text:
    log = text.read()
if not re.search(r"Total DRC Run time", log):
    fail(f"the deck did not finish, see {args.log}")

reports = sorted(glob.glob(os.path.join(args.reports, "**", "*.lyrdb"), recursive=True))
if not reports:
    fail(f"no report in {args.reports}")

markers = collections.Counter()
rules = set()
for report in reports:
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} is not readable: {error}")
    categories = root.find("categories")
    if categories is None or root.find("items") is None:
        fail(f"{report} is no DRC report")
    for category in categories.iter("category"):
        rules.add(category.findtext("name"))
    for item in root.iterfind("items/item"):
        markers[item.findtext("category", "").strip("'\"")] += 1

# Density results, as the deck prints them
for line in re.findall(r"^.*Density % = .*$", log, re.M):
    print("density:", line.split(" : ", 1)[-1].strip())

print(f"drc: {len(reports)} reports, {len(rules)} rules with a category")
noted = {rule for rule in markers if args.noted and re.fullmatch(args.noted, rule)}
for rule, count in sorted(markers.items()):
    print(f"drc: {rule:24s} {count:8d}{'  noted, not counted' if rule in noted else ''}")
total = sum(count for rule, count in markers.items() if rule not in noted)
print(f"drc: {'total':24s} {total:8d}")
if total:
    fail(f"{total} markers in {len(markers) - len(noted)} rules")
print("drc: clean")
