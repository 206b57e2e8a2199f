# ==========================================================================
# scan_shift.sdc    Scan shift mode
# ==========================================================================

set constraints_dir [file dirname [info script]]

# --------------------------------------------------------------------------
# Mode pins
# --------------------------------------------------------------------------

# Shift holds test_mode and scan_en high, so the pad clock drives every scan
# flop, resets bypass their synchronizers and the flops shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds trst_n low through the scan test, so the TAP stays in
# Test-Logic-Reset, and rst_n, which also clears the TAP's BIST start toggle
# and status synchronizers, never meets a tck edge.
set_case_analysis 0 [get_ports trst_n]

source [file join $constraints_dir test.sdc]
source [file join $constraints_dir common.sdc]
