.. ==========================================================================
.. release_check.rst    Sign-off run with the release bars
.. ==========================================================================

=================================
Run record: release_check
=================================

1 Run
=====

``signoff run signoff/hualpen_tsc.toml --release -j 8`` was run once on the
layout that ``signoff_2`` built, with the BIST bench of commit eec56fd. At a
release nothing may stay open, and only the design's own bench counts for
coverage and mutants. The run took 61 minutes. The clone stood outside the
project's usual place, so the lock check had nothing to compare with.

2 Result
========

The verdict was SIGNOFF FAIL, with 26 checks passed and three failed. The
failed checks are exactly the three items of ``signoff/pending``, and the
release bars found nothing else. The record check passed all 18 figures
against ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   25 of 37 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL hualpen_tsc (not signed off): 26 passed; failed: mutants,
         routing, electrical; not applicable: lock, frozen, rebuilt, levels,
         faults

Coverage passed at the release bar on the design's own bench (98.8% of
lines and 96.4% of branches). The mutants check at a release counted the
design's own bench alone, and the three mutants that the BIST bench
catches survived there, as the pending row ``release_mutants`` states.
