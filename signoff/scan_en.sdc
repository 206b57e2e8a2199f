# ==========================================================================
# scan_en.sdc    Scan enable timing, read by the sign-off runs only
# ==========================================================================

# The scan modes hold scan_en constant, which leaves its tree untimed. The
# tester changes it like a scan input, so it is released here and timed from
# the pad to every scan flop's enable and every clock gate's test enable.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_scan -min  0.0 [get_ports scan_en]
set_input_delay -clock clk_scan -max 16.0 [get_ports scan_en]
