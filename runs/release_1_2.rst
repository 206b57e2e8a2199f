.. ==========================================================================
.. release_1_2.rst    Scan patterns, scan enable ECO and release run of 1.2
.. ==========================================================================

=================================
Run record: release_1_2
=================================

1 Runs
======

Release 1.2 adds stuck-at scan patterns for the final netlist, times
``scan_en`` at sign-off and mends its hold with a delay ECO on the routed
1.1 database, and makes the 1.1 ECO rebuild the same under any hash seed.
Its sign-off configuration is ``signoff/hualpen_tsc_eco2.toml``, which keeps
the locked limits, adds a ``[frozen]`` table whose start is the 1.1 final
database, holds ``test_mode`` at 0 in the equivalence checks, reads
``signoff/scan_en.sdc`` in the capture mode and leaves the kit's extra DRC
rules in.

The release runs were made in a fresh clone of commit dee3450 with an empty
build folder and an empty HOME, beside the project's locked limits, so the
lock check compared them. A first attempt on commit 6e62129 had passed every
stage and own script of ``make signoff``, and every check of its sign-off
run but routing (open on its ``signoff/pending`` row) and drc, whose extra
rules were still running when the machine was shut down. It gave no verdict
and is not counted. The commits between 6e62129 and dee3450 changed
documents, the tool table and the wording of the ``bench_test_mode`` row of
``signoff/pending`` only. Nothing else ran on the machine but a rehearsal of
continuous integration on another clone of dee3450, which started once the
own scripts of ``make signoff`` had ended, shared the machine with the
sign-off run and ended before the release run.

- ``make signoff SIGNOFF_CORES=7`` rebuilt 1.0 from synthesis to its final
  database, 1.1 (the patched synthesis, the ECO patch and the ECO stage) and
  1.2 (the delay ECO, the sealed and filled GDS), then ran the sign-off
  command on the 1.2 configuration with ``--record`` (run ``signoff_eco2``)
  with the project's own scripts on the 1.2 netlist beside it.
- ``signoff run signoff/hualpen_tsc_eco2.toml --release`` (run
  ``release_1_2``) followed on the same build, after ``make signoff`` had
  ended.

The Python hash seed was left at its default, which is random for each
process. The lines of ``make signoff`` follow.

.. code-block:: text

   synth: pass, 15 s
   floorplan: pass, 1 s
   grid: pass, 1 s
   scan: pass, 6 s
   place: pass, 14 s
   cts: pass, 148 s
   route: pass, 118 s
   eco: pass, 91 s
   finish: pass, 48 s
   eco-layout: pass, 192 s
   eco2-layout: pass, 95 s
   eco2-gds: pass, 316 s
   eco2-handoff: pass, 436 s
   eco2-atpg: pass, 2 s
   eco2-pattern-sim: pass, 176 s
   eco2-pattern-sim-faults: pass, 405 s
   atpg-bad-inputs: pass, 0 s
   eco-patch-seeds: pass, 104 s
   eco-patch-seeds-fault: pass, 98 s
   eco2-equiv: pass, 31 s
   eco-equiv-fail: pass, 102 s
   scan-en-timing: pass, 7 s
   eco2-check-clocks: pass, 4 s
   eco2-check-wire-layers: pass, 7 s
   eco2-scan-shift: pass, 8 s
   eco2-reset-x: pass, 21 s
   eco2-bist-sim: pass, 52 s
   eco2-check-floorplan: pass, 4 s
   signoff run hualpen_tsc_eco2: SIGNOFF OPEN hualpen_tsc_eco2 (not signed
       off): 29 passed; open: routing; not applicable: rebuilt, levels,
       faults, record, 6907 s
   make signoff: FAIL, summary in build/signoff/make_signoff.log

Every stage and script passed. The summary is FAIL because the sign-off run
gave SIGNOFF OPEN, not SIGNOFF PASS. The pattern generator (313 s) ran
inside ``eco2-handoff``, which needs the STIL file, so ``eco2-atpg`` found
its report up to date. The sign-off run shared the machine with the stages
and scripts that followed ``eco2-gds`` and, for 30 minutes, with the
rehearsal of continuous integration.

2 Verdicts
==========

The verdict line of each run follows.

.. code-block:: text

   signoff_eco2  SIGNOFF OPEN hualpen_tsc_eco2 (not signed off): 29 passed;
       open: routing; not applicable: rebuilt, levels, faults, record
   release_1_2   SIGNOFF FAIL hualpen_tsc_eco2 (not signed off): 30 passed;
       failed: routing; not applicable: rebuilt, levels, faults

In both runs the only check that did not pass is the top-layer check of
routing, listed in ``signoff/pending`` for the 1.2 configuration. It was
tried again with signoff 1.6d and reports the same 35 nets, each a signal
port drawn on TopMetal2 at its bond pad. ``make check-wire-layers`` passed
on the 1.2 netlist and stands in for it.

The record check of ``release_1_2`` compared its 16 main figures with the
rows that ``signoff_eco2`` wrote to ``runs/signoff.csv`` and passed 18 of 18
items. The figures of the two runs agree to the digits shown in section 8,
but for the count of DRC rules.

3 Rebuild
=========

The clean build gave the following final DEFs. Each equals the one of the
working build, and the 1.0 and 1.1 ones equal the released ones.

=======  ==========================================  =====================
Release  Final DEF, sha256                           Released DEF
=======  ==========================================  =====================
1.0      f549f527d8fee886...                         the same
1.1      c1988b0b37b68dd6...                         the same
1.2      2e18f5bd4a97fdd6...                         (this release)
=======  ==========================================  =====================

``make eco-patch-seeds`` worked the 1.1 patch out again under hash seeds 0,
1, 2, 3 and 17, and each wrote the build's patch, which is the released one.
The 1.2 layout stage gave the same DEF at 4 and at 8 router threads on the
working build.

4 Scan enable
=============

``signoff/scan_en.sdc`` releases ``scan_en`` in the capture mode with an
input delay of 0 to 16 ns against ``clk_scan``. ``make scan-en-timing``
times it on both layouts with the same constraints. The results are listed
in the following table.

==========  ===========  ==========  ==========  ======================================
Layout      Corner       Setup (ns)  Hold (ns)   Worst hold endpoint
==========  ===========  ==========  ==========  ======================================
1.1         slow         +18.359     -0.675      ``u_clk_rst/u_sync_if/u_stage2/SCE``
1.1         fast         +21.898     -0.404      ``u_img0/bm_q[9]`` ``SCE``
1.2         slow         +16.365     +1.133      ``u_clk_rst/u_sync_if/u_stage2/SCE``
1.2         fast         +21.139     +0.277      ``u_img0/bm_q[9]`` ``SCE``
==========  ===========  ==========  ==========  ======================================

On 1.1 the pad's output reaches the flops' enables through a tree of four
buffers in 1.6 ns at the slow corner, while the clock tree takes 2.5 ns to
the same flops, so a ``scan_en`` change at the clock edge was taken at that
edge. The ECO puts two ``sg13g2_dlygate4sd3_1`` cells between the pad and
the tree's three roots (``eco/scan_en_delay.tcl``). Repair was told to keep
their master (``eco_hold``), since it first sized them down to buffers. The
stage's lines follow.

.. code-block:: text

   ECO placed eco2_delay_1 sg13g2_dlygate4sd3_1 at 1041.60 578.34
   ECO placed eco2_delay_2 sg13g2_dlygate4sd3_1 at 1486.56 918.54
   ECO 3 nets to route again
   ECO cells added 2
   ECO cells removed 0
   ECO cells resized 0
   ECO cells moved 0
   ECO nets rerouted 3

The frozen check of ``signoff_eco2`` and its goals follow.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         ports, pins, pin_order, outline, placement, clock_tree, logic:
         0 changes each
   PASS  goals
         cells_moved    0 (at most 0)
         cells_added    2 (at most 4)
         cells_removed  0 (at most 0)
         nets_rerouted  3 (at most 6)

Lines with several items are joined here.

The sign-off command's slack check of ``signoff_eco2`` and ``release_1_2``
timed ``scan_en`` in the capture mode at each corner. Its worst hold there
is a macro input, not a scan enable.

.. code-block:: text

   hold/scan_capture/fast_1p32V_m40C pass 0.083153 ns (at least 0),
       u_core/u_base1/addr_q[2]$_DFF_PN0_/Q to u_core/u_base1/u_macro/A_ADDR[2]
   hold/scan_capture/slow_1p08V_125C pass 0.21041 ns (at least 0),
       u_core/u_base1/bm_q[5]$_DFF_PN0_/Q to u_core/u_base1/u_macro/A_BM[5]
   setup/scan_capture/slow_1p08V_125C pass 0.97454 ns (at least 0),
       tdi to u_core/u_jtag_tap/ir_shift[3]$_DFFE_PN0P_/D

The timed endpoints rose from 109,623 in 1.1 to 118,221. The 8,598 new
ones are the pins that ``scan_en`` reaches in the capture mode, among them
the scan enables of the chains' flops.

5 Scan patterns
===============

The pattern generator ran on the 1.2 final netlist in ``make signoff``
(``make eco2-atpg``). Its report lines follow.

.. code-block:: text

   FAULTS uncollapsed 312106 collapsed 233716
   COVERAGE test 95.36 fault 94.74
   COVERAGE_UNCOLLAPSED test 92.97 fault 92.49
   CLASS detected 172515 uncollapsed 233371
   CLASS chain 48908 uncollapsed 55308
   CLASS redundant 936 uncollapsed 1005
   CLASS tied 572 uncollapsed 579
   CLASS macro 6500 uncollapsed 15601
   CLASS constraint 3072 uncollapsed 4909
   CLASS aborted 15 uncollapsed 15
   CLASS not_detected 1198 uncollapsed 1318
   PATTERNS 1884
   SHIFT_CYCLES load 1072 chain_test 2144 total 2024748
   TESTER_TIME_MS 80.990 at 25 MHz
   RUN_TIME_S 312.6
   SAT_CALLS 15673 aborted 15
   CUBE_FAILURES 0

The faults of each unit are listed in the following table (collapsed
faults, test coverage per unit).

.. code-block:: text

   unit                        det  chain    red   tied  macro constr  abort  undet  total  test%
   port                         23     35      0      0      0     12      0      0     70  82.86
   top                         759     56     29      6      3     38      0      5    896  94.66
   u_core                      884     26      0      1      0      4      0      0    915  99.56
   u_acq_ctrl                 3329    777     11      0      0      0      0      0   4117 100.00
   u_afe_rx                   3068    973      8      0      0      0      0      5   4054  99.88
   u_base0                    1774   1645     41     65    759     20      0     91   4395  79.72
   u_base1                    1676   1628     37     65    753     16      0     84   4259  79.48
   u_clk_rst                    58     49      1      9      0     33      0      2    152  75.35
   u_code_gen                 5101    827     15      0      0      0      7      2   5952  99.85
   u_corr_bank              127554  27323    150      1      0     20      8    346 155402  99.76
   u_frame_eng                4040   1899    288      0      2      8      0     25   6262  99.41
   u_host_port                2043    395      4      0      0      4      0      5   2451  99.63
   u_img0                     1713   1630     38     65    772     16      0     98   4332  79.05
   u_img1                     1643   1632     44     65    753     14      0     90   4241  79.26
   u_jtag_tap                    2      0      3      0      0   2796      0      0   2801   0.07
   u_mbist_ctrl               2549    828     54      0      0     12      0      6   3449  99.47
   u_perm                     1936    987     30     35    410     16      0     42   3456  86.20
   u_row_ser                  3109    735      0      0      0      4      0      0   3848  99.90
   u_samp0                    1791   1664     28     65    768     15      0     89   4420  79.85
   u_samp1                    1749   1618     37     65    760     12      0    100   4341  79.43
   u_samp2                    1780   1620     35     65    764     15      0     98   4377  79.49
   u_samp3                    1762   1596     33     65    756     16      0    104   4332  79.31
   u_sample_buf               2198    436     18      0      0      1      0      3   2656  99.85
   u_spi_regs                 1974    529     32      0      0      0      0      3   2538  99.88

The SRAM wrappers (``u_samp*``, ``u_img*``, ``u_base*``, ``u_perm``) stand at
79 to 86% because their address, data and control registers end at macro
inputs and their read data comes from macro outputs. The TAP stands at 0.07%
because ``trst_n`` holds it in reset through the scan test. The causes and
what would cover them are given in the integration notes, section 6.4.

6 Pattern simulation
====================

``make eco2-pattern-sim`` wrote the STIL file, read it back into four
slices of vectors and ran them on the 1.2 final netlist through its pads in
the simulator. The slices' lines follow.

.. code-block:: text

   build/eco2/patterns/hualpen_tsc.stil: 2023680 cycles, 1884 patterns, 4
       slices in build/eco2/patterns/vectors
   slice 0 of 4, chain test and patterns 0 to 470: 3931727 output bits
       compared, 0 mismatches, 18262566 macro checks, 0 failed, PATTERNS
       PASS 507531 cycles 471 patterns
   slice 1 of 4, patterns 471 to 941: 3919209 output bits compared, 0
       mismatches, 18223974 macro checks, 0 failed, PATTERNS PASS 506459
       cycles 471 patterns
   slice 2 of 4, patterns 942 to 1412: 3917481 output bits compared, 0
       mismatches, 18223974 macro checks, 0 failed, PATTERNS PASS 506459
       cycles 471 patterns
   slice 3 of 4, patterns 1413 to 1883: 3915060 output bits compared, 0
       mismatches, 18223974 macro checks, 0 failed, PATTERNS PASS 506459
       cycles 471 patterns
   pattern_sim: 2026908 cycles simulated in 99 s wall time
   pattern_sim: PASS

``make eco2-pattern-sim-faults`` first showed that a record unknown to the
pattern format, a STIL statement the converter does not read and one flipped
expected bit of the chain test each fail. It then chose 40 faults that the
generator marks detected, spread over 23 units, by a fixed rule, tied each
one in a copy of the netlist and ran the slice of its first detecting
pattern (32 slices). Every run failed with a mismatch.

The first lines and the summary of that run follow (``faults`` numbers
the planted faults, and each line ends with the first mismatch and the run
time).

.. code-block:: text

   write_stil.py: tests/cases/patsim_bad_record.txt:16: 'patterns' expected:
       shift 0 0011
   stil_vectors.py: build/eco2/patterns/bad/loop.stil:8752: Loop 2 is not
       understood in Pattern
   ERROR: tests/scan_patterns_tb.sv:315: MISMATCH cycle 1612 (shift 536,
       chain test) port rd_sdata[0] expected 1 seen 0
   pattern_sim_bad: the flipped bit failed the run, as it must
   40 faults of 23 units from build/eco2/atpg/faults.txt
   fault 4  spi_miso stuck-at 0  port  pattern 14  slice 0  DETECTED
       cycle 17170 (capture 0, pattern 14) port spi_miso expected 1 seen 0
   fault 22  u_core/u_samp1/u_check/_138_/X stuck-at 0  pattern 1284
       slice 21  DETECTED  cycle 1380844 (shift 963, pattern 1284)
       port rd_sdata[0] expected 1 seen 0
   fault 34  u_core/u_clk_rst/u_sync_if/u_stage2/RESET_B stuck-at 0
       pattern 14  slice 0  DETECTED  cycle 1078 (shift 2, chain test)
       port rd_sdata[0] expected 1 seen 0
   PLANTED 40 faults in 23 units: 40 detected, 0 not detected, 0 runs broken
   pattern_sim_faults: 194 s wall time
   pattern_sim_faults: every planted fault failed its slice, as it must

Ten of the 40 faults were first seen in the chain test, which the
generator also counts (class ``chain``); the other 30 in a pattern's
capture or unload.

7 Own scripts
=============

``make signoff`` ran the project's own scripts on the 1.2 netlist and
database. Every one passed; each that has a bad input failed on it, as it
must. Their main lines follow.

.. code-block:: text

   hash seed 0: the same patch   (and seeds 1, 2, 3, 17)
   the comparison told a changed patch from the build's, as it must
   functional proof (scan and test mode at 0): equivalent
   test-mode proof (test mode free): equivalent
   test-mode proof on the 1.0 netlist: not equivalent
   the test-mode proof failed on the 1.0 netlist, as it must
   eco1 SCAN_EN slow hold -0.675 ns to u_core/u_clk_rst/u_sync_if/u_stage2/SCE
   eco1 SCAN_EN fast hold -0.404 ns to u_core/u_img0/bm_q[9]$_DFF_PN0_/SCE
   eco2 SCAN_EN slow hold 1.133 ns to u_core/u_clk_rst/u_sync_if/u_stage2/SCE
   eco2 SCAN_EN fast hold 0.277 ns to u_core/u_img0/bm_q[9]$_DFF_PN0_/SCE
   CLOCK clk_core  sinks  8568  earliest  1.986  mean  2.099  insertion  2.212
       skew  0.226
   CLOCK clk_if    sinks    25  earliest  2.156  mean  2.209  insertion  2.282
       skew  0.127
   CLOCK clk_scan  sinks  8593  earliest  1.986  mean  2.099  insertion  2.309
       skew  0.322
   OFFSET clk_if against clk_core: +0.110 ns
   CHECK WIRE LAYERS PASS: 43743 nets, every wire on Metal1 to Metal5
   scan_shift: PASS   (eight chains, 1071 and 1072 flops)
   reset_x: 18 runs PASS (RTL and netlist)
   bist_netlist: PASS
   bist_netlist_fault: each stuck-at bit was found at its macro and address,
       as it must be
   bist_netlist_testmode: PASS, the start in test mode was refused
   CHECK utilization 0.523 (target 0.52 within 0.02)
   CHECK FLOORPLAN PASS

Lines with a note in parentheses are shortened here, and the three proof
lines give the equivalence checker's verdicts in short, since its own
messages are kept with the tools. The full lines are in the log of ``make
signoff``.

8 Before and after
==================

The figures of 1.1 (``release_1_1``) and 1.2 (``release_1_2``) are listed
in the following table. The ``scan_en`` rows come from ``make
scan-en-timing`` in ``make signoff``, which times both layouts with the
same constraints, and the coverage from ``make eco2-atpg``.

===============================  =====================  =====================
Figure                           1.1, release_1_1       1.2, release_1_2
===============================  =====================  =====================
Setup slack, func, slow          +1.031 ns              +1.031 ns
Setup slack, func, typical       +3.380 ns              +3.380 ns
Setup slack, func, fast          +3.754 ns              +3.754 ns
Setup slack, scan_shift, slow    +0.974 ns              +0.975 ns
Setup slack, scan_capture, slow  +0.974 ns              +0.975 ns
Setup slack, scan_capture, fast  +2.692 ns              +2.692 ns
Hold slack, func, slow           +0.210 ns              +0.210 ns
Hold slack, func, fast           +0.083 ns              +0.083 ns
Hold slack, scan_shift, fast     +0.085 ns              +0.085 ns
Hold slack, scan_capture, fast   +0.083 ns              +0.083 ns
scan_en hold, fast (own script)  -0.404 ns (missed)     +0.277 ns
scan_en hold, slow (own script)  -0.675 ns (missed)     +1.133 ns
Timed endpoints                  109,623                118,221
Power in the burst window        92.77 mW               92.77 mW
Static IR drop, VDD              0.42% (5.07 mV)        0.42% (5.07 mV)
Static IR drop, VSS              0.572% (6.86 mV)       0.572% (6.86 mV)
Synthesized cells, logic cells   35,600, 32,721         35,600, 32,721
Placed cells                     43,187                 43,189
Cell area                        951,393 um2            951,426 um2
Wire length, vias                3,028,860 um, 346,840  3,029,053 um, 346,864
Clock latency (sign-off figure)  2.356 ns               2.356 ns
Router violations, DRC markers   0, 0                   0, 0
DRC rules, release run           591                    591
LVS                              pass                   pass
Stuck-at test coverage           none delivered         95.36%
===============================  =====================  =====================

The other slack items (mbist, and the typical corner of each mode) are
equal in both releases to the rounding shown. The delay cells added 33 um2
of cells and 193 um of wire. At the release bars the sign-off command runs
the kit's main rules only on a design of over 10,000 cells (591 rules).
The runs of ``make signoff`` ran 863, the extra rules included, and
counted no marker on either layout (``signoff_eco1``, ``signoff_eco2``).

9 Not run
=========

The faults, levels and rebuilt checks had nothing to judge in either
run. No other check was left out. The delivered patterns were simulated on
the final netlist with cell models made from the Liberty functions and no
delays from the layout, so they show the logic of the patterns and the
chains, not their timing; the timing of shift and capture is the
sign-off command's, in the scan modes. The patterns were not run on the
1.0 or 1.1 layouts, and no transition-delay or RAM-sequential patterns
were made.
