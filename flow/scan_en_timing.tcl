# ==========================================================================
# scan_en_timing.tcl    Slack of the scan enable tree at one corner
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set corner $::env(TIMING_CORNER)

foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db [file join $::env(PNR_DIR) final $design_top.odb]
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) scan_capture.sdc]
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
read_spef [file join $::env(PNR_DIR) final $design_top.$corner.spef]

foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "no $kind path starts at scan_en"
    }
    set path [lindex $paths 0]
    puts [format "SCAN_EN %s %s %.3f ns to %s" $corner $kind [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -digits 3
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 1 -digits 3
