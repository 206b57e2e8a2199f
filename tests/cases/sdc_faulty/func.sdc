# ==========================================================================
# func.sdc    Functional constraints with two faults
# ==========================================================================

source constraints/func.sdc

# A name that matches nothing
set_input_delay -clock clk_core 1.0 [get_ports afe_data_in]

# An output left with no budget
unset_output_delay -clock afe_sclk [get_ports afe_conv]
