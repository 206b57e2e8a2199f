# ==========================================================================
# write_maps.tcl    Pad and scan maps from the placed design
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage $::env(MAP_STAGE)
read_sdc [file join $::env(SDC_DIR) func.sdc]

set block [ord::get_db_block]

# ==========================================================================
# Pad map
# ==========================================================================

set die [$block getDieArea]
set channel [open $::env(PAD_MAP) w]
puts $channel "side,position_um,pad,cell,port_or_supply"
set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_IOPad*" $master]} {
        continue
    }
    lassign [centre_um $inst] x y
    set side [side_of $x $y]
    set position [expr {$side in {south north} ? $x : $y}]
    set port ""
    set pin [$inst findITerm pad]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set bterms [[$pin getNet] getBTerms]
        if {[llength $bterms] > 0} {
            set port [[lindex $bterms 0] getName]
        }
    }
    set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
    if {[dict exists $supply_pins $master]} {
        set port [[[$inst findITerm [dict get $supply_pins $master]] getNet] getName]
    }
    lappend rows [list $side [format %.1f $position] [$inst getName] $master $port]
}
foreach side {south west north east} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        puts $channel [join $row ,]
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
