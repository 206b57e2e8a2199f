// ==========================================================================
// corr_bank_tb.f    Sources of the correlator bank testbench
// ==========================================================================

${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/tsc_pkg.sv
rtl/cell_icg.sv
rtl/corr_acc.sv
rtl/corr_group.sv
rtl/corr_bank.sv
tests/corr_bank_tb.sv
