# ==========================================================================
# mbist.sdc    Memory BIST mode
# ==========================================================================

set constraints_dir [file dirname [info script]]

# --------------------------------------------------------------------------
# Mode pins
# --------------------------------------------------------------------------

# BIST runs with both test pins low. Its enable is a register behind the
# TAP, not a pin, and the macro BIST ports run on clk_core like the
# functional ones, so the mode keeps the functional clocks and budgets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir mission.sdc]
source [file join $constraints_dir common.sdc]
