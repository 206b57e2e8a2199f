.. ==========================================================================
.. drc_extra.rst    The kit's extra DRC rule set on the release layout
.. ==========================================================================

==============================
Run record: drc_extra
==============================

1 Run
=====

The release sign-off leaves the kit's extra rule set out for a design of
this size, and a first run of the kit's deck with that set, on the layout of
``signoff_2``, was stopped after two hours with no result. ``make
gds-drc-extra`` now splits the extra rule deck into four run-time copies.
Each holds the deck's own setup and layer derivations and a quarter of its
243 rule blocks (272 rules), and the copies run side by side on a private
copy of the GDS, one thread each. On a small layout with an NWell width
fault the split copies printed the same rule lines as the whole deck, and
the run failed on the fault (NW.a), as it must.

The run started at 18:56 on the GDS of ``closure_root``, whose content the
clean-checkout build of the release commit (``signoff_3``) reproduced
exactly (the DEF files have the same checksum, and KLayout's layout compare
found the two GDS files identical).

2 Result
========

Three of the four parts ended, and the fourth did not. Part 3 was ended
by the kernel for want of memory at about 20:08 (9.6 GB, while a whole
sign-off run and other simulations shared the machine), still in the deck's
layer derivations, so 75 of the 272 rules have no result. The run's own
summary therefore failed, as it must.

.. code-block:: text

   drc-extra: part 0 ended, 63 rules, deck count 0
   drc-extra: part 1 ended, 65 rules, deck count 0
   drc-extra: Pad.d1R                            63
   drc-extra: Pad.kR                            576
   drc-extra: part 2 ended, 69 rules, deck count 639
   drc-extra: 198 minutes
   drc-extra: part 3 did not finish (exit -9): 0 of 75 rules done
   drc-extra: FAIL: the extra rule set did not complete

The parts that ended took 178 to 198 minutes each, of which about two and a
half hours went into the deck's layer derivations before the first rule.
The slowest single steps seen there were the square-contact selection (7.5
minutes) and the enlargement of contacts inside Activ (34 minutes).
``make gds-drc-extra`` was then given ``--only`` to repeat one part, and
part 3 was started again alone at 22:16. It was still in the layer
derivations when this record was written, so it gives no result here.

3 Markers
=========

Of the 197 rules that ran, two reported markers, both recommended rules
(the suffix R), and no mandatory rule reported any.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Rule
     - Markers
     - Place and cause
   * - Pad.kR
     - 576
     - TopVia2 under the pad opening. The bond pad cell of the flow's
       platform (``bondpad_70x70``) carries 7,920 TopVia2 cuts under its
       own opening, and the markers come from that cell.
   * - Pad.d1R
     - 63
     - Activ within 11.2 um of a pad opening, recommended. The markers lie
       at the inner edge of the bond pads (x = 138 um on the west side),
       where the opening ends 2.1 um before the I/O cell and the I/O cell's
       own Activ begins 6 um inside it, about 8.1 um from the opening.

Both come from the kit's and the platform's pad cells as they are placed in
the ring, not from the core or the fill. Clearing them needs a bond pad
drawn without TopVia2 under its opening and about 3.1 um more between the
opening and the I/O cell, which changes the pad ring. That change was not
made for this release; the markers stand as recommendations against the
pad ring.

4 Not run
=========

The 75 rules of part 3 were not run to an end on this layout. The part holds
every fourth rule block of the deck, among them NW.d, NW.f, NBL.a and the
Activ:filler rules.

5 Retired
=========

From release 1.1 the project keeps no run of its own of the kit's decks.
``make gds-drc``, ``make gds-density`` and ``make gds-drc-extra`` and their
fault tests were removed, because the sign-off command's drc check runs the
kit's main and extra rules itself, in tiles, and its configuration of 1.1
leaves the extra rules in. Its result on the 1.1 GDS, all 863 rules with no
marker counted, is recorded in ``release_1_1.rst``, section 5, with what it
means for the two pad rules above.
