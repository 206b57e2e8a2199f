// ==========================================================================
// files.f    Sources of the top-level testbench for local runs
// ==========================================================================

-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/sram_models.sv
rtl/tsc_pkg.sv
rtl/acq_ctrl.sv
rtl/afe_rx.sv
rtl/cell_clkmux.sv
rtl/cell_delay.sv
rtl/cell_icg.sv
rtl/cell_rev.sv
rtl/cell_scanmux.sv
rtl/cell_sync.sv
rtl/clk_rst.sv
rtl/code_gen.sv
rtl/corr_acc.sv
rtl/corr_bank.sv
rtl/corr_group.sv
rtl/frame_eng.sv
rtl/host_port.sv
rtl/hualpen_tsc.sv
rtl/jtag_tap.sv
rtl/lfsr16.sv
rtl/mbist_ctrl.sv
rtl/perm_gen.sv
rtl/row_ser.sv
rtl/sample_buf.sv
rtl/spi_regs.sv
rtl/sram_1024x64.sv
rtl/sram_256x32.sv
rtl/sram_check.sv
rtl/tsc_core.sv
tb/hualpen_tsc_tb.sv
