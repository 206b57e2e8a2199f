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

4 Open
======

The remaining failure is ``tdi`` to the head of chain 7, timed from the
40 ns TAP input budget into a ``clk_core`` register. The path exists only
while ``scan_en`` is high, so the functional and BIST constraints need an
exception for it, with its reason. Until the constraints have one, the
functional and BIST modes show this endpoint at about -42 ns.
