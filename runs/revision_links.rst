.. ==========================================================================
.. revision_links.rst    Revision links as regular wiring, and their sign-off
.. ==========================================================================

=================================
Run record: signoff_2_0_links
=================================

1 Change
========

The stubs and links of the four revision cells are special wiring from the
floorplan to the ECO stage, which keeps the routers and the repairs off
them. The extractor reads regular wiring only, so the sign-off run of the
previous layout (``signoff_2_0_mends``, ``runs/mends_2_0.rst``) found the
four loaded link nets ``u_core/u_rev28/_1_`` to ``u_core/u_rev31/_1_``
without parasitics at every corner.

The final stage now runs ``flow/revision_final.tcl``. It writes the shapes
of each of the eight revision nets (four links and four unused tie
outputs) again as regular wiring with the status ``FIXED`` and removes the
special wiring. Each net becomes one path from its tie's Via1 along the
stub to the column; a link net goes on up the column and along the A stub
to the buffer's Via1, with a branch for the part of the A stub beyond the
column (bits 28, 30 and 31). The stage fails where the new wire and via
shapes would not cover the old ones exactly. It was seen to fail so on a
copy of the script whose wires stopped 5 nm short at one end.

The revision check (``flow/check_revision.py``) now reads the revision
nets from the ``NETS`` section: a net with special wiring, or with wiring
that is not ``FIXED`` alone, is a fault. Straight wires of one net on one
line are merged before stubs and links are told apart, and every path
follows its layer through each via, which the layer comparison of the
metal-only change also uses. The version-3 rewrite
(``tests/cases/revision_set_bit.py``) and the bad inputs
(``tests/cases/revision_faults.py``) read and write the regular form. Two
bad inputs are new: bit 31's link routed instead of fixed, and the ECO
stage's DEF, whose revision wiring is still special.

2 Trials on the working build
=============================

The trials ran on a build of commit 7aee8a1 in the working checkout, made
from an empty build folder, with the final stage run again at b316b1e.

- The sign-off command's parasitics check alone (``--only parasitics``)
  on the converted final DEF passed 3 of 3 corners. On the same DEF with
  the special wiring kept and a routed copy added beside it, it passed as
  well, but the extractors then gave bit 29 a network with a floating
  piece beside the one from tie to buffer, and 1.92 fF (the command's)
  and 2.13 fF (the flow's) against 1.01 fF (the flow's) from the regular
  wiring alone. That form was not kept.
- The flow's own extraction of the converted DEF gives each link net one
  network from the tie to the buffer's A, 1.15 fF (bits 28, 30 and 31)
  and 1.01 fF (bit 29) at the slow corner.
- The GDS streamed from the ECO stage's DEF (special wiring) and the one
  streamed from the final DEF (regular wiring) were compared flat over the
  revision group, 50 by 20 um: Metal1, Via1, Metal2, Via2 and Metal3 are
  the same, with an XOR area of 0. This comparison is a one-off probe and
  not part of the flow.

3 Run
=====

``make signoff`` ran in a fresh clone of commit b316b1e with an empty build
folder and an empty HOME. It rebuilt the design from synthesis to the
sealed and filled GDS and ran the sign-off command with ``--record`` (run
``signoff_2_0_links``) with the project's own scripts on the final netlist
beside it. No ``--release`` run was made. The final DEF of the clone is
byte for byte that of the working build.

The clone's folder had no locked limits beside it, so its lock check was
not applicable. The lock check run alone (``--only lock``) in the working
checkout, whose locked files are those of b316b1e, passed.

The lines of ``make signoff`` follow.

.. code-block:: text

   synth: pass, 10 s
   floorplan: pass, 1 s
   grid: pass, 0 s
   scan: pass, 3 s
   place: pass, 9 s
   cts: pass, 71 s
   route: pass, 54 s
   eco: pass, 47 s
   finish: pass, 29 s
   gds: pass, 190 s
   handoff: pass, 265 s
   handoff-release-faults: pass, 8 s
   views-check-faults: pass, 6 s
   gds-check-faults: pass, 5 s
   atpg-coverage: pass, 1 s
   pattern-sim: pass, 87 s
   pattern-sim-faults: pass, 266 s
   atpg-bad-inputs: pass, 0 s
   equiv-final: pass, 55 s
   equiv-test-mode-fail: pass, 84 s
   scan-en-endpoints: pass, 3 s
   scan-en-endpoints-fault: pass, 1 s
   check-clocks: pass, 3 s
   check-wire-layers: pass, 4 s
   check-floorplan-final: pass, 2 s
   check-spares: FAIL, 9 s
   check-spares-faults: pass, 23 s
   check-revision: pass, 11 s
   check-revision-faults: pass, 136 s
   revision-metal-change: pass, 68 s
   scan-shift: pass, 7 s
   scan-shift-fault: pass, 7 s
   reset-x: pass, 11 s
   reset-x-fault: pass, 3 s
   bist-sim: pass, 20 s
   tap-sim: pass, 1 s
   tap-sim-bad: pass, 2 s
   tap-faultsim: pass, 9 s
   tap-faultsim-bad: pass, 13 s
   tap-sim-faults: pass, 16 s
   tap-sim-faults-bad: pass, 10 s
   bist-pattern-sim: pass, 7 s
   bist-pattern-sim-bad: pass, 16 s
   sdf-sim: pass, 1728 s
   signoff run hualpen_tsc_2: SIGNOFF OPEN hualpen_tsc_2 (not signed off):
       27 passed; open: routing; not applicable: lock, frozen, rebuilt,
       levels, faults, record, 6330 s
   make signoff: FAIL, summary in build/signoff/make_signoff.log

``check-spares`` fails by design on the spare area, 3.17% against the cap
of 1.5%, which stays open. The revision lines were the following.

.. code-block:: text

   CHECK version read from the layout 2 (0010), expected 2
   CHECK Metal2: 5 of 567558 shapes differ        (version 3 against version 2)
   CHECK version read from the layout 3 (0011), expected 3

The five Metal2 shapes are the link of bit 28 in its old column, the two
parts of its A stub and, in the new form, the link in the other column and
the A stub in one piece. Every other layer and every cell is the same.

4 Sign-off
==========

The parasitics check passed at every corner:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
         slow_1p08V_125C: 0 of 45155 loaded nets have no or partial parasitics
         typ_1p20V_25C:   0 of 45155 loaded nets have no or partial parasitics
         fast_1p32V_m40C: 0 of 45155 loaded nets have no or partial parasitics

The command's extraction gives the link nets 1.03 fF (bits 28, 30 and 31)
and 0.91 fF (bit 29). The one check left open is the top-layer row of
routing, listed in ``signoff/pending``, which reports the 35 bond-pad
ports on TopMetal2 as on every earlier layout; ``make check-wire-layers``
stands in for it. DRC (main, extra and density rules) and LVS are clean,
and antenna, electrical and slack pass.

Every figure that the command recorded equals that of
``signoff_2_0_mends`` but the wire length, 3.16305e6 um against
3.16299e6 um, which now counts the revision paths (53 um in all). Setup slack
is +0.943 ns (scan) and hold slack +0.078 ns, power 92.88 mW, 35,274
synthesized instances and 117,928 timed endpoints. The figures of the own
scripts are those of ``signoff_2_0_mends`` as well: ``scan_en`` hold
8,595 of 8,595 endpoints, worst +0.644 ns; chains of 1,071 to 1,072
flops; 104 spare groups, farthest logic cell 190.1 um; stuck-at test
coverage 95.32% with 1,876 patterns and 2,015,096 cycles, 96.07% with the
TAP test; TAP test 424 cycles and IDCODE 0x275C0001 at ``tdo``; BIST
pattern 13,387 vectors; timed runs with 45,008 of 45,008 cells annotated
and no failed timing check. The mutants check passed below the release
bars, with 83.3% of all and 85% of control mutants by the design's own
bench alone. Survivor 25 still holds the tie-low net of ``u_rev28`` at 0,
its own value.

The row of ``runs/signoff.csv`` that this run rewrote is the wire length.

5 Continuous integration
========================

``.ci/run`` was rehearsed in a fresh clone of commit 34febe1, the commit of
this record's figures, with an empty HOME and a bare environment: every
step passed, and ``make ci`` took 461 s. The commit that adds this section
changes only the record.
