# ==========================================================================
# scan.tcl    Scan flop swap and chain stitching
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage grid
source $rc_script

set block [ord::get_db_block]
set scan_enable [core_net_of_input $scan_enable_port]

# ==========================================================================
# Swap to scan flops
# ==========================================================================

# A new instance takes the old one's name, nets and group, so names in the
# constraints and the equivalence proof still match.
set scan_master [[ord::get_db] findMaster $scan_cell]
set swapped 0
foreach inst [scan_candidates] {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
global_connect
puts "SCAN swapped $swapped flops to $scan_cell"

# ==========================================================================
# First placement
# ==========================================================================

# Wire length alone decides this placement. A timing-driven one would
# already buffer scan_en, ahead of the tree built below.
read_sdc [file join $::env(SDC_DIR) func.sdc]
global_placement -density $place_density

# ==========================================================================
# Chains by location
# ==========================================================================

# Clock tree of each scan flop, from the functional clocks. Lockups go
# where a chain passes between the clk_core and clk_if trees.
set interface_flops [dict create]
foreach cell [all_registers -clock clk_if -cells] {
    dict set interface_flops [get_full_name $cell] 1
}

proc tree_of {inst} {
    if {[dict exists $::interface_flops [plain_name $inst]]} {
        return clk_if
    }
    return clk_core
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Equal halves by the median along one axis
proc split_half {insts axis} {
    set keyed [lmap inst $insts {list [lindex [centre $inst] $axis] $inst}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Rows of a serpentine, west to east on even rows and back on odd ones
proc serpentine {insts} {
    set row_pitch [dbu 40.0]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $row_pitch}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set flops [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    set inst
}]

# Eight equal groups: west and east halves, each cut into four bands. The
# west half feeds the chains from the AFE pads to the row-driver pads, the
# east half those that end on the host pads.
if {$scan_chain_count != 8} {
    fail "the grouping below makes eight chains, the settings ask for $scan_chain_count"
}
set groups {}
foreach half [split_half $flops 0] {
    foreach part [split_half $half 1] {
        lappend groups {*}[split_half $part 1]
    }
}
set chain_of_group {0 1 2 3 7 4 5 6}

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set tie_master    [[ord::get_db] findMaster $tie_high_cell]
set lockups 0
set scan_in_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_in_gates 0

proc pad_centre {port} {
    return [centre [pad_of_port $port]]
}

# The tied chain input of the scan-out multiplexer ahead of a pad
proc tail_input {port} {
    set iterm [[scan_out_mux $port] findITerm $::scan_out_mux_pin]
    set source [[$iterm getNet] getFirstOutput]
    if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne "sg13g2_tielo"} {
        fail "the scan-out multiplexer ahead of $port has no tied chain input"
    }
    return $iterm
}

# A chain starts on the flop that already takes its scan-in pad on D where
# there is one (the AFE input registers, the SPI synchronizers), so the
# functional input budget of that pad covers its scan path too. That flop
# joins the chain's group in exchange for the group's flop nearest to it.
foreach chain $chain_of_group {
    set in_net [core_net_of_input [dict get $scan_in_ports $chain]]
    set head($chain) ""
    foreach iterm [repeater_loads $in_net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $scan_cell && [[$iterm getMTerm] getName] eq "D"} {
            set head($chain) $inst
            break
        }
    }
}
set index 0
foreach chain $chain_of_group {
    set group_index($chain) $index
    incr index
}
foreach chain $chain_of_group {
    set inst $head($chain)
    if {$inst eq ""} {
        continue
    }
    set home $group_index($chain)
    set here [lindex $groups $home]
    if {[lsearch -exact $here $inst] >= 0} {
        continue
    }
    for {set other 0} {$other < [llength $groups]} {incr other} {
        set there [lindex $groups $other]
        set found [lsearch -exact $there $inst]
        if {$found >= 0} {
            break
        }
    }
    set nearest ""
    foreach candidate $here {
        if {[lsearch -exact [array get head] $candidate] >= 0} {
            continue
        }
        set gap [distance [centre $candidate] [centre $inst]]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $candidate
            set nearest_gap $gap
        }
    }
    set here [lreplace $here [lsearch -exact $here $nearest] [lsearch -exact $here $nearest] $inst]
    set there [lreplace $there $found $found $nearest]
    lset groups $home $here
    lset groups $other $there
}

foreach group $groups chain $chain_of_group {
    set in_port  [dict get $scan_in_ports $chain]
    set out_port [dict get $scan_out_ports $chain]

    # The head's tree comes first and the other tree after it, so that a
    # chain changes tree at most once
    set by_tree [dict create clk_core {} clk_if {}]
    foreach inst $group {
        if {$inst ne $head($chain)} {
            dict lappend by_tree [tree_of $inst] $inst
        }
    }
    set trees {clk_core clk_if}
    set order {}
    set start_xy [pad_centre $in_port]
    if {$head($chain) ne ""} {
        if {[tree_of $head($chain)] eq "clk_if"} {
            set trees {clk_if clk_core}
        }
        set order [list $head($chain)]
        set start_xy [centre $head($chain)]
    }
    foreach tree $trees {
        set part [serpentine [dict get $by_tree $tree]]
        if {[llength $part] == 0} {
            continue
        }
        if {[llength $order] > 0} {
            set start_xy [centre [lindex $order end]]
        }
        if {[distance $start_xy [centre [lindex $part end]]] < [distance $start_xy [centre [lindex $part 0]]]} {
            set part [lreverse $part]
        }

        # A lockup latch follows the last flop of a part, so that flop is
        # never a synchronizer's first stage, which must feed its second
        # stage alone
        set last [expr {[llength $part] - 1}]
        if {$last > 0 && [regexp $sync_first_stage [plain_name [lindex $part $last]]]} {
            for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
                set other [lindex $part $index]
                if {![regexp $sync_first_stage [plain_name $other]]} {
                    set part [lreplace $part $index $index [lindex $part $last]]
                    set part [lreplace $part $last $last $other]
                    break
                }
            }
        }
        lappend order {*}$part
    }

    # A synchronizer's first stage never ends a chain
    set last [expr {[llength $order] - 1}]
    if {[regexp $sync_first_stage [plain_name [lindex $order $last]]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            set other [lindex $order $index]
            if {![regexp $sync_first_stage [plain_name $other]]
                && [tree_of $other] eq [tree_of [lindex $order $last]]} {
                set order [lreplace $order $index $index [lindex $order $last]]
                set order [lreplace $order $last $last $other]
                break
            }
        }
    }

    # Stitch from the scan-in pad's core net
    set previous_net [core_net_of_input $in_port]
    set previous_inst ""

    # A chain with no flop behind its pad (tdi, which feeds only the TAP)
    # takes the pad through an AND gate with test_mode. Case analysis holds
    # test_mode low in the functional modes, so the pad's TAP budget never
    # reaches a core register there.
    if {$head($chain) eq ""} {
        set name "scan_in_gate_$chain"
        set gate [odb::dbInst_create $block $scan_in_gate_master $name]
        set gate_net [odb::dbNet_create $block "${name}_y"]
        [$gate findITerm A] connect $previous_net
        [$gate findITerm B] connect [core_net_of_input test_mode]
        [$gate findITerm X] connect $gate_net
        lassign [centre [lindex $order 0]] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set previous_net $gate_net
        incr scan_in_gates
    }
    set position 0
    foreach inst $order {
        if {$previous_inst ne "" && [tree_of $previous_inst] ne [tree_of $inst]} {
            lassign [centre $previous_inst] x1 y1
            lassign [centre $inst] x2 y2
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset"]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            $latch setPlacementStatus PLACED
            $tie setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            $tie setPlacementStatus PLACED
            set previous_net $latch_net
            incr lockups
        }
        [$inst findITerm SCD] connect $previous_net
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net eq "NULL"} {
            set q_net [odb::dbNet_create $block "scan_q_${chain}_$position"]
            [$inst findITerm Q] connect $q_net
        }
        set previous_net $q_net
        set previous_inst $inst
        incr position
    }

    # The chain's last flop replaces the tie on its scan-out multiplexer
    set mux_input [tail_input $out_port]
    set tie_net [$mux_input getNet]
    set tie_cell [[$tie_net getFirstOutput] getInst]
    $mux_input disconnect
    $mux_input connect $previous_net
    if {[$tie_net getITermCount] == 1} {
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie_net
    }
    puts [format "SCAN chain %d: %d flops, %s to %s" $chain [llength $order] $in_port $out_port]
}
puts "SCAN lockup latches: $lockups"
puts "SCAN scan-in gates: $scan_in_gates"

# ==========================================================================
# Scan enable tree
# ==========================================================================

# Every load of scan_en is grouped by location, eight to a buffer, level
# by level up to the pad. Its buffers are kept from later repair, which
# would otherwise take them out, and its long upper nets may still be
# buffered for slew.
set scan_fanout 8
set leaf_master   [[ord::get_db] findMaster $scan_leaf_cell]
set buffer_master [[ord::get_db] findMaster $scan_buffer_cell]
set sinks [lmap iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]

proc sink_centre {item} {
    if {[string match "*dbITerm*" $item]} {
        return [centre [$item getInst]]
    }
    return [centre $item]
}

proc clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex [sink_centre $item] 0}]
    set ys [lmap item $items {lindex [sink_centre $item] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap item $items {list [lindex [sink_centre $item] $axis] $item}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [clusters [lrange $sorted $half end] $size]]
}

set level 0
set tree_buffers 0
set tree_objects {}
while {[llength $sinks] > $scan_fanout} {
    set next {}
    set index 0
    foreach cluster [clusters $sinks $scan_fanout] {
        set name "scan_en_buf_${level}_$index"
        set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $buffer_master}] $name]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        [$buffer findITerm A] connect $scan_enable
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $cluster {
            if {[string match "*dbITerm*" $sink]} {
                $sink disconnect
                $sink connect $net
            } else {
                [$sink findITerm A] disconnect
                [$sink findITerm A] connect $net
            }
            lassign [sink_centre $sink] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $buffer setPlacementStatus PLACED
        lappend tree_objects $buffer
        lappend next $buffer
        incr index
        incr tree_buffers
    }
    set sinks $next
    incr level
}
foreach object $tree_objects {
    $object setDoNotTouch 1
}
puts "SCAN enable tree: $tree_buffers buffers in $level levels"
global_connect

save_stage scan
