# ==========================================================================
# write_sdf.tcl    SDF of a final database at one corner
# ==========================================================================

# common.tcl sets the layout stages' thread count, which the command line
# of an SDF run must keep
set threads [thread_count]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads

set corner   $::env(SDF_CORNER)
set database $::env(SDF_DB)
set spef     $::env(SDF_SPEF)
set sdf_file $::env(SDF_FILE)

if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
}
foreach input [list $database $spef] {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}

# The timer leaves the reset-to-output arcs out of its graph unless told
# before the design is linked, and would then write 0 ns for each of them
set sta_preset_clear_arcs_enabled 1

# ==========================================================================
# Design and parasitics
# ==========================================================================

foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
}
if {[[ord::get_db_block] getName] ne $design_top} {
    fail "$database holds [[ord::get_db_block] getName], not $design_top"
}

# Board loads and input drivers come from the constraints. Case analysis is
# taken off again, so that every arc gets its delay whatever mode a run is in.
read_sdc [file join $::env(SDC_DIR) scan_capture.sdc]
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]

read_spef $spef
report_parasitic_annotation -report_unannotated

# ==========================================================================
# SDF
# ==========================================================================

# Written beside and renamed, so that a failed run leaves no partial file
write_sdf -digits 4 $sdf_file.partial
file rename -force $sdf_file.partial $sdf_file
puts "SDF $corner $sdf_file from $database and $spef"
