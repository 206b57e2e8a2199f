# ==========================================================================
# views.tcl    Hand-off views of the final layout
# ==========================================================================

# common.tcl sets the layout stages' thread count, which the command line
# of a view run must keep
set threads [thread_count]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set database $::env(VIEW_DB)
file mkdir $view_dir

# ==========================================================================
# Corners
# ==========================================================================

# Standard cells, pads and the memories' Liberty suffix, and the kit's
# extraction rules of the same RC corner. The kit ships the memories' fast
# view at -55 C only.
set corner_table {
    slow_1p08V_125C  sg13g2_io_slow_1p08V_3p0V_125C  slow_1p08V_125C  max
    typ_1p20V_25C    sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C    nom
    fast_1p32V_m40C  sg13g2_io_fast_1p32V_3p6V_m40C  fast_1p32V_m55C  min
}
set rcx_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

proc corner_entry {corner} {
    foreach {name pads memories rc} $::corner_table {
        if {$name eq $corner} {
            return [list $pads $memories $rc]
        }
    }
    fail "corner $corner is not in the corner table"
}

# Liberty of one corner, with the memories found in the database
proc corner_libs {corner} {
    lassign [corner_entry $corner] pads memories rc
    set libs [list $::platform_dir/lib/sg13g2_stdcell_$corner.lib $::kit_dir/sg13g2_io/lib/$pads.lib]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [[$inst getMaster] getName]
        }
    }
    foreach master [lsort -unique $macros] {
        lappend libs $::kit_dir/sg13g2_sram/lib/${master}_$memories.lib
    }
    foreach lib $libs {
        if {![file exists $lib]} {
            fail "Liberty $lib is missing"
        }
    }
    return $libs
}

read_db $database
if {[[ord::get_db_block] getName] ne $design_top} {
    fail "$database holds [[ord::get_db_block] getName], not $design_top"
}

# ==========================================================================
# Abstract and netlist
# ==========================================================================

# -bloat_occupied_layers blocks the pins' own layer over the bond pads too,
# and a reader then takes every pin for covered. The blockage on a pin layer
# is cut back to the area inside the bond pad row.
proc trim_pin_layer_blockage {file} {
    set block [ord::get_db_block]
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }

    set die [$block getDieArea]
    set inner [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::bond_pad} {
            continue
        }
        set box [$inst getBBox]
        lassign [centre_um $inst] x y
        switch [side_of $x $y] {
            south { lset inner 1 [expr {max([lindex $inner 1], [um [$box yMax]])}] }
            west  { lset inner 0 [expr {max([lindex $inner 0], [um [$box xMax]])}] }
            north { lset inner 3 [expr {min([lindex $inner 3], [um [$box yMin]])}] }
            east  { lset inner 2 [expr {min([lindex $inner 2], [um [$box xMin]])}] }
        }
    }

    set channel [open $file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set in_obs 0
    set layer ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [lindex $words 0] eq "END"} {
            set in_obs 0
        } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
            if {$layer in $pin_layers} {
                lappend kept $line "     RECT  [format {%g %g %g %g} {*}$inner] ;"
                continue
            }
        } elseif {$in_obs && [lindex $words 0] eq "RECT" && $layer in $pin_layers} {
            continue
        }
        lappend kept $line
    }
    set channel [open $file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}

if {$view eq "lef"} {
    set file [file join $view_dir $design_top.lef]
    write_abstract_lef -bloat_occupied_layers $file
    trim_pin_layer_blockage $file
}

# Bond pads, pad corners and fillers, and row fillers (cells without a
# signal pin) carry no function and stay out of the netlist
if {$view eq "netlist"} {
    set physical [concat $bond_pad $pad_corner $pad_fillers]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
    set file [file join $view_dir $design_top.v]
    write_verilog -remove_cells [lsort -unique $physical] $file
}

# ==========================================================================
# Parasitics of one corner
# ==========================================================================

if {$view eq "spef"} {
    set corner $::env(VIEW_CORNER)
    lassign [corner_entry $corner] pads memories rc
    set rules [file join $rcx_dir ihp-sg13g2.$rc.magic.rules]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    set file [file join $view_dir ${design_top}_$corner.spef]
    write_spef $file
}

# ==========================================================================
# Timing model of one corner
# ==========================================================================

# The model is written from a copy of the functional constraints without
# set_driving_cell, which would otherwise add the input driver to every arc
if {$view eq "lib"} {
    set corner $::env(VIEW_CORNER)
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    set spef [file join $view_dir ${design_top}_$corner.spef]
    if {![file exists $spef]} {
        fail "$spef is missing: the model needs the parasitics of its corner"
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set file [file join $view_dir ${design_top}_$corner.lib]
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $file
}

# ==========================================================================
# Constraints of one mode
# ==========================================================================

if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    foreach lib [corner_libs slow_1p08V_125C] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc [file join $::env(SDC_DIR) $mode.sdc]

    set file [file join $view_dir ${design_top}_$mode.sdc]
    write_sdc -no_timestamp $file
}
