.. ==========================================================================
.. routed_extraction.rst    Parasitics of the routed layout at the pads
.. ==========================================================================

====================================
Run record: extraction at the pads
====================================

1 Run
=====

The routed and repaired layout was extracted with the router's own
extraction and the rules of the kit's flow platform, and timed at the slow
and fast corners in every mode.

2 Failure and cause
===================

The functional mode missed setup at the slow corner on ``tdo`` by 0.46 ns,
and the TAP's negative-edge registers came 1.8 ns after the others. Both
paths start at a clock port whose input was slow:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        2    1.855    2.351    1.818   51.818 v tck (in)
        1    0.020    0.199    2.310   54.128 v u_pad_tck/p2c (sg13g2_IOPadIn)

Each port net joins the port, the bond pad and the pad cell, and carries no
wire. The extraction put 1.52 pF on the pad cell's ``pad`` pin alone,
against the 0.22 pF that the pad's Liberty gives for that pin, so the board
driver of the constraints (``sg13g2_buf_4``) took 1.8 to 2.1 ns to charge
it. The open extractor gives these nets no parasitics beyond the pin loads,
and the sign-off command extracts with it.

3 Fix
=====

The routed stages are extracted by the open extractor
(``flow/extract.tcl``) with the same rules, scaled by 1.11 for the slow
corner and by 0.89 for the fast one, and the ECO and the reports read those
files.

The figures before and after are listed in the following table.

=====================================  ==================  ==================
Figure (functional mode)               Router extraction   Open extractor
=====================================  ==================  ==================
Port net ``clk``, capacitance          1.62 pF             pins only
Arrival at ``clk`` pad pin             2.14 ns             0.30 ns
Worst setup slack, slow                -0.458 ns (tdo)     +1.101 ns
``tdo`` setup slack, slow              -0.458 ns           +2.848 ns
Worst hold slack, fast                 +0.089 ns           +0.079 ns
``tck`` skew                           1.78 ns             0.34 ns
=====================================  ==================  ==================

4 Not checked
=============

The two extractions were not compared net by net. On the clock root net
the open extractor gives 0.041 pF at nominal against the router's 0.050 pF.
