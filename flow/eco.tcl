# ==========================================================================
# eco.tcl    Last timing repairs on the routed database
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

foreach corner {slow fast} {
    if {![file exists [file join $::env(PNR_DIR) route $design_top.$corner.spef]]} {
        fail "the routed stage has no extracted parasitics for the $corner corner"
    }
}
set ::clock_tree_built 1
open_stage_scenes route
propagate_clocks
source $rc_script

# ==========================================================================
# Settings
# ==========================================================================

set setup_margin       0.0
set hold_margin        0.03
set route_time_limit   1800
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

puts "ROUTED"
report_worst_slack -max
report_tns
report_worst_slack -min

# ==========================================================================
# Repairs
# ==========================================================================

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_bank_group
detailed_placement
check_placement

# Every net of a cell that is new, resized or moved loses its wires, so
# that the router lays it again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO $changed cells changed, [dict size $touched] nets to route again"
global_route -end_incremental

# ==========================================================================
# Route and fill
# ==========================================================================

set drc_report [file join [stage_dir eco] drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    fail "detailed routing of the ECO left violations, see $drc_report"
}
if {[check_antennas -report_file [file join [stage_dir eco] antenna.rpt]] > 0} {
    fail "the ECO left antenna violations"
}
filler_placement $filler_cells
global_connect
save_stage eco
