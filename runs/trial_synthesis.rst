.. ==========================================================================
.. trial_synthesis.rst    Trial synthesis and the choice of ACC_PER_PASS
.. ==========================================================================

=======================================
Run record: trial synthesis
=======================================

1 Run
=====

The whole chip was synthesized from the RTL with ``make synth`` (script
``tools/synth.tcl``, slow corner, 9.708 ns) at both useful values of
``ACC_PER_PASS``. The log excerpts are kept in ``tools/logs/``.

2 Cell count by unit
====================

The cells of each unit are listed in the following table. The totals hold
the 55 pads and the nine macros.

=========================  ===========  ==========
Unit                       128          64
=========================  ===========  ==========
corr_bank                  23,898       12,045
code_gen                   1,037        1,044
frame_eng                  751          744
acq_ctrl                   714          702
afe_rx                     633          631
jtag_tap                   560          557
row_ser                    553          569
mbist_ctrl                 526          531
sample_buf                 417          438
host_port                  400          401
spi_regs                   391          395
clk_rst                    19           19
Nine SRAM wrappers         4,962        4,936
Core glue and chip top     405          403
Total                      35,266       23,420
Registers                  8,696        not recorded
=========================  ===========  ==========

3 Decision
==========

``ACC_PER_PASS`` stays at 128. It gives 35,266 instances, 10% over the
planned 32,000, against 23,420 (27% under) at 64. At 64 the decode takes two
passes per column, and the measured latency from the last sample to the
report rises from 7,508 to 15,636 core cycles, beyond the specification's
8,340. The SRAM wrappers are the largest departure from the plan (about
5,000 cells against 1,000), because each 64-bit data and mask net gets its
own input register and delay stage.

4 Timing
========

The synthesis estimate met 9.708 ns with 0.05 ns to spare. The latest path
is the accumulate loop of the bank (chip index register, code parity,
21-bit add and subtract, accumulator). Without buffering, the worst plain
slack was -2.18 ns at ``u_acq_ctrl/latch_cycle``, a figure that placement
with repair removed (record of the placement runs).
