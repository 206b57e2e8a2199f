.. ==========================================================================
.. ring_signoff.rst    Sign-off run of the layout with the 5 um core ring
.. ==========================================================================

=================================
Run record: signoff_2_0_ring
=================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 1d4932c with an empty build
folder and an empty HOME, on this machine with CaDiCaL's headers
installed. It rebuilt the design from synthesis to the sealed and filled
GDS and ran the sign-off command with ``--record`` (run
``signoff_2_0_ring``) with every own script of ``make signoff`` on the
final netlist beside it. No ``--release`` run was made.

The final DEF of the clone has the sha256 ``65b117dd3435910f...`` of the
layout in ``runs/wide_space.rst``, whose core ring lines are 5 um apart.
The clone's folder had no locked limits beside it, so the lock check was
not applicable there; ``signoff run --only lock`` in the working checkout,
whose locked files are those of 1d4932c, passed.

The lines of ``make signoff`` follow, with the stages and the scripts that
passed in under 20 s left out.

.. code-block:: text

   cts: pass, 88 s
   route: pass, 64 s
   gds: pass, 175 s
   handoff: pass, 273 s
   wide-space-cases: pass, 3 s
   wide-space-cases-shielded: pass, 3 s
   pattern-sim: pass, 72 s
   pattern-sim-faults: pass, 274 s
   equiv-final: pass, 52 s
   equiv-test-mode-fail: pass, 70 s
   check-spares: FAIL, 7 s
   check-revision-faults: pass, 130 s
   revision-metal-change: pass, 56 s
   bist-sim: pass, 23 s
   sdf-sim: pass, 1690 s
   signoff run hualpen_tsc_2: SIGNOFF OPEN hualpen_tsc_2 (not signed off):
       27 passed; open: routing; not applicable: lock, frozen, rebuilt,
       levels, faults, record, 6151 s
   make signoff: FAIL, summary in build/signoff/make_signoff.log

Every one of the 36 own scripts passed but ``check-spares``, which fails on
the spare area (``FAULT spare area 3.17% of the standard-cell area, over
the cap of 1.5%``). ``make signoff`` reports FAIL for that script and for
the verdict, which is not SIGNOFF PASS.

2 Sign-off report
=================

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2316 s
         fail top_layer: 35 nets above Metal5 [open: tool: ...]
   PASS  parasitics   3 of 3 items passed, 3696 s
   PASS  electrical   37 of 37 items passed, 3698 s
   PASS  slack        84 of 84 items passed, 3700 s
   PASS  ir           2 of 2 items passed, 5043 s
   PASS  lvs          24 of 24 items passed, 5268 s
   PASS  drc          4 of 4 items passed, 5320 s
   PASS  gatesim      24 of 24 items passed, 5733 s
   PASS  mutants      2 of 2 items passed, 6143 s
         note: all: 83.3% by the design's own bench alone, which is what
         binds at a release

The drc check's items, from its report:

.. code-block:: text

   own/wide_space  pass  11 rules ran
   gds/wires       pass  0 shapes of the database are missing from the GDS
   gds/cells       pass  0 cells differ between the GDS and the database
   deck            pass  ran 863 KLayout rules, density

The own script's log gave ``0 markers`` for each of M1.e, M1.f, M2.e to
M5.f and TM2.bR. The one open check is the top-layer row of routing, a
tool row of ``signoff/pending``; ``make check-wire-layers`` stands in for
it and passed (``45162 nets, every wire on Metal1 to Metal5``).

3 Figures that changed
======================

Against ``signoff_2_0_links`` and ``signoff_2_0_mends`` (the layout with
the core ring lines 4 um apart), the following figures changed. Every
other figure of the README's table is the same in this run.

============================================  ======================  ======================
Figure                                        Earlier ring            This run
============================================  ======================  ======================
Standard-cell area                            988,746 um2             988,770 um2
Wire length                                   3.16305e6 um            3.16318e6 um
Power in the burst window                     92.88 mW                92.87 mW
Setup slack, scan, slow                       0.943489 ns             0.943485 ns
Static IR drop, VSS                           6.52 mV                 6.53 mV
Loaded nets with parasitics                   45,155                  45,158
``clk_core`` insertion and skew, slow         2.231 ns, 0.275 ns      2.225 ns, 0.269 ns
``clk_if`` insertion and skew, slow           2.298 ns, 0.271 ns      2.289 ns, 0.262 ns
``clk_scan`` arrival, slow / typ / fast       2.227 / 1.488 / 1.050   2.225 / 1.487 / 1.050
Scan patterns                                 1,876                   1,898
Scan cycles and tester time at 25 MHz         2,015,096, 80.60 ms     2,038,702, 81.55 ms
Uncollapsed faults, SRAM class and all        16,148 of 323,554       16,160 of 323,566
Bad timed input (no ``scan_en`` tree delay)   35,834 mismatches,      38,285 mismatches,
                                              75 failed checks        88 failed checks
Metal2 shapes in the version-3 change         5 of 567,558 differ     5 of 567,536 differ
============================================  ======================  ======================

The rows of ``runs/signoff.csv`` that this run rewrote are the standard-cell
area, the power, the setup slack and the wire length.

4 Not run or not met
====================

- No ``--release`` run. The mutants of the own bench alone, 83.3% of all
  against 85%, would fail it.
- ``check-spares``: the spare area, 3.17% against the cap of 1.5%.
- The routing top-layer row, a tool row (section 2).
- The lock check in the clone (not applicable there); it passed alone in
  the working checkout.

5 Continuous integration
========================

Run ``ci_rehearsal_ring``: ``.ci/run`` in a clean clone of e2262e9, the
commit that records this run, with an empty HOME and build folder and a
bare environment, on this machine: 11 steps passed, 0 failed;
``make ci`` took 524 s. The commit after it changes only this record and
the README.
