# ==========================================================================
# clock_report.tcl    Insertion delay and skew of every clock tree
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# ==========================================================================
# Limits
# ==========================================================================

# Slow corner, late arrivals from the clock pad, derates included
set insertion_limit    3.5
set skew_limit         0.6
set offset_limit       0.3
set offset_clocks      {clk_if clk_core}
set skip_pattern       {^u_core/u_clk_rst/u_divider[0-9]+/}
set clock_ports        {clk_core clk clk_if clk clk_scan clk tck tck}

set stage $::env(CLOCK_STAGE)
set mode  $::env(CLOCK_MODE)

open_stage $stage
source $rc_script
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
# A routed stage is read with its extracted parasitics, which must exist
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set faults 0
proc fault {message} {
    puts "FAULT: $message"
    incr ::faults
}

# ==========================================================================
# Arrivals
# ==========================================================================

# Arrivals count from the pad pin of the clock's pad, so that the board
# driver of the constraints, which charges the bond pad, stays out. A clock
# pin of a register that takes the falling edge (the TAP's negative-edge
# flops, through their inverter) counts from the falling edge at the pad.
set report [open [file join [stage_dir $stage] clock_arrivals_$mode.txt] w]
puts $report [format "%-8s  %8s  %s" clock arrival_ns pin]
set pad_arrival [dict create]
dict for {name port} $clock_ports {
    set pad_pin [get_pins [plain_name [pad_of_port $port]]/pad]
    dict set pad_arrival $port [list [get_property $pad_pin arrival_max_rise] [get_property $pad_pin arrival_max_fall]]
}

# Every clock pin of a macro counts, the BIST clocks too, which the timer
# lists among register clock pins only where they have checks
set clock_pins [all_registers -clock_pins]
set listed [dict create]
foreach pin $clock_pins {
    dict set listed [get_full_name $pin] 1
}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        set pin_name "[plain_name $inst]/[[$iterm getMTerm] getName]"
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL" && ![dict exists $listed $pin_name]} {
            lappend clock_pins [get_pins $pin_name]
        }
    }
}

set arrivals_of [dict create]
foreach pin $clock_pins {
    set pin_name [get_full_name $pin]
    if {[regexp $skip_pattern $pin_name]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $clock_ports $name]} {
            fault "clock $name has no pad to count from"
            continue
        }
        if {![string is double -strict $arrival]} {
            fault "$name reaches $pin_name with no arrival"
            continue
        }
        lassign [dict get $pad_arrival [dict get $clock_ports $name]] pad_rise pad_fall
        set fall_time [expr {[get_property $clock period] / 2.0}]
        set time [expr {$arrival - $pad_rise}]
        if {$time >= $fall_time} {
            set time [expr {$arrival - $pad_fall}]
        }
        dict lappend arrivals_of $name [list $time $pin_name]
        puts $report [format "%-8s  %8.3f  %s" $name $time $pin_name]
    }
}
close $report

set clocks {}
foreach name [lsort [dict keys $arrivals_of]] {
    set arrivals [dict get $arrivals_of $name]
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set sum 0.0
    foreach item $arrivals {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    set insertion($name) $latest
    set mean($name) [expr {$sum / [llength $arrivals]}]
    lappend clocks $name
    puts [format "CLOCK %-9s sinks %5d  earliest %6.3f  mean %6.3f  insertion %6.3f  skew %6.3f" \
        $name [llength $arrivals] $earliest $mean($name) $latest [expr {$latest - $earliest}]]
    if {$latest > $insertion_limit} {
        fault [format "%s insertion %.3f ns at %s is over %.2f ns" $name $latest $latest_pin $insertion_limit]
    }
    if {$latest - $earliest > $skew_limit} {
        fault [format "%s skew %.3f ns (%s to %s) is over %.2f ns" \
            $name [expr {$latest - $earliest}] $earliest_pin $latest_pin $skew_limit]
    }
}

# ==========================================================================
# Interface tree against the core tree
# ==========================================================================

# The two trees are compared by their mean arrivals, so that one late
# register shows as skew and not as an offset between the trees
lassign $offset_clocks follower leader
if {[lsearch -exact $clocks $follower] >= 0 && [lsearch -exact $clocks $leader] >= 0} {
    set offset [expr {$mean($follower) - $mean($leader)}]
    puts [format "OFFSET %s against %s: %+.3f ns" $follower $leader $offset]
    if {abs($offset) > $offset_limit} {
        fault [format "%s tree is %+.3f ns from %s, over %.2f ns" $follower $offset $leader $offset_limit]
    }
} elseif {$mode in {func mbist}} {
    fault "mode $mode times no $follower and $leader to compare"
}

if {[llength $clocks] == 0} {
    fault "no clock reaches a register"
}
if {$faults > 0} {
    puts "CHECK CLOCKS FAIL: $faults faults"
    exit 1
}
puts "CHECK CLOCKS PASS"
