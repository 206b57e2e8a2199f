# ==========================================================================
# stream.py    DEF to GDS with the kit's cell layouts
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# The layout LEFs are the ones that flow/settings.tcl names, so the GDS is
# built on exactly the views that placed and routed the design.
def layout_lefs(settings_tcl):
    script = f"source {{{settings_tcl}}}\nputs [join [concat [list $tech_lef] $cell_lefs] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{settings_tcl} could not be read: {result.stderr.strip()}")
    lefs = result.stdout.split()
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if not lefs or missing:
        fail(f"LEF files missing: {missing or 'none named'}")
    return lefs


def def_masters(def_path):
    with open(def_path) as text:
        body = text.read()
    components = body[body.find("\nCOMPONENTS "):body.find("\nEND COMPONENTS")]
    return set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# --------------------------------------------------------------------------
# Reader options
# --------------------------------------------------------------------------

cell_layouts = []
for path in settings.CELL_GDS:
    if not os.path.isfile(path):
        fail(f"cell layout {path} is missing")
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = settings.DBU
config.lef_files = layout_lefs(args.settings)
config.read_lef_with_def = False
config.map_file = settings.LAYER_MAP
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

# --------------------------------------------------------------------------
# Read and check
# --------------------------------------------------------------------------

chip = db.Layout()
chip.read(args.def_path, options)

tops = [cell.name for cell in chip.top_cells()]
if len(tops) != 1:
    fail(f"the stream has {len(tops)} top cells: {tops}")
top = chip.top_cell()

empty = []
for master in sorted(def_masters(args.def_path)):
    cell = chip.cell(master)
    if cell is None or cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(master)
if empty:
    fail(f"masters without a layout: {' '.join(empty[:10])}")

instances = sum(1 for _ in top.each_inst())
routed = sum(top.shapes(layer).size() for layer in chip.layer_indexes())
print(f"stream: top {top.name}, {instances} instances, {routed} shapes in the top cell")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
save = db.SaveLayoutOptions()
save.write_context_info = False
chip.write(args.out, save)
print(f"stream: wrote {args.out}")
