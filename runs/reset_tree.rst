.. ==========================================================================
.. reset_tree.rst    Synchronized core reset against its recovery budget
.. ==========================================================================

=========================
Run record: reset tree
=========================

1 Run
=====

The clock stage was run with the clock trees of ``runs/clock_trees.rst``
and timed at the slow corner in the functional mode with propagated clocks
and placement estimates.

2 Failure and cause
===================

Worst setup slack was -1.37 ns, on the recovery checks of bank registers:

.. code-block:: text

   u_core/u_clk_rst/u_sync_core/u_stage2/CLK (sg13g2_sdfrbpq_1)           2.718 ^
   u_core/u_clk_rst/u_rst_mux_core/u_mux/X (sg13g2_mux2_1)        0.184   3.242 ^
   rebuffer3178/X (sg13g2_buf_4)                                  0.159   3.400 ^
   ... 48 more buffers ...
   u_core/.../g_acc[1].u_acc/hold[19]$_DFF_PN0_/RESET_B                  13.110
                                                                 -1.372   slack (VIOLATED)

Placement left the synchronized reset of its 8,549 loads as a chain of
1,949 repair buffers, up to 46 deep, which already took 8 ns of the 9.7 ns
budget with ideal clocks. Repair after the tree buffered it further against
switching neighbours, which no limit asks for, to 2,244 buffers and 53
levels.

3 Fix
=====

The clock stage takes every buffer off the reset net and builds a tree of
clusters of eight by location (``sg13g2_buf_4`` at the leaves,
``sg13g2_buf_16`` above), level by level up to the reset mux, and keeps it
from later repair. The tree has 1,069 leaf buffers and three levels above
them.

The figures before and after the fix are listed in the following table.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
Reset tree buffers                  2,244            1,223
Buffers from the mux to a load      up to 53         4
Worst setup slack, estimated        -1.37 ns         +1.09 ns
Worst setup slack, extracted        not run          +1.10 ns
==================================  ===============  ===============

4 Not checked
=============

The interface reset (``rst_if_n``, 25 loads) keeps the tree that repair
gave it.

5 Root buffer
=============

The stages rebuilt for the 8 pF load of the three-state pads (run
``closure_layout``) gave a netlist with 27 more cells, and the top branches
of the reset tree came out in other places. ``signoff run --only
electrical,slack,routing`` on that layout then failed on the reset mux:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_core/u_clk_rst/u_rst_mux_core/u_mux/X 342.4 fF (at most 300)

The mux stands beside the clock pad in the southwest corner and drove the
three top branches at the centres of their clusters, so most of the load was
the wire out to them. The clock stage now puts one ``sg13g2_buf_16`` beside
the mux as the root of the tree, which gives five levels from the mux to a
load. Run ``closure_root`` rebuilt the stages from the clock tree on and
passed the same checks, as listed in the following table.

=================================  ================  ================
Figure                             closure_layout    closure_root
=================================  ================  ================
Reset mux output load, slow        342.4 fF          within 300 fF
Electrical items passed            29 of 37          all
Worst setup slack, slow, func      +1.006 ns         +1.031 ns
Worst setup slack, slow, scan      +1.112 ns         +0.975 ns
Worst hold slack, fast             +0.086 ns         +0.083 ns
=================================  ================  ================
