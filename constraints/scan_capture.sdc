# ==========================================================================
# scan_capture.sdc    Scan capture mode
# ==========================================================================

set constraints_dir [file dirname [info script]]

# --------------------------------------------------------------------------
# Mode pins
# --------------------------------------------------------------------------

# Capture holds test_mode high, so the pad clock drives every scan flop.
set_case_analysis 1 [get_ports test_mode]

# The tester holds trst_n low through the scan test, so the TAP stays in
# Test-Logic-Reset, and rst_n, which also clears the TAP's BIST start toggle
# and status synchronizers, never meets a tck edge.
set_case_analysis 0 [get_ports trst_n]

source [file join $constraints_dir test.sdc]
source [file join $constraints_dir common.sdc]

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

# The tester changes scan_en like a scan input, between the last shift and
# the capture edge and back, so it is timed from the pad to every scan
# flop's enable and every clock gate's test enable.
set_input_delay -clock clk_scan -min  0.0 [get_ports scan_en]
set_input_delay -clock clk_scan -max 16.0 [get_ports scan_en]
