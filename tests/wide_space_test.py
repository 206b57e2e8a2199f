# ==========================================================================
# wide_space_test.py    Runs signoff/rules/wide_space.drc on its cases
# ==========================================================================
#
# Writes the cases of tests/cases/wide_space_cases.py, runs the script on
# them in KLayout, and compares each rule's markers with the cases: every
# rule of the cases must have its category in the report, each case that
# must fail must give exactly one marker inside its gap, and no other
# marker may appear. A KLayout run that fails or leaves no report fails.
#
# Usage: wide_space_test.py --deck DECK --work DIR [--klayout KLAYOUT]

import argparse
import json
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

HERE = Path(__file__).resolve().parent


def markers(report_path):
    """{category: [bounding box in um]} of the report's items."""
    report = rdb.ReportDatabase("")
    report.load(str(report_path))
    found = {}
    for category in report.each_category():
        boxes = found.setdefault(category.name(), [])
        for item in report.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                if value.is_polygon():
                    boxes.append(value.polygon().bbox())
                elif value.is_box():
                    boxes.append(value.box())
                else:
                    raise SystemExit(f"unexpected value in {category.name()}: {value}")
    return found


def inside(box, gap):
    tolerance = 0.001
    return (box.left >= gap[0] - tolerance and box.bottom >= gap[1] - tolerance
            and box.right <= gap[2] + tolerance and box.top <= gap[3] + tolerance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    gds, cases_json, report = work / "cases.gds", work / "cases.json", work / "cases.lyrdb"
    report.unlink(missing_ok=True)
    subprocess.run([sys.executable, str(HERE / "cases" / "wide_space_cases.py"),
                    str(gds), str(cases_json)], check=True)
    cases = json.loads(cases_json.read_text())
    run = subprocess.run([args.klayout, "-b", "-r", str(Path(args.deck).resolve()),
                          "-rd", f"input={gds.resolve()}", "-rd", f"top_cell={cases['top']}",
                          "-rd", f"report={report.resolve()}"],
                         capture_output=True, text=True)
    (work / "klayout.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not report.exists():
        print(f"wide-space: FAIL: KLayout exited {run.returncode}, "
              f"report {'written' if report.exists() else 'missing'}")
        return 1

    found = markers(report)
    faults = []
    rules = sorted({case["rule"] for case in cases["cases"]})
    for rule in rules:
        if rule not in found:
            faults.append(f"{rule}: no category in the report")
            continue
        boxes = list(found[rule])
        for case in (c for c in cases["cases"] if c["rule"] == rule):
            hits = [box for box in boxes if inside(box, case["gap"])]
            for box in hits:
                boxes.remove(box)
            if len(hits) != case["markers"]:
                faults.append(f"{rule} {case['case']}: {len(hits)} markers, "
                              f"{case['markers']} expected")
        for box in boxes:
            faults.append(f"{rule}: marker outside every case gap at {box}")
    for name in sorted(set(found) - set(rules)):
        faults.append(f"{name}: category that no case names")

    for rule in rules:
        print(f"wide-space: {rule:7s} {len(found.get(rule, []))} markers")
    for fault in faults:
        print(f"wide-space: {fault}")
    if faults:
        print(f"wide-space: FAIL, {len(faults)} faults on {len(cases['cases'])} cases")
        return 1
    print(f"wide-space: PASS, {len(cases['cases'])} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
