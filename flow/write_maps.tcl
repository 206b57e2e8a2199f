# ==========================================================================
# write_maps.tcl    Pad and scan maps from the final database
# ==========================================================================

# common.tcl sets the layout stages' thread count, which the command line
# of a map run must keep
set threads [thread_count]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

open_stage $::env(MAP_STAGE)
read_sdc [file join $::env(SDC_DIR) func.sdc]

set block [ord::get_db_block]

# ==========================================================================
# Pad map
# ==========================================================================

# Bond pad centres by side, to be matched with the I/O cell behind each
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad} {
        lassign [centre_um $inst] x y
        lappend bond_pads [list [side_of $x $y] $x $y]
    }
}

proc bond_pad_of {inst} {
    set box [$inst getBBox]
    lassign [centre_um $inst] x y
    set side [side_of $x $y]
    if {$side in {south north}} {
        set low [um [$box xMin]]
        set high [um [$box xMax]]
        set axis 1
    } else {
        set low [um [$box yMin]]
        set high [um [$box yMax]]
        set axis 2
    }
    set found {}
    foreach pad $::bond_pads {
        set along [lindex $pad $axis]
        if {[lindex $pad 0] eq $side && $along > $low && $along < $high} {
            lappend found $pad
        }
    }
    if {[llength $found] != 1} {
        fail "[$inst getName] faces [llength $found] bond pads, not one"
    }
    return [lindex $found 0]
}

set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_IOPad*" $master]} {
        continue
    }
    lassign [bond_pad_of $inst] side x y
    set port ""
    if {[dict exists $supply_pins $master]} {
        set port [[[$inst findITerm [dict get $supply_pins $master]] getNet] getName]
    } else {
        set pin [$inst findITerm pad]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set bterms [[$pin getNet] getBTerms]
            if {[llength $bterms] > 0} {
                set port [[lindex $bterms 0] getName]
            }
        }
    }
    if {$port eq ""} {
        fail "pad [$inst getName] reaches no port or supply"
    }
    set along [expr {$side in {south north} ? $x : $y}]
    lappend rows [list $side $along [$inst getName] $master $port [format %.1f $x] [format %.1f $y]]
}

# Each side is counted from its southwest end
set channel [open $::env(PAD_MAP) w]
puts $channel "side,order,pad,cell,port_or_supply,x_um,y_um"
foreach side {south west north east} {
    set order 1
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        puts $channel [join [concat $side $order [lrange $row 2 end]] ,]
        incr order
    }
}
close $channel

# ==========================================================================
# Scan map
# ==========================================================================

set interface_flops [dict create]
foreach cell [all_registers -clock clk_if -cells] {
    dict set interface_flops [get_full_name $cell] 1
}

set channel [open $::env(SCAN_MAP) w]
puts $channel "chain,position,instance,tree,scan_in,scan_out"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set position 0
    foreach inst [trace_chain $chain] {
        if {[[$inst getMaster] getName] eq $lockup_cell} {
            set tree lockup
        } elseif {[dict exists $interface_flops [plain_name $inst]]} {
            set tree clk_if
        } else {
            set tree clk_core
        }
        puts $channel [join [list $chain $position [plain_name $inst] $tree \
            [dict get $scan_in_ports $chain] [dict get $scan_out_ports $chain]] ,]
        incr position
    }
}
close $channel
