.. ==========================================================================
.. route_layers.rst    Global route capacity by layer
.. ==========================================================================

===================================
Run record: routing layer capacity
===================================

1 Run
=====

The routing stage was run on the first clock stage, with signals on Metal1
to Metal5, clock trunks on Metal3 to Metal5 and the global-route cuts that
the closing notes give for IHP at size (0.65 on Metal2, 0.5 on Metal3, 0.15
above), with 0.9 on Metal1, which carries the pins.

2 Failure and cause
===================

Global routing ended with an overflow of 2,267 tracks, which the final
congestion report split as follows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal1           93638          7712            8.24%             8 /  0 / 1589
   Metal2          470878         86604           18.39%             0 /  5 / 88
   Metal3          883678        132115           14.95%             3 /  0 / 534
   Metal4         1140827        149516           13.11%             0 /  2 / 16
   Metal5         1986204        141973            7.15%             1 /  0 / 40

Detailed routing still closed with no violation in 70 s. The die uses 11%
of its tracks, and the congestion map has no crowded area but the mouths of
the memory channels on the west side of the bank: the gap between
``u_samp1`` and ``u_samp2`` at (1145, 1700) um held 51 horizontal wires on
a capacity of 23, and the channel of ``u_samp0`` and ``u_samp1`` and its
mouth at (1166, 1181) um were the tightest areas. The samples enter the bank
there, as the plan lays out. The Metal1 overflow came from pin access
alone, since Metal1 kept a tenth of its tracks.

3 Fix
=====

The cuts serve the speed of detailed routing on a crowded Metal2, and this
die is not crowded, so they were lowered one layer at a time at global
route. After the final clock stage, 2 tracks on Metal4 at the mouth of the
``u_samp0`` channel remained with a cut of 0.1 there, and a cut of 0.05
cleared them.

The global-route overflow for each set of cuts is listed in the following
table.

====================================================  ==========  ==============
Cuts on Metal1 to Metal5                              Overflow    Clock stage
====================================================  ==========  ==============
0.9, 0.65, 0.5, 0.15, 0.15                            2,267       first
0.5, 0.65, 0.5, 0.15, 0.15                            400         first
0.5, 0.5, 0.3, 0.15, 0.15                             48          first
0.4, 0.3, 0.2, 0.1, 0.1                               29          first
0.2, 0.3, 0.2, 0.1, 0.1                               10          first
0, 0.3, 0.2, 0.1, 0.1                                 0           first
0, 0.3, 0.2, 0.1, 0.1                                 2           final
0, 0.3, 0.2, 0.05, 0.1                                0           final
====================================================  ==========  ==============

With the last cuts, detailed routing of the final clock stage closed with no
violation in 36 s, and its antenna pass added 5 diodes. The check of the
antenna rules then found no violation.

4 Rebuild after the row serializer change
=========================================

The row serializer was rewritten with constant slices, and the chip was
rebuilt from synthesis. Global route then left one vertical Metal2 edge a
track over its adjusted capacity, among the accumulators of bank group 0
at about (1,166, 1,202) um, with free physical tracks (GRT-9010). The
cells there are bank group 0's accumulators, with a few scan-enable
buffers and SRAM-wrapper delay cells passing through.

The overflow of the rebuild for each Metal2 cut is listed in the following
table. The other cuts stayed at 0, 0.2, 0.05 and 0.1.

=================  ==========  ========================================
Metal2 cut         Overflow    Result
=================  ==========  ========================================
0.3                1 track     stopped before detailed routing
0.25               1 track     stopped before detailed routing
0.2                0           routed with no violation, 0 antenna faults
=================  ==========  ========================================

The timing of the rebuilt and extracted chip (run ``routed_rebuild``) is
listed in the following table.

==============  ============  ============  ============  ============
Mode            Setup slow    Hold slow     Setup fast    Hold fast
==============  ============  ============  ============  ============
func            +1.123 ns     +0.234 ns     +3.895 ns     +0.073 ns
mbist           +1.123 ns     +0.234 ns     +3.895 ns     +0.073 ns
scan_shift      +1.371 ns     +0.324 ns     +2.768 ns     +0.073 ns
scan_capture    +1.371 ns     +0.234 ns     +2.768 ns     +0.073 ns
==============  ============  ============  ============  ============

5 Not checked
=============

The runs with the larger cuts were not routed in detail except the first.
Soft blockages at the channel mouths, which the placement stage could add,
were not tried.
