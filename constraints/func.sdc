# ==========================================================================
# func.sdc    Functional mode
# ==========================================================================

set constraints_dir [file dirname [info script]]

# --------------------------------------------------------------------------
# Mode pins
# --------------------------------------------------------------------------

# Functional mode holds both test pins low, which selects the divided clock,
# the synchronized resets and the functional macro enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir mission.sdc]
source [file join $constraints_dir common.sdc]
