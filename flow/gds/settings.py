# ==========================================================================
# settings.py    GDS stream, seal ring and fill settings
# ==========================================================================

import os

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
KIT_REF = os.path.join(KIT, "libs.ref")
KIT_KLAYOUT = os.path.join(KIT, "libs.tech", "klayout")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# ==========================================================================
# Stream
# ==========================================================================

# The bond pad has no layout in libs.ref, so it comes from the flow's
# platform, which ships the same LEF that the floorplan placed.
CELL_GDS = [
    os.path.join(KIT_REF, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT_REF, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(PLATFORM, "gds", "bondpad_70x70.gds"),
    os.path.join(KIT_REF, "sg13g2_sram", "gds", "RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"),
    os.path.join(KIT_REF, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x32_c2_bm_bist.gds"),
]
LAYER_MAP = os.path.join(KIT_KLAYOUT, "tech", "sg13g2.map")
DBU = 0.001

# The layer map puts the DEF's die area on prBoundary.boundary
DIE_AREA = (189, 4)

# ==========================================================================
# Seal ring
# ==========================================================================

SEAL_SCRIPT = os.path.join(KIT_KLAYOUT, "tech", "scripts", "sealring.py")
SEAL_CELL = "sealring"

# Fill keeps this far inside the seal ring (Seal.b asks 4.9 um of Activ)
SEAL_MARGIN = 5.0

# ==========================================================================
# Fill
# ==========================================================================

TILE = 250.0
WORKERS = 4

# Masters that take no fill over them, on any layer
PAD_MASTERS = r"^sg13g2_(IOPad|Filler|Corner)"
BOND_PAD_MASTERS = r"^bondpad_"
BOND_PAD_MARGIN = 10.0

# Memories keep their own Metal1 to Metal4
MACRO_MASTERS = r"^RM_IHPSG13_"
MACRO_METALS = ["Metal1", "Metal2", "Metal3", "Metal4"]

# (layer, datatype) of the drawn, fill and keep-out shapes
LAYERS = {
    "Activ":     {"drawn": (1, 0),   "fill": (1, 22),   "nofill": (1, 23)},
    "GatPoly":   {"drawn": (5, 0),   "fill": (5, 22),   "nofill": (5, 23)},
    "Metal1":    {"drawn": (8, 0),   "fill": (8, 22),   "nofill": (8, 23),   "slit": (8, 24)},
    "Metal2":    {"drawn": (10, 0),  "fill": (10, 22),  "nofill": (10, 23),  "slit": (10, 24)},
    "Metal3":    {"drawn": (30, 0),  "fill": (30, 22),  "nofill": (30, 23),  "slit": (30, 24)},
    "Metal4":    {"drawn": (50, 0),  "fill": (50, 22),  "nofill": (50, 23),  "slit": (50, 24)},
    "Metal5":    {"drawn": (67, 0),  "fill": (67, 22),  "nofill": (67, 23),  "slit": (67, 24)},
    "TopMetal1": {"drawn": (126, 0), "fill": (126, 22), "nofill": (126, 23), "slit": (126, 24)},
    "TopMetal2": {"drawn": (134, 0), "fill": (134, 22), "nofill": (134, 23), "slit": (134, 24)},
}
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)

# Metal fill: spacing to drawn metal and to TRANS, then the tiles from the
# largest down as (width, height, space to the next tile). Large open areas
# take the first tile at about 48% cover, which keeps a filled and routed
# layer under the global limit of 60%. The gaps between routed wires take
# the smaller ones, down to a 1 um square at 0.45 um, the densest that the
# fill rules allow. The same gap separates tiles of different passes and
# work tiles, and the TopMetal space does so on TopMetal.
METAL_SPACE = 0.42
METAL_TRANS_SPACE = 1.0
FILL_GAP = 0.45
METAL_TILES = [
    (3.2, 3.2, 1.4),
    (1.6, 1.6, 0.7),
    (1.0, 1.0, 0.45),
]

# Metal2 carries the fewest routes of the signal layers, so its open areas
# take denser tiles to reach the global minimum of 35%
DENSE_METALS = ["Metal2"]
DENSE_METAL_TILES = [
    (3.6, 3.6, 0.9),
    (1.6, 1.6, 0.45),
    (1.0, 1.0, 0.45),
]

# TopMetal tiles keep 3.05 um to metal and to each other, a little over the
# 3.0 um of TM1Fil.b and TM2Fil.b, as the kit's own TopMetal fill does
TOP_METAL_SPACE = 3.05
TOP_METAL_TRANS_SPACE = 4.9
TOP_METAL_TILES = [
    (5.0, 10.0, 3.05),
]

# Activ and GatPoly fill stays clear of every cell outline by the largest
# front-end distance (AFil.i, 1.5 um). One tile of 5 x 5 um holds a square of
# Activ and a GatPoly bar beside it, kept apart so that no bar crosses a
# square (GFil.j).
FRONT_END_SPACE = 1.5
FRONT_END_TILE = (5.0, 5.0)
FRONT_END_SHAPES = {
    "Activ":   (0.25, 0.25, 3.75, 3.75),
    "GatPoly": (4.05, 0.4, 4.85, 4.6),
}
