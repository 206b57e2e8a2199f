# ==========================================================================
# scan_en_timing.tcl    Scan enable endpoints of the capture hold report
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set corner fast
foreach lib $fast_libs {
    read_liberty $lib
}
read_db [file join $::env(PNR_DIR) final $design_top.odb]
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) scan_capture.sdc]
if {[info exists ::env(SCAN_EN_EXTRA_SDC)] && $::env(SCAN_EN_EXTRA_SDC) ne ""} {
    read_sdc $::env(SCAN_EN_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef [file join $::env(PNR_DIR) final $design_top.$corner.spef]

# ==========================================================================
# Expected endpoints
# ==========================================================================

# The scan enable of every scan flop and the test enable of every clock
# gate, but those tied by design: the spare flops and the gates of the
# forwarded clocks, which stay off in test mode
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 1
    }
    return [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}

set expected [dict create]
set tied_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_scan_flop $inst] && ![string match sg13g2_slgcp_* $master]} {
        continue
    }
    set pin [plain_name $inst]/SCE
    if {[tied [$inst findITerm SCE]]} {
        lappend tied_pins $pin
    } else {
        dict set expected $pin 0
    }
}
set tied_units [dict create]
foreach pin $tied_pins {
    if {[string match spare_* $pin]} {
        dict incr tied_units spare
    } else {
        dict incr tied_units [join [lrange [split $pin /] 0 1] /]
    }
}
puts "CHECK scan_en: [llength $tied_pins] enables tied by design ([join [lmap {unit count} $tied_units {string cat "$unit $count"}] {, }])"
if {[dict size $expected] == 0} {
    fail "no scan flop or clock gate found"
}

# ==========================================================================
# Hold report from the pad
# ==========================================================================

set report [file join $::env(PNR_DIR) final scan_en_hold_$corner.rpt]
if {[info exists ::env(SCAN_EN_REPORT)]} {
    set report $::env(SCAN_EN_REPORT)
}
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 3 > $report

# Lines of the end format: endpoint, its cell, required, arrival, slack.
# A line with a verdict that does not read so fails the check.
set worst ""
set extra 0
set unread 0
set file [open $report]
while {[gets $file line] >= 0} {
    if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line \
            -> pin required arrival slack]} {
        incr unread
        puts "FAULT unread report line: $line"
        continue
    }
    if {[dict exists $expected $pin]} {
        dict incr expected $pin
    } else {
        incr extra
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
}
close $file

set missing 0
set repeated 0
dict for {pin count} $expected {
    if {$count == 0} {
        incr missing
        if {$missing <= 5} {
            puts "FAULT $pin has no scan_en path in the hold report"
        }
    } elseif {$count > 1} {
        incr repeated
        puts "FAULT $pin is listed $count times"
    }
}
if {$missing > 5} {
    puts "FAULT [expr {$missing - 5}] more endpoints without a scan_en path"
}
set found [expr {[dict size $expected] - $missing}]
puts [format "CHECK scan_en %s hold: %d of %d scan flop and clock gate endpoints, %d other endpoints" \
    $corner $found [dict size $expected] $extra]
if {$worst ne ""} {
    puts [format "CHECK scan_en %s hold: worst slack %.3f ns at %s" $corner $worst $worst_pin]
    if {$worst < 0} {
        puts "FAULT scan_en misses hold at $worst_pin"
    }
}
if {$missing > 0 || $repeated > 0 || $unread > 0 || $worst eq "" || $worst < 0} {
    exit 1
}
