# ==========================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# ==========================================================================
# Targets
# ==========================================================================

set target_utilization   0.52
set utilization_margin   0.02
set target_channel       150.0
set least_halo           10.0
set least_bank_area      850000.0
set target_chains        8
set target_spread        0.01
set target_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_columns {
    west  {u_samp0 u_samp1 u_samp2 u_samp3}
    east  {u_img0 u_img1 u_base0 u_base1}
}
set target_pad_sides {
    west  {afe_sclk afe_conv afe_sdata[0] afe_sdata[1] afe_sdata[2] afe_sdata[3]}
    north {rd_sclk rd_latch rd_sdata[0] rd_sdata[1] rd_sdata[2] rd_sdata[3]}
    east  {host_clk host_valid host_data[0] host_data[1] host_data[2] host_data[3]
           host_data[4] host_data[5] host_data[6] host_data[7]
           spi_sclk spi_cs_n spi_mosi spi_miso}
    south {clk rst_n test_mode scan_en tck tms tdi tdo trst_n}
}
set target_core_pairs {south 1 west 2 north 2 east 1}
set half_side_interfaces {north east}

open_stage $::env(CHECK_STAGE)
read_sdc [file join $::env(SDC_DIR) func.sdc]

set block [ord::get_db_block]
set faults 0

proc fault {message} {
    puts "FAULT: $message"
    incr ::faults
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set die_side    [um [[$block getDieArea] xMax]]

# ==========================================================================
# Utilization
# ==========================================================================

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || $type eq "CORE" || [string match "CORE_*" $type] && $type ne "CORE_SPACER"} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {$used / $core_area}]
puts [format "CHECK utilization %.3f (target %.2f within %.2f)" $utilization $target_utilization $utilization_margin]
if {![near $utilization $target_utilization $utilization_margin]} {
    fault [format "core utilization %.3f is outside %.2f +- %.2f" $utilization $target_utilization $utilization_margin]
}
if {$core_utilization != $target_utilization} {
    fault "the flow sizes the core for $core_utilization, the target is $target_utilization"
}

# ==========================================================================
# Macros
# ==========================================================================

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set site [expr {$site_width + 0.001}]
set row  [expr {$row_height + 0.001}]

foreach {column prefixes} $target_columns {
    set boxes {}
    foreach prefix $prefixes {
        set inst [macro_of_wrapper $prefix]
        lassign [box_um $inst] x1 y1 x2 y2
        if {$column eq "west" && ![near $x1 $core_left $site]} {
            fault "$prefix is not flush with the west core edge (x $x1, core $core_left)"
        }
        if {$column eq "east" && ![near $x2 $core_right $site]} {
            fault "$prefix is not flush with the east core edge (x $x2, core $core_right)"
        }
        lappend boxes [list $y1 $y2 $inst $prefix]
    }
    set boxes [lsort -real -index 0 $boxes]
    foreach {lower upper} $boxes {
        lassign $lower lower_y1 lower_y2 lower_inst lower_name
        lassign $upper upper_y1 upper_y2 upper_inst upper_name
        if {[$lower_inst getOrient] ne "MX" || [$upper_inst getOrient] ne "R0"} {
            fault "pair $lower_name $upper_name is [$lower_inst getOrient] [$upper_inst getOrient], not MX R0 with pins facing"
        }
        if {$upper_y1 - $lower_y2 < $target_channel - 0.001} {
            fault [format "channel between %s and %s is %.1f um, under %.0f" $lower_name $upper_name \
                [expr {$upper_y1 - $lower_y2}] $target_channel]
        }
    }
}

set perm [macro_of_wrapper u_perm]
lassign [box_um $perm] x1 y1 x2 y2
if {[$perm getOrient] ne "R0"} {
    fault "u_perm is [$perm getOrient], its pins must face down (R0)"
}
if {![near $y2 $core_top $row]} {
    fault "u_perm is not at the north core edge (top $y2, core $core_top)"
}

foreach inst [macro_instances] {
    lassign [box_um $inst] x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "[plain_name $inst] is not fixed ([$inst getPlacementStatus])"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $least_halo || [um [$halo yMin]] < $least_halo} {
        fault "[plain_name $inst] has no halo of $least_halo um"
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[um [$box xMin]] <= $x1 + 0.001 && [um [$box xMax]] >= $x2 - 0.001
            && [um [$box yMax]] - [um [$box yMin]] >= $y2 - $y1 - 1.5} {
            lappend obstructed [[$box getTechLayer] getName]
        }
    }
    foreach layer {Metal2 Metal4} {
        if {$layer ni $obstructed} {
            fault "[plain_name $inst] has no $layer routing blockage, so signals could cross it below Metal5"
        }
    }
}

# No standard cell inside a halo
set keepouts {}
foreach inst [macro_instances] {
    lassign [box_um $inst] x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $least_halo}] [expr {$y1 - $least_halo}] \
        [expr {$x2 + $least_halo}] [expr {$y2 + $least_halo}] [plain_name $inst]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [box_um $inst] x1 y1 x2 y2
    foreach keepout $keepouts {
        lassign $keepout k1 l1 k2 l2 name
        if {$x2 > $k1 + 0.001 && $x1 < $k2 - 0.001 && $y2 > $l1 + 0.001 && $y1 < $l2 - 0.001} {
            incr intruders
            if {$intruders <= 5} {
                fault "[plain_name $inst] lies within $least_halo um of $name"
            }
        }
    }
}
if {$intruders > 5} {
    fault "[expr {$intruders - 5}] more cells lie within macro keep-outs"
}

# ==========================================================================
# Correlator bank region
# ==========================================================================

set region [$block findRegion bank_region]
if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
    fault "the correlator bank has no placement region"
} else {
    set area 0.0
    foreach box [$region getBoundaries] {
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    if {$area < $least_bank_area} {
        fault [format "the bank region has %.0f um2, under %.0f" $area $least_bank_area]
    }
    set outside 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_core/u_corr_bank/} [plain_name $inst]]} {
            continue
        }
        lassign [centre_um $inst] x y
        set inside 0
        foreach box [$region getBoundaries] {
            if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
    if {$outside > 0} {
        fault "$outside bank cells lie outside the bank region"
    }
}

# ==========================================================================
# Pad ring
# ==========================================================================

set corner [expr {$seal_ring_offset + $bond_pad_size + $pad_height}]
set side_middle [expr {$die_side / 2.0}]
set side_length [expr {$die_side - 2.0 * $corner}]

foreach {side ports} $target_pad_sides {
    set positions {}
    foreach port $ports {
        lassign [centre_um [pad_of_port $port]] x y
        set found [side_of $x $y]
        if {$found ne $side} {
            fault "pad of $port is on the $found side, not $side"
            continue
        }
        set position [expr {$side in {south north} ? $x : $y}]
        if {$side in $half_side_interfaces && $position > $side_middle} {
            fault "pad of $port lies beyond the middle of the $side side"
        }
        lappend positions $position
    }
    if {$positions ne [lsort -real $positions]} {
        fault "signal pads of the $side side are not in order from its southwest end"
    }
}

# clk takes the first slot from the southwest corner
lassign [centre_um [pad_of_port clk]] clk_x clk_y
foreach inst [$block getInsts] {
    if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]] && $inst ne [pad_of_port clk]} {
        lassign [centre_um $inst] x y
        if {[side_of $x $y] eq "south" && $x < $clk_x} {
            fault "[$inst getName] stands between clk and the southwest corner"
        }
    }
}

# Supply pads: one I/O pair on each side, the core pairs around mid-side
foreach {side pairs} $target_core_pairs {
    set count [dict create sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $count $master]} {
            continue
        }
        lassign [centre_um $inst] x y
        if {[side_of $x $y] ne $side} {
            continue
        }
        dict incr count $master
        set position [expr {$side in {south north} ? $x : $y}]
        if {[string match "*IOPadV*" $master] && abs($position - $side_middle) > 0.2 * $side_length} {
            fault "core supply pad [$inst getName] is not at mid-side"
        }
    }
    foreach {master expected} [list sg13g2_IOPadVdd $pairs sg13g2_IOPadVss $pairs sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1] {
        if {[dict get $count $master] != $expected} {
            fault "the $side side has [dict get $count $master] $master pads, not $expected"
        }
    }
}

# ==========================================================================
# Scan chains
# ==========================================================================

set interface_flops [dict create]
foreach cell [all_registers -clock clk_if -cells] {
    dict set interface_flops [get_full_name $cell] 1
}
proc tree_of {inst} {
    return [expr {[dict exists $::interface_flops [plain_name $inst]] ? "clk_if" : "clk_core"}]
}

if {$scan_chain_count != $target_chains} {
    fault "the flow stitches $scan_chain_count chains, the target is $target_chains"
}

set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set flops {}
    set previous ""
    set latched 0
    if {[catch {trace_chain $chain} chain_cells]} {
        fault $chain_cells
        continue
    }
    foreach inst $chain_cells {
        if {[[$inst getMaster] getName] eq $lockup_cell} {
            set latched 1
            continue
        }
        if {$previous ne "" && [tree_of $previous] ne [tree_of $inst] && !$latched} {
            fault "chain $chain passes from [tree_of $previous] to [tree_of $inst] at [plain_name $inst] with no lockup latch"
        }
        set previous $inst
        set latched 0
        lappend flops $inst
        dict set chained [$inst getName] 1
    }
    if {[llength $flops] > 0 && [regexp $sync_first_stage [plain_name [lindex $flops end]]]} {
        fault "chain $chain ends on a synchronizer's first stage, [plain_name [lindex $flops end]]"
    }
    lappend lengths [llength $flops]
}
if {[llength $lengths] == 0} {
    set lengths 0
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "CHECK chain lengths $lengths"
if {($longest - $shortest) > $target_spread * $longest} {
    fault "chain lengths $shortest to $longest differ by more than [expr {$target_spread * 100}]%"
}

set unchained 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr unchained
        }
    }
    if {[is_plain_flop $inst] && ![regexp $scan_exclude [plain_name $inst]]} {
        fault "[plain_name $inst] was not replaced by a scan flop"
    }
}
if {$spare_flops > 0} {
    puts "CHECK $spare_flops spare scan flops stand off the chains"
}
if {$unchained > 0} {
    fault "$unchained scan flops are on no chain"
}

# ==========================================================================
# Routing layers
# ==========================================================================

set tech [ord::get_db_tech]
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$signal_layers ne $target_layers || $lowest ne [lindex $target_layers 0] || $highest ne [lindex $target_layers end]} {
    fault "signals route on $lowest to $highest ($signal_layers), the target is [lindex $target_layers 0] to [lindex $target_layers end]"
}

# ==========================================================================
# Verdict
# ==========================================================================

if {$faults > 0} {
    puts "CHECK FLOORPLAN FAIL: $faults faults"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
