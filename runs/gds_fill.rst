.. ==========================================================================
.. gds_fill.rst    Metal and Activ fill against the density rules
.. ==========================================================================

============================================
Run record: fill and the kit's density rules
============================================

1 Runs
======

The GDS was built by ``make gds`` (``flow/gds/stream.py`` and
``flow/gds/fill.py``) and checked with the kit's deck through its
``run_drc.py``, first on the density rules (``--density_only``) and then on
the main rules (``--mp 4 --no_density --disable_extra_rules``). Four
layouts were filled in turn:

1. the placed database with row fillers added by a scratch script, before
   routing existed,
2. the first routed database (run ``clock_trees_first`` of the run table),
3. the same routed database after the fix of section 3,
4. the routed database after the ECO (run ``routed_rebuild``), before and
   after the fix of section 5.

The seal ring comes from the kit's ``sealring.py`` at the die size, 3,182 um
square. Its metal lies from 25.0 to 36.4 um inside the die edge, and fill
keeps 5 um clear of its inner edge. The die has no fill inside the pad and
bond pad cells, within 10 um of a bond pad, or on Metal1 to Metal4 over a
memory.

2 Failures and causes
=====================

The first fill placed each metal tile inside a pitch cell, with a 3.6 um
square on a 4.6 um pitch (61% cover) as the largest tile. On the placed
database the density deck found Metal5 over its global maximum:

.. code-block:: text

   Metal5     Density % = 60.51%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M5.k'}

With tiles cut to 48% cover, the routed database then came out short on
Metal2. A sum over 200 um tiles (a scratch estimate, not the deck) gave
32.1% of Metal2 over the die, and 21.1% of Metal2 and 23.0% of Metal3 in the
800 um window over the correlator bank, against minimums of 35% and 25%. In
that window the routes cover only 11.9% of Metal2, but they are spread so
evenly that few gaps are wide enough for a tile. A tile inset in its pitch
cell needed a gap of 2.29 um for a 1 um square, while the rules ask only
1.84 um (the square and 0.42 um to metal on each side).

3 Fix
=====

Each tile is now placed at its own size, with the step set to the size plus
the tile space, so a 1 um square fits any gap of 1.84 um. Each smaller tile
fills what the larger left, 0.45 um clear of it, and the 250 um work tiles
keep the same 0.45 um between them. Metal2 takes denser tiles (3.6 um at
0.9 um, then 1.6 um and 1 um at 0.45 um), because it carries the fewest
routes of the signal layers. The other metals keep tiles of about 48%
cover.

The global densities that the deck printed before and after are listed in
the following table. The first column is the placed database with 61%
tiles, the second the first routed database after the fix, and the third
the routed database after the ECO (run ``routed_rebuild``) with the fill of
section 5.

==========  ===========  ===========  ===========  ==============
Layer       Placed       Routed       After ECO    Limits
==========  ===========  ===========  ===========  ==============
Activ       37.66%       38.16%       38.25%       35% to 55%
GatPoly     16.72%       16.77%       16.85%       at least 15%
Metal1      44.19%       42.38%       42.51%       35% to 60%
Metal2      41.38%       38.80%       38.85%       35% to 60%
Metal3      56.11%       48.69%       48.59%       35% to 60%
Metal4      57.36%       50.91%       51.44%       35% to 60%
Metal5      60.51%       52.43%       53.41%       35% to 60%
TopMetal1   52.92%       54.20%       54.15%       25% to 70%
TopMetal2   45.98%       46.12%       46.07%       25% to 70%
==========  ===========  ===========  ===========  ==============

After the fix the density deck reported no window and no global rule on
both routed databases. A run took 14 minutes on four threads and 19 to 27
minutes on two.

4 Main rules
============

The main rules ran on the fixed GDS in 104 minutes on four processes, the
angle table alone taking 55 of them. Every rule passed but two, whose
markers all lie in the kit's own cells. They are listed in the following
table.

======================  =======  ==========================================================
Rule                    Markers  Place
======================  =======  ==========================================================
``Pad.fR_M2``           445      where each bond pad meets its I/O cell
``Pad.fR_M3`` to TM1    55 each  the same, one marker a pad
``Pad.fR_TM2``          85       the same
``metal1_pin_Offgrid``  8,704    Metal1 pin shapes of the memories, 1,024 in each 1024x64
                                 and 512 in the 256x32, all inside their outlines
======================  =======  ==========================================================

Pad.fR is a recommended rule. The sign-off command reads the pads and the
memories as black boxes, notes the Pad.fR markers of the kit's bond pad and
does not see the pin shapes of a memory, so ``make gds-drc`` prints these
two rules and does not count them.

5 Fill spacing
==============

The fill space rules (M1Fil.b to TM2Fil.b, AFil.b, GFil.c) belong to the
deck's extra set, which ``make gds-drc`` leaves out. A check of the same
rules with KLayout's region operations in a scratch script, not the deck,
on the GDS of the routed database after the ECO found fill tiles
closer than the fill space, although every tile kept the space to its own
neighbours:

============  =======  ====================================================
Rule          Places   Cause
============  =======  ====================================================
M2Fil.b       127      tiles in two polygons of the fill region, 0.13 to
M3Fil.b       62       0.40 um apart where the gap between the polygons
M4Fil.b       15       was narrower than the tile space
M5Fil.b       6
TM1Fil.b      25       tiles on both sides of a work tile edge, 1.9 and
TM2Fil.b      29       2.6 um apart against 3.0 um
============  =======  ====================================================

Each tile must now fit the fill region with half the gap (0.45 um, or
3.05 um on TopMetal) around it, while the keep-out around drawn metal
shrinks by the same half gap. Tiles of two passes, polygons or work tiles
then keep the whole gap, and a 1 um square still fits a gap of 1.84 um. The
same region check found no fault after the change, on every fill rule of
the extra set that names a width, a space or a distance to drawn shapes.

6 Sign-off command
==================

A whole run of the sign-off command on the GDS of the routed database after
the ECO, with the fill before section 5, passed ``drc`` and ``lvs``:

.. code-block:: text

   drc   gds/wires pass, gds/cells pass, ran 591 KLayout rules, density
         not counted: 750 markers inside black boxes, where a bond pad meets its I/O cell
   lvs   compared 237081 instances, 43940 nets and 39 ports; opens, shorts, ports, devices pass

Its configuration leaves out the extra rules (``decks.extra_rules = false``),
so the fill spacing faults of section 5 went unseen there.

7 Kit DRC on the clean rebuild
==============================

``make gds-drc HANDOFF_THREADS=4`` ran the kit's deck, main rules without
the extra set, on a copy of the GDS that ``signoff_2`` rebuilt from a clean
checkout. It took 106 minutes and ended clean, with the two rules of
section 4 printed and not counted.

.. code-block:: text

   drc: 1 reports, 591 rules with a category
   drc: Pad.fR_M2                     445  noted, not counted
   drc: metal1_pin_Offgrid           8704  noted, not counted
   drc: total                           0
   drc: clean

8 Not checked
=============

The extra rule set of the deck itself, the kit's LVS and the antenna deck
were not run on these GDS files. The extra rule set ran later on the release
layout, as ``drc_extra.rst`` records. The density of the Activ and GatPoly
layers depends on the row fillers, which carry about 28% of each, so a
change to decap cells or to the fill cell list must be followed by a new
density run.

9 Retired
=========

The runs of the kit's deck in sections 4 and 7 were made with ``make
gds-drc``, which release 1.1 removed with the other own runs of the kit's
decks. The sign-off command's drc check stands for them. On the 1.1 GDS it
ran the main and the extra rules, the fill rules of section 5 among them,
and counted no marker (``release_1_1.rst``, section 5).
