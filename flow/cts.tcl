# ==========================================================================
# cts.tcl    Clock trunks, leaf trees and timing repair
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

open_stage_scenes place
source $rc_script

set block [ord::get_db_block]

# ==========================================================================
# Settings
# ==========================================================================

# Trunks
set root_cell          sg13g2_buf_16
set trunk_cell         sg13g2_inv_16
set trunk_step         600.0
set trunk_inset        15.0
set interface_sides    {west north east}

# Leaf trees, held to the library's fanout limit of 8
set tree_cells         {sg13g2_buf_8 sg13g2_buf_16}
set cluster_size       8
set cluster_diameter   150.0
set tree_slew          0.18
set inverter_cell      sg13g2_inv_4

# Interface padding
set pad_cell           sg13g2_buf_4
set pad_limit          40

# Reset tree
set reset_mux_name     u_core/u_clk_rst/u_rst_mux_core/u_mux
set reset_leaf_cell    sg13g2_buf_4
set reset_branch_cell  sg13g2_buf_16

# Repair
set setup_margin       0.1
set hold_margin        0.1

# Clock cells found by name
set divider_pattern    {^u_core/u_clk_rst/u_divider[0-9]+$}
set clock_mux_name     u_core/u_clk_rst/u_clk_mux/u_mux
set forward_gate_pattern {^u_core/u_clk_rst/u_gate_(afe|rd|host)/u_gate$}

# ==========================================================================
# Procedures
# ==========================================================================

# Puts a cell's centre on a point, which the legalizer then settles
proc move_to {inst point} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[dbu [lindex $point 0]] - [$master getWidth] / 2}] \
                      [expr {[dbu [lindex $point 1]] - [$master getHeight] / 2}]
}

proc new_clock_cell {name master_name input_net point} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst getFirstOutput] connect $net
    move_to $inst $point
    lappend ::clock_structure $inst
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc path_length {waypoints} {
    set length 0.0
    foreach a [lrange $waypoints 0 end-1] b [lrange $waypoints 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

proc point_along {waypoints distance} {
    foreach a [lrange $waypoints 0 end-1] b [lrange $waypoints 1 end] {
        set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$distance <= $length || $b eq [lindex $waypoints end]} {
            set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
            return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                         [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
        }
        set distance [expr {$distance - $length}]
    }
}

# Inverters spaced evenly along a path, at most one step apart and always
# an even number, the last on the end point. Returns the net it drives.
proc lay_trunk {name input_net waypoints} {
    set length [path_length $waypoints]
    set count [expr {max(2, int(ceil($length / $::trunk_step)))}]
    set count [expr {($count + 1) / 2 * 2}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set point [point_along $waypoints [expr {$length * $index / $count}]]
        set net [new_clock_cell "${name}_$index" $::trunk_cell $net $point]
    }
    puts [format "TRUNK %s: %.0f um, %d inverters" $name $length $count]
    return $net
}

# The register or clock gate that drives an output pad, through repeaters
# and the functional input of a scan-out multiplexer
proc output_register {port} {
    set net [[[pad_of_port $port] findITerm c2p] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set inst [[$net getFirstOutput] getInst]
        if {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A0] getNet]
        } else {
            return $inst
        }
    }
    fail "no register found ahead of $port"
}

proc input_registers {port} {
    set found {}
    foreach iterm [repeater_loads [core_net_of_input $port]] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# One more buffer ahead of clock input pins of one net, beside the first
# pin. Returns the new buffer's input pin, so that calls can chain.
proc pad_pins {iterms name} {
    set net [[lindex $iterms 0] getNet]
    set padded [odb::dbNet_create [ord::get_db_block] "${name}_out"]
    $padded setSigType CLOCK
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::pad_cell] $name]
    move_loads $iterms $padded
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $padded
    lassign [[lindex $iterms 0] getAvgXY] found x y
    move_to $buffer [list [um $x] [um $y]]
    lappend ::clock_structure $buffer
    return [$buffer findITerm A]
}

# Items split by location into clusters of at most size, halving along
# the longer side each time
proc clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex [item_centre $item] 0}]
    set ys [lmap item $items {lindex [item_centre $item] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap item $items {list [lindex [item_centre $item] $axis] $item}]
    set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
    set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [clusters [lrange $sorted $half end] $size]]
}

proc item_centre {item} {
    if {[string match "*dbITerm*" $item]} {
        lassign [$item getAvgXY] found x y
        return [list $x $y]
    }
    set box [$item getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_structure {}

# ==========================================================================
# Geometry
# ==========================================================================

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

# Root in the core corner next to the clock pad
lassign [centre_um [pad_of_port clk]] pad_x pad_y
set root_point [list [expr {max($pad_x, $core_left + $trunk_inset)}] [expr {$core_bottom + $trunk_inset}]]
set beside_root [list [expr {[lindex $root_point 0] + 20.0}] [lindex $root_point 1]]
set mux_point   [list [expr {[lindex $root_point 0] + 30.0}] [lindex $root_point 1]]

# Core root at the centre of the bank region
set bank_box [lindex [[$block findRegion bank_region] getBoundaries] 0]
set bank_centre [list [um [expr {([$bank_box xMin] + [$bank_box xMax]) / 2}]] \
                      [um [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]]]

# West edge of the spine, clear of the west macro column and its halo
set spine_west $core_left
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set spine_west [expr {max($spine_west, [um [$box xMax]])}]
    }
}
set spine_west [expr {$spine_west + $macro_halo + $trunk_inset}]

# ==========================================================================
# Interface registers
# ==========================================================================

# Every register of a west, north or east port that clk_if clocks, and
# every forwarded-clock gate, which the divider register clocks, is moved
# next to its pads, where the side's tap stands
set clock_mux [find_inst $clock_mux_name]
set interface_net [[$clock_mux findITerm X] getNet]

foreach side $interface_sides {
    set side_cells($side) {}
    set xs {}
    set ys {}
    foreach port [dict get $pad_sides $side] {
        set pad [pad_of_port $port]
        if {[[$pad getMaster] getName] eq "sg13g2_IOPadIn"} {
            set cells [input_registers $port]
        } else {
            set cells [list [output_register $port]]
        }
        foreach inst $cells {
            if {[[$inst findITerm CLK] getNet] ne $interface_net
                && ![regexp $forward_gate_pattern [plain_name $inst]]} {
                continue
            }
            lappend side_cells($side) $inst
            lassign [centre_um $pad] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $side_cells($side)] == 0} {
        fail "no interface register found on the $side side"
    }
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    switch $side {
        west  { set tap_point($side) [list [expr {$core_left + $trunk_inset}] $mean_y] }
        east  { set tap_point($side) [list [expr {$core_right - $trunk_inset}] $mean_y] }
        north { set tap_point($side) [list $mean_x [expr {$core_top - $trunk_inset}]] }
    }
    foreach inst $side_cells($side) {
        move_to $inst $tap_point($side)
    }
    puts [format "INTERFACE %s: %d cells at (%.0f, %.0f)" $side [llength $side_cells($side)] {*}$tap_point($side)]
}

# ==========================================================================
# Root buffer, divider and test clock mux
# ==========================================================================

set pad_net [core_net_of_input clk]
set pad_loads [input_loads $pad_net]
set root_net [new_clock_cell clk_root $root_cell $pad_net $root_point]

# The divider takes its next-state gates along. Its output register also
# feeds logic and the scan chain, which get a buffer of their own, so that
# the clock path carries the clock mux alone.
set divider_loads {}
set divider_output ""
foreach iterm $pad_loads {
    set inst [$iterm getInst]
    if {[regexp $divider_pattern [plain_name $inst]]} {
        lappend divider_loads $iterm
        move_to $inst $beside_root
        move_to [[[[$inst findITerm D] getNet] getFirstOutput] getInst] $beside_root
        set output_net [[$inst findITerm Q] getNet]
        if {[lsearch -exact [lmap load [$output_net getITerms] {$load getInst}] $clock_mux] >= 0} {
            set divider_output $output_net
        }
    } elseif {$inst eq $clock_mux} {
        lappend divider_loads $iterm
        move_to $inst $beside_root
    }
}
if {[llength $divider_loads] != 3 || $divider_output eq ""} {
    fail "expected two divider registers and the clock mux on the clock pad"
}
move_loads $divider_loads $root_net

# The forwarded-clock gates take the divider output through a buffer of
# their own, whose tree is built with the leaf trees. Buffers that the
# placement repair put on the way to them go once they drive nothing.
set forward_net [new_clock_cell clk_forward sg13g2_buf_4 $divider_output $beside_root]
set forward_gates [lmap inst [$block getInsts] {
    if {![regexp $forward_gate_pattern [plain_name $inst]]} continue
    set inst
}]
if {[llength $forward_gates] != 3} {
    fail "expected three forwarded-clock gates"
}
foreach gate $forward_gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $forward_net
    while {$net ne $divider_output && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        if {![is_repeater $driver]} {
            break
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set divider_data [lmap iterm [input_loads $divider_output] {
    if {[$iterm getInst] eq $clock_mux || [$iterm getInst] eq [find_inst clk_forward]} continue
    set iterm
}]
set divider_copy [odb::dbNet_create $block clk_divider_data]
set copy_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clk_divider_data_buffer]
[$copy_buffer findITerm A] connect $divider_output
[$copy_buffer findITerm X] connect $divider_copy
move_to $copy_buffer $beside_root
move_loads $divider_data $divider_copy

# The TAP clock gets a root buffer of its own beside its pad, so that the
# pad drives a single load on both edges
set tck_net [core_net_of_input tck]
lassign [centre_um [pad_of_port tck]] tck_x tck_y
set tck_loads [input_loads $tck_net]
set tck_root [new_clock_cell tck_root sg13g2_buf_8 $tck_net \
    [list $tck_x [expr {$core_bottom + $trunk_inset}]]]
move_loads $tck_loads $tck_root

# ==========================================================================
# Core trunk
# ==========================================================================

# Every other load of the pad, the bank clock gates among them, moves to
# the core root
set core_path [list $root_point [list [lindex $bank_centre 0] [lindex $root_point 1]] $bank_centre]
set core_tap [lay_trunk clk_core_trunk $root_net $core_path]
move_loads [lmap iterm $pad_loads {
    if {[lsearch -exact $divider_loads $iterm] >= 0} continue
    set iterm
}] $core_tap

# ==========================================================================
# Interface trunk
# ==========================================================================

set interface_loads [input_loads $interface_net]
set branch_paths [dict create \
    west  [list $mux_point [list [lindex $tap_point(west) 0] [lindex $mux_point 1]] $tap_point(west)] \
    east  [list $mux_point [list [lindex $tap_point(east) 0] [lindex $mux_point 1]] $tap_point(east)] \
    north [list $mux_point [list $spine_west [lindex $mux_point 1]] \
                [list $spine_west [lindex $tap_point(north) 1]] $tap_point(north)]]

set trunk_start [new_clock_cell clk_if_trunk_0 sg13g2_buf_8 $interface_net $mux_point]
foreach side $interface_sides {
    set tap_net($side) [lay_trunk clk_if_$side $trunk_start [dict get $branch_paths $side]]
}

# Loads of a side go to its tap, lockups with the register ahead of them,
# and the rest to the nearest tap
foreach iterm $interface_loads {
    set inst [$iterm getInst]
    set home ""
    foreach side $interface_sides {
        if {[lsearch -exact $side_cells($side) $inst] >= 0} {
            set home $side
        }
    }
    if {$home eq "" && [[$inst getMaster] getName] eq $lockup_cell} {
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        foreach side $interface_sides {
            if {$driver ne "NULL" && [lsearch -exact $side_cells($side) [$driver getInst]] >= 0} {
                set home $side
                move_to $inst $tap_point($side)
            }
        }
    }
    if {$home eq ""} {
        lassign [centre_um $inst] x y
        set best ""
        foreach side $interface_sides {
            lassign $tap_point($side) tap_x tap_y
            set gap [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set home $side
            }
        }
    }
    $iterm disconnect
    $iterm connect $tap_net($home)
}

# The tree builder may leave a net of ten loads or fewer unbuilt, so a
# tap over the fanout limit is split here
foreach side $interface_sides {
    set loads [input_loads $tap_net($side)]
    if {[llength $loads] <= $cluster_size} {
        continue
    }
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first $cluster_size} {
        set leaf_net [new_clock_cell clk_if_${side}_leaf_$index sg13g2_buf_8 $tap_net($side) $tap_point($side)]
        move_loads [lrange $loads $first [expr {$first + $cluster_size - 1}]] $leaf_net
        incr index
    }
}

detailed_placement
foreach inst $clock_structure {
    $inst setPlacementStatus FIRM
}

# ==========================================================================
# Reset tree
# ==========================================================================

# Placement leaves the synchronized core reset on chains of repair buffers
# (46 deep on the first netlist, 8 ns of the 9.7 ns recovery budget).
# Those buffers are taken out, and the loads get a tree of clusters of
# eight, level by level, under one root buffer beside the reset mux.
set reset_net [[[find_inst $reset_mux_name] findITerm X] getNet]
set reset_loads {}
set reset_buffers {}
set nets [list $reset_net]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend reset_buffers $inst
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend reset_loads $iterm
        }
    }
}
foreach inst $reset_buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
move_loads $reset_loads $reset_net

set sinks $reset_loads
set level 0
while {[llength $sinks] > $cluster_size} {
    set next {}
    set index 0
    foreach cluster [clusters $sinks $cluster_size] {
        set name "reset_buf_${level}_$index"
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $reset_leaf_cell : $reset_branch_cell}]]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "reset_${level}_$index"]
        [$buffer findITerm A] connect $reset_net
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $cluster {
            set iterm [expr {[string match "*dbITerm*" $sink] ? $sink : [$sink findITerm A]}]
            $iterm disconnect
            $iterm connect $net
            lassign [item_centre $sink] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $cluster] - [$master getWidth] / 2}] \
                            [expr {$sum_y / [llength $cluster] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend next $buffer
        incr index
    }
    set sinks $next
    incr level
}

# The top branches stand at the centres of their clusters, far from the
# mux in the southwest corner, and their wires alone reached 342 fF on the
# mux output against its 300 fF limit. A root buffer beside the mux takes
# that wire.
set reset_root_master [[ord::get_db] findMaster $reset_branch_cell]
set reset_root [odb::dbInst_create $block $reset_root_master reset_buf_root]
set reset_root_net [odb::dbNet_create $block reset_root]
foreach sink $sinks {
    set iterm [expr {[string match "*dbITerm*" $sink] ? $sink : [$sink findITerm A]}]
    $iterm disconnect
    $iterm connect $reset_root_net
}
[$reset_root findITerm A] connect $reset_net
[$reset_root findITerm X] connect $reset_root_net
move_to $reset_root [centre_um [find_inst $reset_mux_name]]
incr level

puts "RESET [llength $reset_buffers] buffers taken out, [llength $reset_loads] loads on a tree of $level levels"

# Repair would again buffer every branch against switching neighbours,
# which no limit asks for, so the tree is kept as built
set reset_nets [list $reset_net]
foreach inst [$block getInsts] {
    if {[string match reset_buf_* [$inst getName]]} {
        lappend reset_nets [[$inst findITerm X] getNet]
        $inst setDoNotTouch 1
    }
}
foreach net $reset_nets {
    $net setDoNotTouch 1
}
join_bank_group
detailed_placement

# ==========================================================================
# Spare cover
# ==========================================================================

# The interface registers, trunks and reset tree have moved and added cells
# since placement, so groups go where they left cells out of reach
set spare_cover_only 1
source [file join [file dirname [info script]] spares.tcl]
hold_spares
join_bank_group
detailed_placement

# ==========================================================================
# Leaf trees
# ==========================================================================

# Every net that reaches a register or clock gate clock pin gets a tree,
# but those of the spare flops, whose clock pins a tie cell holds low.
# Nets behind the design's own gates and inverters are built first, so
# that the trees above them count their delay when they are balanced.
set structure_nets [lmap inst $clock_structure {[[$inst getFirstOutput] getNet] getName}]
set inner_nets {}
set tap_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set name [$net getName]
        if {$net eq $root_net || $name in $inner_nets || $name in $tap_nets} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            continue
        }
        if {$name in $structure_nets || [[$driver getMaster] getType] eq "PAD_INPUT"} {
            lappend tap_nets $name
        } else {
            lappend inner_nets $name
        }
    }
}
puts "LEAF [llength $inner_nets] nets behind gates, [llength $tap_nets] nets on taps"

set tree_options [list -buf_list $tree_cells -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -max_slew $tree_slew]

clock_tree_synthesis -clk_nets $inner_nets {*}$tree_options

# A gate's weak output would otherwise drive the wire to the centre of
# its tree, where the tree builder puts the first buffer, so that buffer
# moves beside the gate
foreach name $inner_nets {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set loads [input_loads $net]
    if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]] && [llength $loads] == 1
        && [is_repeater [[lindex $loads 0] getInst]]} {
        set first [[lindex $loads 0] getInst]
        move_to $first [centre_um $driver]
        if {[$driver getGroup] ne "NULL" && [$first getGroup] eq "NULL"} {
            [$driver getGroup] addInst $first
        }
    }
}
join_bank_group
detailed_placement

clock_tree_synthesis -clk_nets $tap_nets {*}$tree_options

# The tree builder leaves out the delay of the design's own clock
# inverters (the TAP's negative-edge registers), whose branch then ends
# late. Each such inverter takes its clock from the root of its tree, at
# a drive that its tree's first buffer needs.
foreach name $inner_nets {
    set inverter [[[$block findNet $name] getFirstOutput] getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        continue
    }
    set input [$inverter findITerm A]
    set source [$input getNet]
    while {[string match clkbuf_* [[[$source getFirstOutput] getInst] getName]]} {
        set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    $input disconnect
    $input connect $source
    $inverter swapMaster [[ord::get_db] findMaster $inverter_cell]
    puts "HOIST [plain_name $inverter] onto [$source getName]"
}
join_bank_group
detailed_placement

# ==========================================================================
# Padding
# ==========================================================================

# Arrivals below are those of the functional mode at the slow corner
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0
        && ![regexp $divider_pattern [file dirname $name]] && ![string match */u_macro/* $name]} {
        lappend core_pins $name
    }
}
set target [mean_arrival $core_pins]

# The tree builder starts the memories early by their own clock delay.
# They are padded back to the registers' mean, which keeps them within
# the skew limit and leaves their hold to the wrappers' delay stages.
set macro_pads 0
foreach inst [macro_instances] {
    set pins [lmap iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }]
    set clock_pin "[plain_name $inst]/[[[lindex $pins 0] getMTerm] getName]"
    set index 0
    while {[arrival $clock_pin] < $target - 0.1 && $index < $pad_limit} {
        set pins [list [pad_pins $pins clk_macro_pad_$macro_pads]]
        estimate_parasitics -placement
        incr index
        incr macro_pads
    }
}
puts [format "PAD memories: %d buffers against a register mean of %.3f ns" $macro_pads $target]

# In test mode the pad clock reaches the interface tree through the mux's
# second input, without the divider. That input is delayed by as much as
# the divider's clock-to-output, so that both modes see one interface
# tree latency.
set mux_name [plain_name $clock_mux]
set test_pin [$clock_mux findITerm A1]
set index 0
while {[arrival $mux_name/A1] < [arrival $mux_name/A0] - 0.05 && $index < $pad_limit} {
    set test_pin [pad_pins [list $test_pin] clk_test_pad_$index]
    estimate_parasitics -placement
    incr index
}
puts [format "PAD test clock path: %d buffers, %.3f ns against %.3f ns through the divider" \
    $index [arrival $mux_name/A1] [arrival $mux_name/A0]]

# Each interface branch is padded to the same mean, a buffer at a time,
# first on the shared path and then on each branch
foreach side $interface_sides {
    set branch_pins($side) [lmap iterm [repeater_loads $tap_net($side)] {
        string cat [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
    }]
}
set shared_pin [[find_inst clk_if_trunk_0] findITerm A]
set count 0
while {$count < $pad_limit} {
    set deficits [lmap side $interface_sides {expr {$target - [mean_arrival $branch_pins($side)]}}]
    if {[tcl::mathfunc::min {*}$deficits] > 0.15} {
        set shared_pin [pad_pins [list $shared_pin] clk_if_pad_$count]
        incr count
    } else {
        set added 0
        foreach side $interface_sides deficit $deficits {
            if {$deficit > 0.06} {
                pad_pins [list [[find_inst clk_if_${side}_1] findITerm A]] clk_if_pad_$count
                incr count
                incr added
            }
        }
        if {$added == 0} {
            break
        }
    }
    estimate_parasitics -placement
}
puts [format "PAD interface tree: %d buffers against a core mean of %.3f ns" $count $target]
foreach side $interface_sides {
    puts [format "PAD %s branch mean %.3f ns" $side [mean_arrival $branch_pins($side)]]
}

detailed_placement
foreach inst $clock_structure {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_structure {$inst getName}]

# ==========================================================================
# Trunk wiring rule
# ==========================================================================

# The trunks and the interface padding are routed at double width and
# double spacing
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach inst $clock_structure {
    assign_ndr -ndr clock_trunk -net [[[$inst getFirstOutput] getNet] getName]
}

# ==========================================================================
# Fanout of the clock nets
# ==========================================================================

foreach net [$block getNets] {
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked]} {
            set clocked 1
            break
        }
    }
    set count [llength [input_loads $net]]
    if {$clocked && $count > $cluster_size} {
        fail "clock net [$net getName] drives $count pins, over the limit of $cluster_size"
    }
}

# ==========================================================================
# Timing repair
# ==========================================================================

# The port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_mode_constraints
propagate_clocks
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_bank_group
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage cts
