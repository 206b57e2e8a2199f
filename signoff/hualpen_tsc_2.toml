# ----------------------------------------------------------------------------
# hualpen_tsc_2.toml    Sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/hualpen_tsc.limits.toml"
design  = "design.json"
patience = 3

# The kit's extra rules run too (the default). The kit's deck checks the
# space beside wide metal lines (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) in a form
# that finds no gap between two wide lines; the own script checks those
# rules again in a form that does, and its markers count like the kit's.

[decks]
own = ["signoff/rules/wide_space.drc"]

[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/hualpen_tsc.v"
def   = "$pnr/final/hualpen_tsc.def"
gds   = "$pnr/final/hualpen_tsc.gds"

# Macros, simulated with the project's models, which match the kit's
# and can plant faulty cells by plusarg

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Pad ring cells, with the views the layout was made with

[[macro]]
name = "sg13g2_IOPadIn"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadTriOut16mA"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadVss"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_Corner"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler10000"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler4000"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler2000"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler1000"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler400"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler200"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"

[[macro]]
name = "bondpad_70x70"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
lib  = "signoff/views/bondpad_70x70.lib"
model = ["tb/pad_models.sv"]

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/scan_capture.sdc"]

# Scan

# BIST bench: the top-level testbench with a monitor of the March C- order
# at every macro's BIST pins and stuck cells written into the macro models.
# It reaches inside the design, which the main bench may not.
[[extra_bench]]
top      = "hualpen_tsc_tb"
files    = ["tb/hualpen_tsc_tb.sv", "tb/bist_monitor.sv"]
plusargs = ["+test=bistfault +bist_bench", "+test=bistfault +seed=2 +bist_bench", "+test=resets +bist_bench"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flops, chain stitching and lockup latches are added in the layout"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from   = ["spi_sclk", "spi_cs_n", "spi_mosi"]
modes  = ["func", "mbist"]
reason = "SPI pins are asynchronous to clk_core and enter through two-stage synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core/u_jtag_tap/start_tgl*", "u_core/u_jtag_tap/u_sync_*"]
reason = "the chip reset also clears the TAP's BIST start toggle and its four status synchronizers, so that the TAP and the core leave a chip reset with the same start level and status; the release is not synchronized to tck: the status flags stay 0 until the core has left reset, and a toggle that an Update-DR meets at the release settles while the core's start synchronizer is still held in reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the chip reset is asserted asynchronously and released through a two-stage synchronizer in the core and interface domains"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the IEEE 1149.1 TAP reset clears the TAP directly; it reaches the core only as the cleared BIST start toggle and the raised tap_reset level, which enter the core through synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_jtag_tap/start_tgl*", "u_core/u_jtag_tap/tap_reset*"]
reason = "the BIST start toggle enters the core through a four-stage synchronizer and the TAP reset level through a two-stage one"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_mbist_ctrl/stat_done*", "u_core/u_mbist_ctrl/stat_busy*", "u_core/u_mbist_ctrl/stat_refused*", "u_core/u_mbist_ctrl/stat_aborted*"]
reason = "the BIST status flags enter the tck domain through two-stage synchronizers"

[[crossing]]
scheme = "other"
from   = ["u_core/u_mbist_ctrl/stat_fail*"]
modes  = ["scan_shift", "scan_capture"]
reason = "in the scan modes the fail flags and first failing addresses are scan flops on clk_scan, and the tester holds trst_n low through the scan test, so the TAP captures none of them"

[[crossing]]
scheme = "static"
from   = ["u_core/u_mbist_ctrl/stat_fail*"]
modes  = ["func", "mbist"]
reason = "fail flags and first failing addresses change only at the end of a run, as DONE rises, and on a chip reset, which also clears the synchronized DONE, in no fixed order with them; the TAP takes them only through the synchronized DONE, so a read never samples them while they change, except a capture within 10 ns after rst_n falls, which may take either value for each bit (interface specification, section 3.2)"

[[crossing]]
scheme = "other"
from   = ["tdi"]
modes  = ["scan_shift", "scan_capture"]
reason = "in test mode tdi is also scan_in[7], driven by the tester against clk_scan; the tester runs tck from the same time base"

# Structure

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk_core and clk_if trees"

# Output pads

[[timing.macro_pin]]
name   = ["u_pad_afe_sclk/pad", "u_pad_afe_conv/pad", "u_pad_rd_sclk/pad", "u_pad_rd_latch/pad", "u_pad_rd_sdata0/pad", "u_pad_rd_sdata1/pad", "u_pad_rd_sdata2/pad", "u_pad_rd_sdata3/pad", "u_pad_host_clk/pad", "u_pad_host_valid/pad", "u_pad_host_data0/pad", "u_pad_host_data1/pad", "u_pad_host_data2/pad", "u_pad_host_data3/pad", "u_pad_host_data4/pad", "u_pad_host_data5/pad", "u_pad_host_data6/pad", "u_pad_host_data7/pad", "u_pad_tdo/pad", "u_pad_spi_miso/pad"]
reason = "the board loads exceed the output pads' Liberty max_capacitance (2.1 pF) but lie inside their delay tables: 10 pF on the two-state pads, whose tables reach 15 pF, and 8 pF on the three-state pads of tdo and spi_miso, whose tables end at 10 pF with the bond pad's metal included"

# Clock generation

[[timing.offset]]
name   = ["u_core/u_clk_rst/u_divider0", "u_core/u_clk_rst/u_divider1"]
reason = "the clock divider is clocked from the root buffer beside the clock pad, ahead of the core tree, as the clocking plan places it; it is left out of balancing, and it reaches a port only through the forwarded-clock gates and the test-mode reset path"
