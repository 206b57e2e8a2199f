# ==========================================================================
# check_constraints.tcl    Constraints of one mode against the layout
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(CHECK_MODE)
open_stage $::env(CHECK_STAGE)
source $rc_script

# ==========================================================================
# Names that match nothing
# ==========================================================================

# Each query of the constraints is watched, and one that finds nothing
# without -quiet counts as a fault.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::watched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::watched_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::watched_$command ::$command
}

set faults 0
foreach query $unmatched {
    puts "FAULT: $mode: constraint query matches nothing: $query"
    incr faults
}

# ==========================================================================
# Unconstrained endpoints
# ==========================================================================

set report [file join [stage_dir $::env(CHECK_STAGE)] unconstrained_$mode.rpt]
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report r]
set listed [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel

# The timer lists the ports that carry a forwarded clock, and pins bounded
# by set_max_delay alone. Neither is left open, so only the rest count.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set open_endpoints {}
foreach name [lmap line $listed {string trim $line}] {
    if {$name eq "" || $name in $clock_sources} {
        continue
    }
    set endpoint [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $endpoint] > 0 && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
        continue
    }
    lappend open_endpoints $name
}
foreach name $open_endpoints {
    puts "FAULT: $mode: unconstrained endpoint $name"
    incr faults
}

if {$faults > 0} {
    puts "CHECK CONSTRAINTS $mode FAIL: $faults faults"
    exit 1
}
puts "CHECK CONSTRAINTS $mode PASS"
