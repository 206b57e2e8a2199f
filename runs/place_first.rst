.. ==========================================================================
.. place_first.rst    First placement of the synthesized chip
.. ==========================================================================

====================================
Run record: first placement
====================================

1 Run
=====

``make place layout-reports`` was run on the netlist of ``make synth``
(35,266 cells, 8,569 flops scanned). The outline was derived from
that netlist as the floorplan script describes.

The outline figures of the run are listed in the following table.

================================  ====================
Figure                            Value
================================  ====================
Standard-cell area, synthesized   690,365 um2
Area gained by scan               124,381 um2
Routed estimate (x 1.15)          936,957 um2
Macro area                        2,161,058 um2
Core                              2,441.28 x 2,441.88 um
Die                               3,182 x 3,182 um
Bank region                       819.8 x 1,050.8 um
Utilization after placement       50.9 %
================================  ====================

The die is larger than the plan's 3,000 um because the pad ring takes
370 um on each side: 70 um to the seal ring, the 70 um bond pad, the
180 um pad cell and 50 um for the core ring.

2 Timing
========

Timing was reported at the slow corner with estimated parasitics and ideal
clocks. Both modes read the same mission constraints and give the same
figures, which are listed in the following table.

======================================  ===========  ===========
Figure                                  func         mbist
======================================  ===========  ===========
Worst setup slack                       -41.67 ns    -41.67 ns
Total negative slack                    -41.67 ns    -41.67 ns
Worst setup slack without ``tdi``       +1.08 ns     +1.08 ns
Worst hold slack (before the tree)      -0.16 ns     -0.16 ns
======================================  ===========  ===========

The only failing endpoint is the head of chain 7 behind ``tdi``, described
in the record of the scan chain heads. The worst functional paths are the
memory reads into the output registers of the wrappers:

.. code-block:: text

   u_core/u_samp0/u_macro/A_DOUT[56]   7.722   7.722 ^
   max_cap5379/X (sg13g2_buf_1)        0.237   7.959 ^
   u_core/u_samp0/dout[56]$_DFF_PN0_/D         7.962   data arrival time
                                        1.080   slack (MET)

Design repair put a buffer between a memory output and its register for the
capacitance limit of the macro pin. The register stands outside the 20 um
halo, so the wire adds load that the plan did not count.

3 Checks
========

``make check-layout check-floorplan`` passed: macros fixed, on the grid and
apart, every supply pin on its net, eight chains of 1,071 and 1,072 flops
with five lockup latches, and the pad ring and memory columns as planned.
``make check-constraints`` first failed in the functional and BIST modes on
nine endpoints that the timer lists as unconstrained: the three forwarded
clock outputs, and the D and SCD pins of the first stages of the three SPI
synchronizers, which head chains 4 to 6. The clock outputs are sources of
generated clocks, and the SPI pins are bounded by ``set_max_delay`` alone.
The early run of the sign-off command on the placed DEF passed its
``constrained`` check (33 items) on the same constraints, so the project's
check now counts neither kind, and passes in all four modes. It still fails
on a name that matches nothing and on an output left with no budget
(``tests/cases/sdc_faulty``).

The early run gave SIGNOFF PARTIAL with ``lock``, ``exceptions``, ``sdc``
and ``constrained`` passed.

4 Equivalence
=============

``make equiv`` was run with a reference and work folder under the layout's
build folder on three netlists of the flow. The floorplan netlist was proved
equal to the RTL. The netlist of the scan stage, and so the placed one, was
not: 845 registers found no partner and the scan-out pads differed first.

The floorplan and scan netlists connect every flop's D, CLK, RESET_B and Q
to the same nets, so the difference lies in the scan pins. The proof holds
``scan_en`` and ``test_mode`` at 0 on the ports, but it treats the pads as
boxes compared at their pins, so the constant stops at the pad and the
``p2c`` net of ``scan_en``, which now drives every SCE pin, is free. The
constants must also hold the ``p2c`` pins of the ``scan_en`` and
``test_mode`` pads, in the equivalence job.

5 Not run
=========

The clock tree, routing, extraction, DRC, IR drop and a full run of the
sign-off command were not run on this placement.
