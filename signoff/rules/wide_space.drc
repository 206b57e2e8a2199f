# ==========================================================================
# wide_space.drc    Space beside wide metal lines, with shielding off
# ==========================================================================
#
# The sign-off command runs this script with its drc check, and each
# marker is an item own/wide_space/RULE. It checks the kit's rules for the
# space beside a wide line over a long parallel run (SG13G2 Layout Rules,
# sections 5.16, 5.17 and 5.25), under the kit's names:
#
#   rule     layer       line wider than   space   parallel run over
#   M1.e     Metal1            0.30 um     0.22 um       1.0 um
#   M1.f     Metal1           10.00 um     0.60 um      10.0 um
#   Mn.e     Metal2 to 5       0.39 um     0.24 um       1.0 um
#   Mn.f     Metal2 to 5      10.00 um     0.60 um      10.0 um
#   TM2.bR   TopMetal2         5.00 um     5.00 um      50.0 um
#
# TM2.bR is a recommended rule; the layout keeps it all the same. The
# design holds no inductor, so no region is left out of it.
#
# The wide lines are a subset of their layer, so each edge of a wide line
# lies on an edge of the layer too. The two-layer check therefore runs
# transparent: in its default, shielded form that coincident edge hides
# every neighbour and the check finds nothing. Each gap then gives two edge
# pairs, one from each side, so the markers are the merged gap areas.

source($input, $top_cell)
report("Space beside wide metal lines", $report)
deep
threads(4)

# name, GDS layer, line wider than, space, parallel run over (um)
RULES = [
  ["M1.e",   8,   0.30, 0.22,  1.0],
  ["M1.f",   8,  10.00, 0.60, 10.0],
  ["M2.e",   10,  0.39, 0.24,  1.0],
  ["M2.f",   10, 10.00, 0.60, 10.0],
  ["M3.e",   30,  0.39, 0.24,  1.0],
  ["M3.f",   30, 10.00, 0.60, 10.0],
  ["M4.e",   50,  0.39, 0.24,  1.0],
  ["M4.f",   50, 10.00, 0.60, 10.0],
  ["M5.e",   67,  0.39, 0.24,  1.0],
  ["M5.f",   67, 10.00, 0.60, 10.0],
  ["TM2.bR", 134,  5.00, 5.00, 50.0],
]

layers = {}
RULES.each do |name, gds_layer, wide_um, space_um, run_um|
  metal = (layers[gds_layer] ||= input(gds_layer, 0))
  # A line of exactly wide_um vanishes when it shrinks by half of it on
  # each side, so only wider lines are left
  half = wide_um / 2.0
  wide = metal.sized(-half.um).sized(half.um)
  pairs = metal.sep(wide, space_um.um, projection,
                    projection_limits((run_um + 0.001).um, nil), transparent)
  gaps = pairs.polygons.merged
  log("#{name}: #{gaps.count} markers")
  gaps.output(name, "space under #{space_um} um beside a line wider than " \
                    "#{wide_um} um over a run of more than #{run_um} um")
end
