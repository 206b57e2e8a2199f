# ==========================================================================
# common.tcl    Procedures used by every layout stage
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# ==========================================================================
# Views and stages
# ==========================================================================

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc stage_dir {stage} {
    set dir [file join $::env(PNR_DIR) $stage]
    file mkdir $dir
    return $dir
}

proc open_stage {stage} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db [file join $::env(PNR_DIR) $stage $::design_top.odb]
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    write_db  [file join $dir $::design_top.odb]
    write_def [file join $dir $::design_top.def]
    # The netlist leaves out the cells that have no function
    write_verilog -remove_cells [concat $::bond_pad $::pad_corner $::pad_fillers] \
        [file join $dir $::design_top.v]
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# ==========================================================================
# Queries
# ==========================================================================

# The pad cell whose pad pin is on the net of a top-level port
proc pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "port $port is not in the netlist"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    fail "port $port reaches no pad cell"
}

# The core-side net of an input pad
proc core_net_of_input {port} {
    set pad [pad_of_port $port]
    set iterm [$pad findITerm p2c]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "input pad [$pad getName] of $port drives no core net"
    }
    return [$iterm getNet]
}

proc instances_of_master {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# Instance name with the netlist's escapes taken out (u_core/u_perm/u_macro)
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Plain flops that scan replaces: every core and interface register,
# and none of the TAP, which keeps its own clock through scan
proc is_plain_flop {inst} {
    return [regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]
}

# Scan flops, of any drive strength that timing repair chose
proc is_scan_flop {inst} {
    return [regexp "^[regsub {_[0-9]+$} $::scan_cell {}]_\[0-9\]+\$" [[$inst getMaster] getName]]
}

proc scan_candidates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_plain_flop $inst] && ![regexp $::scan_exclude [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# The macro of a memory wrapper, found by the wrapper's instance prefix
proc macro_of_wrapper {prefix} {
    set found {}
    foreach inst [macro_instances] {
        if {[regexp "^u_core\[./\]${prefix}\[./\]" [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "wrapper $prefix holds [llength $found] macros, not one"
    }
    return [lindex $found 0]
}

# ==========================================================================
# Scan chains
# ==========================================================================

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_dlygate4sd[0-9]_[0-9]+$} [[$inst getMaster] getName]]
}

# The cell that selects the chain output ahead of a scan-out pad
proc scan_out_mux {port} {
    set net [[[pad_of_port $port] findITerm c2p] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    fail "no scan-out multiplexer found ahead of $port"
}

# Scan inputs reached from a net through repeaters: flop SCD pins, lockup
# D pins and the chain input of the scan-out multiplexer
proc chain_loads {net mux} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"
                || $master eq $::lockup_cell && $pin eq "D"
                || $inst eq $mux && $pin eq $::scan_out_mux_pin} {
                lappend found $iterm
            } elseif {[is_repeater $inst] && ![string match "scan_en_buf_*" [$inst getName]]
                      || [string match "scan_in_gate_*" [$inst getName]] && $pin eq "A"} {
                set output [$inst findITerm [expr {[string match "*inv*" $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Input pins reached from a net through repeaters
proc repeater_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Instances of one chain from its scan-in pad to its scan-out multiplexer
proc trace_chain {chain} {
    set mux [scan_out_mux [dict get $::scan_out_ports $chain]]
    set net [core_net_of_input [dict get $::scan_in_ports $chain]]
    set order {}
    while {1} {
        set loads [chain_loads $net $mux]
        if {[llength $loads] != 1} {
            error "chain $chain splits or breaks after [llength $order] cells ([llength $loads] scan inputs)"
        }
        set inst [[lindex $loads 0] getInst]
        if {$inst eq $mux} {
            return $order
        }
        lappend order $inst
        if {[llength $order] > 100000} {
            error "chain $chain does not end"
        }
        set net [[$inst findITerm Q] getNet]
    }
}

# ==========================================================================
# Pads
# ==========================================================================

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Side of the die that a pad stands on, by its nearest edge
proc side_of {x y} {
    set die [[ord::get_db_block] getDieArea]
    set width [um [$die xMax]]
    set height [um [$die yMax]]
    set edges [list [list south $y] [list north [expr {$height - $y}]] \
                    [list west $x] [list east [expr {$width - $x}]]]
    return [lindex [lsort -real -index 1 $edges] 0 0]
}
