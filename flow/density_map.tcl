# ==========================================================================
# density_map.tcl    Standard-cell density in bins over the core
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DENSITY_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set bins  $::env(DENSITY_BINS)

set x0 [$core xMin]
set y0 [$core yMin]
set bin_w [expr {double([$core xMax] - $x0) / $bins}]
set bin_h [expr {double([$core yMax] - $y0) / $bins}]

# Area of each bin taken by macros and their halos is not free for cells
proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$w <= 0 || $h <= 0} {
        return 0.0
    }
    return [expr {double($w) * $h}]
}

proc spread {array_name box_x0 box_y0 box_x1 box_y1} {
    upvar $array_name area
    set first_i [expr {max(0, int(($box_x0 - $::x0) / $::bin_w))}]
    set last_i  [expr {min($::bins - 1, int(($box_x1 - 1 - $::x0) / $::bin_w))}]
    set first_j [expr {max(0, int(($box_y0 - $::y0) / $::bin_h))}]
    set last_j  [expr {min($::bins - 1, int(($box_y1 - 1 - $::y0) / $::bin_h))}]
    for {set i $first_i} {$i <= $last_i} {incr i} {
        for {set j $first_j} {$j <= $last_j} {incr j} {
            set bx0 [expr {$::x0 + $i * $::bin_w}]
            set by0 [expr {$::y0 + $j * $::bin_h}]
            set piece [overlap $box_x0 $box_y0 $box_x1 $box_y1 $bx0 $by0 \
                [expr {$bx0 + $::bin_w}] [expr {$by0 + $::bin_h}]]
            set area($i,$j) [expr {$area($i,$j) + $piece}]
        }
    }
}

for {set i 0} {$i < $bins} {incr i} {
    for {set j 0} {$j < $bins} {incr j} {
        set cells($i,$j)  0.0
        set blocked($i,$j) 0.0
    }
}

# Cells counted
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        spread blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
    }
    if {[$master isPad] || [$master isFiller] || ![$master isCore]} {
        continue
    }
    spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr counted
}

set out [open $::env(DENSITY_CSV) w]
puts $out "column,row,x_um,y_um,cell_um2,free_um2"
set bin_area [expr {$bin_w * $bin_h}]
for {set j 0} {$j < $bins} {incr j} {
    for {set i 0} {$i < $bins} {incr i} {
        puts $out [format "%d,%d,%.1f,%.1f,%.1f,%.1f" $i $j \
            [expr {($x0 + $i * $bin_w) / $dbu}] [expr {($y0 + $j * $bin_h) / $dbu}] \
            [expr {$cells($i,$j) / $dbu / $dbu}] \
            [expr {max(0.0, $bin_area - $blocked($i,$j)) / $dbu / $dbu}]]
    }
}
close $out
puts "DENSITY $counted cells in $bins x $bins bins"
