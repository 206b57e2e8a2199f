# ==========================================================================
# extract.tcl    Parasitics of a routed stage at both corners
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage_dir [file join $::env(PNR_DIR) $::env(EXTRACT_STAGE)]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def [file join $stage_dir $design_top.def]

# The slow corner takes the maximum and the fast one the minimum RC, 11%
# from the rules' nominal values. Each scaling counts from the extraction.
set rc_spread 0.11
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach {corner factor} [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]] {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef [file join $stage_dir $design_top.$corner.spef]
}
