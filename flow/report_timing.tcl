# ==========================================================================
# report_timing.tcl    Timing of a stage in one mode
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

open_stage $stage
source $rc_script
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
estimate_parasitics -placement

set report [file join [stage_dir $stage] timing_$mode.rpt]

puts "MODE $mode"
check_setup -verbose > [file join [stage_dir $stage] check_setup_$mode.rpt]
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -sort_by_slack -group_path_count $path_report_count \
    -format end -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count $path_report_count \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_design_area
