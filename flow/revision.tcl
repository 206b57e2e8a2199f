# ==========================================================================
# revision.tcl    Revision cells fixed beside the TAP, with Metal2 links
# ==========================================================================

# Each bit is a tiehi and tielo pair abutted in one row, with its buffer in
# the row above, three sites east of the pair. Sites of one bit, west to
# east:
#
#   row above   .  .  .  .  .  .  .  .  .  .  .  .  .  | u_link FS |
#   tie row     .  .  | u_hi N    | u_lo N    |  .  .  .
#               left             right
#               column           column
#
# Via1 stands on L_HI, L_LO and the buffer's A. Each carries a horizontal
# Metal2 stub: L_HI west to the left column, L_LO east to the right column,
# and A west across both. One vertical Metal2 link in a column joins the A
# stub to the used tie's stub, so moving the link to the other column
# changes the bit on Metal2 alone. The wiring is special, which keeps the
# router and the repairs off it.
#
# The legalizer refuses a cell under a vertical special wire on Metal2, as
# it would under a power strap, so the links stand over the empty sites of
# the columns and every shape over a cell runs east to west. The buffer
# keeps three sites from the pair because the N-wells of the two rows meet
# at the shared rail, and two sites left them 0.48 um apart against NW.b.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ==========================================================================
# Kit geometry
# ==========================================================================

set metal2 [$tech findLayer Metal2]
set via    [$tech findVia $revision_via]
if {$via eq "NULL"} {
    fail "the technology has no via $revision_via"
}
foreach box [$via getBoxes] {
    set via_pad([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set site       [dbu $site_width]
set row_step   [dbu $row_height]
set grid       [dbu 0.005]
set wire_half  [expr {[dbu $revision_wire_width] / 2}]
set m2_space   [$metal2 getSpacing]
set m2_area    [$metal2 getArea]

# The minimum area comes in um2 from one database and in square database
# units from another; a value below one square micron is taken as um2
if {$m2_area < 1.0e3} {
    set m2_area [expr {$m2_area * [dbu 1.0] * [dbu 1.0]}]
}

lassign $via_pad(Metal2) pad_x1 pad_y1 pad_x2 pad_y2
if {$pad_y2 - $pad_y1 > 2 * $wire_half} {
    fail "the Metal2 pad of $revision_via is taller than a stub is wide"
}

proc on_grid {value} {
    return [expr {round(double($value) / $::grid) * $::grid}]
}

# Largest Metal1 shape of a pin, in the master's frame
proc pin_shape {master pin_name} {
    set best {}
    set best_area 0
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            if {$area > $best_area} {
                set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set best_area $area
            }
        }
    }
    if {$best eq {}} {
        fail "[$master getName] has no Metal1 shape on $pin_name"
    }
    return $best
}

# The via stands in the middle of the pin's largest Metal1 shape, and its
# Metal1 pad must stay inside that shape, clear of the cell's own Metal1.
# Returns the via centre in the die for a cell placed R0 or MX.
proc pin_via {inst pin_name} {
    set master [$inst getMaster]
    lassign [pin_shape $master $pin_name] x1 y1 x2 y2
    set x [on_grid [expr {($x1 + $x2) / 2.0}]]
    set y [on_grid [expr {($y1 + $y2) / 2.0}]]
    lassign $::via_pad(Metal1) px1 py1 px2 py2
    if {$x + $px1 < $x1 || $x + $px2 > $x2 || $y + $py1 < $y1 || $y + $py2 > $y2} {
        fail "the Metal1 pad of $::revision_via leaves pin $pin_name of [$master getName]"
    }
    lassign [$inst getLocation] origin_x origin_y
    switch [$inst getOrient] {
        R0      { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
        MX      { return [list [expr {$origin_x + $x}] [expr {$origin_y + [$master getHeight] - $y}]] }
        default { fail "[$inst getName] is neither R0 nor MX" }
    }
}

# ==========================================================================
# Cells
# ==========================================================================

proc find_cell {name master_name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "the netlist has no revision cell $name"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        fail "$name is [[$inst getMaster] getName], not $master_name"
    }
    return $inst
}

foreach bit $revision_bits {
    set prefix [format $revision_instance $bit]
    set hi($bit)   [find_cell $prefix/u_hi   sg13g2_tiehi]
    set lo($bit)   [find_cell $prefix/u_lo   sg13g2_tielo]
    set link($bit) [find_cell $prefix/u_link sg13g2_buf_1]
}

set first [lindex $revision_bits 0]
set hi_width   [[$hi($first) getMaster] getWidth]
set pair_width [expr {$hi_width + [[$lo($first) getMaster] getWidth]}]
set link_width [[$link($first) getMaster] getWidth]

# Offsets within a bit from its west edge, in database units
set hi_offset     [expr {2 * $site}]
set lo_offset     [expr {$hi_offset + $hi_width}]
set left_column   [expr {$hi_offset - $site}]
set right_column  [expr {$hi_offset + $pair_width + $site}]
set link_offset   [expr {$hi_offset + $pair_width + 3 * $site}]
set bit_width     [expr {$link_offset + $link_width}]

set pitch [expr {$revision_pitch * $site}]
if {$pitch < $bit_width + $site} {
    fail "a pitch of $revision_pitch sites leaves no free site between the bits"
}
set group_width [expr {([llength $revision_bits] - 1) * $pitch + $bit_width}]

# ==========================================================================
# Location
# ==========================================================================

set core [$block getCoreArea]

# Beside the TAP's pads, which must all stand on the south side
set pad_xs {}
foreach port $revision_ports {
    lassign [centre_um [pad_of_port $port]] x y
    if {[side_of $x $y] ne "south"} {
        fail "TAP pad $port is not on the south side"
    }
    lappend pad_xs $x
}
set pad_x [expr {[tcl::mathop::+ {*}$pad_xs] / [llength $pad_xs]}]

# The TopMetal1 stripes of both supplies alternate at half the stripe
# pitch, and their via stacks reach down to every Metal1 rail through
# Metal2, so the group stands midway between two stripes
set half_pitch   [expr {$stripe_pitch / 2.0}]
set first_stripe [expr {[um [$core xMin]] + $stripe_offset}]
set gap          [expr {floor(($pad_x - $first_stripe) / $half_pitch)}]
set band_left    [expr {$first_stripe + $gap * $half_pitch + $stripe_width / 2.0}]
set band_right   [expr {$first_stripe + ($gap + 1) * $half_pitch - $stripe_width / 2.0}]
set centre_x     [expr {($band_left + $band_right) / 2.0}]

set start_sites [expr {int(floor(([dbu $centre_x] - $group_width / 2 - [$core xMin]) / double($site)))}]
set start_x [expr {[$core xMin] + $start_sites * $site}]
set keepout_x [expr {$revision_keepout_sites * $site}]
set end_x [expr {$start_x + $group_width}]
if {[um [expr {$start_x - $keepout_x}]] < $band_left || [um [expr {$end_x + $keepout_x}]] > $band_right} {
    fail [format "the group and its keep-out do not fit between the stripes at %.2f and %.2f um" \
        $band_left $band_right]
}

set tie_y  [expr {[$core yMin] + $revision_row * $row_step}]
set link_y [expr {$tie_y + $row_step}]
proc row_orient {y x} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
            return [$row getOrient]
        }
    }
    return NONE
}
if {[row_orient $tie_y $start_x] ne "R0" || [row_orient $link_y $start_x] ne "MX"} {
    fail "revision row $revision_row is not an R0 row below an MX row"
}

# ==========================================================================
# Placement
# ==========================================================================

set index 0
foreach bit $revision_bits {
    set x [expr {$start_x + $index * $pitch}]
    set west($bit) $x
    foreach {inst orient px py} [list $hi($bit) R0 [expr {$x + $hi_offset}] $tie_y \
                                      $lo($bit) R0 [expr {$x + $lo_offset}] $tie_y \
                                      $link($bit) MX [expr {$x + $link_offset}] $link_y] {
        $inst setOrient $orient
        $inst setLocation $px $py
        $inst setPlacementStatus FIRM
    }
    incr index
}

# ==========================================================================
# Nets
# ==========================================================================

# The used tie shares its net with the buffer's A. The other tie keeps a
# net of its own, so that its stub in the GDS matches the netlist.
foreach bit $revision_bits {
    set prefix [format $revision_instance $bit]
    set link_net($bit) [[$link($bit) findITerm A] getNet]
    if {$link_net($bit) eq "NULL"} {
        fail "$prefix/u_link has no net on A"
    }
    set hi_term [$hi($bit) findITerm L_HI]
    set lo_term [$lo($bit) findITerm L_LO]
    if {[$hi_term getNet] eq $link_net($bit) && [$lo_term getNet] ne $link_net($bit)} {
        set value($bit) 1
        set used($bit) $hi($bit)
        set open_term $lo_term
    } elseif {[$lo_term getNet] eq $link_net($bit) && [$hi_term getNet] ne $link_net($bit)} {
        set value($bit) 0
        set used($bit) $lo($bit)
        set open_term $hi_term
    } else {
        fail "$prefix/u_link A is not on exactly one tie output"
    }
    if {[llength [$link_net($bit) getITerms]] != 2 || [llength [$link_net($bit) getBTerms]] != 0} {
        fail "the net of $prefix/u_link A reaches more than its tie"
    }

    set open_net($bit) [$open_term getNet]
    if {$open_net($bit) eq "NULL"} {
        set open_net($bit) [odb::dbNet_create $block [regsub {[^/]*$} [$link_net($bit) getName] open]]
        $open_term connect $open_net($bit)
    }
    if {[llength [$open_net($bit) getITerms]] != 1 || [llength [$open_net($bit) getBTerms]] != 0} {
        fail "the unused tie output of $prefix is not on a net of its own"
    }
    set out_net($bit) [[$link($bit) findITerm X] getNet]
    if {$out_net($bit) eq "NULL"} {
        fail "$prefix/u_link drives no net"
    }
}

# ==========================================================================
# Stubs and links
# ==========================================================================

# A horizontal stub from a via to a column, flush with the via's pad
proc stub {point column} {
    lassign $point x y
    lassign $::via_pad(Metal2) px1 py1 px2 py2
    set x1 [expr {min($x + $px1, $column - $::wire_half)}]
    set x2 [expr {max($x + $px2, $column + $::wire_half)}]
    return [list $x1 [expr {$y - $::wire_half}] $x2 [expr {$y + $::wire_half}]]
}

# A vertical link in a column between two stubs
proc column_link {column y1 y2} {
    return [list [expr {$column - $::wire_half}] [expr {min($y1, $y2) - $::wire_half}] \
                 [expr {$column + $::wire_half}] [expr {max($y1, $y2) + $::wire_half}]]
}

proc area_of {box} {
    lassign $box x1 y1 x2 y2
    return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

proc draw {net boxes points} {
    $net setSpecial
    set swire [odb::dbSWire_create $net FIXED]
    foreach box $boxes {
        odb::dbSBox_create $swire $::metal2 {*}$box NONE
    }
    foreach point $points {
        odb::dbSBox_create $swire $::via {*}$point NONE
    }
}

foreach bit $revision_bits {
    set prefix [format $revision_instance $bit]
    set hi_point [pin_via $hi($bit) L_HI]
    set lo_point [pin_via $lo($bit) L_LO]
    set a_point  [pin_via $link($bit) A]
    set left  [expr {$west($bit) + $left_column}]
    set right [expr {$west($bit) + $right_column}]

    set hi_stub [stub $hi_point $left]
    set lo_stub [stub $lo_point $right]
    set a_stub  [stub $a_point $left]
    if {[lindex $a_stub 2] < $right + $wire_half} {
        fail "the A stub of $prefix does not reach the right column"
    }

    # Stubs run a spacing apart from each other and from the far column
    set a_y  [lindex $a_point 1]
    set hi_y [lindex $hi_point 1]
    set lo_y [lindex $lo_point 1]
    if {$a_y - $hi_y < 2 * $wire_half + $m2_space || $hi_y - $lo_y < 2 * $wire_half + $m2_space
        || [lindex $hi_stub 2] > $right - $wire_half - $m2_space
        || [lindex $lo_stub 0] < $left + $wire_half + $m2_space} {
        fail "the stubs of $prefix are closer than the Metal2 spacing"
    }
    foreach box [list $hi_stub $lo_stub $a_stub] {
        if {[area_of $box] < $m2_area} {
            fail "a stub of $prefix is under the Metal2 minimum area"
        }
    }

    if {$value($bit)} {
        set used_point $hi_point
        set used_stub  $hi_stub
        set open_point $lo_point
        set open_stub  $lo_stub
        set bar        [column_link $left $hi_y $a_y]
        set other_bar  [column_link $right $lo_y $a_y]
    } else {
        set used_point $lo_point
        set used_stub  $lo_stub
        set open_point $hi_point
        set open_stub  $hi_stub
        set bar        [column_link $right $lo_y $a_y]
        set other_bar  [column_link $left $hi_y $a_y]
    }

    draw $link_net($bit) [list $a_stub $used_stub $bar] [list $a_point $used_point]
    draw $open_net($bit) [list $open_stub] [list $open_point]

    # The router keeps off the other column, so that the link can move
    # there later without a reroute. The obstruction stops a spacing short
    # of both stubs, because the detailed router counts an obstruction that
    # touches a wire as a short.
    lassign $other_bar x1 y1 x2 y2
    odb::dbObstruction_create $block $metal2 $x1 [expr {$y1 + 2 * $wire_half + $m2_space}] \
        $x2 [expr {$y2 - 2 * $wire_half - $m2_space}]

    lassign [$hi($bit) getLocation] x y
    puts [format "REVISION bit %d %s pair at (%.2f, %.2f), value %d on %s, link at x %.3f um" \
        $bit $prefix [um $x] [um $y] $value($bit) [[$used($bit) getMaster] getName] \
        [um [expr {$value($bit) ? $left : $right}]]]
}

# ==========================================================================
# Keep-out and protection
# ==========================================================================

# Placement blockages fill the rows around the group and the gaps between
# its cells, so that no other cell's pins crowd the stubs
set keepout_y [expr {$revision_keepout_rows * $row_step}]
set blockages 0
for {set y [expr {$tie_y - $keepout_y}]} {$y < $link_y + $row_step + $keepout_y} {incr y $row_step} {
    set taken {}
    foreach bit $revision_bits {
        foreach inst [list $hi($bit) $lo($bit) $link($bit)] {
            set box [$inst getBBox]
            if {[$box yMin] == $y} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
    }
    set x [expr {$start_x - $keepout_x}]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x1 x2
        if {$x1 > $x} {
            odb::dbBlockage_create $block $x $y $x1 [expr {$y + $row_step}]
            incr blockages
        }
        set x [expr {max($x, $x2)}]
    }
    if {$x < $end_x + $keepout_x} {
        odb::dbBlockage_create $block $x $y [expr {$end_x + $keepout_x}] [expr {$y + $row_step}]
        incr blockages
    }
}

foreach bit $revision_bits {
    foreach inst [list $hi($bit) $lo($bit) $link($bit)] {
        set_dont_touch [plain_name $inst]
    }
    foreach net [list $link_net($bit) $open_net($bit) $out_net($bit)] {
        set_dont_touch [string map {\\ {}} [$net getName]]
    }
    foreach object [list $hi($bit) $lo($bit) $link($bit) $link_net($bit) $open_net($bit) $out_net($bit)] {
        if {![$object isDoNotTouch]} {
            fail "[$object getName] is not held against repair"
        }
    }
}

set version 0
foreach bit $revision_bits {
    set version [expr {$version | ($value($bit) << ($bit - $first))}]
}
puts [format "REVISION group %.2f to %.2f um, rows at %.2f and %.2f um, %d blockages, version %d" \
    [um $start_x] [um $end_x] [um $tie_y] [um $link_y] $blockages $version]
