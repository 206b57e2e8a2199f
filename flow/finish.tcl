# ==========================================================================
# finish.tcl    Final database, DEF and netlist
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage eco

# ==========================================================================
# Final database
# ==========================================================================

# The revision wiring becomes regular wiring, which the extractor reads
source [file join [file dirname [info script]] revision_final.tcl]

check_placement
save_stage final
