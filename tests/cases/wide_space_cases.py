# ==========================================================================
# wide_space_cases.py    Layout cases for signoff/rules/wide_space.drc
# ==========================================================================
#
# Writes one GDS with four cases for each rule of the script, and a JSON
# file with the marker that each case must give. Every case is two lines
# side by side, in a field of its own far from the others:
#
#   under   lines wider than the rule's width, closer than its space, over
#           a run longer than its run: one marker, in the gap
#   narrow  for TM2.bR a 2.0 um line beside a wide one, else as under: one
#           marker, in the gap
#   space   as under, but exactly the rule's space apart: no marker
#   run     as under, but side by side over exactly the rule's run: none
#   width   as under, but both lines exactly the rule's width: none
#
# Usage: wide_space_cases.py OUT.gds OUT.json

import json
import sys

import klayout.db as db

# name, GDS layer, line wider than, space, parallel run over (um); the
# same table as the script's header
RULES = [
    ("M1.e", 8, 0.30, 0.22, 1.0),
    ("M1.f", 8, 10.00, 0.60, 10.0),
    ("M2.e", 10, 0.39, 0.24, 1.0),
    ("M2.f", 10, 10.00, 0.60, 10.0),
    ("M3.e", 30, 0.39, 0.24, 1.0),
    ("M3.f", 30, 10.00, 0.60, 10.0),
    ("M4.e", 50, 0.39, 0.24, 1.0),
    ("M4.f", 50, 10.00, 0.60, 10.0),
    ("M5.e", 67, 0.39, 0.24, 1.0),
    ("M5.f", 67, 10.00, 0.60, 10.0),
    ("TM2.bR", 134, 5.00, 5.00, 50.0),
]

FIELD = 200.0       # um between case origins
SHORT_BY = 0.02     # um under the space in the cases that must fail


def case_lines(kind, wide, space, run):
    """Two boxes (x1, y1, x2, y2) in um and the gap they leave, for a
    lower line and an upper one."""
    width = wide + 1.0
    other = width
    gap = space - SHORT_BY
    length = run + 2.0
    if kind == "narrow":
        other = 2.0
    elif kind == "space":
        gap = space
    elif kind == "run":
        length = run
    elif kind == "width":
        width = other = wide
    lower = (0.0, 0.0, length, width)
    upper = (0.0, width + gap, length, width + gap + other)
    return lower, upper, (0.0, width, length, width + gap)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wide_space_cases.py OUT.gds OUT.json")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_space_cases")
    expected = []
    for row, (name, gds_layer, wide, space, run) in enumerate(RULES):
        layer = layout.layer(gds_layer, 0)
        kinds = ["under", "space", "run", "width"]
        if name == "TM2.bR":
            kinds.append("narrow")
        for column, kind in enumerate(kinds):
            x0, y0 = column * FIELD, row * FIELD
            lower, upper, gap = case_lines(kind, wide, space, run)
            for box in (lower, upper):
                top.shapes(layer).insert(
                    db.DBox(x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]))
            expected.append({
                "rule": name,
                "case": kind,
                "markers": 1 if kind in ("under", "narrow") else 0,
                "gap": [x0 + gap[0], y0 + gap[1], x0 + gap[2], y0 + gap[3]],
            })
    layout.write(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        json.dump({"top": "wide_space_cases", "cases": expected}, out, indent=1)
    print(f"wide_space_cases: {len(expected)} cases, "
          f"{sum(c['markers'] for c in expected)} markers expected")


if __name__ == "__main__":
    main()
