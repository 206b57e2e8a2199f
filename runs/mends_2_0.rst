.. ==========================================================================
.. mends_2_0.rst    Three pin-level mends of 2.0 and their layout
.. ==========================================================================

=================================
Run record: signoff_2_0_mends
=================================

1 Faults and mends
==================

RTL simulation of the first 2.0 layout's sources (commit 0f3d7ff) showed
three faults at the pins, each on an input sequence that the interface
specification allows and at both values of ``ACC_PER_PASS``.

- A BIST start requested in the first core cycles after ``rst_n`` rose was
  lost. The TAP's start toggle kept its level through a core reset while
  the core's synchronizer restarted at 0, and the core ignored every toggle
  edge for 7 cycles after its reset to hide the difference. ``rst_n`` now
  clears the toggle in the TAP too, and the settle window is gone.
- ``MBIST_STAT`` captured during or just after a core reset gave the old
  ``DONE`` or ``BUSY``, because the four status synchronizers in the TAP
  were cleared by ``trst_n`` alone, and the fail fields came straight from
  the core. ``rst_n`` now clears the synchronizers too, and the fail fields
  are captured only behind the synchronized ``DONE``, so a read never
  samples them while they change.
- The forwarded clocks were cut to half a ``clk`` cycle when ``test_mode``
  rose in reset during their high phase, because their gates took
  ``clk_if`` after the test clock mux. The gates now take the divider
  register ahead of the mux, through a small tree of their own.

The testbench gained three tests at the pins, run as one bench entry
(``+test=resetstart,resetstat,forwardclocks +sram_stuck=u_img0:155:7:1``).
On the 2.0 RTL with the new testbench the simulator ended with ``BENCH
FAIL (37 errors)``, among them the following lines.

.. code-block:: text

   start 2 clk edges after rst_n rises: STATUS 0001 in clk cycle 263 after Update-DR of MBIST_CTRL, BIST_BUSY not set
   start 3 clk edges after rst_n rises: MBIST_STAT DONE 0 BUSY 0 REFUSED 0 ABORTED 0 FAIL 000000000, expected BUSY alone
   case a, run completed, Capture-DR 2 ns after rst_n falls, capture 120 ns after tck falls: MBIST_STAT DONE 1 ... expected all 103 bits 0
   case c, run in progress, rst_n falls 2 ns after Capture-DR for 8 clk cycles, capture 120 ns after tck falls: MBIST_STAT DONE 0 BUSY 1 ...
   test_mode 1 ps after rst_n: afe_sclk high for 4.854 ns, less than one clk period
   test_mode in the low half of the clk cycle: rd_sclk high for 6.068 ns, less than one clk period
   rst_n and test_mode in the second clk cycle of the high phase: host_clk falls 4.854 ns after a rising clk edge, not at one

On the mended RTL the same entry ended with ``BENCH PASS``, and so did the
bench's ``resets``, ``jtag`` and ``testmode`` runs. The same result came at
an ``ACC_PER_PASS`` of 64, set by a defparam module of a trial outside the
repository, which the bench's own runs do not use.

A review of the mends worked the reset and TAP races cycle by cycle and
found no fault in the TAP and BIST changes. It found that with
``test_mode`` high and ``clk`` not yet started the forwarded clocks are
unknown until the first ``clk`` edge, since the divider has no reset, and
it listed comments, waivers and sentences that the mends had made untrue.
The interface specification now gives the first ``clk`` edge, and the
others were corrected (commit 1ff6615).

Three constraint trials were needed for ``rst_n``, which now reaches the
TAP's registers, in the scan modes, where it is a scan input timed 0 to
16 ns after ``clk_scan``. A bound of 25.708 ns failed the sign-off
command's sdc check (at most 9.708 ns), and a false path failed its
constrained check. A gate in the RTL that left the TAP to ``trst_n`` in
test mode brought back a start edge after every ``rst_n`` pulse in test
mode, which the bench's ``testmode`` run caught. The scan files hold
``trst_n`` low throughout, so the scan modes now hold it at 0 by case
analysis, and no path from ``rst_n`` into the TAP exists there.

2 Runs
======

``make signoff`` ran in a fresh clone of commit c0397d6 with an empty build
folder and an empty HOME, beside the project's locked limits. It rebuilt
the design from synthesis to the sealed and filled GDS and ran the sign-off
command with ``--record`` (run ``signoff_2_0_mends``) with the project's own
scripts on the final netlist beside it. No ``--release`` run was made.

``pattern-sim-faults`` failed in that run on its bad input, a pattern
record whose header carried the chain lengths of the first 2.0 layout
(``chain 5 length 1072, the scan map has 1071``), before it reached the
record it was written to test. Commit c747199 takes the header from the
run's own pattern file. The clone was brought to c747199 after the run and
``make pattern-sim-faults`` run by hand on the same build: it passed, and
each of its 40 planted faults failed its slice (220 s).
``check-spares`` fails by design on the spare area (section 3).

Three earlier ``make signoff`` runs in clean clones, of 50b1433, 1ff6615
and 2b007e1, were stopped once later commits had changed the RTL comments
or the constraints. The first found the machine without CaDiCaL's headers,
which the pattern generator needs and ``.ci/run`` installs (Debian package
``libcadical-dev``), so that package was installed before the later runs.
The third stopped the hand-off on the case analysis of ``trst_n``, which
commit c0397d6 moves into each scan mode's own file.

The lines of ``make signoff`` follow.

.. code-block:: text

   synth: pass, 7 s
   floorplan: pass, 1 s
   grid: pass, 1 s
   scan: pass, 3 s
   place: pass, 7 s
   cts: pass, 62 s
   route: pass, 46 s
   eco: pass, 34 s
   finish: pass, 23 s
   gds: pass, 150 s
   handoff: pass, 219 s
   handoff-release-faults: pass, 8 s
   views-check-faults: pass, 5 s
   gds-check-faults: pass, 5 s
   atpg-coverage: pass, 1 s
   pattern-sim: pass, 85 s
   pattern-sim-faults: FAIL, 38 s
   atpg-bad-inputs: pass, 0 s
   equiv-final: pass, 53 s
   equiv-test-mode-fail: pass, 72 s
   scan-en-endpoints: pass, 2 s
   scan-en-endpoints-fault: pass, 2 s
   check-clocks: pass, 2 s
   check-wire-layers: pass, 4 s
   check-floorplan-final: pass, 2 s
   check-spares: FAIL, 8 s
   check-spares-faults: pass, 20 s
   check-revision: pass, 10 s
   check-revision-faults: pass, 81 s
   revision-metal-change: pass, 50 s
   scan-shift: pass, 5 s
   scan-shift-fault: pass, 6 s
   reset-x: pass, 9 s
   reset-x-fault: pass, 3 s
   bist-sim: pass, 16 s
   tap-sim: pass, 1 s
   tap-sim-bad: pass, 2 s
   tap-faultsim: pass, 6 s
   tap-faultsim-bad: pass, 10 s
   tap-sim-faults: pass, 11 s
   tap-sim-faults-bad: pass, 9 s
   bist-pattern-sim: pass, 8 s
   bist-pattern-sim-bad: pass, 12 s
   sdf-sim: pass, 1471 s
   signoff run hualpen_tsc_2: SIGNOFF FAIL hualpen_tsc_2 (not signed off):
       27 passed; failed: parasitics; open: routing; not applicable:
       frozen, rebuilt, levels, faults, record, 6136 s
   make signoff: FAIL

   pattern-sim-faults, by hand at c747199: pass, 220 s

3 Layout
========

The flow from synthesis to the final database took 184 s in the clone,
and the GDS 150 s. The final DEF of the clone and that of the working
build of the same commit have the same sha256 (2f895c4a...), and so have
their synthesized netlists (a77d94a4...). Every mode closed in the flow's
own timing at both corners: setup +1.075 ns in the functional mode and
+0.952 ns in scan at the slow corner, hold +0.078 ns at the fast corner.

The project's checks on the final database gave the following lines.

.. code-block:: text

   CHECK scan_en fast hold: 8595 of 8595 scan flop and clock gate endpoints, 27 other endpoints
   CHECK scan_en fast hold: worst slack 0.644 ns at u_core/u_corr_bank/g_group[1].u_group/g_acc[10].u_acc/acc[18]$_DFF_PN0_/SCE
   CHECK distance to the nearest group: largest 190.1 um, 99th percentile 186.1 um, limit 200 um
   CHECK spares: 104 groups, 1976 cells, 30380.3 um2 (292.1 um2 a group), 3.17% of 958333 um2, cap 1.5%
   CHECK core utilization: 52.40% without the spares, 52.91% with them
   CHECK spare flops: 208 of type sg13g2_sdfrbpq_1, reset held low
   CHECK unit regions: 21 of 21 units under u_core hold a group
   FAULT spare area 3.17% of the standard-cell area, over the cap of 1.5%
   CHECK version read from the layout 2 (0010), expected 2
   CHECK Metal2: 2 of 567555 shapes differ        (version 3 against version 2)
   CLOCK clk_core  sinks  8565  insertion  2.231  skew  0.275
   CLOCK clk_if    sinks    25  insertion  2.298  skew  0.271
   CLOCK tck       sinks   127  insertion  1.539  skew  0.339
   CHECK chain lengths 1072 1071 1071 1071 1071 1071 1071 1071

The three forwarded-clock gates stand beside their pads, as before, and
take the divider output through the buffer ``clk_forward`` and a tree of
four levels from beside the clock root. Their enable is timed against
``clk_if``, which the constraints also define at the gates' clock pins. In
the functional mode at the slow corner its setup slack is about 36 ns, and
its hold slack 1.6 to 1.7 ns.

4 Sign-off
==========

The verdict line of ``signoff_2_0_mends`` follows.

.. code-block:: text

   SIGNOFF FAIL hualpen_tsc_2 (not signed off): 27 passed; failed:
       parasitics; open: routing; not applicable: frozen, rebuilt, levels,
       faults, record

The run took 6,136 s. Against the first 2.0 layout's ``signoff_2_0``
(``runs/release_2_0.rst``), electrical now passes: the slew of the wrapper
net that failed there is within the limit on this layout, though the flow
has no new repair for it. The checks that fail or stay open are the
following.

- parasitics: "4 of 45155 loaded nets have no or partial parasitics",
  ``u_core/u_rev28/_1_`` to ``u_core/u_rev31/_1_`` at all three corners,
  the special-wired revision links, as on the first layout. The fix
  described in ``runs/release_2_0.rst`` was not made.
- routing, top_layer (open, ``signoff/pending``): "35 nets above Metal5",
  the bond-pad ports, as on 1.0 to 2.0. Tried again as a tool row, it gives
  the same report, and ``make check-wire-layers`` stands in for it.

The drc check ran the kit's main, extra and density rules with no marker
counted, noting 750 Pad.fR markers inside the black-box pad cells. The
mutants check passed below the release bars, with 86.7% of all and 90% of
control mutants caught by both benches, and 83.3% and 85% by the design's
own bench alone, whose survivors are those of the first layout. The
crossings check takes the new entries (15 of 15), with ``rst_n`` into the
TAP registers, ``trst_n`` and the fail fields listed with their reasons and
not verified.

The main figures are listed in the following table, beside those of
``signoff_2_0`` on the first layout.

==========================================  ==============================  ==============================
Figure                                      ``signoff_2_0``                 ``signoff_2_0_mends``
==========================================  ==============================  ==============================
Setup slack, slow corner                    +1.186 ns scan, +1.135 ns func  +0.943 ns scan, +1.080 ns func
Hold slack, fast corner                     +0.068 ns                       +0.078 ns
Power in the burst window                   92.78 mW                        92.88 mW
Static IR drop, VDD and VSS                 0.43%, 0.57%                    0.43%, 0.54%
Coverage, lines and branches                99.0%, 96.6%                    99.0%, 96.5%
Mutants by the own bench, all and control   83.3%, 85.0%                    83.3%, 85.0%
Standard-cell area with the spares          988,730 um2                     988,746 um2
Instances, synthesized                      35,173                          35,274
Timed endpoints                             118,223                         117,928
==========================================  ==============================  ==============================

The worst scan-mode setup path is ``tdi`` into the TAP's data register,
which the tester drives against ``clk_scan`` and the TAP takes on ``tck``.
The rows of ``runs/signoff.csv`` are those that this run wrote.

5 Test program
==============

The stuck-at patterns of the final netlist reach 95.32% test coverage
(92.80% uncollapsed) with 1,876 patterns, and 96.07% (93.67%
uncollapsed) with the TAP test. The spare cells (7,696 collapsed faults)
and the revision cells (8) are classes of their own. The STIL file holds
2,015,096 cycles (80.60 ms at 25 MHz). Every pattern and the chain test
passed on the final netlist through the pads. The TAP test (424 cycles)
passed and read IDCODE 0x275C0001 at ``tdo``, and the BIST pattern
(13,387 vectors, 129.96 us) passed at its three ``tck`` phases. Both proofs
of the final netlist against the RTL passed, and the BIST runs on the
netlist passed with their stuck cells and the refused start in test mode.

The timed runs wrote SDF of the final database from the parasitics of
``signoff_2_0_mends`` and annotated 45,008 of 45,008 cells, 165,946 of
165,948 delay rows, every one of the 160,280 check rows and 119,627 of
119,682 interconnect rows. The two delay rows are the three-state enables
of ``tdo`` and ``spi_miso``, and the 55 interconnect rows lead to the bond
pads (35) and from the output pads to the ports (20), all left out by
rule as before. The chain
test and the sampled patterns with the inputs at 0 ns and at 16 ns after
the clock edge, the TAP test and the BIST pattern at its three ``tck``
phases passed at both corners with no failed check at any edge. The bad
input, the fast SDF with no delay on the 1,743 cells and 10,332 wires of
the ``scan_en`` tree, failed its run with 35,834 output mismatches and 75
setup violations, all on SRAM enables that ``scan_en`` drives.

6 Continuous integration
========================

``.ci/run`` was rehearsed in fresh clones with an empty HOME, beside
nothing else. On 2b007e1 every step passed, and ``make ci`` took 436 s. On
528cf9f, the commit of this record's figures (run ``ci_rehearsal_mends``),
every step passed in 456 s. The bench entry of the three new tests runs
there, in the sign-off command's bench check (16 of 16 items). A rehearsal
of 1ff6615 had failed in its early step on the scan-mode bound of
25.708 ns (section 1). The commit that adds this paragraph changes only
the record and the README.

7 Not run and open
==================

No ``--release`` run was made on this layout. The items that stay open
are listed in the README, section 2.3. Of them, the following were found
in this work.

- The review left two older risks unchecked, which the mends did not
  change: a runt on the forwarded clocks if ``rst_n`` falls at a rising
  edge of the divider output, where the asynchronous clear of the
  interface synchronizer meets the gates' latches, and ``DONE`` and
  ``BUSY`` of ``MBIST_STAT`` disagreeing for one ``tck`` cycle at the end of
  a run, since their synchronizers are independent.
- A capture of ``MBIST_STAT`` within 10 ns after ``rst_n`` falls may take
  either value for each bit, since the TAP's clear and the core's clear
  are each bounded to one core period and not ordered.
- The test of the start after reset checks that the start is taken and the
  run ends with ``DONE``, not the ``clk`` cycle of ``BIST_BUSY``, which no
  pin shows within the length of an SPI transaction. The status test tries
  the ends of each timing range only, and the forwarded-clock test one
  point in the low half of the ``clk`` cycle, in zero-delay simulation.
