# ==========================================================================
# synth.tcl    Synthesis of the chip with gatesyn
# ==========================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top        [setting SYNTH_TOP     hualpen_tsc]
set out_dir    [setting SYNTH_DIR     build/synth]
set sdc_file   [setting SYNTH_SDC     constraints/func.sdc]
set acc_width  [setting ACC_PER_PASS  128]
set threads    [setting SYNTH_THREADS 8]
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $out_dir
set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries, slow corner
# --------------------------------------------------------------------------

# The cells go first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Pads would otherwise serve as buffers. Every flop is a plain
# sg13g2_dfrbpq_1, which the layout swaps for its scan twin, so flops with
# QN, other sizes, scan flops and latches are barred. Delay cells and
# lockups come only from the RTL and the layout.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sighold
    sg13g2_dfrbp_*
    sg13g2_dfrbpq_2
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_antennanp
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set sources [list rtl/tsc_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ne "rtl/tsc_pkg.sv"} {
        lappend sources $file
    }
}

# Units keep their own path in every cell name, so the layout can find the
# correlator bank and each unit can be counted.
set_flatten_separator /
set_keep_hierarchy -all -across

# Registers stay one to one with the RTL for the sign-off proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter ACC_PER_PASS=$acc_width {*}$sources

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

read_sdc $sdc_file

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

report_results                       > $out_dir/results.txt
report_estimate -path_count 4        > $out_dir/estimate.txt
report_checks -path_count 20         > $out_dir/paths.txt
report_cell_usage -flat              > $out_dir/cells.txt
report_check_types                   > $out_dir/limits.txt

# Cells per unit, by the path at the head of each instance name
set channel [open $out_dir/$top.v r]
set netlist [read $channel]
close $channel

set counts [dict create]
foreach {line cell name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\(} $netlist] {
    if {$cell eq "module"} {
        continue
    }
    set parts [split $name /]
    if {[llength $parts] >= 3 && [lindex $parts 0] eq "u_core"} {
        set unit [lindex $parts 1]
    } elseif {[llength $parts] >= 2} {
        set unit [lindex $parts 0]
    } else {
        set unit (top)
    }
    dict incr counts $unit
}

set channel [open $out_dir/units.txt w]
puts $channel [format "%-16s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $channel [format "%-16s %8d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $channel [format "%-16s %8d" total $total]
close $channel
