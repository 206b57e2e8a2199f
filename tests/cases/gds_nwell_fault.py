# ==========================================================================
# gds_nwell_fault.py    Small layout with one NWell width fault
# ==========================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nwell_fault")
nwell = layout.layer(31, 0)

# An NWell bar 0.40 um wide, under the 0.62 um that NW.a of the extra rule
# set asks
top.shapes(nwell).insert(db.Box(0, 0, 400, 10000))
layout.write(sys.argv[1])
