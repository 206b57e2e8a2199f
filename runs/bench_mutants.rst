.. ==========================================================================
.. bench_mutants.rst    Mutation score of the design's own bench
.. ==========================================================================

=================================
Run record: bench_mutants
=================================

1 Cause
=======

At a release the mutants check counts the design's own bench alone, not the
BIST bench. In ``release_check`` that bench caught 24 of the 30 mutants of
the whole draw (80%, bar 85%). The six survivors are listed in the following
table.

======  ============================  ============================================================
Mutant  Place                         Change
======  ============================  ============================================================
5       ``rtl/mbist_ctrl.sv:274``     ``state == FINISH`` compares with LOWER, so DONE, BUSY and the
                                      fail flags are taken 7 clk cycles early
7       ``rtl/spi_regs.sv:171``       ``capture_req`` without its reset
10      ``rtl/sram_check.sv:65``      first-fail guard ``!fail`` of ``u_base1`` stuck at 0
18      ``rtl/sram_256x32.sv:76``     ``bist_en_q`` of ``u_perm`` without its reset
24      ``rtl/cell_scanmux.sv:12``    chain input of ``u_scan_out5`` stuck at 0
28      ``rtl/sram_1024x64.sv:70``    BIST read enable of ``u_samp1`` stuck at 1
======  ============================  ============================================================

No run of the own bench made a macro fail, so the fail path of the BIST was
never seen at the pins. A stuck cell is always found first in element 1 or
2 of March C-, long before the end of the run, so even a stuck cell would
not show mutant 5, which misses only the last three reads of a 1,024-word
macro.

2 Change
========

The two SRAM macros are simulated with the project's models
(``tb/sram_models.sv``). Each instantiates the kit's core model under the
kit's instance name and, only where a plusarg names a cell of that instance,
overrides one bit of ``A_DOUT`` on reads of the faulty word. The two kinds of
cell are given in the following table.

==================================  ===================================================
Plusarg entry                       Cell
==================================  ===================================================
``+sram_stuck=M:ADDR:BIT:VALUE``    bit stuck at ``VALUE``
``+sram_coupled=M:AGGR:VICT:BIT``   a write taking the bit of word ``AGGR`` from 1 to 0
                                    sets the bit of word ``VICT`` until it is written
==================================  ===================================================

Addresses are hexadecimal and ``M`` is the macro's name in ``MBIST_STAT``
order. ``make sram-model`` runs 20,000 random cycles on both macros, through
both ports, with masks, write-through and changes of ``A_BIST_EN``. The
output of the project's models equals that of the kit's, line for line, in
the four-state simulator and in Verilator, and differs from it with a stuck
cell (first at cycle 284) and with a coupled cell (first at cycle 230).

The own bench has a tenth run, ``test=bistfault`` with the cells in the
following table. The bench reads the same plusargs and works out the
expected FAIL bits and first failing addresses by stepping through March C-,
coupled victims included. The BIST bench keeps its own stuck cells.

=========  =======================================  ==================  ==========================
Macro      Cells                                    First fail          Shows
=========  =======================================  ==================  ==========================
u_base1    bit 5 of 155 and bit 40 of 0AA, at 1     0AA, element 1      first-fail guard
u_samp2    bit 9 of 3FF set by a fall of 155        3FF, element 5      the last read of the run
u_perm     bit 31 of 0FF at 0                       0FF, element 2      the 256-word macro
=========  =======================================  ==================  ==========================

The coupled cell is the textbook fault that only the last element of March
C- finds, here in the last word, so its failure reaches the fail flag during
the drain cycles that mutant 5 skips.

3 Results
=========

``signoff run signoff/hualpen_tsc.toml --only bench,coverage,mutants -j 4``
was run before the change (folder ``build/signoff-mut-base``, on commit
b46cc4d) and after it (folder ``build/signoff-mut``, run ``bench_mutants``,
on commit d9314f9). The figures are listed in the following table.

=====================================  ====================  ====================
Figure                                 Before                bench_mutants
=====================================  ====================  ====================
Bench items                            13 of 13              14 of 14
Runs of the own bench                  9                     10
Simulation time of the runs            29.9 s                32.2 s
Lines, branches, own bench             98.8%, 96.4%          99.0%, 96.6%
Mutants, all, own bench                24 of 30 (80.0%)      26 of 30 (86.7%)
Mutants, all, both benches             26 of 30              27 of 30
Mutants, control, own bench            17 of 20 (85.0%)      17 of 20 (85.0%)
Mutants, control, both benches         18 of 20              18 of 20
=====================================  ====================  ====================

The new run takes 0.1 to 0.2 s in Verilator. The other runs account for
the rest of the rise in simulation time, which varied with the load on the
machine (a load average of about 10 during the run).
The mutants check printed the following lines.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 799 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 7 (all): rtl/spi_regs.sv:171: u_core.u_spi_regs.capture_req is never reset
           note: survivor 18 (all): rtl/sram_256x32.sv:76: u_core.u_perm.bist_en_q is never reset
           note: survivor 24 (all): rtl/cell_scanmux.sv:12: u_scan_out5.chain stuck at 0 at pin A1 of u_scan_out5.u_mux
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Mutants 5 and 10 are caught by ``test=bistfault`` (FAIL 100100000 and
100000100 against 100100100), and mutant 28 by the BIST bench alone.

The same run also passed on the final netlist of the closed layout, in the
four-state simulator with the cell models written from Liberty, in 9 s. The
models planted all four cells in the flat netlist, and the run reported FAIL
100100100 with the expected first failing addresses.

4 Survivors
===========

No sequence at the pins within the interface specification shows the four
mutants that the own bench leaves, for the reasons in the following table,
which were worked out from the mutated netlist of ``bench_mutants``.

======  ==========================================================================
Mutant  Reason
======  ==========================================================================
7       ``capture_req`` is a one-cycle pulse whose input is 0 throughout a reset
        (its source ``frame_done`` is reset), so it clears at the first clk edge,
        while its only reader is held in reset until two edges after ``rst_n`` rises.
18      ``bist_en_q`` of ``u_perm`` takes the sequencer's ``bist_en``, which is 0
        throughout a reset, at the first clk edge, and until then ``A_BIST_MEN`` and
        the functional enable are already reset low, so the macro makes no access.
24      The RTL ties every chain tail low until the layout stitches the chains, so
        the stuck-at-0 chain input equals the RTL's own value.
28      The extra read enable during BIST writes only loads the written word into
        ``u_samp1``'s output register, which the checker compares only in read
        cycles and every functional consumer reloads by a read before use.
======  ==========================================================================

5 Open
======

The coupled cell is a fault of the project's model, not of the kit's, and
stands only in simulation. The stuck and coupled cells remain for the whole
run, so ``test=bistfault`` of the own bench ends with a TAP reset in a
faulty run and cannot show a clean pass after it, which the BIST bench
still does.
