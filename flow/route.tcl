# ==========================================================================
# route.tcl    Global route, repair, antennas and detailed route
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set ::clock_tree_built 1
open_stage_scenes cts
propagate_clocks
source $rc_script

set dir [stage_dir route]

# ==========================================================================
# Settings
# ==========================================================================

set clock_layers       Metal3-Metal5
set diode_cell         sg13g2_antennanp
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin       0.05
set hold_margin        0.1
set least_setup_slack  -0.2
set least_hold_slack   -0.05
set route_time_limit   3600

# The mouths of the memory channels at the bank's west edge are the only
# crowded places, and larger cuts overflow there. Cuts of 0.3 and 0.25 on
# Metal2 left one vertical edge among the accumulators of bank group 0 a
# track over its adjusted capacity, with free physical tracks.
set layer_adjustments {
    Metal1 0.0
    Metal2 0.2
    Metal3 0.2
    Metal4 0.05
    Metal5 0.1
}

# ==========================================================================
# Global route
# ==========================================================================

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router lists every gcell edge that overflows, and writes no list
# when none does. Detailed routing starts only from no overflow.
set congestion [file join $dir congestion.rpt]
proc stop_on_overflow {} {
    if {[file exists $::congestion] && [file size $::congestion] > 0} {
        fail "global routes overflow, see $::congestion"
    }
}

file delete $congestion
global_route \
    -guide_file [file join $dir route.guide] \
    -congestion_report_file $congestion \
    -verbose
stop_on_overflow

estimate_parasitics -global_routing
puts "GLOBAL ROUTE"
report_worst_slack -max
report_tns
report_worst_slack -min

# ==========================================================================
# Repair on global routes
# ==========================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_bank_group
detailed_placement
check_placement
global_route -end_incremental
stop_on_overflow

estimate_parasitics -global_routing
puts "REPAIRED"
report_worst_slack -max
report_tns
report_worst_slack -min

# Nor does it start from timing that is far from met
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
if {$setup_slack < $least_setup_slack || $hold_slack < $least_hold_slack} {
    fail [format "global routes leave setup %.3f ns and hold %.3f ns" $setup_slack $hold_slack]
}

# ==========================================================================
# Antennas and fill
# ==========================================================================

repair_antennas $diode_cell -ratio_margin 10
join_bank_group
detailed_placement
check_placement

filler_placement $filler_cells
global_connect

# ==========================================================================
# Detailed route
# ==========================================================================

# A route that has not closed within the hour stops with its violations
# in the report, which then fails the stage
set drc_report [file join $dir drc.rpt]
file delete $drc_report
detailed_route \
    -output_drc $drc_report \
    -droute_time_limit $route_time_limit \
    -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    fail "detailed routing left violations, see $drc_report"
}
if {[check_antennas -report_file [file join $dir antenna.rpt]] > 0} {
    fail "detailed routing left antenna violations"
}
save_stage route
