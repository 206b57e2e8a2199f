# ==========================================================================
# check_layout.tcl    Macro legality and supply connections
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0

proc fault {message} {
    puts "FAULT: $message"
    incr ::faults
}

# ==========================================================================
# Macros
# ==========================================================================

set core [$block getCoreArea]
set macros [macro_instances]
foreach inst $macros {
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fault "macro $name is off the manufacturing grid at ($x, $y)"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [plain_name [lindex $macros $i]] and [plain_name $other] overlap"
        }
    }
}

# ==========================================================================
# Standard cells
# ==========================================================================

if {[catch {check_placement -verbose} message]} {
    fault "placement is not legal: $message"
}

# ==========================================================================
# Supplies
# ==========================================================================

# The spares are placed after the grid stage, and the routing stage's
# global_connect gives them their supplies, so before routing their supply
# pins are counted apart
set loose 0
set spare_loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[string match spare_* [plain_name $inst]] && $::env(CHECK_STAGE) in {place cts}} {
                incr spare_loose
                continue
            }
            incr loose
            if {$loose <= 10} {
                fault "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is on no $kind net"
            }
        }
    }
}
if {$loose > 10} {
    fault "[expr {$loose - 10}] more supply pins are on no supply net"
}
if {$spare_loose > 0} {
    puts "CHECK $spare_loose supply pins of spare cells wait for the routing stage's global_connect"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "the grid of $net is not in one piece: $message"
    }
}

if {$faults > 0} {
    puts "CHECK LAYOUT FAIL: $faults faults"
    exit 1
}
puts "CHECK LAYOUT PASS"
