# ==========================================================================
# place.tcl    Timing-driven placement and legalization
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage scan
source $rc_script
read_sdc [file join $::env(SDC_DIR) func.sdc]

# ==========================================================================
# Global placement
# ==========================================================================

# The chains were stitched in the order of the first placement, so this
# one goes on from it rather than starting afresh.
global_placement -timing_driven -incremental -density $place_density

# ==========================================================================
# Spare cells
# ==========================================================================

source [file join [file dirname [info script]] spares.tcl]

# ==========================================================================
# Repair and legalization
# ==========================================================================

estimate_parasitics -placement
repair_design
detailed_placement
hold_spares
check_placement

report_design_area
save_stage place
