# ==========================================================================
# settings.tcl    Layout settings by stage of the flow
# ==========================================================================

set design_top hualpen_tsc

# ==========================================================================
# Kit views
# ==========================================================================

# The sign-off reads the technology and standard-cell views of the flow's
# ihp-sg13g2 platform, which differ from libs.ref in TopMetal1 pitch and
# Metal5 spacing, so the layout is built on the same files. The pads come
# from libs.ref, because the platform's copy gives every I/O filler an
# obstruction 80 um wide. The kit ships no bond pad view but the platform's.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef    $platform_dir/lef/sg13g2_tech.lef
set cell_lefs   [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]

set slow_libs   [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

set rc_script   $platform_dir/setRC.tcl
set thread_count 8

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline targets
set core_utilization   0.52
set scan_cell          sg13g2_sdfrbpq_1
set tree_repair_share  0.15
set core_side_fixed    ""

# Ring depth from the die edge to the core, in um
set seal_ring_offset   70.0
set bond_pad_size      70.0
set pad_height         180.0
set pad_width          80.0
set core_ring_zone     50.0

# Placement grid
set site_name          CoreSite
set site_width         0.48
set row_height         3.78
set track_x_pitch      0.48
set track_y_pitch      0.42
set signal_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}

# Pad ring, each side listed from its southwest end
set pad_sides {
    south {clk rst_n test_mode scan_en tck tms tdi tdo trst_n}
    west  {afe_sclk afe_conv afe_sdata[0] afe_sdata[1] afe_sdata[2] afe_sdata[3]}
    north {rd_sclk rd_latch rd_sdata[0] rd_sdata[1] rd_sdata[2] rd_sdata[3]}
    east  {host_clk host_valid host_data[0] host_data[1] host_data[2] host_data[3]
           host_data[4] host_data[5] host_data[6] host_data[7]
           spi_sclk spi_cs_n spi_mosi spi_miso}
}
set core_supply_pairs  {south 1 west 2 north 2 east 1}
set supply_pad_gap     10.0
set pad_masters {
    core_power   sg13g2_IOPadVdd
    core_ground  sg13g2_IOPadVss
    io_power     sg13g2_IOPadIOVdd
    io_ground    sg13g2_IOPadIOVss
}
set pad_corner         sg13g2_Corner
set pad_fillers        {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad           bondpad_70x70

# Macros: instance prefix, column, slot from the south, mirrored
set macro_table {
    u_samp0  west  0  MX
    u_samp1  west  1  R0
    u_samp2  west  2  MX
    u_samp3  west  3  R0
    u_img0   east  0  MX
    u_img1   east  1  R0
    u_base0  east  2  MX
    u_base1  east  3  R0
}
set perm_macro         u_perm
set macro_channel      150.0
set macro_halo         20.0
set column_south_band  500.0
set column_pair_gap    100.0

# Correlator bank region
set bank_pattern       {^u_core[./]u_corr_bank[./]}
set bank_min_area      850000.0
set bank_width         820.0
set bank_height        1050.0

# Revision cells beside the TAP's pads: tie row above the core edge, pitch
# and keep-out in sites and rows
set revision_bits          {28 29 30 31}
set revision_instance      u_core/u_rev%d
set revision_ports         {tck tms tdi tdo trst_n}
set revision_row           4
set revision_pitch         18
set revision_keepout_sites 4
set revision_keepout_rows  1
set revision_via           Via1_YX
set revision_wire_width    0.2

# ==========================================================================
# Power grid
# ==========================================================================

# TopMetal1 (0.021 ohm/sq) and TopMetal2 (0.0145 ohm/sq) stripes of 10 um at
# a 100 um pitch make a mesh of 0.21 and 0.145 ohm/sq, which the IR check
# of the sign-off is to confirm against the 1.6% limit. The ring's VDD and
# VSS lines are 10 um wide and run the length of each side, so their gap
# follows the kit's rule TM2.bR: 5.0 um beside a TopMetal2 line wider than
# 5.0 um over a parallel run of more than 50 um.
set ring_layers        {TopMetal1 TopMetal2}
set ring_width         10.0
set ring_spacing       5.0
set ring_core_offset   6.0

set rail_width         0.44
set stripe_width       10.0
set stripe_pitch       100.0
set stripe_offset      40.0

set sram_strap_layer   Metal5
set sram_strap_width   4.0
set sram_strap_pitch   48.0
set sram_pin_band      50.0

# ==========================================================================
# Scan
# ==========================================================================

set scan_chain_count   8
set lockup_cell        sg13g2_dllrq_1
set tie_high_cell      sg13g2_tiehi
set scan_leaf_cell     sg13g2_buf_4
set scan_buffer_cell   sg13g2_buf_8
set scan_exclude       {^u_core[./]u_jtag_tap[./]}
set sync_first_stage   {[./]u_stage1$}
set scan_in_ports {
    0 afe_sdata[0]
    1 afe_sdata[1]
    2 afe_sdata[2]
    3 afe_sdata[3]
    4 spi_sclk
    5 spi_cs_n
    6 spi_mosi
    7 tdi
}
set scan_out_ports {
    0 rd_sdata[0]
    1 rd_sdata[1]
    2 rd_sdata[2]
    3 rd_sdata[3]
    4 host_data[0]
    5 host_data[1]
    6 host_data[2]
    7 host_data[3]
}
set scan_enable_port   scan_en
set scan_out_mux_pin   A1

# ==========================================================================
# Placement
# ==========================================================================

set place_density      0.60
set path_report_count  20

# ==========================================================================
# Spare cells
# ==========================================================================

# Group contents, cell and count. Every input is held low by the group's
# own tie cells, the flops' reset asserted.
set spare_cells [list \
    sg13g2_nand2_1        1 \
    sg13g2_nor2_1         1 \
    sg13g2_and2_1         1 \
    sg13g2_or2_1          1 \
    sg13g2_xor2_1         1 \
    sg13g2_inv_1          1 \
    sg13g2_mux2_1         1 \
    sg13g2_a21oi_1        1 \
    sg13g2_o21ai_1        1 \
    sg13g2_buf_1          1 \
    sg13g2_dlygate4sd3_1  2 \
    $scan_cell            2]
set spare_tie_cell     sg13g2_tielo
set spare_tie_fanout   8

# Cover, in um of Manhattan distance from a logic cell to a group centre.
# The grid covers every free row span, sampled every spare_sample, and a
# group stands within a row or two of its point, so the pitch keeps only a
# small margin under the limit.
set spare_limit        200.0
set spare_target       192.0
set spare_pitch        188.0
set spare_sample       20.0

# Group outline and keep-off from region and halo edges, in um
set spare_row_width    24.0
set spare_clearance    15.0
set spare_revision_gap 15.0

set spare_area_cap     0.015
