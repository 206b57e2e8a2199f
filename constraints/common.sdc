# ==========================================================================
# common.sdc    Board, TAP reset, margins and derates of every mode
# ==========================================================================

# --------------------------------------------------------------------------
# TAP reset
# --------------------------------------------------------------------------

# trst_n clears the TAP asynchronously at any time against tck, so its wire
# delay is bounded to one core period and its hold is not checked.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# --------------------------------------------------------------------------
# TAP crossings
# --------------------------------------------------------------------------

set tap_requests [get_pins u_core/u_mbist_ctrl/u_sync_*/u_stage1/D]
set bist_status  [get_cells u_core/u_mbist_ctrl/stat_*]

# BIST start and TAP reset reach the core through two-stage synchronizers,
# and the TAP reads the BIST status through synchronizers or while it is
# held, so each direction is bounded to one core period without hold.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks tck] -to $tap_requests
set_max_delay 9.708 -ignore_clock_latency -from $bist_status -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to $tap_requests
set_false_path -hold -from $bist_status -to [get_clocks tck]

# --------------------------------------------------------------------------
# Board
# --------------------------------------------------------------------------

# Library units are ns and pF. Board loads follow the pad kind: the
# two-state output pads (sg13g2_IOPadOut16mA, delay tables to 15 pF) carry
# 10 pF, and the three-state pads of tdo and spi_miso
# (sg13g2_IOPadTriOut16mA), whose tables end at 10 pF with the bond pad's
# metal included, carry 8 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_load 8.0 [get_ports {tdo spi_miso}]

# --------------------------------------------------------------------------
# Clock margins
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
