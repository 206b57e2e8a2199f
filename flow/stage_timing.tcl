# ==========================================================================
# stage_timing.tcl    Timing of a stage in one mode at one corner
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set stage  $::env(TIMING_STAGE)
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# One corner to a session, so that a generated clock takes its latency
# from the same corner as its data
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db [file join $::env(PNR_DIR) $stage $design_top.odb]
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

# Routed stages are timed with their extracted parasitics, the clock
# stage with estimates from the placement
set spef [file join $::env(PNR_DIR) $stage $design_top.$corner.spef]
if {[file exists $spef]} {
    read_spef $spef
} elseif {$stage in {route eco final}} {
    fail "stage $stage has no extracted parasitics at $spef"
} else {
    source $rc_script
    estimate_parasitics -placement
}

set report [file join [stage_dir $stage] paths_${mode}_$corner.rpt]

puts "MODE $mode CORNER $corner"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    puts [format "WORST %s %.3f ns from %s to %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
