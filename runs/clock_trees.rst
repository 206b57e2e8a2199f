.. ==========================================================================
.. clock_trees.rst    Clock trunks, leaf trees and their skew
.. ==========================================================================

=========================
Run record: clock trees
=========================

1 Runs
======

The clock stage was run on the placed chip of the build/synth netlist. The
figures come from ``flow/clock_report.tcl`` at the slow corner in the
functional mode, from placement estimates unless marked as extracted, and
count from the pad pin of each clock's pad.

The first trees had a root buffer next to the ``clk`` pad, a trunk of
``sg13g2_buf_16`` cells every 400 um to the centre of the bank region, and
one tree from there over all 3,126 loads of the core root. The trees behind
the clock gates were built on their own and were not balanced against it.
The latest bank registers reached 5.8 ns, with 5.5 ns of skew.

2 Failures and causes
=====================

Building the gated trees first, so that the tree above them counts their
delay, still left 1.2 ns of skew. The bank registers behind
``u_gate_bank`` were the late ones:

.. code-block:: text

   clkbuf_leaf_3_clk_core_trunk_6_out/X (sg13g2_buf_8)         0.303   3.249 ^
   u_core/u_corr_bank/u_gate_bank/u_gate/GCLK (sg13g2_slgcp_1)  0.739   3.988 ^
   clkbuf_0_u_core_u_corr_bank__0121_/X (sg13g2_buf_16)        0.406   4.394 ^
   ...
   u_core/u_corr_bank/g_group[6].u_group/drain_sum[17]$_DFF_PN0_/CLK     5.321

The first buffer of that tree stood at (882, 1729) um, in the gap between
``u_samp1`` and ``u_samp2``, 625 um west of its gate at (1507, 1582). The
legalizer keeps every cell that is not a member of ``bank_group`` out of the
bank region, so all 1,470 buffers that the tree builder made for bank
registers were pushed outside the region, and the weak gate output drove
0.11 pF with a 0.71 ns edge.

Three smaller causes showed once that was mended:

- The memories' clock pins came 0.4 ns before the registers, because the
  tree builder counts the macros' own clock delay. The plan gives the
  memories no clock advance.
- The TAP's negative-edge registers hang on a clock inverter, whose branch
  the tree builder left out of its balance, 0.6 ns late.
- ``clk_if`` reaches its registers 0.9 ns before the core tree, because its
  trunk is short beside the divider, and 0.4 ns earlier still in test mode,
  where the divider is bypassed.

3 Fixes
=======

Each buffer whose loads are all members of the bank group now joins the
group at the centre of its loads, from the leaves up, before every
legalization (``join_bank_group`` in ``flow/session.tcl``). The first buffer
of each gated tree is moved beside its gate. The memories' clock pins are
padded with buffers to the registers' mean, the clock inverter takes its
clock from the tree's root at four times the drive, and ``tck`` has a root
buffer of its own beside its pad. The test input of the clock mux is
delayed by as much as the divider's clock-to-output, and the interface
trunk is padded to the core tree's mean arrival. The trunks are pairs of
``sg13g2_inv_16`` at most 600 um apart (six over the 2.4 mm to the core
root), which reach the core root 0.23 ns sooner than the buffer trunk.

The figures before and after the fixes are listed in the following table.

======================================  ==================  ==================  ================
Figure (slow corner, from the pad)      Gated trees first   Before the group    Final, extracted
                                                            fix
======================================  ==================  ==================  ================
``clk_core`` earliest                   2.77 ns             2.56 ns             2.12 ns
``clk_core`` latest (insertion)         3.98 ns             3.58 ns             2.43 ns
``clk_core`` skew                       1.21 ns             1.02 ns             0.31 ns
``clk_if`` mean against ``clk_core``    -1.22 ns            -0.13 ns            +0.02 ns
``clk_if`` skew                         0.74 ns             0.04 ns             0.22 ns
``tck`` skew                            0.67 ns             0.66 ns             0.34 ns
``clk_scan`` skew (shift mode)          not run             not run             0.31 ns
======================================  ==================  ==================  ================

The limits are 3.5 ns of insertion, 0.6 ns of skew for each clock and
0.3 ns between the two trees. The final clock stage has 1,463 tree buffers
and 66 cells of its own structure (root buffers, trunks and padding).

4 Not checked
=============

The skew that sign-off judges at port registers was run once on this
layout (``runs/routed_final.rst``). The clock-pin slew limit at the typical
corner rests on the sign-off run alone.
