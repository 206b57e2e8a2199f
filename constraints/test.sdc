# ==========================================================================
# test.sdc    Clocks and pins of the scan modes
# ==========================================================================

# --------------------------------------------------------------------------
# Scan clock
# --------------------------------------------------------------------------

# In test mode the clock mux passes the pad clock to the interface tree, so
# clk_scan reaches every scan flop. The divider output clocks only the
# gates of the forwarded clocks, which test mode holds closed.
create_clock -name clk_scan -period 40.0 [get_ports clk]

# --------------------------------------------------------------------------
# TAP clock
# --------------------------------------------------------------------------

create_clock -name tck -period 100.0 [get_ports tck]

# --------------------------------------------------------------------------
# Tester pins
# --------------------------------------------------------------------------

set scan_inputs  [get_ports {afe_sdata[*] spi_sclk spi_cs_n spi_mosi rst_n tdi}]
set scan_outputs [get_ports {afe_sclk afe_conv rd_sclk rd_latch rd_sdata[*] \
                             host_clk host_valid host_data[*] spi_miso}]

set_input_delay  -clock clk_scan -min  0.0 $scan_inputs
set_input_delay  -clock clk_scan -max 16.0 $scan_inputs

set_output_delay -clock clk_scan -min  0.0 $scan_outputs
set_output_delay -clock clk_scan -max 16.0 $scan_outputs

# --------------------------------------------------------------------------
# JTAG
# --------------------------------------------------------------------------

# tdi is also scan_in[7], timed above against clk_scan. The tester runs tck
# and clk_scan from one time base, so its path into the TAP is timed as an
# ordinary path between the two clocks.
set_input_delay  -clock tck -min  0.0 [get_ports tms]
set_input_delay  -clock tck -max 40.0 [get_ports tms]

set_output_delay -clock tck -min  0.0 [get_ports tdo]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
