# ==========================================================================
# scan_en_delay.tcl    Delay ahead of the scan enable tree
# ==========================================================================

# The pad's output net drives two delay cells in series, and the three root
# buffers of the tree move to their output, so that scan_en reaches every
# scan flop after the clock tree's insertion delay at both corners.
eco_net  {eco2_scan_en_1}
eco_net  {eco2_scan_en}
eco_cell {eco2_delay_1} sg13g2_dlygate4sd3_1
eco_cell {eco2_delay_2} sg13g2_dlygate4sd3_1

foreach root {scan_en_buf_3_0 scan_en_buf_3_1 scan_en_buf_3_2} {
    eco_disconnect $root {A}
    eco_connect    $root {A} {eco2_scan_en}
}

eco_connect {eco2_delay_1} {A} {_031_}
eco_connect {eco2_delay_1} {X} {eco2_scan_en_1}
eco_connect {eco2_delay_2} {A} {eco2_scan_en_1}
eco_connect {eco2_delay_2} {X} {eco2_scan_en}

# Repair must not size the delay cells down to buffers
eco_hold {eco2_delay_1}
eco_hold {eco2_delay_2}
