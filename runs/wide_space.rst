.. ==========================================================================
.. wide_space.rst    Space beside wide lines: the core ring and its check
.. ==========================================================================

===============================
Run record: wide_space_2_0
===============================

1 Finding
=========

The kit's layout rule TM2.bR (SG13G2 Layout Rules, section 5.25) asks for
5.0 um of space beside a TopMetal2 line wider than 5.0 um wherever the two
run side by side for more than 50.0 um. The core ring had its VDD and VSS
lines on TopMetal2, each 10 um wide, 4 um apart along the south and north
sides of the core, 2,473.76 um long. That is two gaps under the rule, with
their centres at (1590.96, 352.44) and (1590.96, 2826.54).

The sign-off command's drc check runs the kit's deck with the recommended
rules, and the deck's TM2.bR found neither gap. The deck checks each of
the rules for the space beside a wide line (M1.e, M1.f, Mn.e, Mn.f and
TM2.bR) as a two-layer separation check of the layer against its own wide
part, in KLayout's default shielded form. A wide line's edge then lies on
an edge of the layer as well, and that coincident edge shields every
neighbour, so the check finds no gap between two wide lines. It still
finds a narrow line beside a wide one (section 4).

2 Change
========

Commit 920f4b8.

- ``flow/settings.tcl``: the ring spacing is 5.0 um (was 4.0 um) on both
  ring layers. The inner ring line stays where it was, and the outer line
  moves 1 um out. The flow was run again from the floorplan stage; final
  DEF ``65b117dd3435910f...``.
- ``signoff/rules/wide_space.drc``: an own KLayout script that the
  sign-off command runs with its drc check (``[decks] own`` of
  ``signoff/hualpen_tsc_2.toml``); each marker is an item
  ``own/wide_space/RULE``. It checks the eleven rules named in its header,
  M1.e and M1.f on Metal1, Mn.e and Mn.f on Metal2 to Metal5, and TM2.bR,
  with the kit's values, in the transparent form, and writes one merged
  marker for each gap.
- ``tests/cases/wide_space_cases.py`` writes 45 layout cases, four or five
  for each rule: under the space (one marker), exactly at the space, a
  parallel run of exactly the rule's run, lines of exactly the rule's
  width (no marker), and for TM2.bR a 2 um line beside a wide one (one
  marker). ``tests/wide_space_test.py`` runs the script on them and fails
  on a missing category, a missing or extra marker, or a marker outside
  its case's gap.
- ``make wide-space-cases`` runs that test. ``make
  wide-space-cases-shielded`` runs it on a copy of the script without the
  transparent option, which must fail. Both are own scripts of ``make
  signoff`` and one step of ``make ci``.

3 Runs
======

All on this machine, KLayout 0.30.8, on the GDS that ``make gds`` streams
and fills from the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Old GDS (ring 4 um)
     - New GDS (ring 5 um)
     - Time
   * - Own script, TM2.bR
     - 2 markers, at the two gaps of section 1
     - 0
     - 170 s each
   * - Own script, the ten Metal1 to Metal5 rules
     - 0
     - 0
     - (same run)
   * - Kit's deck, table ``topmetal2`` with the recommended rules, deep
     - no marker
     - no marker
     - 141 s, 169 s
   * - Kit's deck, table ``topmetal2``, flat
     - no marker
     - not run
     - 875 s

On the cases, the script gave the 12 expected markers, each in its gap,
and no other (``make wide-space-cases``: PASS, 45 cases). The shielded
copy gave 11 faults, ``under: 0 markers, 1 expected`` for every rule,
and found only the TM2.bR case of a narrow line beside a wide one
(``make wide-space-cases-shielded``: the test failed, as it must).

4 Not run
=========

- No whole sign-off run (``make signoff``) was made on the new layout.
  The figures of the README name runs of the layout before this change,
  whose core ring differs; the new layout's figures are in section 5 as far
  as they were measured.
- The sign-off command has not yet run the own script inside its drc
  check; its items ``own/wide_space/RULE`` were not seen in a report.
  ``signoff validate`` reads the configuration with it as valid.
- The kit's other recommended and mandatory rules were not searched for
  the same fault beyond the eleven rules of the script.

5 Timing of the new layout
==========================

Run ``wide_space_slack``: ``signoff run signoff/hualpen_tsc_2.toml --only
slack,electrical`` on the working build of 920f4b8, 6 jobs.

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 155 s
   PASS  slack        84 of 84 items passed, 156 s
   figures: period_ns=9.708 setup_slack_ns=0.94349 hold_slack_ns=0.078256
   SIGNOFF PARTIAL hualpen_tsc_2 (not signed off): 2 passed

Worst setup slack +0.943 ns and hold slack +0.078 ns equal those of
``signoff_2_0_links`` on the layout before the change.

``runs/routed.png`` and ``runs/spares.png`` are drawn from the final DEF
of this build (``make routed-picture``).

6 Continuous integration
========================

Run ``ci_rehearsal_wide_space``: ``.ci/run`` in a clean clone of 920f4b8
with an empty HOME and build folder, on this machine: 11 steps passed, 0
failed, ``wide-space`` among them (10 s); ``make ci`` took 493 s. The
commit after it changes only documents, records and pictures.
