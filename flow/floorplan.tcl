# ==========================================================================
# floorplan.tcl    Outline, pad ring, macros and bank region
# ==========================================================================
#
# The core holds the macros and the standard cells at the target
# utilization, so its side follows from the synthesized netlist:
#
#   cells   standard-cell area of the netlist, pads and macros left out
#   scan    sum over the flops that scan replaces of the area they gain
#   routed  (cells + scan) x 1.15, for the clock tree and timing repair
#   core    sqrt((routed + macros) / 0.52), on the site and row grid
#   die     core + 2 x (70 seal ring + 70 bond pad + 180 pad + 50 ring zone)
#
# The plan's estimate (0.90 mm2 of routed cells, 2.16 mm2 of macros) gives
# a core of 2,427 um and a die of 3,167 um. The first full netlist gave
# 0.690 mm2 of cells and 0.124 mm2 of scan growth, so 0.937 mm2 routed, a
# core of 2,441 um and a die of 3,182 um. Every run prints the figures of
# its own netlist, and core_side_fixed freezes the outline at RTL freeze.

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]

# ==========================================================================
# Outline
# ==========================================================================

set cell_area [standard_cell_area]

set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set scan_growth 0.0
set scan_count 0
foreach inst [scan_candidates] {
    set master [$inst getMaster]
    set own_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $own_area}]
    incr scan_count
}

set macro_area 0.0
foreach inst [macro_instances] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set routed_area [expr {($cell_area + $scan_growth) * (1.0 + $tree_repair_share)}]
if {$core_side_fixed ne ""} {
    set core_side $core_side_fixed
} else {
    set core_side [expr {sqrt(($routed_area + $macro_area) / $core_utilization)}]
}
set core_width  [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

set edge [expr {$seal_ring_offset + $bond_pad_size + $pad_height + $core_ring_zone}]
set die_side [expr {ceil(max($core_width, $core_height) + 2.0 * $edge)}]
set core_x [snap [expr {($die_side - $core_width) / 2.0}] $track_x_pitch]
set core_y [snap [expr {($die_side - $core_height) / 2.0}] $track_y_pitch]

puts [format "OUTLINE cells %.0f um2, scan growth %.0f um2 (%d flops), routed %.0f um2" \
    $cell_area $scan_growth $scan_count $routed_area]
puts [format "OUTLINE macros %.0f um2, core %.2f x %.2f um, die %.0f um" \
    $macro_area $core_width $core_height $die_side]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site $site_name

# ==========================================================================
# Tracks and routing layers
# ==========================================================================

foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# ==========================================================================
# Pad ring
# ==========================================================================

set io_offset [expr {$seal_ring_offset + $bond_pad_size}]
make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite \
    -offset $io_offset

# Pad supplies join their nets before the ring is connected by abutment
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set side_start [expr {$io_offset + $pad_height}]
set side_length [expr {$die_side - 2.0 * $side_start}]
set side_middle [expr {$side_start + $side_length / 2.0}]

# Supply pads by kind, each side taking its share in name order
foreach {kind master} $pad_masters {
    set supply($kind) [instances_of_master $master]
}
set expected_core [expr {[dict get $core_supply_pairs south] + [dict get $core_supply_pairs west] \
    + [dict get $core_supply_pairs north] + [dict get $core_supply_pairs east]}]
foreach kind {core_power core_ground} {
    if {[llength $supply($kind)] != $expected_core} {
        fail "the netlist has [llength $supply($kind)] $kind pads, the ring $expected_core"
    }
}
foreach kind {io_power io_ground} {
    if {[llength $supply($kind)] != 4} {
        fail "the netlist has [llength $supply($kind)] $kind pads, the ring 4"
    }
}

# A pad whose name ends in the side's initial and a number goes to that side
proc take_supply {kind side} {
    set index 0
    set hinted [lsearch -regexp [lmap inst $::supply($kind) {$inst getName}] "_[string index $side 0]\[0-9\]*\$"]
    if {$hinted >= 0} {
        set index $hinted
    }
    set inst [lindex $::supply($kind) $index]
    set ::supply($kind) [lreplace $::supply($kind) $index $index]
    return $inst
}

# Signal pads abut from the southwest end of each side. The core supply
# pairs are centred on the side, and the I/O pair sits between signals and
# core pairs where there is room, else beyond the core pairs. Every supply
# pad has a filler on each side, because some of the kit's supply pads
# break its rules where they abut another pad.
set row_of_side {south IO_SOUTH west IO_WEST north IO_NORTH east IO_EAST}
set supply_pitch [expr {$pad_width + 2.0 * $supply_pad_gap}]

foreach {side ports} $pad_sides {
    set row [dict get $row_of_side $side]
    set position $side_start

    foreach port $ports {
        set pad [pad_of_port $port]
        place_pad -row $row -location $position [$pad getName]
        set position [expr {$position + $pad_width}]
    }

    set pairs [dict get $core_supply_pairs $side]
    set core_group [expr {2 * $pairs * $supply_pitch}]
    set io_group [expr {2 * $supply_pitch}]
    set centred [expr {$side_middle - $core_group / 2.0}]
    if {$position + $io_group <= $centred} {
        set io_position $position
        set core_position $centred
    } else {
        set core_position [expr {max($position, $centred)}]
        set io_position [expr {$core_position + $core_group}]
    }

    set position [expr {$core_position + $supply_pad_gap}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        foreach kind {core_power core_ground} {
            set pad [take_supply $kind $side]
            place_pad -row $row -location $position [$pad getName]
            set position [expr {$position + $supply_pitch}]
        }
    }

    set position [expr {$io_position + $supply_pad_gap}]
    foreach kind {io_power io_ground} {
        set pad [take_supply $kind $side]
        place_pad -row $row -location $position [$pad getName]
        set position [expr {$position + $supply_pitch}]
    }
    if {$position > $side_start + $side_length} {
        fail "the pads of the $side side overrun its corner"
    }
}

place_corners $pad_corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond $bond_pad -offset [list 5.0 [expr {-$bond_pad_size}]] {*}$pad_cells
remove_io_rows

# ==========================================================================
# Macros
# ==========================================================================

# Each column stands flush with its core edge. A pair's lower macro is
# mirrored so that both pin edges face the channel between them, which
# holds the wrappers.
set core_box [$block getCoreArea]
set core_left   [um [$core_box xMin]]
set core_bottom [um [$core_box yMin]]
set core_right  [um [$core_box xMax]]
set core_top    [um [$core_box yMax]]

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Positions step in sites and rows from the core origin, rounded away
# from the neighbour so that channels keep at least their planned height
proc grid_x {x direction} {
    set steps [expr {($x - $::core_left) / $::site_width}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$::core_left + $steps * $::site_width}]
}

proc grid_y {y direction} {
    set steps [expr {($y - $::core_bottom) / $::row_height}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$::core_bottom + $steps * $::row_height}]
}

set lower_top $core_bottom
foreach {prefix column slot orient} $macro_table {
    set inst [macro_of_wrapper $prefix]
    set width  [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set pair [expr {$slot / 2}]
    if {$slot % 2 == 0} {
        set y [expr {$core_bottom + $column_south_band + $pair * (2.0 * $height + $macro_channel + $column_pair_gap)}]
        set y [grid_y $y up]
        set lower_top [expr {$y + $height}]
    } else {
        set y [grid_y [expr {$lower_top + $macro_channel}] up]
    }
    if {$column eq "west"} {
        set x $core_left
    } else {
        set x [grid_x [expr {$core_right - $width}] down]
    }
    place_fixed $inst $x $y $orient
    set pin_edge($inst) [expr {$orient eq "MX" ? "top" : "bottom"}]
}

# The permutation memory stands at the north edge of the spine, pins down
set perm [macro_of_wrapper $perm_macro]
set perm_width  [um [[$perm getMaster] getWidth]]
set perm_height [um [[$perm getMaster] getHeight]]
set perm_x [grid_x [expr {($core_left + $core_right - $perm_width) / 2.0}] down]
set perm_y [grid_y [expr {$core_top - $perm_height}] down]
place_fixed $perm $perm_x $perm_y R0
set pin_edge($perm) bottom

if {[llength [macro_instances]] != [expr {[llength $macro_table] / 4 + 1}]} {
    fail "the netlist has [llength [macro_instances]] macros, the floorplan places [expr {[llength $macro_table] / 4 + 1}]"
}

# Halos and keep-outs
foreach inst [macro_instances] {
    set halo [dbu $macro_halo]
    $inst setHalo $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Only Metal5 may cross a memory. Its own obstructions leave parts of
# Metal2 and Metal4 open, so both are closed here, short of the pin edge
# to keep the pins reachable.
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$pin_edge($inst) eq "bottom"} {
        set y1 [expr {$y1 + [dbu 1.0]}]
    } else {
        set y2 [expr {$y2 - [dbu 1.0]}]
    }
    foreach layer {Metal2 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    }
}

# ==========================================================================
# Correlator bank region
# ==========================================================================

# The bank takes the middle of the spine between the columns. Where the
# spine is narrower than the planned width, the region grows taller to keep
# its area.
set spine_left  $core_left
set spine_right $core_right
foreach {prefix column slot orient} $macro_table {
    set box [[macro_of_wrapper $prefix] getBBox]
    if {$column eq "west"} {
        set spine_left [expr {max($spine_left, [um [$box xMax]])}]
    } else {
        set spine_right [expr {min($spine_right, [um [$box xMin]])}]
    }
}
set spine_width [expr {$spine_right - $spine_left - 2.0 * $macro_halo}]
set region_width  [snap [expr {min($bank_width, $spine_width)}] $site_width]
set region_height [expr {max($bank_height, $bank_min_area / $region_width)}]
set region_height [expr {ceil($region_height / $row_height) * $row_height}]
set region_x [grid_x [expr {($spine_left + $spine_right - $region_width) / 2.0}] down]
set region_y [grid_y [expr {($core_bottom + $core_top - $region_height) / 2.0}] down]

set region [odb::dbRegion_create $block bank_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $region_x] [dbu $region_y] \
    [dbu [expr {$region_x + $region_width}]] [dbu [expr {$region_y + $region_height}]]
set group [odb::dbGroup_create $region bank_group]

set bank_count 0
foreach inst [$block getInsts] {
    if {[regexp $bank_pattern [plain_name $inst]]} {
        $group addInst $inst
        incr bank_count
    }
}
if {$bank_count == 0} {
    fail "no instance matches the bank pattern $bank_pattern"
}
puts [format "REGION bank %.1f x %.1f um at (%.1f, %.1f), %d instances" \
    $region_width $region_height $region_x $region_y $bank_count]

source [file join [file dirname [info script]] revision.tcl]

save_stage floorplan
