# ==========================================================================
# gds_spacing_fault.py    Small layout with one Metal1 spacing fault
# ==========================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spacing_fault")
metal1 = layout.layer(8, 0)

# Two wide bars 0.10 um apart, under the 0.18 um that M1.b asks
top.shapes(metal1).insert(db.Box(0, 0, 2000, 10000))
top.shapes(metal1).insert(db.Box(2100, 0, 4100, 10000))
layout.write(sys.argv[1])
