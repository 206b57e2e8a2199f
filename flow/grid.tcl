# ==========================================================================
# grid.tcl    Supply connections and the core power grid
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

set block [ord::get_db_block]

# ==========================================================================
# Global connections
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

# ==========================================================================
# Core grid
# ==========================================================================

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ==========================================================================
# Memory grids
# ==========================================================================

# A memory's VDDARRAY! pins run up Metal4 from 45.5 um above its pin
# edge, beside the VDD! and VSS! pins. Metal5 straps cross all three over
# the body of the memory, clear of the pin band, and meet the TopMetal1
# stripes above. Each orientation and height gets its own grid, because
# the offsets count from the lower edge.
set memory_kinds {}
foreach inst [macro_instances] {
    dict lappend memory_kinds "[$inst getOrient] [[$inst getMaster] getName]" [$inst getName]
}
foreach {kind names} $memory_kinds {
    lassign $kind orient master_name
    set height [um [[[ord::get_db] findMaster $master_name] getHeight]]
    set body [expr {$height - $sram_pin_band}]
    set sets [expr {max(1, int($body / $sram_strap_pitch))}]
    set offset [expr {($body - ($sets - 1) * $sram_strap_pitch - $sram_strap_pitch / 2.0) / 2.0}]
    if {$orient eq "R0"} {
        set offset [expr {$offset + $sram_pin_band}]
    }
    set grid_name memory_[string tolower $orient]_[regsub {^RM_IHPSG13_1P_([0-9x]+)_.*$} $master_name {\1}]
    define_pdn_grid -macro -name $grid_name -orient $orient -cells [list "^$master_name\$"] \
        -starts_with POWER -grid_over_boundary
    add_pdn_stripe -grid $grid_name -layer $sram_strap_layer -width $sram_strap_width \
        -pitch $sram_strap_pitch -offset $offset -number_of_straps $sets
    add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
}

pdngen

# ==========================================================================
# Checks
# ==========================================================================

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "the grid of $net is not in one piece: $message"
    }
}

save_stage grid
