# ==========================================================================
# clock_faults.tcl    Built trees with a late register and interface tree
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

open_stage cts
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

# Weak buffers in series ahead of a clock pin
proc delay_pin {iterm name count} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $::buffer_master ${name}_$index]
        set delayed [odb::dbNet_create $block ${name}_${index}_out]
        $iterm disconnect
        $iterm connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# One accumulator register of the bank, 16 buffers late
set wanted {u_core/u_corr_bank/g_group[0].u_group/g_acc[0].u_acc/acc[0]$_DFF_PN0_}
foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $wanted} {
        delay_pin [$inst findITerm CLK] late_sink 16
    }
}

# The whole interface tree, 8 buffers late
set trunk [$block findInst clk_if_trunk_0]
$trunk setDoNotTouch 0
delay_pin [$trunk findITerm A] late_interface 8

save_stage cts_faulty
