.. ==========================================================================
.. signoff_2.rst    Whole make signoff from a clean checkout
.. ==========================================================================

=================================
Run record: signoff_2
=================================

1 Run
=====

``make signoff ROUTER_THREADS=8 HANDOFF_THREADS=8 SIGNOFF_CORES=8`` was run
once in a fresh clone of commit 940e546, with an empty build folder and an
empty HOME. It rebuilt every stage from synthesis to the final database,
the GDS with seal ring and fill, and the hand-off views, then ran the whole
``signoff run signoff/hualpen_tsc.toml --record`` and the project's own
scripts on the netlist that made the GDS. The whole command took 69 minutes,
62 of them in the sign-off command. The kit's extra DRC rules were left out,
as for ``signoff_1``.

The stage and script lines of ``build/signoff/make_signoff.log`` follow.

.. code-block:: text

   synth: pass, 15 s
   floorplan: pass, 1 s
   grid: pass, 2 s
   scan: pass, 4 s
   place: pass, 12 s
   cts: pass, 124 s
   route: pass, 74 s
   eco: pass, 70 s
   finish: pass, 36 s
   handoff: pass, 200 s
   signoff run: SIGNOFF FAIL hualpen_tsc (not signed off): 25 passed; failed:
       record; open: mutants, routing, electrical; not applicable: lock,
       frozen, rebuilt, levels, faults, 3706 s
   check-clocks: pass, 6 s
   check-wire-layers: pass, 10 s
   scan-shift: pass, 12 s
   reset-x: pass, 15 s
   bist-netlist: pass, 10 s
   check-floorplan: pass, 2 s

The layout is the same as that of ``routed_scan_fix``. ``make maps`` on the
clone's database rewrote the scan and pad maps unchanged.

2 Results
=========

The main figures of the run are listed in the following table.

==========================================  ==================  ==============
Figure                                      Value               Limit
==========================================  ==================  ==============
Worst setup slack, slow corner (func)       +1.003 ns           at least 0
Worst setup slack, scan modes, slow         +1.431 ns           at least 0
Worst hold slack, fast corner (all modes)   +0.059 ns           at least 0
Clock latency (sign-off figure)             2.40 ns             3.5 ns (plan)
Clock slew                                  37 ps
Port skew                                   0.30 ns             checked
Power at the burst window                   92.5 mW
Static IR drop, VDD                         0.55% (6.6 mV)      1.6%
Utilization                                 52.3%               52%
Core                                        2,441.28 x 2,438.1 um
Die                                         3,182 x 3,182 um
Placed cells                                43,254
Synthesized cells, buffers and ties aside   32,387              96,000
RTL line and branch coverage                98.8%, 96.4%        90%
Mutants caught, all and control             80%, 85%            85%, 70%
Router violations, DRC and LVS              0, clean, clean     clean
Decode latency (bench)                      7,509 cycles        8,340
==========================================  ==================  ==============

Slack passed in all 84 items. The worst setup and hold path of each mode
and corner are listed in the following table, which
``flow/slack_table.py`` printed from the run's report.

.. code-block:: text

   ============  ===============  =====  ==========  =========================================================================  ===========================================================================  ======
   Mode          Corner           Check  Slack (ns)  Startpoint                                                                 Endpoint                                                                     Status
   ============  ===============  =====  ==========  =========================================================================  ===========================================================================  ======
   func          slow_1p08V_125C  setup  +1.003      u_core/u_samp0/u_macro/A_DOUT[47]                                          u_core/u_samp0/dout[47]$_DFF_PN0_/D                                          pass
   func          slow_1p08V_125C  hold   +0.202      u_core/u_img1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_img1/u_macro/A_BM[5]                                                pass
   func          typ_1p20V_25C    setup  +3.345      scan_lockup_7/Q                                                            u_core/u_host_port/host_data[7]$_DFF_PN0_/SCD                                pass
   func          typ_1p20V_25C    hold   +0.135      u_core/u_img1/din_q[25]$_DFF_PN0_/Q                                        u_core/u_img1/u_macro/A_DIN[25]                                              pass
   func          fast_1p32V_m40C  setup  +3.684      scan_lockup_7/Q                                                            u_core/u_host_port/host_data[7]$_DFF_PN0_/SCD                                pass
   func          fast_1p32V_m40C  hold   +0.059      u_core/u_corr_bank/g_group[1].u_group/g_acc[12].u_acc/acc[19]$_DFF_PN0_/Q  u_core/u_corr_bank/g_group[1].u_group/g_acc[12].u_acc/hold[19]$_DFF_PN0_/D   pass
   mbist         slow_1p08V_125C  setup  +1.003      u_core/u_samp0/u_macro/A_DOUT[47]                                          u_core/u_samp0/dout[47]$_DFF_PN0_/D                                          pass
   mbist         slow_1p08V_125C  hold   +0.202      u_core/u_img1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_img1/u_macro/A_BM[5]                                                pass
   mbist         typ_1p20V_25C    setup  +3.345      scan_lockup_7/Q                                                            u_core/u_host_port/host_data[7]$_DFF_PN0_/SCD                                pass
   mbist         typ_1p20V_25C    hold   +0.135      u_core/u_img1/din_q[25]$_DFF_PN0_/Q                                        u_core/u_img1/u_macro/A_DIN[25]                                              pass
   mbist         fast_1p32V_m40C  setup  +3.684      scan_lockup_7/Q                                                            u_core/u_host_port/host_data[7]$_DFF_PN0_/SCD                                pass
   mbist         fast_1p32V_m40C  hold   +0.059      u_core/u_corr_bank/g_group[1].u_group/g_acc[12].u_acc/acc[19]$_DFF_PN0_/Q  u_core/u_corr_bank/g_group[1].u_group/g_acc[12].u_acc/hold[19]$_DFF_PN0_/D   pass
   scan_shift    slow_1p08V_125C  setup  +1.431      tdi                                                                        u_core/u_jtag_tap/dr_shift[31]$_DFFE_PN0P_/D                                 pass
   scan_shift    slow_1p08V_125C  hold   +0.327      u_core/u_corr_bank/g_group[4].u_group/g_acc[0].u_acc/acc[3]$_DFF_PN0_/Q    u_core/u_corr_bank/g_group[4].u_group/sample[3]$_DFF_PN0_/SCD                pass
   scan_shift    typ_1p20V_25C    setup  +2.309      tdi                                                                        u_core/u_jtag_tap/dr_shift[31]$_DFFE_PN0P_/D                                 pass
   scan_shift    typ_1p20V_25C    hold   +0.179      u_core/u_corr_bank/g_group[0].u_group/g_acc[2].u_acc/hold[20]$_DFF_PN0_/Q  u_core/u_corr_bank/g_group[6].u_group/g_acc[13].u_acc/hold[7]$_DFF_PN0_/SCD  pass
   scan_shift    fast_1p32V_m40C  setup  +2.815      tdi                                                                        u_core/u_jtag_tap/dr_shift[31]$_DFFE_PN0P_/D                                 pass
   scan_shift    fast_1p32V_m40C  hold   +0.059      u_core/u_corr_bank/g_group[1].u_group/g_acc[12].u_acc/acc[19]$_DFF_PN0_/Q  u_core/u_corr_bank/g_group[1].u_group/g_acc[12].u_acc/hold[19]$_DFF_PN0_/D   pass
   scan_capture  slow_1p08V_125C  setup  +1.431      tdi                                                                        u_core/u_jtag_tap/dr_shift[31]$_DFFE_PN0P_/D                                 pass
   scan_capture  slow_1p08V_125C  hold   +0.202      u_core/u_img1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_img1/u_macro/A_BM[5]                                                pass
   scan_capture  typ_1p20V_25C    setup  +2.309      tdi                                                                        u_core/u_jtag_tap/dr_shift[31]$_DFFE_PN0P_/D                                 pass
   scan_capture  typ_1p20V_25C    hold   +0.135      u_core/u_img1/din_q[25]$_DFF_PN0_/Q                                        u_core/u_img1/u_macro/A_DIN[25]                                              pass
   scan_capture  fast_1p32V_m40C  setup  +2.815      tdi                                                                        u_core/u_jtag_tap/dr_shift[31]$_DFFE_PN0P_/D                                 pass
   scan_capture  fast_1p32V_m40C  hold   +0.059      u_core/u_corr_bank/g_group[1].u_group/g_acc[12].u_acc/acc[19]$_DFF_PN0_/Q  u_core/u_corr_bank/g_group[1].u_group/g_acc[12].u_acc/hold[19]$_DFF_PN0_/D   pass
   ============  ===============  =====  ==========  =========================================================================  ===========================================================================  ======

3 Checks that did not pass
==========================

Three checks stayed open under rows of ``signoff/pending``, and one failed.

.. code-block:: text

   OPEN  routing  top_layer: 35 nets above Metal5: afe_conv on TopMetal2 at
         105.000 440.000 um, ...

The 35 signal ports are the bond pads on TopMetal2. The row keeps its
``tool:`` reason, and ``make check-wire-layers`` passed on the routed chip.

.. code-block:: text

   OPEN  electrical  capacitance/func/slow_1p08V_125C: 2 pins over; worst
         u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04), u_pad_tdo/pad ...

The kit's three-state pads are characterized to 10 pF, and the board load
plus the bond pad's metal is 10.25 pF. The row is unchanged.

.. code-block:: text

   OPEN  mutants  all: 80 % (at least 85), 24 of 30 caught

The six survivors are the same as in ``signoff_1``. The BIST bench that
followed this run is recorded in ``bist_bench.rst``.

.. code-block:: text

   FAIL  record  pending/*: nothing fails under the pending row
         hualpen_tsc:record: remove the row
         note: 16 figures were written to runs/signoff.csv, not compared

This run wrote ``runs/signoff.csv``, so its pending row was removed.

4 Not run
=========

The clone stood outside the project's usual place, so the lock check had
nothing to compare with (N/A). ``signoff run --only lock`` in the working
copy passed on the same commit. The kit's extra DRC rules were not run.
