.. ==========================================================================
.. release_1_0.rst    Closing make signoff and release run of 1.0
.. ==========================================================================

=================================
Run record: release_1_0
=================================

1 Runs
======

A rehearsal of ``make signoff`` (run ``signoff_rehearsal``) on commit
eca892d, before the benches of the release were merged, built the same
layout (the same DEF checksum) and gave the same figures as ``signoff_3``,
with the routing row its only open item.

Both runs of the release were made in a fresh clone of commit 7044b38,
with an empty build folder and an empty HOME. The clone stood beside the
project's locked limits, so the lock check compared them.

``make signoff SIGNOFF_CORES=6`` (run ``signoff_3``) rebuilt every stage from
synthesis to the final database, the sealed and filled GDS and the hand-off
folder, ran ``signoff run signoff/hualpen_tsc.toml --record`` and the
project's own scripts on the netlist that made the GDS. It took 86 minutes,
74 of them in the sign-off command. Its stage and script lines follow.

.. code-block:: text

   synth: pass, 15 s
   floorplan: pass, 1 s
   grid: pass, 2 s
   scan: pass, 6 s
   place: pass, 12 s
   cts: pass, 144 s
   route: pass, 102 s
   eco: pass, 72 s
   finish: pass, 34 s
   handoff: pass, 301 s
   signoff run: SIGNOFF OPEN hualpen_tsc (not signed off): 28 passed; open:
       routing; not applicable: frozen, rebuilt, levels, faults, record, 4436 s
   check-clocks: pass, 6 s
   check-wire-layers: pass, 9 s
   scan-shift: pass, 9 s
   reset-x: pass, 15 s
   bist-sim: pass, 25 s
   check-floorplan: pass, 1 s

``signoff run signoff/hualpen_tsc.toml --release -j 10`` (run
``release_1_0``) followed in the same clone, on the build and the
``runs/signoff.csv`` that ``signoff_3`` had written. It took 57 minutes.

2 Verdicts
==========

The verdict line of each run follows.

.. code-block:: text

   signoff_3    SIGNOFF OPEN hualpen_tsc (not signed off): 28 passed; open:
                routing; not applicable: frozen, rebuilt, levels, faults,
                record
   release_1_0  SIGNOFF FAIL hualpen_tsc (not signed off): 29 passed; failed:
                routing; not applicable: frozen, rebuilt, levels, faults

The one open item of ``signoff_3`` is the top-layer row of
``signoff/pending``, a fault of the command on a padded die. At the release bars the same row fails, since nothing may stay open there,
and nothing else failed. The lock check passed, the record check passed all
18 figures against ``runs/signoff.csv``, coverage passed on the design's own
bench, and the mutants check passed on it alone at 26 of 30.

3 Figures
=========

The main figures of ``signoff_3`` are listed in the following table.

============================================  ==================================  ================
Figure                                        Value                               Limit
============================================  ==================================  ================
Worst setup slack, slow corner, func          +1.031 ns                           at least 0
Worst setup slack, slow corner, scan          +0.975 ns                           at least 0
Worst hold slack, fast corner                 +0.083 ns                           at least 0
Clock latency (sign-off figure)               2.34 ns                             3.5 ns
Clock pin slew                                38.4 ps                             150 ps
Port skew, worst                              0.48 ns (``tck``)                   3 ns
Own clock check, insertion                    2.21 ns core, 2.28 ns interface     3.5 ns
Own clock check, skew                         0.23 ns core, 0.13 ns interface     0.6 ns
Interface tree against core tree              +0.11 ns                            0.3 ns
Power in the burst window                     92.8 mW
Static IR drop, VDD                           0.42% (5.07 mV)                     1.6%
Static IR drop, VSS                           0.57% (6.86 mV)                     1.6%
Utilization                                   52.3%                               52%
Core                                          2,441.76 x 2,438.1 um
Die                                           3,182 x 3,182 um                    10,125,124 um2
Placed cells                                  43,185
Synthesized cells, logic cells                35,290, 32,500                      96,000
Scan chains                                   1,071 to 1,072 flops                8 within 1%
RTL line and branch coverage, own bench       99.0%, 96.6%                        90%
Mutants caught, own bench, all and control    86.7%, 85%                          85%, 70%
Router violations, DRC and LVS                0, clean, clean                     clean
Decode latency (bench)                        7,509 cycles                        8,340
============================================  ==================================  ================

Slack passed in all 84 items. The worst setup and hold path of each mode
and corner are listed in the following table, which ``flow/slack_table.py``
printed from the run's report.

.. code-block:: text

   ============  ===============  =====  ==========  ==========================================================================  ===========================================================================  ======
   Mode          Corner           Check  Slack (ns)  Startpoint                                                                  Endpoint                                                                     Status
   ============  ===============  =====  ==========  ==========================================================================  ===========================================================================  ======
   func          slow_1p08V_125C  setup  +1.031      u_core/u_samp0/u_macro/A_DOUT[40]                                           u_core/u_samp0/dout[40]$_DFF_PN0_/D                                          pass
   func          slow_1p08V_125C  hold   +0.210      u_core/u_base1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_base1/u_macro/A_BM[5]                                               pass
   func          typ_1p20V_25C    setup  +3.380      scan_lockup_7/Q                                                             u_core/u_host_port/host_data[7]$_DFF_PN0_/SCD                                pass
   func          typ_1p20V_25C    hold   +0.136      u_core/u_base1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_base1/u_macro/A_BM[5]                                               pass
   func          fast_1p32V_m40C  setup  +3.754      scan_lockup_7/Q                                                             u_core/u_host_port/host_data[7]$_DFF_PN0_/SCD                                pass
   func          fast_1p32V_m40C  hold   +0.083      u_core/u_base1/addr_q[2]$_DFF_PN0_/Q                                        u_core/u_base1/u_macro/A_ADDR[2]                                             pass
   mbist         slow_1p08V_125C  setup  +1.031      u_core/u_samp0/u_macro/A_DOUT[40]                                           u_core/u_samp0/dout[40]$_DFF_PN0_/D                                          pass
   mbist         slow_1p08V_125C  hold   +0.210      u_core/u_base1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_base1/u_macro/A_BM[5]                                               pass
   mbist         typ_1p20V_25C    setup  +3.380      scan_lockup_7/Q                                                             u_core/u_host_port/host_data[7]$_DFF_PN0_/SCD                                pass
   mbist         typ_1p20V_25C    hold   +0.136      u_core/u_base1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_base1/u_macro/A_BM[5]                                               pass
   mbist         fast_1p32V_m40C  setup  +3.754      scan_lockup_7/Q                                                             u_core/u_host_port/host_data[7]$_DFF_PN0_/SCD                                pass
   mbist         fast_1p32V_m40C  hold   +0.083      u_core/u_base1/addr_q[2]$_DFF_PN0_/Q                                        u_core/u_base1/u_macro/A_ADDR[2]                                             pass
   scan_shift    slow_1p08V_125C  setup  +0.975      tdi                                                                         u_core/u_jtag_tap/ir_shift[3]$_DFFE_PN0P_/D                                  pass
   scan_shift    slow_1p08V_125C  hold   +0.258      u_core/u_corr_bank/g_group[3].u_group/g_acc[3].u_acc/hold[9]$_DFF_PN0_/Q    u_core/u_corr_bank/g_group[3].u_group/g_acc[5].u_acc/acc[9]$_DFF_PN0_/SCD    pass
   scan_shift    typ_1p20V_25C    setup  +2.087      tdi                                                                         u_core/u_jtag_tap/ir_shift[3]$_DFFE_PN0P_/D                                  pass
   scan_shift    typ_1p20V_25C    hold   +0.149      u_core/u_corr_bank/g_group[3].u_group/g_acc[3].u_acc/hold[9]$_DFF_PN0_/Q    u_core/u_corr_bank/g_group[3].u_group/g_acc[5].u_acc/acc[9]$_DFF_PN0_/SCD    pass
   scan_shift    fast_1p32V_m40C  setup  +2.692      tdi                                                                         u_core/u_jtag_tap/ir_shift[3]$_DFFE_PN0P_/D                                  pass
   scan_shift    fast_1p32V_m40C  hold   +0.085      u_core/u_corr_bank/g_group[3].u_group/g_acc[13].u_acc/hold[17]$_DFF_PN0_/Q  u_core/u_corr_bank/g_group[7].u_group/g_acc[15].u_acc/acc[17]$_DFF_PN0_/SCD  pass
   scan_capture  slow_1p08V_125C  setup  +0.975      tdi                                                                         u_core/u_jtag_tap/ir_shift[3]$_DFFE_PN0P_/D                                  pass
   scan_capture  slow_1p08V_125C  hold   +0.210      u_core/u_base1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_base1/u_macro/A_BM[5]                                               pass
   scan_capture  typ_1p20V_25C    setup  +2.087      tdi                                                                         u_core/u_jtag_tap/ir_shift[3]$_DFFE_PN0P_/D                                  pass
   scan_capture  typ_1p20V_25C    hold   +0.136      u_core/u_base1/bm_q[5]$_DFF_PN0_/Q                                          u_core/u_base1/u_macro/A_BM[5]                                               pass
   scan_capture  fast_1p32V_m40C  setup  +2.692      tdi                                                                         u_core/u_jtag_tap/ir_shift[3]$_DFFE_PN0P_/D                                  pass
   scan_capture  fast_1p32V_m40C  hold   +0.083      u_core/u_base1/addr_q[2]$_DFF_PN0_/Q                                        u_core/u_base1/u_macro/A_ADDR[2]                                             pass
   ============  ===============  =====  ==========  ==========================================================================  ===========================================================================  ======

4 Open items
============

The check that stayed open reported the following lines.

.. code-block:: text

   OPEN  routing      5 of 6 items passed
         fail top_layer: 35 nets above Metal5: afe_conv on TopMetal2 at
         105.000 440.000 um, afe_sclk on TopMetal2 at 105.000 360.000 um,
         ... and 30 more

Every signal port of the padded die is its bond pad, which the kit's pad
and bond-pad cells draw on TopMetal2, so the check cannot pass on this die.
``make check-wire-layers`` passed in the same run, holding every routed
signal wire to Metal1 to Metal5, and it fails on its bad input in every
run. The project rows of ``signoff/pending`` (the preamble chip's start,
the offset of a BIST start that meets an enable, and the test-mode gates of
the macros) list what the top-level bench cannot observe.

5 Not run
=========

The kit's extra DRC rule set is not part of either run. Its own run on the
same layout is recorded in ``drc_extra.rst``.
The own run was retired in release 1.1, where the sign-off command ran the
extra rule set on the 1.1 GDS, whose pad ring and core are those of 1.0 but
for six cells (``release_1_1.rst``, section 5).
