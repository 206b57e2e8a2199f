.. ==========================================================================
.. scan_chain_heads.rst    Scan chain heads against the input budgets
.. ==========================================================================

=================================
Run record: heads of scan chains
=================================

1 Run
=====

The flow was run through placement on a netlist synthesized from the RTL of
the working tree with ``tools/synth.tcl`` (35,265 cells, 8,570 flops
scanned), and timed at the slow corner with estimated parasitics and ideal
clocks in the functional mode.

2 Failure and cause
===================

The first stitching took the first flop of each chain from its group by
location alone. Worst setup slack was -32.19 ns, and the worst paths all
ended on the SCD pin of a chain head:

.. code-block:: text

   afe_sdata[3] (input port clocked by afe_sclk)   15.500  input external delay
   .../g_acc[4].u_acc/acc[1]$_DFF_PP0_/SCD         17.274  data arrival time
                                                    -8.326  slack (VIOLATED)

A head's SCD pin is a second load of the scan-in pad, so it inherits the
pad's functional input delay (15.5 ns on the AFE clock, 40 ns on tck for
``tdi``) against a core register. The check of SCD in the cell library has
no condition on SCE, so case analysis of ``scan_en`` does not remove it.

Timing-driven global placement also buffered ``scan_en`` on its own before
the stitching could build the enable tree, so the first placement now
optimizes wire length only.

3 Fix
=====

Each chain now starts on the flop that already takes its scan-in pad on D
(the AFE input registers and the SPI synchronizers), which joins the
chain's group in exchange for the group's nearest flop. The functional input
budget then covers the scan path as well. ``tdi`` feeds only the TAP, whose
flops are not scanned, so chain 7 has no such flop.

The figures before and after the fix are listed in the following table.

=========================================  ==========  ==========
Figure (functional mode)                   Before      After
=========================================  ==========  ==========
Worst setup slack                          -32.19 ns   -41.92 ns
Worst slack of the AFE chain heads         -8.33 ns    met
Failing endpoints                          several     1 (chain 7 head)
Worst slack without the ``tdi`` path       -8.33 ns    +0.74 ns
Lockup latches                             3           5
=========================================  ==========  ==========

4 Scan-in gate for tdi
======================

The remaining failure was ``tdi`` to the head of chain 7, timed from the
40 ns TAP input budget into a ``clk_core`` register. The SCD check of the
scan flop has no condition on SCE, so case analysis of ``scan_en`` cannot
remove it, and an exception would hide a real crossing. The stitching now
takes ``tdi`` into chain 7 through an AND gate with ``test_mode``. The
functional and BIST modes hold ``test_mode`` low by case analysis, so the
path is constant there, and the scan modes time it against ``clk_scan``.

The figures of the run after this change are listed in the following table.

=========================================  ==========  ==========
Figure (slow corner, ideal clocks)         Before      After
=========================================  ==========  ==========
Worst setup slack, func                    -41.92 ns   +0.91 ns
Worst setup slack, mbist                   -41.92 ns   +0.91 ns
Total negative slack, func                 -41.92 ns   0.00 ns
Worst hold slack, before the clock tree    -0.16 ns    -0.15 ns
Scan-in gates                              0           1
=========================================  ==========  ==========
