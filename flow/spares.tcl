# ==========================================================================
# spares.tcl    Spare cell groups on a staggered grid
# ==========================================================================

set block [ord::get_db_block]
set bank_group_handle [$block findGroup bank_group]

# ==========================================================================
# Standard-cell area
# ==========================================================================

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

set bank_box [lindex [[$block findRegion bank_region] getBoundaries] 0]
set bank_area [list [um [$bank_box xMin]] [um [$bank_box yMin]] [um [$bank_box xMax]] [um [$bank_box yMax]]]

set blocked_boxes {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend blocked_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                                [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

# The revision cells' Metal2 stubs and links are special wiring, which a
# group's tie nets routed beside them came within the spacing rule of, so
# groups keep spare_revision_gap from the revision cells
set revision_box {}
foreach inst [$block getInsts] {
    if {![string match u_core/u_rev* [plain_name $inst]]} {
        continue
    }
    set box [$inst getBBox]
    if {$revision_box eq ""} {
        set revision_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $revision_box left bottom right top
        set revision_box [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                               [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
}
if {$revision_box ne ""} {
    lassign $revision_box left bottom right top
    lappend blocked_boxes [list [expr {[um $left] - $spare_revision_gap}] [expr {[um $bottom] - $spare_revision_gap}] \
                                [expr {[um $right] + $spare_revision_gap}] [expr {[um $top] + $spare_revision_gap}]]
}

# Free spans of every row, one list for groups inside the bank region and
# one for those outside it. A group keeps spare_clearance from the ends of
# its span, so that its cells do not straddle a region or halo edge.
proc cut_span {spans left right} {
    set kept {}
    foreach span $spans {
        lassign $span start end
        if {$right <= $start || $left >= $end} {
            lappend kept $span
            continue
        }
        if {$left > $start} {
            lappend kept [list $start $left]
        }
        if {$right < $end} {
            lappend kept [list $right $end]
        }
    }
    return $kept
}

set inside_spans {}
set outside_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set spans [list [list [um [$box xMin]] [um [$box xMax]]]]
    foreach blocked $blocked_boxes {
        lassign $blocked left bottom right top
        if {$y > $bottom && $y < $top} {
            set spans [cut_span $spans $left $right]
        }
    }
    lassign $bank_area left bottom right top
    if {$y > $bottom + $spare_clearance && $y < $top - $spare_clearance} {
        foreach span $spans {
            lassign $span start end
            set start [expr {max($start, $left)}]
            set end [expr {min($end, $right)}]
            if {$end - $start > 2.0 * $spare_clearance} {
                lappend inside_spans [list $y [expr {$start + $spare_clearance}] [expr {$end - $spare_clearance}]]
            }
        }
    }
    if {$y > $bottom - $spare_clearance && $y < $top + $spare_clearance} {
        set spans [cut_span $spans $left $right]
    }
    foreach span $spans {
        lassign $span start end
        if {$end - $start > 2.0 * $spare_clearance} {
            lappend outside_spans [list $y [expr {$start + $spare_clearance}] [expr {$end - $spare_clearance}]]
        }
    }
}

proc on_macro {x y} {
    foreach blocked $::blocked_boxes {
        lassign $blocked left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

proc in_bank {x y} {
    lassign $::bank_area left bottom right top
    return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

# Nearest free place for a group centre, on the same side of the bank
# region edge as the point asked for
proc snap_group {x y} {
    set spans [expr {[in_bank $x $y] ? $::inside_spans : $::outside_spans}]
    set best {}
    set best_gap 1e12
    foreach span $spans {
        lassign $span row_y start end
        set snapped_x [expr {min(max($x, $start), $end)}]
        set gap [expr {abs($snapped_x - $x) + abs($row_y - $y)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best [list $snapped_x $row_y]
        }
    }
    return $best
}

# ==========================================================================
# Groups
# ==========================================================================

# Cells of a group are laid in rows of about spare_row_width, about the
# group centre, and the legalizer settles them. Inputs go to the group's
# own tie cells in runs of spare_tie_fanout, the flop pins first. Every
# spare cell but the flops is held by dont_touch, and so is every tie
# net. The tree builder stops (ODB-0370) on a held instance whose clock
# pin it visits, so the flops stay free.
proc short_name {master_name} {
    regsub {_[0-9]+$} [regsub {^sg13g2_} $master_name {}] {} short
    return $short
}

set group_count 0
proc make_group {point} {
    set block [ord::get_db_block]
    lassign $point centre_x centre_y
    set prefix [format "spare_g%02d" $::group_count]
    set members {}
    set nets {}
    set inputs {}
    foreach {master_name count} $::spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "${prefix}_[short_name $master_name]_$index"]
            lappend members $inst
            set is_flop [expr {$master_name eq $::scan_cell}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs [list [expr {!$is_flop}] $iterm]
                }
            }
        }
    }

    set inputs [lmap entry [lsort -integer -index 0 $inputs] {lindex $entry 1}]
    set tie_master [[ord::get_db] findMaster $::spare_tie_cell]
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_[short_name $::spare_tie_cell]_$tie_index"]
        set net [odb::dbNet_create $block "${prefix}_tie_$tie_index"]
        [$tie getFirstOutput] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend members $tie
        lappend nets $net
        incr tie_index
    }

    set left [expr {$centre_x - $::spare_row_width / 2.0}]
    set x $left
    set y [expr {$centre_y - $::row_height}]
    foreach inst $members {
        set width [um [[$inst getMaster] getWidth]]
        if {$x + $width > $left + $::spare_row_width} {
            set x $left
            set y [expr {$y + $::row_height}]
        }
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        if {[in_bank $centre_x $centre_y]} {
            $::bank_group_handle addInst $inst
        }
        if {[[$inst getMaster] getName] ne $::scan_cell} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    incr ::group_count
}

# ==========================================================================
# Cover
# ==========================================================================

# A group whose grid point fell on a macro or halo stands off its point,
# so groups go to the farthest cells until each cell is within the
# target. Before legalization a cell may still lie over a macro, and one
# that no group next to it can reach is left to the pass after
# legalization.
proc group_centres {} {
    set sums [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
            continue
        }
        lassign [centre_um $inst] x y
        if {[dict exists $sums $group]} {
            lassign [dict get $sums $group] sum_x sum_y count
        } else {
            lassign {0.0 0.0 0} sum_x sum_y count
        }
        dict set sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
    return [lmap {group sum} $sums {
        lassign $sum sum_x sum_y count
        list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }]
}

proc cover_spares {} {
    set logic_x {}
    set logic_y {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
            lassign [centre_um $inst] x y
            if {[on_macro $x $y]} {
                continue
            }
            lappend logic_x $x
            lappend logic_y $y
        }
    }
    set distances [lrepeat [llength $logic_x] 1e12]
    set points [group_centres]
    set added 0
    set left_over 0
    while {1} {
        foreach point $points {
            lassign $point group_x group_y
            set index 0
            foreach x $logic_x y $logic_y {
                set gap [expr {abs($x - $group_x) + abs($y - $group_y)}]
                if {$gap < [lindex $distances $index]} {
                    lset distances $index $gap
                }
                incr index
            }
        }
        set worst [tcl::mathfunc::max {*}$distances]
        if {$worst <= $::spare_target} {
            break
        }
        set index [lsearch -exact -real $distances $worst]
        set x [lindex $logic_x $index]
        set y [lindex $logic_y $index]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other_x $logic_x other_y $logic_y gap $distances {
            if {$gap > $::spare_target && abs($other_x - $x) + abs($other_y - $y) <= $::spare_target} {
                set sum_x [expr {$sum_x + $other_x}]
                set sum_y [expr {$sum_y + $other_y}]
                incr count
            }
        }
        set point [snap_group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lassign $point group_x group_y
        if {abs($x - $group_x) + abs($y - $group_y) > $::spare_target} {
            set point [snap_group $x $y]
            lassign $point group_x group_y
        }
        if {abs($x - $group_x) + abs($y - $group_y) > $::spare_target} {
            lset distances $index 0.0
            incr left_over
            set points {}
            continue
        }
        make_group $point
        set points [list $point]
        incr added
    }
    puts "SPARE cover: $added groups added, $left_over cells off the rows left to legalization"
    return $added
}

# ==========================================================================
# After legalization
# ==========================================================================

# Cells that legalization moved away from every group get one more group,
# which is legalized in turn. The spares are then held in place for the
# later stages.
proc hold_spares {} {
    if {[cover_spares] > 0} {
        detailed_placement
    }
    set spare_area 0.0
    set spare_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr spare_count
        }
    }
    set cell_area [expr {[standard_cell_area] - $spare_area}]
    puts [format "SPARE %d groups, %d cells, %.1f um2, %.2f%% of %.0f um2 of other standard cells" \
        $::group_count $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
    if {$spare_area > $::spare_area_cap * $cell_area} {
        puts [format "SPARE area over the cap of %.1f%%" [expr {100.0 * $::spare_area_cap}]]
    }
}

# ==========================================================================
# Groups after global placement
# ==========================================================================

# The clock tree stage sources this file with spare_cover_only set, for a
# cover pass over the cells it has moved and added ahead of the tree
if {![info exists spare_cover_only]} {

    # Logic cells after global placement

    # Global placement leaves some cells over the macros, which legalization
    # moves out. They are left out here, and the cover pass after
    # legalization sees them on their rows.
    set logic_x {}
    set logic_y {}
    set logic_unit {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [centre_um $inst] x y
        if {[on_macro $x $y]} {
            continue
        }
        lappend logic_x $x
        lappend logic_y $y
        set parts [split [plain_name $inst] /]
        set unit [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? [lindex $parts 1] : ""}]
        lappend logic_unit [expr {[string match u_rev* $unit] ? "" : $unit}]
    }

    # Staggered grid

    # Points (i * pitch, j * pitch) with i + j even tile the plane with
    # diamonds of Manhattan radius pitch, so each cell has a point within
    # spare_target. In coordinates u = x + y and v = x - y the points form a
    # square grid of twice the pitch, which gives each place its point. The
    # grid covers every free row span, not only the cells of this placement,
    # because repair later puts buffers on long wires where no cell stood.
    # It is shifted in quarter steps, and the shift that keeps fewest
    # points, counting twice those that fall on a macro or off the core,
    # is taken.
    set pitch $spare_pitch
    set step [expr {2.0 * $pitch}]

    proc grid_points {offset_u offset_v} {
        set keys [dict create]
        foreach span [concat $::inside_spans $::outside_spans] {
            lassign $span y start end
            for {set x $start} {$x <= $end + $::spare_sample} {set x [expr {$x + $::spare_sample}]} {
                set x [expr {min($x, $end)}]
                set u [expr {$x - $::core_left + $y - $::core_bottom - $offset_u}]
                set v [expr {$x - $::core_left - $y + $::core_bottom - $offset_v}]
                dict set keys [list [expr {round($u / $::step)}] [expr {round($v / $::step)}]] 1
                if {$x >= $end} {
                    break
                }
            }
        }
        set points {}
        set moved 0
        foreach key [lsort -dictionary [dict keys $keys]] {
            lassign $key a b
            set u [expr {$a * $::step + $offset_u}]
            set v [expr {$b * $::step + $offset_v}]
            set x [expr {$::core_left + ($u + $v) / 2.0}]
            set y [expr {$::core_bottom + ($u - $v) / 2.0}]
            set point [snap_group $x $y]
            lassign $point snapped_x snapped_y
            if {abs($snapped_x - $x) + abs($snapped_y - $y) > $::pitch / 4.0} {
                incr moved
            }
            lappend points $point
        }
        return [list [expr {[llength $points] + $moved}] $points]
    }

    set best_score 1e12
    foreach offset_u {0.0 0.25 0.5 0.75} {
        foreach offset_v {0.0 0.25 0.5 0.75} {
            lassign [grid_points [expr {$offset_u * $step}] [expr {$offset_v * $step}]] score points
            if {$score < $best_score} {
                set best_score $score
                set group_points $points
            }
        }
    }
    set grid_count [llength $group_points]

    # Unit regions

    # A unit's region is the box of its cells, widened about its centre to at
    # least spare_limit in width and height, so that a unit of a few cells
    # still has a region a group can stand in.
    set unit_boxes [dict create]
    foreach x $logic_x y $logic_y unit $logic_unit {
        if {$unit eq ""} {
            continue
        }
        if {![dict exists $unit_boxes $unit]} {
            dict set unit_boxes $unit [list $x $y $x $y 0.0 0.0 0]
        }
        lassign [dict get $unit_boxes $unit] left bottom right top sum_x sum_y count
        dict set unit_boxes $unit [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
            [expr {max($right, $x)}] [expr {max($top, $y)}] \
            [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }

    set unit_count 0
    foreach unit [lsort [dict keys $unit_boxes]] {
        lassign [dict get $unit_boxes $unit] left bottom right top sum_x sum_y count
        set half_x [expr {max(($right - $left) / 2.0, $spare_limit / 2.0)}]
        set half_y [expr {max(($top - $bottom) / 2.0, $spare_limit / 2.0)}]
        set centre_x [expr {($left + $right) / 2.0}]
        set centre_y [expr {($bottom + $top) / 2.0}]
        set covered 0
        foreach point $group_points {
            lassign $point x y
            if {abs($x - $centre_x) <= $half_x && abs($y - $centre_y) <= $half_y} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend group_points [snap_group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            incr unit_count
        }
    }

    # Interface taps

    # The clock tree stage moves the interface registers of the west, north
    # and east ports to a tap at the core edge beside their pads, where few
    # cells stand after global placement. Each tap point gets a group unless
    # one is near.
    set tap_count 0
    foreach side {west north east} {
        set xs {}
        set ys {}
        foreach port [dict get $pad_sides $side] {
            lassign [centre_um [pad_of_port $port]] x y
            lappend xs $x
            lappend ys $y
        }
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        switch $side {
            west  { set tap [list $core_left $mean_y] }
            east  { set tap [list $core_right $mean_y] }
            north { set tap [list $mean_x $core_top] }
        }
        set point [snap_group {*}$tap]
        lassign $point tap_x tap_y
        set near 0
        foreach group_point $group_points {
            lassign $group_point x y
            if {abs($x - $tap_x) + abs($y - $tap_y) <= $spare_target / 2.0} {
                set near 1
            }
        }
        if {!$near} {
            lappend group_points $point
            incr tap_count
        }
    }

    foreach point $group_points {
        make_group $point
    }

    cover_spares

    puts "SPARE grid $grid_count groups, $unit_count more for unit regions, $tap_count for interface taps"
} else {
    set group_count [llength [group_centres]]
}
