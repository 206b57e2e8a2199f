# ==========================================================================
# eco_apply.tcl    Functional patch on the routed 1.0 database
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(ECO_START)
read_mode_constraints
foreach mode $scene_modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set ::clock_tree_built 1
propagate_clocks
source $rc_script
set block [ord::get_db_block]
set db [ord::get_db]

set setup_margin     0.0
set hold_margin      0.03
set route_time_limit 1800
set filler_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_rounds   3

# ==========================================================================
# Start state
# ==========================================================================

# Master and place of every cell but the fillers, to count what moves
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# ==========================================================================
# Edit
# ==========================================================================

# Names in the patch are those of the written netlist, where the database
# keeps brackets escaped
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    fail "the patch names [string tolower $kind] $name, which the database lacks"
}

set added     {}
set held      {}
set removed   {}
set touched   [dict create]

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

proc eco_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
        fail "net $name cannot be made"
    }
}

proc eco_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "cell $master_name is in no library"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        fail "instance $name cannot be made"
    }
    lappend ::added $inst
}

proc eco_disconnect {inst_name pin} {
    set iterm [[find_object Inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_object Inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    set net [find_object Net $net_name]
    $iterm connect $net
    touch $net
}

# A new cell whose master the repair below must keep, such as a delay cell
proc eco_hold {inst_name} {
    lappend ::held $inst_name
}

proc eco_remove {inst_name} {
    set inst [find_object Inst $inst_name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    lappend ::removed [list $inst_name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH_TCL)

# Power pins of the new cells
global_connect

# A net left with no pin goes with its wires
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}

# ==========================================================================
# Placement of the new cells
# ==========================================================================

# Each new cell starts at the centre of the pins it connects to, and the
# legalizer moves only the new cells: every other cell is locked meanwhile.
# Nets of more than eight pins, such as test_mode, are left out of the
# centre, since their far pins say nothing of the place.
set wide_net_pins 8
proc start_place {inst with_new} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set nets {}
    set wide_nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] <= $::wide_net_pins} {
            lappend nets $net
        } else {
            lappend wide_nets $net
        }
    }
    if {[llength $nets] == 0} {
        set nets $wide_nets
    }
    foreach net $nets {
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || (!$with_new && [lsearch -exact $::added $other_inst] >= 0)} {
                continue
            }
            set box [$other_inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        fail "new cell [$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
}

# New cells that drive each other are pulled together in later passes
foreach with_new {0 1 1 1} {
    foreach inst $added {
        start_place $inst $with_new
    }
}

# ==========================================================================
# Repair of the changed nets
# ==========================================================================

# The new gates can drive long wires that the removed ones drove, so the
# changed nets are buffered and the new cells sized. Every other cell and
# net is held, so that nothing of 1.0 is resized or rebuffered.
set new_names [lmap inst $added {$inst getName}]
set touched_names [dict keys $touched]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched_names [$net getName]
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {[lsearch -exact $new_names $name] < 0 || [lsearch -exact $held $name] >= 0}]
}
foreach net [$block getNets] {
    $net setDoNotTouch [expr {[lsearch -exact $touched_names [$net getName]] < 0}]
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $before [$inst getName]]
        && [lsearch -exact $added $inst] < 0} {
        lappend added $inst
        puts "ECO repair added [$inst getName] [[$inst getMaster] getName]"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

foreach inst $added {
    set box [$inst getBBox]
    puts [format "ECO placed %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]]]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ==========================================================================
# Routing
# ==========================================================================

# Every net whose pins changed loses its wires, so the router lays it again
dict for {name value} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental

set drc_report [file join [stage_dir final] drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    fail "detailed routing of the ECO left violations, see $drc_report"
}

# Rerouted nets can break the antenna rules again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file [file join [stage_dir final] antenna_$round.rpt]]
    if {$violations == 0} {
        break
    }
    if {$round == $antenna_rounds} {
        fail "antenna violations remain after $antenna_rounds rounds"
    }
    repair_antennas
    detailed_placement
    detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
}

filler_placement $filler_cells
global_connect
check_placement

# ==========================================================================
# Counts
# ==========================================================================

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[lrange $was 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "ECO moved $name"
    }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $before [$inst getName]]} {
        incr new_cells
    }
}

puts "ECO cells added $new_cells"
puts "ECO cells removed [llength $removed]"
puts "ECO cells resized $resized"
puts "ECO cells moved $moved"
puts "ECO nets emptied and removed $emptied"
puts "ECO nets rerouted [dict size $touched]"
foreach item $removed {
    puts "ECO removed [lindex $item 0] [lindex $item 1]"
}
if {$moved > 0} {
    fail "$moved cells of the start database moved"
}

save_stage final
