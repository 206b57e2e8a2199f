.. ==========================================================================
.. release_1_3.rst    Tester program, timed runs and release run of 1.3
.. ==========================================================================

=================================
Run record: release_1_3
=================================

1 Runs
======

Release 1.3 completes the production test program on the 1.2 layout. It
adds the TAP test and the memory BIST pattern as STIL files of the hand-off
folder, fault-simulates the TAP test, runs the tester program with SDF at
the slow and fast corners, and releases ``scan_en`` in the hand-off
constraints of the capture mode. No layout stage changed, and the sign-off
configuration is that of 1.2 (``signoff/hualpen_tsc_eco2.toml``).

The release runs were made in a fresh clone of commit 8698ae4 with an empty
build folder and an empty HOME, beside the project's locked limits, so the
lock check compared them.

- ``make signoff SIGNOFF_CORES=7`` rebuilt 1.0, 1.1 and 1.2 from synthesis
  to the sealed and filled GDS of 1.2, then ran the sign-off command on the
  1.2 configuration with ``--record`` (run ``signoff_1_3``) with the
  project's own scripts on the 1.2 netlist beside it.
- ``signoff run signoff/hualpen_tsc_eco2.toml --release`` (run
  ``release_1_3``) followed on the same build, once ``make signoff`` had
  ended.

One own script failed in ``make signoff`` for a fault of the Makefile. The
timed runs (``eco2-sdf-sim``) wait for parasitics that are newer than a mark
of the start of ``make signoff``. That mark was the summary log, which every
finished step appends to, so the wait could never end. The waiting shells
were stopped after 19 minutes, which ended the step as failed. Commit
42b6248 writes a mark of its own once, at the start. The clone was brought
to 42b6248, which changes only that mark, and ``make eco2-sdf-sim
SDF_JOBS=8`` was run by hand in it on the same build, beside the sign-off
run, as ``make signoff`` would have run it. Its results are those of
section 8. The lines of ``make signoff`` follow.

.. code-block:: text

   synth: pass, 15 s
   floorplan: pass, 1 s
   grid: pass, 1 s
   scan: pass, 6 s
   place: pass, 13 s
   cts: pass, 132 s
   route: pass, 88 s
   eco: pass, 73 s
   finish: pass, 52 s
   eco-layout: pass, 153 s
   eco2-layout: pass, 68 s
   eco2-gds: pass, 274 s
   eco2-handoff: pass, 458 s
   eco2-handoff-release-faults: pass, 11 s
   eco2-atpg: pass, 2 s
   eco2-pattern-sim: pass, 209 s
   eco2-pattern-sim-faults: pass, 803 s
   atpg-bad-inputs: pass, 0 s
   eco-patch-seeds: pass, 111 s
   eco-patch-seeds-fault: pass, 129 s
   eco2-equiv: pass, 33 s
   eco-equiv-fail: pass, 95 s
   scan-en-timing: pass, 10 s
   eco2-check-clocks: pass, 5 s
   eco2-check-wire-layers: pass, 8 s
   eco2-scan-shift: pass, 10 s
   eco2-reset-x: pass, 19 s
   eco2-bist-sim: pass, 44 s
   eco2-check-floorplan: pass, 3 s
   eco2-tap-sim: pass, 2 s
   eco2-tap-sim-bad: pass, 3 s
   eco2-tap-faultsim: pass, 11 s
   eco2-tap-faultsim-bad: pass, 15 s
   eco2-tap-sim-faults: pass, 21 s
   eco2-tap-sim-faults-bad: pass, 15 s
   eco2-bist-pattern-sim: pass, 10 s
   eco2-bist-pattern-sim-bad: pass, 18 s
   eco2-sdf-sim: FAIL, 1163 s
   signoff run hualpen_tsc_eco2: SIGNOFF OPEN hualpen_tsc_eco2 (not signed
       off): 29 passed; open: routing; not applicable: rebuilt, levels,
       faults, record, 5595 s
   make signoff: FAIL, summary in build/signoff/make_signoff.log

   eco2-sdf-sim, by hand at 42b6248: pass, 2221 s

Every other stage and script passed. The summary is FAIL for the timed
runs' step and because the sign-off run gave SIGNOFF OPEN, not SIGNOFF
PASS. The sign-off run lasted from 07:24 to 09:32 UTC, about 7,640 s. The
5,595 s of its line count from the start of the last own script, because
the step runner shared its timer with the recipe (fixed after the run, in
commit c80f4f8). The own scripts shared the machine with the sign-off run
throughout, as ``make signoff`` lays them out, and from 07:24 to about 08:20
also with the last timed runs of the working build.

2 Verdicts
==========

The verdict line of each run follows.

.. code-block:: text

   signoff_1_3  SIGNOFF OPEN hualpen_tsc_eco2 (not signed off): 29 passed;
       open: routing; not applicable: rebuilt, levels, faults, record
   release_1_3  SIGNOFF FAIL hualpen_tsc_eco2 (not signed off): 30 passed;
       failed: routing; not applicable: rebuilt, levels, faults

In both runs the only check that did not pass is the top-layer check of
routing, listed in ``signoff/pending`` for the 1.2 configuration. It reports
the same 35 nets as in 1.2, each a signal port drawn on TopMetal2 at its
bond pad, and was tried again on its own on the 1.2 build with signoff 1.6d
before the release runs, with the same result. ``make check-wire-layers``
passed on the 1.2 netlist and stands in for it. The drc check of
``signoff_1_3`` ran the kit's main, extra and density rules with no marker
counted, and noted 750 Pad.fR markers inside the black-box pad cells. That
of ``release_1_3`` ran the main and density rules, as the release bars do
for a design of this size.

The record check of ``release_1_3`` compared its main figures with the rows
of ``runs/signoff.csv`` and passed 18 of 18 items. ``signoff_1_3`` wrote
those rows again with the values of 1.2, so the file is unchanged. The
release run took 4,914 s and started once ``make signoff`` had ended. The
second rehearsal of continuous integration (section 9) ran from 09:25 to
09:40 UTC, beside the last DRC step of ``signoff_1_3`` and the first eight
minutes of ``release_1_3``. The main figures of the release run are listed
in the following table.

==========================================  ===================
Figure                                      ``release_1_3``
==========================================  ===================
Setup slack, slow corner                    +0.975 ns (scan), +1.031 ns (func)
Hold slack, fast corner                     +0.083 ns
Power in the burst window                   92.77 mW
Static IR drop, VDD and VSS                 0.42%, 0.57%
Coverage, lines and branches                99.0%, 96.6%
Mutants, all and control                    86.7%, 85.0%
==========================================  ===================

3 Rebuild
=========

The clean build gave the released final DEF of every release, so 1.3 has
the layout of 1.2.

=======  ==========================================  =====================
Release  Final DEF, sha256                           Released DEF
=======  ==========================================  =====================
1.0      f549f527d8fee886...                         the same
1.1      c1988b0b37b68dd6...                         the same
1.2      2e18f5bd4a97fdd6...                         the same, also 1.3
=======  ==========================================  =====================

The scan enable slack of ``make scan-en-timing`` is that of 1.2: +1.133 ns
(slow) and +0.277 ns (fast) for hold and +16.365 ns (slow) for setup on the
1.2 database, and -0.675 ns and -0.404 ns for hold on the 1.1 one.

4 Hand-off folder
=================

The 1.3 folder holds the three STIL files of the tester program beside the
views, and its capture-mode constraints time ``scan_en``. The folder check
of ``make eco2-handoff`` printed the following lines for them.

.. code-block:: text

   CHECK sdc scan_capture: scan_en released and timed with 2 input delays
   CHECK sdc scan_capture: 2 clocks, case analysis on test_mode
   CHECK stil: 8 scan chains as in the scan map, 1884 capture calls
   CHECK stil tap: 421 vectors
   CHECK stil mbist: 13376 vectors
   handoff check: 0 faults in build/eco2/handoff

``make eco2-handoff-release-faults`` linked a copy of the folder with the
capture constraints holding ``scan_en`` at 0 again, a loop in the TAP test
and ``tdo`` written as an input of the BIST pattern. The check failed on
exactly these three.

.. code-block:: text

   FAULT sdc scan_capture: scan_en is held constant, where scan_en.sdc times it
   FAULT stil tap: holds scan structures, shifts or loops, where a pin pattern is expected
   FAULT stil mbist: its signals differ from those of the scan patterns

5 TAP test
==========

``make eco2-tap-sim`` ran the 421 cycles of ``hualpen_tsc_tap.stil`` on the
1.2 netlist through its pads with the cell models from Liberty, and
compared ``tdo`` in 420 cycles, 97 of them as high impedance, without a
mismatch. ``make eco2-tap-sim-bad`` gave the following results.

======================================================  ===============================================
Bad input                                               Result
======================================================  ===============================================
Generator run twice                                     the same file
Pad map without ``tdo``                                 refused, no file written
A ``Loop`` in the STIL file                             refused by the converter
Expected IDCODE bit 18 of ``idcode_1`` flipped          one mismatch, cycle 25 (``idcode_1``), port
                                                        ``tdo``, expected 0, seen 1
======================================================  ===============================================

6 Coverage with the TAP test
============================

``make eco2-tap-faultsim`` ran the TAP test over the collapsed fault list of
the scan run with the pattern generator's sequential mode. It simulated
8,178 faults, and the good machine met every expected value of the file.
The classes before and after are listed in the following table. The class
``tap`` holds the faults that the scan run left and the TAP test detects.

=====================================  ===========  ===========  ===========  ===========
Class                                  Scan only    Scan only    With TAP     With TAP
                                       collapsed    uncollapsed  collapsed    uncollapsed
=====================================  ===========  ===========  ===========  ===========
Detected by a capture pattern          172,515      233,371      172,515      233,371
Detected by the chain test             48,908       55,308       48,908       55,308
Detected by the TAP test (``tap``)     none         none         1,816        3,007
Proved redundant                       936          1,005        934          1,003
Tied                                   572          579          572          579
SRAM                                   6,500        15,601       6,500        15,601
Test-mode constraints                  3,072        4,909        1,258        1,904
Aborted                                15           15           15           15
Not detected                           1,198        1,318        1,198        1,318
Test coverage                          95.36%       92.97%       96.14%       93.93%
Fault coverage                         94.74%       92.49%       95.52%       93.46%
=====================================  ===========  ===========  ===========  ===========

The two faults of the ``tdo_en`` flop output that the scan run gave as
redundant are detected by the TAP test, since the scan run's capture model
has no high impedance. The TAP test changes two units, listed in the
following table. Every other unit keeps its row of the 1.2 record.

=====================  ========  =====  =====  =========  ==========  =====  ======
Unit                   detected  chain  tap    redundant  constraint  total  test %
=====================  ========  =====  =====  =========  ==========  =====  ======
``u_core/u_jtag_tap``  2         0      1,809  1          989         2,801  64.68
``port``               23        35     7      0          5           70     92.86
=====================  ========  =====  =====  =========  ==========  =====  ======

The TAP was at 0.07% with the scan patterns alone. The 992 faults of the
TAP that the test leaves fall in the groups of the integration notes,
section 6.4: the capture of the BIST status word (396), which is 0 with the
core in reset, the hold path of the data register (335), resets of
registers that a capture overwrites before they are seen (156), the start
toggle and TAP reset read only in the ``clk`` domain (47), the status
synchronizers (24) and smaller groups.

``make eco2-tap-faultsim-bad`` rejected a vector file with one expected
IDCODE bit flipped at its cycle and pin alone (cycle 7 of ``idcode_1``,
``tdo``), a file cut short, a garbled cycle line and a fault list short of
one fault. ``make eco2-tap-sim-faults`` planted ten detected faults, one in
each part of the TAP, each into a copy of the netlist, and each failed the
TAP test on the netlist at the cycle that the fault simulation gave.

===  ==================================================  ====================  ================================
No.  Fault                                               Part                  First mismatch
===  ==================================================  ====================  ================================
0    ``u_jtag_tap/_0850_/B`` stuck-at 0                  instruction shift     cycle 25, ``tdo`` 1, seen 0
1    ``u_jtag_tap/_0837_/Y`` stuck-at 1                  instruction update    cycle 7, ``tdo`` 1, seen Z
2    ``u_jtag_tap/_0842_/A1`` stuck-at 1                 state machine         cycle 7, ``tdo`` 1, seen Z
3    ``u_jtag_tap/_0847_/Y`` stuck-at 0                  reset controller      cycle 53, ``tdo`` 1, seen Z
4    ``u_jtag_tap/dr_shift[6]`` ``RESET_B`` stuck-at 0   IDCODE                cycle 25, ``tdo`` 1, seen 0
5    ``u_jtag_tap/_0454_/Y`` stuck-at 1                  bypass                cycle 68, ``tdo`` 1, seen 0
6    ``u_jtag_tap/_0764_/A1`` stuck-at 1                 MBIST status          cycle 289, ``tdo`` 0, seen 1
7    ``load_slew5758/X`` stuck-at 0                      ``tdo`` path          cycle 7, ``tdo`` 1, seen 0
8    ``clkbuf_leaf_1_u_core_u_jtag_tap__0429_/X`` s-a-0  ``tdo`` enable        cycle 7, ``tdo`` 1, seen Z
9    ``tck`` stuck-at 0                                  TAP inputs            cycle 7, ``tdo`` 1, seen Z
===  ==================================================  ====================  ================================

Ten faults that the fault simulation leaves undetected were planted as
well, and the TAP test passed with each, as the fault simulation gives.
``make eco2-tap-sim-faults-bad`` gave one such fault as detected in a copy
of the fault list, and the target failed.

7 Memory BIST pattern
=====================

``make eco2-bist-pattern-sim`` ran the 13,376 vectors of
``hualpen_tsc_mbist.stil`` on the 1.2 netlist with the kit's SRAM models at
three phases of ``tck`` against ``clk``. ``clk`` rises 2.427 ns into each
vector. The first phase changes ``tck`` 0.1 ns before that edge, within the
0.370 ns setup time of the first synchronizer flop of the start.

==================  =================================  ======
``tck`` change      Result                             Wall s
==================  =================================  ======
2.327 ns            PINS PASS 13376 cycles 2378        6
                    compares
2.527 ns            PINS PASS 13376 cycles 2378        6
                    compares
7.281 ns            PINS PASS 13376 cycles 2378        7
                    compares
==================  =================================  ======

``make eco2-bist-pattern-sim-bad`` refused eight bad arguments of the
generator, each with its reason, failed the run with the wait cut to 921
``tck`` cycles at ``DONE`` and ``BUSY`` alone, and failed it with bit 41 of
word 300 of ``u_img1`` stuck at 0 in the project's macro model at
``fail_u_img1`` (cycle 12337) and the ``fail_addr_u_img1`` field, which read
300, and at no other field.

8 Timed runs
============

``make eco2-sdf-sim`` wrote SDF of the 1.2 final database at each corner
with OpenROAD from the parasitics of the sign-off run ``signoff_1_3`` and
the kit's slow or fast Liberty, with the capture mode's board loads and
input drivers and no case analysis. Each run read the kit's cell, pad and
SRAM models with their timing checks, the SRAMs timed at their pins, and
ran 8 side by side in 2,221 s. The simulator annotated the same at both
corners, as listed in the following table.

==================================  ==========  ==========
Item                                Annotated   In the SDF
==================================  ==========  ==========
Cells with a timing arc             42,665      42,665
Instances fully annotated           42,662      42,664
Delay rows                          161,202     161,204
Timing-check rows                   156,795     156,795
Interconnect rows                   115,318     115,373
==================================  ==========  ==========

The netlist holds 236,363 instances, of which 193,699 are fill, tie,
antenna and supply-pad cells without a timing arc. A run fails where any
other row is left, or any instance with a timing arc has no cell of its
own. The rows left by rule are the enable arcs of the two three-state pads
(``tdo`` and ``spi_miso``), whose kit model has no path from the enable,
35 interconnect rows to the bond pads, which the netlist does not hold, and
20 from the output pads to the ports. ``sdf-annotation-bad`` failed the
check on an SDF without one flop's cell and on a run with a delay row to a
missing output.

Two kinds of check are left out on purpose. The data checks of the 11
synchronizer first stages (44 rows) are taken out of the simulator's copy
of the SDF, because their input changes at any time against their clock by
design. The failed checks at the first ``clk`` edge of the BIST pattern,
where every input leaves its unknown start value with both resets low, are
counted apart and fail no run (3,663 at slow and 225 at fast). The SRAM
checks lose their conditions, so they hold on every edge, which is
stricter than the macro.

The scan runs take the chain test and 91 of the 1,884 patterns (the first
32, then every 32nd and the last), 103,019 cycles in 4 slices, with every
input changed at the rising ``clk`` edge (0 ns) or 16 ns after it, and the
outputs strobed at 24 ns of the 40 ns cycle as in the STIL file. Every run
passed with no mismatch and no failed timing check.

=====================================  =============================  =============================
Run                                    Slow corner                    Fast corner
=====================================  =============================  =============================
Scan, inputs at 0 ns, 4 slices         pass, 680 to 1,008 s a slice   pass, 866 to 1,201 s a slice
Scan, inputs at 16 ns, 4 slices        pass, 712 to 947 s a slice     pass, 908 to 1,190 s a slice
TAP test, 421 cycles                   pass, 3 s                      pass, 3 s
BIST at 103 MHz, ``tck`` at 2.327 ns   pass, 37 s                     pass, 29 s
BIST at 103 MHz, ``tck`` at 2.527 ns   pass, 28 s                     pass, 26 s
BIST at 103 MHz, ``tck`` at 7.281 ns   pass, 34 s                     pass, 24 s
=====================================  =============================  =============================

The same scan run on the 1.1 final netlist, with the SDF of its own final
stage's fast parasitics (``flow/extract.tcl``, since 1.1 has no sign-off
parasitics) and every input changed at the rising ``clk`` edge, failed at
the fast corner as it must. The 1.2 STIL file serves it, because the timed
cells of the two netlists are the same but for the two delay cells. The
simulator counted 500 failed checks on 174 scan flops in 8 cycles, where
the run stops. Each is the ``SCE`` check of a scan flop at a change of
``scan_en``: at the last shift edge of the chain test and of each load
(cycle 2147 and after, 96 checks, ``scan_en`` falling) and at each capture
edge (cycle 2148 and after, 404 checks, ``scan_en`` rising). The new value
reached ``SCE`` about 0.1 ns before the clock, short of the flop's 0.14 ns
limit by up to 0.038 ns (``u_core/u_corr_bank/g_group[2].u_group/g_acc[3]``
and the sample and image wrappers among them), so the flop would take the
new ``scan_en`` at the edge that should still see the old one. This is the
hold miss of the timing report (-0.404 ns at ``u_img0/bm_q[9]``). The
simulator reports it against the same edge as a setup check of the new
value. A failed check leaves the flop's value clean in this simulator, so
the runs are judged on the count of failed checks as well as on
mismatches.

9 Continuous integration
========================

The steps of ``make ci`` now run side by side (``runs/ci_time.rst``). Three
rehearsals ran ``.ci/run`` on fresh clones with an empty HOME on 15 cores.
``ci_rehearsal_1`` (commit e9eeaf5, beside four single-thread simulations)
took 667 s and ``ci_rehearsal_2`` (commit e8115b9, beside the end of
``signoff_1_3`` and the start of ``release_1_3``) took 864 s, against 1,410 s for the CI of the 1.2
landing. ``ci_rehearsal_3`` on the record commit adf7b2e, with nothing else
on the machine, took 743 s (12 min 23 s for ``.ci/run``). Each passed all
11 steps. The bench runs, six cores each, set the
time, and every check of the earlier ``make ci`` still runs.

10 Before and after
===================

The figures of 1.2 and 1.3 are listed in the following table. The layout
figures of ``signoff_1_3`` equal those of ``signoff_eco2`` to the digits
that the sign-off command writes.

==========================================  ==================  ==================
Figure                                      1.2                 1.3
==========================================  ==================  ==================
Final DEF of 1.2, sha256                    2e18f5bd...         the same
Setup slack, slow corner                    +0.975 ns           +0.975 ns
Hold slack, fast corner                     +0.083 ns           +0.083 ns
Power in the burst window                   92.77 mW            92.77 mW
``scan_en`` hold, slow and fast             +1.133, +0.277 ns   +1.133, +0.277 ns
``scan_en`` in the hand-off capture SDC     held at 0           timed 0 to 16 ns
STIL files in the hand-off folder           1                   3
Stuck-at test coverage, collapsed           95.36%              96.14%
Stuck-at test coverage, uncollapsed         92.97%              93.93%
Test coverage of ``u_jtag_tap``             0.07%               64.68%
TAP test on the netlist                     not made            pass, 421 cycles
BIST pattern on the netlist                 not made            pass at 3 phases
Timed runs with SDF                         not made            pass at both corners
1.1 netlist in the timed scan run           not made            fails at fast
Tester time of the program                  81.0 ms (scan)      81.2 ms
``make ci`` wall time                       1,410 s (landing)   743 s (idle)      
==========================================  ==================  ==================


11 Not run
==========

The following were not run or are not covered.

- The sign-off command's top-layer check of routing fails on the 35 bond
  pads on TopMetal2, as in 1.0 to 1.2. It was tried again on 2026-12-25
  with signoff 1.6d (an ``--only routing`` run on the 1.2 build) and
  reported the same. ``make check-wire-layers`` stands in.
- The BIST pattern is not fault-simulated. Its good machine in the pattern
  generator's sequential mode meets 2,281 of its 2,378 compares, because the
  SRAM outputs are unknown there, so no coverage is claimed for it.
- No transition-delay or RAM-sequential patterns are made, and the faults
  of the SRAM wrappers stay undetected (6,500 collapsed).
- The timed scan runs take 91 of the 1,884 patterns. The other patterns
  were simulated without delays only (``make eco2-pattern-sim``).
- The timed runs leave the three-state enables of ``tdo`` and
  ``spi_miso``, the output pads' wires to the ports and the data checks of
  the 11 synchronizer first stages untimed (section 8).
- The 1.1 timed run uses the parasitics of the 1.1 final stage, not those
  of a sign-off run, and simulates its first slice only.
- The recommended pad rules Pad.fR (750 markers noted and not counted by
  the sign-off command), Pad.kR and Pad.d1R stay as in 1.2.

