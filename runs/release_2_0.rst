.. ==========================================================================
.. release_2_0.rst    Base revision 2.0, its build and release runs
.. ==========================================================================

=================================
Run record: release_2_0
=================================

1 Runs
======

Release 2.0 is the base revision, built by the whole flow from synthesis
with the 1.1 change in the RTL, ``scan_en`` timed in the capture mode, four
revision cells and 104 spare groups. Its configuration is
``signoff/hualpen_tsc_2.toml``.

The runs were made in a fresh clone of commit 95ced2d with an empty build
folder and an empty HOME, beside the project's locked limits, so the lock
check compared them.

- ``make signoff SIGNOFF_CORES=7`` rebuilt 2.0 from synthesis to the sealed
  and filled GDS and ran the sign-off command with ``--record`` (run
  ``signoff_2_0``) with the project's own scripts on the final netlist
  beside it.
- ``signoff run signoff/hualpen_tsc_2.toml --release -j 7 --out
  build/signoff-release`` (run ``release_2_0``) ran on the same build from
  the end of the GDS stage, beside ``make signoff``'s own run, rather than
  after it, to finish within the session. Before it started, the clone was
  brought to commit b5355bc, which adds only the 2.0 rows of
  ``runs/signoff.csv``. Those rows came from a ``--record`` run of the checks
  with main figures (run ``record_2_0``) on the working build of 95ced2d,
  whose final DEF is the same file as the clone's (sha256 440d4b84...).

Three own scripts failed in ``make signoff`` for a fault of the commit.
``flow/handoff.mk`` at 95ced2d did not yet list the spare and revision-cell
maps among the hand-off files, although the folder check expects them, so
``handoff`` and the two fault targets that read its folder stopped on
"spare_map.csv is missing" and "revision_map.csv is missing". Commit
7a58c4e adds the two names. The clone was brought to 7a58c4e while
``make signoff`` went on, and ``make handoff``, ``make
handoff-release-faults`` and ``make views-check-faults`` were run by hand
in it on the same build: all three passed (73 s, 20 s and 16 s), with no
fault in the folder. Before the timed runs started, the clone was brought
to 15a5860, which corrects the script that writes their bad SDF (the first
dry run on the working build had found no ``scan_en`` tree cell in the SDF,
because the script read the wrong line of each CELL entry). Neither commit
changes a layout stage.

``check-spares`` fails by design on the one fault it reports, the spare
area of 3.17% against the cap of 1.5% (section 4).

The lines of ``make signoff`` follow.

.. code-block:: text

   synth: pass, 11 s
   floorplan: pass, 0 s
   grid: pass, 1 s
   scan: pass, 5 s
   place: pass, 13 s
   cts: pass, 166 s
   route: pass, 104 s
   eco: pass, 66 s
   finish: pass, 43 s
   gds: pass, 262 s
   handoff: FAIL, 648 s
   handoff-release-faults: FAIL, 20 s
   views-check-faults: FAIL, 26 s
   gds-check-faults: pass, 13 s
   atpg-coverage: pass, 2 s
   pattern-sim: pass, 1099 s
   pattern-sim-faults: pass, 2185 s
   atpg-bad-inputs: pass, 0 s
   equiv-final: pass, 117 s
   equiv-test-mode-fail: pass, 201 s
   scan-en-endpoints: pass, 7 s
   scan-en-endpoints-fault: pass, 5 s
   check-clocks: pass, 9 s
   check-wire-layers: pass, 12 s
   check-floorplan-final: pass, 5 s
   check-spares: FAIL, 21 s
   check-spares-faults: pass, 53 s
   check-revision: pass, 27 s
   check-revision-faults: pass, 236 s
   revision-metal-change: pass, 138 s
   scan-shift: pass, 18 s
   scan-shift-fault: pass, 15 s
   reset-x: pass, 33 s
   reset-x-fault: pass, 7 s
   bist-sim: pass, 56 s
   tap-sim: pass, 3 s
   tap-sim-bad: pass, 6 s
   tap-faultsim: pass, 17 s
   tap-faultsim-bad: pass, 24 s
   tap-sim-faults: pass, 33 s
   tap-sim-faults-bad: pass, 19 s
   bist-pattern-sim: pass, 14 s
   bist-pattern-sim-bad: pass, 25 s
   sdf-sim: FAIL, 2638 s

   handoff, by hand at 7a58c4e: pass, 73 s
   handoff-release-faults, by hand at 7a58c4e: pass, 20 s
   views-check-faults, by hand at 7a58c4e: pass, 16 s
   sdf-scan-sim-bad, by hand at e1241d1: pass, 615 s

   signoff run hualpen_tsc_2: SIGNOFF FAIL hualpen_tsc_2 (not signed off):
       26 passed; failed: parasitics, electrical; open: routing; not
       applicable: frozen, rebuilt, levels, faults, record, 9501 s
   make signoff: FAIL

``make signoff`` ended at 17:18 UTC, 10,172 s after its start.

2 Verdicts
==========

The verdict line of each run follows.

.. code-block:: text

   release_2_0  SIGNOFF FAIL hualpen_tsc_2 (not signed off): 25 passed;
       failed: mutants, routing, parasitics, electrical, record; not
       applicable: frozen, rebuilt, levels, faults
   signoff_2_0  SIGNOFF FAIL hualpen_tsc_2 (not signed off): 26 passed;
       failed: parasitics, electrical; open: routing; not applicable:
       frozen, rebuilt, levels, faults, record

The release run took 6,060 s and ``signoff_2_0`` 9,501 s. In
``signoff_2_0`` the mutants check passed, since below the release bars the
BIST bench's catches count too (83.3% by the design's own bench alone), and
the drc check ran the kit's main, extra and density rules with no marker
counted, noting the 750 Pad.fR markers inside the black-box pad cells as in
1.3. Its rows of ``runs/signoff.csv`` equal the committed ones.

Three checks failed beside the top-layer row of routing, which is listed
in ``signoff/pending`` and reports the same 35 bond-pad ports as 1.0 to
1.3 (``make check-wire-layers`` stands in for it).

- parasitics: "4 of 45113 loaded nets have no or partial parasitics",
  ``u_core/u_rev28/_1_`` to ``u_core/u_rev31/_1_`` at all three corners.
  These are the nets from each revision cell's used tie to its buffer,
  drawn as special wiring so that the routers keep off the Metal2 link.
  The extractor leaves special wiring out, the flow's as well as the sign-off
  command's. A routed copy of the same shapes, written on each of these
  nets on the final database in a trial session, gave the net of bit 29
  1.9 fF in the flow's extraction, so the fix is to write that copy at the
  final stage and to let the revision check and the version-3 rewrite take
  it as part of the link. It was not made in this release.
- electrical: "slew/func/slow_1p08V_125C: 7 pins over; worst
  u_core/u_samp2/_263_/B 2.625 ns (at most 2.507)", the same in every
  mode at the slow corner. The seven pins are the loads in seven SRAM
  wrappers of one net driven by ``u_core/_1532_`` (``sg13g2_buf_1``) from
  synthesis. The flow's own extraction left the net inside the limit, so
  no stage repaired it; the ECO stage needs a repair of slew with a margin
  of about 10%.
- mutants (release bars only): 25 of 30 caught over all modules, 83.3%
  against 85%. Survivor 25 holds the tie-low net of ``u_rev28`` at 0, its
  own value, so no run can catch it; the command did not prove it
  equivalent. The other survivors and the 17 of 20 in control logic are
  those of 1.3.

The main figures of the release run are listed in the following table,
beside those of ``release_1_3``.

==========================================  ==============================  ==============================
Figure                                      ``release_1_3``                 ``release_2_0``
==========================================  ==============================  ==============================
Setup slack, slow corner                    +0.975 ns scan, +1.031 ns func  +1.186 ns scan, +1.135 ns func
Hold slack, fast corner                     +0.083 ns                       +0.068 ns
Power in the burst window                   92.77 mW                        92.78 mW
Static IR drop, VDD and VSS                 0.42%, 0.57%                    0.43%, 0.57%
Coverage, lines and branches                99.0%, 96.6%                    99.0%, 96.6%
Mutants, all and control                    86.7%, 85.0%                    83.3%, 85.0%
Standard-cell area                          951,426 um2                     988,730 um2 with the spares
Instances, synthesized                      35,600                          35,173
==========================================  ==============================  ==============================

3 Layout
========

The flow from synthesis to the final database took 409 s in the clone, and
the GDS 262 s. The final DEF of the clone and that of the working build of
the same commit have the same sha256 (440d4b84...). Every mode closed in
the flow's own timing at both corners before the sign-off run, with hold at
+0.087 ns at fast and setup at +1.09 ns at slow in the functional mode.

The project's checks on the final database gave the following lines.

.. code-block:: text

   CHECK scan_en fast hold: 8598 of 8598 scan flop and clock gate endpoints, 27 other endpoints
   CHECK scan_en fast hold: worst slack 0.231 ns at u_core/u_frame_eng/e9_base[13]$_DFF_PN0_/SCE
   CHECK distance to the nearest group: largest 189.6 um, 99th percentile 186.2 um, limit 200 um
   CHECK spares: 104 groups, 1976 cells, 30380.3 um2 (292.1 um2 a group), 3.17% of 958332 um2, cap 1.5%
   CHECK core utilization: 52.41% without the spares, 52.92% with them
   CHECK spare flops: 208 of type sg13g2_sdfrbpq_1, reset held low
   CHECK unit regions: 21 of 21 units under u_core hold a group
   FAULT spare area 3.17% of the standard-cell area, over the cap of 1.5%
   CHECK version read from the layout 2 (0010), expected 2
   CHECK Metal2: 2 of 562518 shapes differ        (version 3 against version 2)
   CLOCK clk_core  sinks  8568  insertion  2.363  skew  0.280
   CLOCK clk_if    sinks    25  insertion  2.323  skew  0.168
   CLOCK tck       sinks   127  insertion  1.508  skew  0.572
   CHECK chain lengths 1072 1071 1072 1071 1071 1072 1071 1072

Two trials on earlier 2.0 layouts of the working build found faults that
the release layout no longer has. A full sign-off run on the first layout
with spares was stopped during DRC, after its lvs, equiv, rtl, structure
and bench checks had passed. A routing check of a later layout found three
Metal2 spacing markers between the tie nets of a spare group next to the
revision cells and their special stubs, after which groups keep 15 um from
the revision cells (commit dfea514). The first cover of the spare grid,
over the cells of global placement only, left 20 repair buffers of the
routed layout 200 to 317 um from a group; the grid now covers every free
row span.

4 Test program
==============

The stuck-at patterns of the final netlist reach 95.32% test coverage
(92.81% uncollapsed) with 1,854 patterns, and 96.11% with the TAP test,
which covers 64.85% of ``u_jtag_tap``. The spare cells (7,696 collapsed
faults) and the revision cells (8) are classes of their own, left out of
test coverage like the tied class. The STIL file holds 1,991,490 cycles
(79.66 ms at 25 MHz). Every pattern and the chain test passed on the final
netlist through the pads (1,994,718 cycles, 0 mismatches), and 40 planted
faults each failed their slice. The TAP test (424 cycles) passed and read
IDCODE 0x275C0001 at ``tdo``; a flipped IDCODE bit failed it at cycle 28.
The BIST pattern (13,387 vectors) passed at the three ``tck`` phases and a
stuck cell failed it at its FAIL bit. Both proofs of the final netlist
against the RTL passed, and the test-mode proof and the BIST run with a
start in test mode failed on the netlist synthesized without the refusal.

The timed runs wrote SDF of the final database from the parasitics of
``signoff_2_0`` at the slow and fast corners and annotated 44,966 of 44,966
cells, 164,919 of 164,921 delay rows, every one of the 160,331 check rows
and 119,364 of 119,419 interconnect rows, the rest left out by rule as in
1.3 (two three-state enables, 35 rows to the bond pads and 20 from the
output pads to the ports). Each STIL file now starts with the clocks
stopped and the resets applied, so every run counted every failed check
from the first clock edge. The chain test and 90 sampled patterns (101,946
cycles in 4 slices) with the inputs at 0 ns and at 16 ns after the clock
edge, the TAP test and the BIST pattern at its three ``tck`` phases passed
at both corners with no failed check at any edge, the first included. In
1.3 the BIST pattern had set apart 3,663 failed checks at slow and 225 at
fast at its first edge.

The bad input, the fast SDF with no delay on the 1,714 cells and 10,314
wires of the ``scan_en`` tree, failed its run with 31,943 output
mismatches and 60 setup violations at the SRAM enables that ``scan_en``
gates, at the edges where it changes, and none at a scan enable: the
enables now change about 0.9 ns ahead of the clock, outside the flops'
check windows. The judge of that run still wanted scan enable checks
alone, as the 1.1 netlist had given, so ``sdf-sim`` failed on it. Commit
e1241d1 lets the judge take any pin that ``scan_en`` drives (``SCE``,
``A_MEN``, ``A_BIST_MEN``, ``A_BIST_WEN``) and still fails on a violation
elsewhere. The clone was brought to e1241d1 once the timed runs had ended, and
``make sdf-scan-sim-bad`` was run by hand on the same build: the run failed
as it must, with the same 31,943 mismatches and 60 violations, all on pins
that ``scan_en`` drives at edges where it changes (615 s).

5 Earlier releases
==================

Releases 1.0 to 1.3 are rebuilt from clean checkouts of their own release
commits, as listed in the README: 1.0 at 7044b38 (``make signoff``), 1.1 at
13589e9 (``PYTHONHASHSEED=0 make signoff``), 1.2 at dee3450 and 1.3 at
8698ae4 (``make signoff``). Their records are ``runs/release_1_0.rst`` to
``runs/release_1_3.rst``. None of them was rebuilt in this session.

6 Continuous integration
========================

``.ci/run`` was rehearsed on commit 11956dc in a fresh clone with an empty
HOME (run ``ci_rehearsal_2_0``), beside the release runs of this record on
the same 15 cores: every step passed, and ``make ci`` took 1,035 s. A first
rehearsal on 08f8cd4 failed in ``layout-ci``, whose layout check found the
spares' supply pins unconnected in the placed database; 11956dc counts
them apart before the routing stage, which connects them. A second
rehearsal on 21291be, the commit of this record, passed every step in
597 s, beside the last DRC part of ``signoff_2_0``.

7 Not run
=========

The release run ran beside ``make signoff``'s own run instead of after it,
as section 1 states. The rebuilt, levels and faults checks had nothing to
judge. The fixes of section 2 were not made or run.
