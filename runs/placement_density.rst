.. ==========================================================================
.. placement_density.rst    Cell density after placement and its reason
.. ==========================================================================

==================================
Run record: placement density
==================================

1 Question
==========

The routed picture shows the standard cells in the spine, in the macro
channels and at the north edge, and the south third of the core nearly
empty. The record shows the density of the placement and whether a lower
target density would shorten the sample broadcast or the result drain.

2 Run
=====

The layout is ``closure_layout`` of the run table, the stages rebuilt from
synthesis after the board loads changed (commit f930db9). Global placement
ran at a target density of 0.60. ``make density-map`` counted the
standard-cell area of the placed database (fillers and macros left out) in
60 by 60 bins over the core and drew the following picture, in which bins
mostly under a macro are grey and the colour runs from blue (empty) through
green and yellow (60%) to red (100%).

.. image:: placement_density.png
   :width: 360

The density of each third of the core, as cell area over the area not under
macros, is listed in the following table.

=========  ======  ======  ======
Third      West    Spine   East
=========  ======  ======  ======
North      12.7%   20.7%   13.6%
Middle     26.9%   58.9%   27.3%
South      1.5%    22.0%   1.1%
=========  ======  ======  ======

Over the whole core the cells take 22.9% of the area not under macros.

3 Reading
=========

The bank region holds 23,909 of the 35,354 synthesized cells at the target
density, and the rest gather where their nets go: the wrappers in the
channels between the macro pairs, the permutation memory, code generator
and row serializer at the north edge, and the TAP, BIST sequencer and reset
logic at the south end of the spine. No unit has its pins in the south
third, so the placer leaves it empty.

Routing is tightest in the spine but not short of resources. The global
route of the same layout reported the following lines.

.. code-block:: text

   Metal2         1129570         92452            8.18%             0 /  0 /  0
   Metal4         1322433        112913            8.54%             0 /  0 /  0
   Total          7181797        430001            5.99%             0 /  0 /  0
   Tightest area (1166.4, 1180.8) (1195.2, 1209.6) um: 105% of what detailed
   routing can fill; 0.0% of the die is above 100%.

The tightest area lies at the west edge of the bank region, where the
samples enter. The static drop is nearly flat over the core. In the
sign-off run ``signoff_2`` the worst drop of each third lay between 4.3 and
5.1 mV on VDD and between 5.9 and 6.6 mV on VSS, against 24 mV (2%) per rail.

4 Decision
==========

The density stays at 0.60. The bank region fixes where the accumulators
are, so a lower target would not spread them. It would spread the logic
around them: the sample-buffer read registers in the west channels and the
frame engine and wrappers to the east would move away from the bank's edges
and from their macro pins. Both the sample broadcast and the result drain
would then get longer, not shorter. The drop and the routing give no reason
to spread either. No layout was run at another density.
