# ==========================================================================
# scan_capture.sdc    Scan capture mode
# ==========================================================================

set constraints_dir [file dirname [info script]]

# --------------------------------------------------------------------------
# Mode pins
# --------------------------------------------------------------------------

# Capture holds test_mode high and scan_en low, so the pad clock drives every
# scan flop through its functional data input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir test.sdc]
source [file join $constraints_dir common.sdc]
