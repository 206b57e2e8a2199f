// ==========================================================================
// bist_files.f    Sources of the BIST bench for local runs
// ==========================================================================

-f tb/files.f
tb/bist_monitor.sv
