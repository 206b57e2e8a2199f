#!/usr/bin/env python3
# ==========================================================================
# slack_table.py    Worst paths per mode and corner from a sign-off report
# ==========================================================================

import argparse
import json
import re
import sys

KINDS = ("setup", "hold")

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)

slack = report.get("checks", {}).get("slack")
if slack is None or not slack.get("items"):
    sys.exit("slack_table: the report has no slack items")

# ==========================================================================
# Items
# ==========================================================================

pattern = re.compile(r"^(-?[\d.]+) ns \(at least [-\d.]+\), (.+) to (.+)$")
rows = []
for item in slack["items"]:
    kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
    if kind not in KINDS:
        continue
    match = pattern.match(item["text"])
    if not match:
        sys.exit(f"slack_table: unparsed item {item['name']}: {item['text']}")
    rows.append((mode, corner, kind, float(match.group(1)), match.group(2), match.group(3),
                 item["status"]))

if not rows:
    sys.exit("slack_table: no setup or hold item in the report")

# ==========================================================================
# Table
# ==========================================================================

header = ("Mode", "Corner", "Check", "Slack (ns)", "Startpoint", "Endpoint", "Status")
lines = [header] + [(m, c, k, f"{s:+.3f}", a, b, st) for m, c, k, s, a, b, st in rows]
widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)

print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for line in lines[1:]:
    print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
print(rule)
