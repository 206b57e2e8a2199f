# ==========================================================================
# fill.py    Seal ring and tiled metal and Activ fill
# ==========================================================================

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def layer_index(layout, spec):
    return layout.layer(spec[0], spec[1])


def um(value):
    return round(value / settings.DBU)


def outlines(top, pattern, grow=0.0):
    region = db.Region()
    for instance in top.each_inst():
        if re.search(pattern, instance.cell.name):
            region.insert(instance.bbox())
    return region.merged().sized(um(grow))


# --------------------------------------------------------------------------
# Fill tiles
# --------------------------------------------------------------------------

# Each metal tile must fit the fill region with half the gap around it, so
# that tiles of different passes, polygons or work tiles keep the whole gap
def metal_tiles(layout, name, tiles, gap):
    made = []
    for at, (width, height, space) in enumerate(tiles):
        cell = layout.create_cell(f"fill_{name}_{at}")
        box = db.Box(0, 0, um(width), um(height))
        cell.shapes(layer_index(layout, settings.LAYERS[name]["fill"])).insert(box)
        fit = box.enlarged(um(gap / 2), um(gap / 2))
        made.append((cell.cell_index(), fit, db.Vector(um(width + space), 0), db.Vector(0, um(height + space))))
    return made


def front_end_tile(layout):
    cell = layout.create_cell("fill_front_end")
    for name, corners in settings.FRONT_END_SHAPES.items():
        box = db.DBox(*corners).to_itype(settings.DBU)
        cell.shapes(layer_index(layout, settings.LAYERS[name]["fill"])).insert(box)
    width, height = settings.FRONT_END_TILE
    box = db.Box(0, 0, um(width), um(height))
    return [(cell.cell_index(), box, db.Vector(box.width(), 0), db.Vector(0, box.height()))]


# --------------------------------------------------------------------------
# Work of one tile
# --------------------------------------------------------------------------

def shapes_near(layers, box):
    region = db.Region()
    for layer in layers:
        region.insert(db.RecursiveShapeIterator(CHIP, TOP, layer, box, False))
    return region


def allowed_region(job, box):
    """Where the tiles of one family may go inside one work tile."""
    area = INSIDE & db.Region(box)
    if job["family"] == "front_end":
        return area - FRONT_END_KEEP_OUT
    margin = um(max(job["space"], job["trans_space"]))
    reach = box.enlarged(margin, margin)
    half_gap = job["gap"] / 2
    area -= shapes_near(job["drawn"], reach).sized(um(job["space"] - half_gap))
    area -= shapes_near([TRANS_LAYER], reach).sized(um(job["trans_space"] - half_gap))
    area -= shapes_near(job["blocks"], reach)
    area -= job["outlines"]
    return area


def fill_tile(args):
    job_at, box = args
    job = JOBS[job_at]
    scratch = CHIP.create_cell(f"scratch_{job_at}_{box.left}_{box.bottom}")
    region = allowed_region(job, box)
    for cell_index, fit, row_step, column_step in job["tiles"]:
        if region.is_empty():
            break
        # Polygons that take no tile at all come back apart from the rest
        left = db.Region()
        untouched = db.Region()
        scratch.fill_region(region, cell_index, fit, row_step, column_step, None, left, db.Vector(), untouched)
        region = left + untouched
    placed = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        placed.append((array.cell_index, array.trans.disp.x, array.trans.disp.y,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    return job_at, placed


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--workers", type=int, default=settings.WORKERS)
args = parser.parse_args()
start = time.time()

CHIP = db.Layout()
CHIP.read(args.gds)
TOP = CHIP.top_cell()
die_shapes = db.Region(TOP.shapes(layer_index(CHIP, settings.DIE_AREA)))
die = die_shapes.bbox() if not die_shapes.is_empty() else TOP.bbox()
print(f"fill: die {die.width() * settings.DBU:.1f} x {die.height() * settings.DBU:.1f} um")

# Seal ring from the kit's script, sized to the die
os.makedirs(args.work, exist_ok=True)
seal_gds = os.path.join(args.work, "sealring.gds")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=settings.KIT_KLAYOUT)
command = ["klayout", "-n", "sg13g2", "-zz", "-r", settings.SEAL_SCRIPT,
           "-rd", f"width={die.width() * settings.DBU}", "-rd", f"height={die.height() * settings.DBU}",
           "-rd", f"output={seal_gds}"]
result = subprocess.run(command, env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(seal_gds):
    fail(f"the seal ring script stopped: {(result.stdout + result.stderr).strip()[-400:]}")

seal_layout = db.Layout()
seal_layout.read(seal_gds)
seal_source = seal_layout.cell(settings.SEAL_CELL)
if seal_source is None or seal_source.bbox().empty():
    fail(f"{seal_gds} has no cell {settings.SEAL_CELL}")
seal = CHIP.create_cell(settings.SEAL_CELL)
seal.copy_tree(seal_source)
TOP.insert(db.CellInstArray(seal.cell_index(), db.Trans(die.left, die.bottom)))

edge_seal = db.Region(seal.begin_shapes_rec(layer_index(CHIP, settings.EDGE_SEAL))).merged()
edge_seal.transform(db.Trans(die.left, die.bottom))
INSIDE = edge_seal.holes().sized(-um(settings.SEAL_MARGIN))
if INSIDE.is_empty():
    fail("the seal ring encloses no area")

# Keep-outs that hold for the whole die
pads = outlines(TOP, settings.PAD_MASTERS) + outlines(TOP, settings.BOND_PAD_MASTERS, settings.BOND_PAD_MARGIN)
pads.merge()
macros = outlines(TOP, settings.MACRO_MASTERS)
cells = db.Region()
for instance in TOP.each_inst():
    if not instance.cell.name.startswith("VIA_") and instance.cell.name != settings.SEAL_CELL:
        cells.insert(instance.bbox())
FRONT_END_KEEP_OUT = cells.merged().sized(um(settings.FRONT_END_SPACE)) + pads
TRANS_LAYER = layer_index(CHIP, settings.TRANS)

# One job for each fill family
JOBS = []
for name, spec in settings.LAYERS.items():
    if name in ("Activ", "GatPoly"):
        continue
    top_metal = name.startswith("TopMetal")
    drawn = [index for index, info in zip(CHIP.layer_indexes(), CHIP.layer_infos())
             if info.layer == spec["drawn"][0] and info.datatype != spec["fill"][1]]
    blocks = [layer_index(CHIP, spec["nofill"]), layer_index(CHIP, spec["slit"]),
              layer_index(CHIP, settings.NO_METAL_FILL)]
    keep_out = pads + macros if name in settings.MACRO_METALS else pads
    tiles = settings.DENSE_METAL_TILES if name in settings.DENSE_METALS else settings.METAL_TILES
    gap = settings.TOP_METAL_SPACE if top_metal else settings.FILL_GAP
    JOBS.append({
        "family": name,
        "drawn": drawn,
        "blocks": blocks,
        "outlines": keep_out.merged(),
        "space": settings.TOP_METAL_SPACE if top_metal else settings.METAL_SPACE,
        "gap": gap,
        "trans_space": settings.TOP_METAL_TRANS_SPACE if top_metal else settings.METAL_TRANS_SPACE,
        "tiles": metal_tiles(CHIP, name, settings.TOP_METAL_TILES if top_metal else tiles, gap),
    })
JOBS.append({"family": "front_end", "tiles": front_end_tile(CHIP)})

step = um(settings.TILE)
boxes = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
         for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
work = [(job_at, box) for job_at in range(len(JOBS)) for box in boxes]
print(f"fill: {len(JOBS)} families in {len(boxes)} tiles on {args.workers} workers")

# The workers inherit the layout by fork and send back the placements only
with multiprocessing.get_context("fork").Pool(args.workers) as pool:
    results = pool.map(fill_tile, work, chunksize=4)

counts = {}
for job_at, placed in results:
    for cell_index, x, y, ax, ay, bx, by, na, nb in placed:
        array = db.CellInstArray(cell_index, db.Trans(x, y), db.Vector(ax, ay), db.Vector(bx, by), na, nb)
        TOP.insert(array)
        counts[JOBS[job_at]["family"]] = counts.get(JOBS[job_at]["family"], 0) + max(na, 1) * max(nb, 1)

for job in JOBS:
    print(f"fill: {job['family']:10s} {counts.get(job['family'], 0):9d} tiles")
unfilled = [job["family"] for job in JOBS if counts.get(job["family"], 0) == 0]
if unfilled:
    fail(f"no fill placed on {' '.join(unfilled)}")

save = db.SaveLayoutOptions()
save.write_context_info = False
CHIP.write(args.out, save)
print(f"fill: wrote {args.out} in {time.time() - start:.0f} s")
