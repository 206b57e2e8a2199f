# ==========================================================================
# session.tcl    Timing scenes and bank region upkeep
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# ==========================================================================
# Scenes
# ==========================================================================

# The kit ships the memories' fast view at -55 C only
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

set scene_modes {func scan_shift scan_capture}

# Every mode that repair must see, at the slow and the fast corner, with
# the stage's extracted parasitics when it has them. The BIST mode reads
# the same constraints as the functional one.
proc open_stage_scenes {stage} {
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
    read_db [file join $::env(PNR_DIR) $stage $::design_top.odb]
    read_mode_constraints
    foreach corner {slow fast} {
        set spef [file join $::env(PNR_DIR) $stage $::design_top.$corner.spef]
        set parasitics($corner) {}
        if {[file exists $spef]} {
            read_spef -name $corner $spef
            set parasitics($corner) [list -spef $corner]
        }
    }
    foreach mode $::scene_modes {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs {*}$parasitics(slow)
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs {*}$parasitics(fast)
    }
}

proc read_mode_constraints {} {
    foreach mode $::scene_modes {
        read_sdc -mode $mode [file join $::env(SDC_DIR) $mode.sdc]
    }
}

proc propagate_clocks {} {
    foreach mode $::scene_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::scene_modes 0]
}

# ==========================================================================
# Region upkeep
# ==========================================================================

proc is_driver_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]
}

# The legalizer keeps every cell that is not a member out of the bank
# region, so a buffer that the tree builder or a repair added for bank
# cells alone would land outside it. Each buffer whose loads are all
# members joins the group, at the centre of its loads, from the leaves up.
proc join_bank_group {} {
    set group [[ord::get_db_block] findGroup bank_group]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}
                || ![is_driver_cell $inst]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] == 0} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                if {[$load getGroup] ne $group} {
                    set loads {}
                    break
                }
                set box [$load getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[llength $loads] == 0} {
                continue
            }
            $group addInst $inst
            set master [$inst getMaster]
            $inst setLocation [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}] \
                              [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
            incr joined
            set changed 1
        }
    }
    puts "REGION $joined buffers joined the bank group"
    return $joined
}
