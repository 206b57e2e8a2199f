{
  "top": "hualpen_tsc",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/acq_ctrl.sv",
    "rtl/afe_rx.sv",
    "rtl/cell_clkmux.sv",
    "rtl/cell_delay.sv",
    "rtl/cell_icg.sv",
    "rtl/cell_rev.sv",
    "rtl/cell_scanmux.sv",
    "rtl/cell_sync.sv",
    "rtl/clk_rst.sv",
    "rtl/code_gen.sv",
    "rtl/corr_acc.sv",
    "rtl/corr_bank.sv",
    "rtl/corr_group.sv",
    "rtl/frame_eng.sv",
    "rtl/host_port.sv",
    "rtl/hualpen_tsc.sv",
    "rtl/jtag_tap.sv",
    "rtl/lfsr16.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/perm_gen.sv",
    "rtl/row_ser.sv",
    "rtl/sample_buf.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_check.sv",
    "rtl/tsc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hualpen_tsc_tb",
    "files": [
      "tb/hualpen_tsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=startstop",
      "+test=capture",
      "+test=fullscale",
      "+test=registers",
      "+test=testmode",
      "+test=jtag",
      "+test=resets +seed=2",
      "+test=jtag +seed=2",
      "+test=bistfault +sram_stuck=u_base1:155:5:1,u_base1:0AA:40:1,u_perm:0FF:31:0 +sram_coupled=u_samp2:155:3FF:9",
      "+test=resetstart,resetstat,forwardclocks +sram_stuck=u_img0:155:7:1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadTriOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
