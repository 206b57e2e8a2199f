# ==========================================================================
# revision_final.tcl    Revision wiring as fixed regular wiring
# ==========================================================================

# Up to the final stage the stubs and links of the revision cells are
# special wiring, which keeps the routers and the repairs off them. The
# extractor reads regular wiring only, so the final stage writes the same
# shapes again as regular wiring with the status FIXED and removes the
# special wiring. Each net then holds one path from its tie's Via1 along
# the stub to the column, and a link net goes on up the column and along
# the A stub to the buffer's Via1, with a branch for the part of the A stub
# beyond the column:
#
#   + FIXED Metal1 ( tie ) Via1 ( column * ) ( * a_y ) ( a_x * ) Via1
#   NEW Metal2 ( column a_y ) ( far end * )
#
# A regular wire extends half its width past each end, and the kit's
# Metal2 width is that of the special wires, so the new wire and via
# shapes cover the special ones exactly. The stage fails where they would
# not, or where a net's wiring is not that of revision.tcl.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set metal1   [$tech findLayer Metal1]
set metal2   [$tech findLayer Metal2]
set rev_via  [$tech findVia $revision_via]
set width    [$metal2 getWidth]
set half     [expr {$width / 2}]
if {[dbu $revision_wire_width] != $width} {
    fail "the revision wires are [um [dbu $revision_wire_width]] um wide, not the Metal2 width"
}
foreach box [$rev_via getBoxes] {
    if {[[$box getTechLayer] getName] eq "Metal2"} {
        set via_metal2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ==========================================================================
# Shapes
# ==========================================================================

# Vias as {x y} and Metal2 boxes of a net's special wiring
proc special_shapes {net} {
    set vias {}
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                if {[$sbox getTechVia] ne $::rev_via} {
                    fail "[$net getName] has a via other than $::revision_via"
                }
                lappend vias [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                                   [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            } elseif {[$sbox getTechLayer] eq $::metal2} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } else {
                fail "[$net getName] has special wiring on [[$sbox getTechLayer] getName]"
            }
        }
    }
    return [list $vias $boxes]
}

proc holds {box point} {
    lassign $box x1 y1 x2 y2
    lassign $point x y
    return [expr {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2}]
}

proc is_horizontal {box} {
    lassign $box x1 y1 x2 y2
    return [expr {$y2 - $y1 == $::width && $x2 - $x1 > $::width}]
}

proc is_vertical {box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x2 - $x1 == $::width && $y2 - $y1 > $::width}]
}

# The horizontal box that holds a via, out of a list
proc stub_of {boxes point what} {
    set found {}
    foreach box $boxes {
        if {[is_horizontal $box] && [holds $box $point]} {
            lappend found $box
        }
    }
    if {[llength $found] != 1} {
        fail "$what has [llength $found] horizontal Metal2 stubs on its via, not one"
    }
    return [lindex $found 0]
}

# Metal2 boxes of a path of points, each wire extended by half its width
proc path_boxes {points} {
    set boxes {}
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x1 y1
        lassign [lindex $points $i] x2 y2
        lappend boxes [list [expr {min($x1, $x2) - $::half}] [expr {min($y1, $y2) - $::half}] \
                            [expr {max($x1, $x2) + $::half}] [expr {max($y1, $y2) + $::half}]]
    }
    return $boxes
}

proc via_box {point} {
    lassign $point x y
    lassign $::via_metal2 x1 y1 x2 y2
    return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# Whether two lists of boxes cover the same area, on the grid of all
# their edges
proc same_cover {first second} {
    set xs {}
    set ys {}
    foreach box [concat $first $second] {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys [expr {$j - 1}]] + [lindex $ys $j]) / 2.0}]
            set in_first 0
            foreach box $first {
                if {[holds $box [list $x $y]]} {
                    set in_first 1
                    break
                }
            }
            set in_second 0
            foreach box $second {
                if {[holds $box [list $x $y]]} {
                    set in_second 1
                    break
                }
            }
            if {$in_first != $in_second} {
                return 0
            }
        }
    }
    return 1
}

# ==========================================================================
# Paths
# ==========================================================================

# The far centre of a stub from its via, which is where its column is
proc far_end {stub point} {
    lassign $stub x1 y1 x2 y2
    set x [lindex $point 0]
    if {$x - $x1 > $x2 - $x} {
        return [expr {$x1 + $::half}]
    }
    return [expr {$x2 - $::half}]
}

# Wiring of a link net: the tie's stub, the column and the A stub, with a
# branch for the A stub's far part beyond the column. Returns the path
# and the branch as lists of points.
proc link_paths {net a_point} {
    lassign [special_shapes $net] vias boxes
    set name [$net getName]
    if {[llength $vias] != 2 || [llength $boxes] != 3} {
        fail "$name has [llength $vias] vias and [llength $boxes] Metal2 boxes, not 2 and 3"
    }
    set a_index [lsearch -exact $vias $a_point]
    if {$a_index < 0} {
        fail "$name has no via on the buffer's A at $a_point"
    }
    set tie_point [lindex $vias [expr {1 - $a_index}]]
    set a_stub   [stub_of $boxes $a_point "the A pin of $name"]
    set tie_stub [stub_of $boxes $tie_point "the tie of $name"]
    set bars {}
    foreach box $boxes {
        if {[is_vertical $box]} {
            lappend bars $box
        }
    }
    if {[llength $bars] != 1} {
        fail "$name has [llength $bars] vertical Metal2 links, not one"
    }
    lassign [lindex $bars 0] bx1 by1 bx2 by2
    set column [expr {($bx1 + $bx2) / 2}]
    lassign $tie_point tie_x tie_y
    lassign $a_point a_x a_y
    if {[far_end $tie_stub $tie_point] != $column} {
        fail "the tie stub of $name does not end at its link"
    }
    set path [list $tie_point [list $column $tie_y] [list $column $a_y] $a_point]
    set branch {}
    set a_far [far_end $a_stub $a_point]
    if {$a_far != $column} {
        set branch [list [list $column $a_y] [list $a_far $a_y]]
    }
    return [list $path $branch $boxes [list $tie_point $a_point]]
}

# Wiring of the unused tie's net: its stub from the via to the column
proc open_path {net} {
    lassign [special_shapes $net] vias boxes
    set name [$net getName]
    if {[llength $vias] != 1 || [llength $boxes] != 1} {
        fail "$name has [llength $vias] vias and [llength $boxes] Metal2 boxes, not 1 and 1"
    }
    set point [lindex $vias 0]
    set stub [stub_of $boxes $point "the unused tie of $name"]
    set path [list $point [list [far_end $stub $point] [lindex $point 1]]]
    return [list $path {} $boxes $vias]
}

# Regular wiring of a path that starts with a Via1 up from the pin and
# may end with one down to the other pin, and of a branch on Metal2 from
# one of its points
proc write_wiring {net path branch end_via} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $::metal1 FIXED
    $encoder addPoint {*}[lindex $path 0]
    $encoder addTechVia $::rev_via
    set junction {}
    foreach point [lrange $path 1 end] {
        set id [$encoder addPoint {*}$point]
        if {$branch ne {} && $point eq [lindex $branch 0]} {
            set junction $id
        }
    }
    if {$end_via} {
        $encoder addTechVia $::rev_via
    }
    if {$branch ne {}} {
        if {$junction eq {}} {
            fail "the branch of [$net getName] starts off its path"
        }
        $encoder newPath $junction FIXED
        $encoder addPoint {*}[lindex $branch 1]
    }
    $encoder end
}

# ==========================================================================
# Rewrite
# ==========================================================================

foreach bit $revision_bits {
    set prefix [format $revision_instance $bit]
    set link [$block findInst $prefix/u_link]
    if {$link eq "NULL"} {
        fail "the netlist has no revision cell $prefix/u_link"
    }
    set link_net [[$link findITerm A] getNet]
    set hi_net [[[$block findInst $prefix/u_hi] findITerm L_HI] getNet]
    set lo_net [[[$block findInst $prefix/u_lo] findITerm L_LO] getNet]
    set open_net [expr {$hi_net eq $link_net ? $lo_net : $hi_net}]

    # The buffer's via is the one of the link net inside the buffer
    set a_point {}
    lassign [special_shapes $link_net] vias
    foreach point $vias {
        set box [$link getBBox]
        if {[holds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $point]} {
            set a_point $point
        }
    }
    if {$a_point eq {}} {
        fail "$prefix/u_link has no via of its net"
    }

    foreach net [list $link_net $open_net] kind {link open} {
        if {$kind eq "link"} {
            lassign [link_paths $net $a_point] path branch old_boxes points
        } else {
            lassign [open_path $net] path branch old_boxes points
        }
        set old [concat $old_boxes [lmap point $points {via_box $point}]]
        set new [concat [path_boxes $path] [path_boxes $branch] [lmap point $points {via_box $point}]]
        if {![same_cover $old $new]} {
            fail "regular wiring of [$net getName] would not cover its special wiring"
        }
        if {[$net getWire] ne "NULL"} {
            fail "[$net getName] already has regular wiring"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        write_wiring $net $path $branch [expr {$kind eq "link"}]
        puts [format "REVISION bit %d %s net %s: %d Metal2 wires as fixed regular wiring" \
            $bit $kind [$net getName] [expr {[llength $path] - 1 + ($branch ne {})}]]
    }
}
