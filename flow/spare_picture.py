#!/usr/bin/env python3
# ==========================================================================
# spare_picture.py    Picture of the spare groups and revision cells
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.M)
SKIPPED = re.compile(r"^(sg13g2_(fill|decap|antenna)|sg13g2_Filler)")

# Kinds of cell, their layer and colour, drawn in this order
KINDS = [
    ("cell", 1, 0xb0b0b0),
    ("macro", 2, 0x3a5f8a),
    ("pad", 3, 0x6b6b6b),
    ("spare", 4, 0xe02020),
    ("revision", 5, 0x10a010),
]


def fail(message):
    sys.exit(f"spare_picture.py: {message}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("u_core/u_rev"):
        return "revision"
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
        return "pad"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description="Draw cells, spares and revision cells of a DEF as a PNG")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if not units or not die or start < 0 or end < 0:
        fail(f"{args.def_file} has no units, die area or COMPONENTS section")
    scale = int(units.group(1))
    sizes = lef_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, number, _ in KINDS}
    outline = layout.layer(10, 0)
    top.shapes(outline).insert(db.Box(*(int(value) for value in die.groups())))

    counts = {kind: 0 for kind, _, _ in KINDS}
    margin = {"spare": 6 * scale, "revision": 25 * scale}
    for name, master, x, y, orient in COMPONENT.findall(text[start:end]):
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            fail(f"{master} of {name} has no SIZE in the LEF files")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = kind_of(name.replace("\\", ""), master)
        box = db.Box(int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale))
        top.shapes(layers[kind]).insert(box.enlarged(margin.get(kind, 0), margin.get(kind, 0)))
        counts[kind] += 1
    if counts["spare"] == 0 or counts["revision"] == 0:
        fail(f"no spare or no revision cell in {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    # The die outline is drawn hollow (pattern 1), every cell kind solid
    for kind, number, colour in [("outline", 10, 0x000000)] + KINDS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.width)
    print(f"picture: {args.png}, " + ", ".join(f"{counts[kind]} {kind}" for kind, _, _ in KINDS))


if __name__ == "__main__":
    main()
