# ==========================================================================
# scan_en_held.sdc    Capture mode holding scan_en, as before 2.0
# ==========================================================================

set_case_analysis 0 [get_ports scan_en]
