.. ==========================================================================
.. signoff_1.rst    First whole sign-off run of the routed chip
.. ==========================================================================

=================================
Run record: signoff_1
=================================

1 Run
=====

``signoff run signoff/hualpen_tsc.toml -j 8`` was run once on the routed,
filled and sealed chip of run ``routed_rebuild`` (the layout after the row
serializer change), with the testbench of that time. It took 68 minutes.
The kit's extra DRC rules were left out, as at a release of a block this
size. The verdict was SIGNOFF FAIL, with 24 checks passed, mutants open, and
crossings, routing, electrical and record failed.

2 Results
=========

The main figures of the run are listed in the following table.

==========================================  ==================  ==============
Figure                                      Value               Limit
==========================================  ==================  ==============
Worst setup slack, slow corner (func)       +1.108 ns           at least 0
Worst setup slack, scan modes, slow         +1.370 ns           at least 0
Worst hold slack, fast corner (all modes)   +0.057 ns           at least 0
Worst hold slack, slow corner (func)        +0.235 ns           at least 0
Clock latency (sign-off figure)             2.40 ns             3.5 ns (plan)
Port skew                                   0.38 ns             checked
Power at the burst window                   92.6 mW
Static IR drop, VDD                         0.56% (6.7 mV)      1.6%
Utilization                                 52.3%               52%
Core                                        2,441 x 2,438 um
Die                                         3,182 x 3,182 um
Placed cells                                43,345
Synthesized cells                           35,263              96,000
RTL line and branch coverage                98.8%, 96.4%        90%
Mutants caught, all and control             80%, 85%            85%, 70%
DRC and LVS                                 clean               clean
Router violations                           0                   0
==========================================  ==================  ==============

Slack passed in all 84 items (four modes, three corners). DRC passed the
main and density rules; the Pad.fR markers where each bond pad meets its
I/O cell were noted by the command and not counted. LVS passed all 24
items.

3 Failures
==========

The lines of the report for each failed check are given below with the
cause and what followed.

.. code-block:: text

   FAIL  crossings  reset/rst_n: rst_n to u_core.u_clk_rst.u_sync_if.u_stage1:
         stage 1 of 2 must feed one flip-flop of its own clock and nothing
         else, and feeds scan_lockup_0, u_core.u_clk_rst.u_sync_if.u_stage2

Chain 0 changed from the interface tree to the core tree right after the
interface reset synchronizer's first stage, so the lockup latch loaded
that stage. The stitcher now moves a first stage away from the end of each
tree's part of a chain. The layout was rebuilt with the fix (run
``routed_scan_fix``), and ``signoff run --only crossings`` on it passed 13
of 13 items.

.. code-block:: text

   FAIL  routing  top_layer: 35 nets above Metal5: afe_conv on TopMetal2 at
         105.000 440.000 um, afe_sclk on TopMetal2 ...

The 35 signal ports are the bond pads, on TopMetal2. The check counts that
pad metal as signal routing, so the item stands in ``signoff/pending`` as a
fault of the command, and ``make check-wire-layers`` holds every routed
signal wire to Metal1 to Metal5 (it passed on the routed chip and failed on
its bad input).

.. code-block:: text

   FAIL  electrical  capacitance/func/slow_1p08V_125C: 2 pins over; worst
         u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04), u_pad_tdo/pad ...

The kit's three-state pads are characterized to 10 pF, and the 10 pF board
load of the specification plus the bond pad's metal reaches 10.25 pF. No
three-state pad of the kit reaches further, so the item stands in
``signoff/pending``.

.. code-block:: text

   ERROR record  runs/signoff.csv has no row for hualpen_tsc

The figures are recorded by a whole run with ``--record``, which was not
made on the rebuilt layout, so the item stands in ``signoff/pending``.

4 Not run
=========

The kit's extra DRC rules were not run. The run read the layout before the
stitching fix; the other checks were not repeated on the rebuilt layout.
