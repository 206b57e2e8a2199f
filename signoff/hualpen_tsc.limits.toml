# ----------------------------------------------------------------------------
# hualpen_tsc.limits.toml    Specification limits of the chip
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

# Corners

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# Power and IR drop

# Static drop scales with current, so 2% at 1.25 times the burst power
# is 1.6% at the burst power, which is the window measured.
[limits]
ir_drop_pct = 1.6

[power]
from_ns = "burst_start_ns"
to_ns   = "burst_end_ns"

# Layers and decks

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[timing]
max_delay_ns = 9.708

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "mbist"]
period_ns      = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_if"
modes          = ["func", "mbist"]
period_ns      = 38.833
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["afe_sclk", "rd_sclk", "host_clk"]
modes          = ["func", "mbist"]
period_ns      = 38.833
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_scan"
modes          = ["scan_shift", "scan_capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "tck"
modes          = ["func", "mbist", "scan_shift", "scan_capture"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.3]

# AFE interface

[[timing.port]]
name     = "afe_sdata*"
modes    = ["func", "mbist"]
input_ns = [2.0, 15.5]
against  = "pin"

[[timing.port]]
name      = "afe_conv"
modes     = ["func", "mbist"]
output_ns = [0.0, 17.5]
against   = "pin"

# Row-driver interface

[[timing.port]]
name      = ["rd_sdata*", "rd_latch"]
modes     = ["func", "mbist"]
output_ns = [0.0, 17.5]
against   = "pin"

# Host report port

[[timing.port]]
name      = ["host_data*", "host_valid"]
modes     = ["func", "mbist"]
output_ns = [0.0, 13.6]
against   = "pin"

# JTAG

[[timing.port]]
name     = "tms"
modes    = ["func", "mbist", "scan_shift", "scan_capture"]
input_ns = [0.0, 40.0]
against  = "pin"

[[timing.port]]
name      = "tdo"
modes     = ["func", "mbist", "scan_shift", "scan_capture"]
output_ns = [0.0, 40.0]
against   = "pin"

[[timing.port]]
name     = "tdi"
modes    = ["func", "mbist"]
input_ns = [0.0, 40.0]
against  = "pin"

# Scan test

[[timing.port]]
name      = "*"
modes     = ["scan_shift", "scan_capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
against   = "pin"

# Board

# The two-state output pads are characterized to 15 pF and carry the 10 pF
# board load. The three-state pads (tdo, spi_miso) are characterized to
# 10 pF including the bond pad, so their board load is 8 pF.
[[timing.port]]
name    = ["afe_sclk", "afe_conv", "rd_sclk", "rd_latch", "rd_sdata*", "host_clk", "host_valid", "host_data*"]
load_ff = 10000

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 8000

# Throughput

[[goal]]
figure = "bench_decode_cycles"
max    = 8340

# Outline

# Die of the routed design at 52% core utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 10125124
