// ==========================================================================
// gatesim.f    SRAM and cell models of the four-state runs
// ==========================================================================

-DFUNCTIONAL
+incdir+tests
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/sram_models.sv
tests/cell_models.v
