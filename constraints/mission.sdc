# ==========================================================================
# mission.sdc    Clocks and interfaces of the functional and BIST modes
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk_core -period 9.708 [get_ports clk]

# --------------------------------------------------------------------------
# Interface clock and forwarded clocks
# --------------------------------------------------------------------------

# The divided clock is defined on the test clock mux output, one cell after
# the divider register, because the tree builder fails on a generated clock
# placed on a register output. The forwarded-clock gates take the divider
# register ahead of the mux, so the clock is also defined at their clock
# pins, and each forwarded clock is that of its gate at its port.
set clock_mux_out [get_pins u_core/u_clk_rst/u_clk_mux/u_mux/X]
set gate_afe      [get_pins u_core/u_clk_rst/u_gate_afe/u_gate/CLK]
set gate_rd       [get_pins u_core/u_clk_rst/u_gate_rd/u_gate/CLK]
set gate_host     [get_pins u_core/u_clk_rst/u_gate_host/u_gate/CLK]

create_generated_clock -name clk_if -source [get_ports clk] -divide_by 4 \
    [list $clock_mux_out $gate_afe $gate_rd $gate_host]

create_generated_clock -name afe_sclk -source $gate_afe -master_clock clk_if \
    -divide_by 1 [get_ports afe_sclk]
create_generated_clock -name rd_sclk  -source $gate_rd -master_clock clk_if \
    -divide_by 1 [get_ports rd_sclk]
create_generated_clock -name host_clk -source $gate_host -master_clock clk_if \
    -divide_by 1 [get_ports host_clk]

# --------------------------------------------------------------------------
# TAP clock
# --------------------------------------------------------------------------

create_clock -name tck -period 100.0 [get_ports tck]

# --------------------------------------------------------------------------
# AFE interface
# --------------------------------------------------------------------------

set_input_delay  -clock afe_sclk -min  2.0 [get_ports {afe_sdata[*]}]
set_input_delay  -clock afe_sclk -max 15.5 [get_ports {afe_sdata[*]}]

set_output_delay -clock afe_sclk -min  0.0 [get_ports afe_conv]
set_output_delay -clock afe_sclk -max 17.5 [get_ports afe_conv]

# --------------------------------------------------------------------------
# Row-driver interface
# --------------------------------------------------------------------------

set row_outputs [get_ports {rd_sdata[*] rd_latch}]

set_output_delay -clock rd_sclk -min  0.0 $row_outputs
set_output_delay -clock rd_sclk -max 17.5 $row_outputs

# --------------------------------------------------------------------------
# Host report port
# --------------------------------------------------------------------------

set host_outputs [get_ports {host_data[*] host_valid}]

set_output_delay -clock host_clk -min  0.0 $host_outputs
set_output_delay -clock host_clk -max 13.6 $host_outputs

# --------------------------------------------------------------------------
# JTAG
# --------------------------------------------------------------------------

set_input_delay  -clock tck -min  0.0 [get_ports {tms tdi}]
set_input_delay  -clock tck -max 40.0 [get_ports {tms tdi}]

set_output_delay -clock tck -min  0.0 [get_ports tdo]
set_output_delay -clock tck -max 40.0 [get_ports tdo]

# --------------------------------------------------------------------------
# Asynchronous pins
# --------------------------------------------------------------------------

# SPI pins and the chip reset enter through two-stage synchronizers on
# clk_core (clk_if for the interface reset), so only their wire delay is
# bounded, to one core period, and their hold is not checked. For rst_n the
# bound also covers the asynchronous assertion through the synchronizer
# clear to every flop, and its direct clear of the TAP's BIST start toggle
# and status synchronizers, whose release the core's synchronizers outlast.
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set_max_delay 9.708 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The SPI master samples spi_miso at least eight core cycles after it
# changes, so the pad path is bounded to one core period with no hold check.
set_max_delay 9.708 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]
