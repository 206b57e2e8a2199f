.. ==========================================================================
.. bench_blind_spots.rst    Test mode, spi_miso timing and chip lengths
.. ==========================================================================

=================================
Run record: bench_blind_spots
=================================

1 Cause
=======

Five items of ``signoff/pending`` named what the top-level testbench did not
observe. ``test_mode`` and ``scan_en`` stayed low in every run. ``spi_miso``
was sampled only at the rising ``spi_sclk`` edges, so the clk edge at which
it changes was never checked. The lengths of the preamble chip and of the
readout-only chip were not measured, and the sweep of a BIST start across
an enable write did not show which offset is the same clk cycle.

2 Change
========

Every SPI transaction of every run now holds each change of ``spi_miso``
while ``spi_cs_n`` is low to the third rising ``clk`` edge after a falling
``spi_sclk`` edge. The master places its edges at falling ``clk`` edges,
far from the synchronizer's setup time, so the fourth edge that the
interface specification, section 6.1, allows for a falling edge within
the setup time never applies. The master now also probes the output enable
three ``clk`` cycles after ``spi_cs_n`` falls and rises, as that section
gives it, instead of four. The window and the clk cycle in which a read
takes its value (the fourth after the 16th rising ``spi_sclk`` edge) are
given once in section 6.1.

A read can now be placed so that it takes its value at a chosen ``clk``
cycle after an interface edge. The capture run reads ``STATUS.RUNNING``
two ``clk`` cycles into the second last interface cycle of the
readout-only chip, where it must be set. The full-scale run changes
``CHIP_LEN`` to 300 in the last frame and reads it at the end of the chip,
where it must be clear. The flag falls in the last interface cycle, so a
readout-only chip one interface cycle short or long fails one of the two.

No pin marks the start of the preamble. Its row bits are those of chip 0,
all zero, and before it comes only the table build, whose length the
specification does not give. The registers run starts two acquisitions,
with ``CHIP_LEN`` 240 and 300, each with its enable taking effect at an
interface edge and ended by ``rst_n`` after the preamble, and requires the
preamble's ``afe_conv`` to come exactly 60 interface cycles later in the
second.

The new run ``test=testmode`` enters and leaves test mode while ``rst_n``
is low. It checks the following at the pins:

- ``afe_sclk``, ``rd_sclk`` and ``host_clk`` stay low at every change while
  ``test_mode`` is high.
- The resets come straight from ``rst_n``. With ``spi_cs_n`` held low over a
  reset, ``spi_miso`` is released as ``rst_n`` falls and driven three
  ``clk`` cycles after it rises, where in normal mode it is still released
  two cycles after it rises. A read of ``ID`` whose ``spi_cs_n`` falls a
  quarter cycle after ``rst_n`` rises must be driven in time and correct.
- With ``scan_en`` low, writes and reads of ``SEED`` and ``CHIP_LEN``,
  ``STATUS``, IDCODE through the TAP, and ``MBIST_STAT`` at its reset value.
- While ``scan_en`` toggles (high for 8 to 64 cycles, low for 1 to 4),
  IDCODE and a one-bit BYPASS through the TAP.
- After the shift and a reset, the register reset values, and after leaving
  test mode, forwarded clocks that start again.

In test mode the sampler holds ``afe_conv``, ``rd_latch``, ``host_valid``
and ``host_data[7:4]`` at their reset values. It does not read ``rd_sdata``
and ``host_data[3:0]``, which carry the scan chain tails: chain data on the
netlist and the tie-low tails in the RTL. During and after a shift the
netlist's scanned registers hold chain data, so from the shift until the
next reset only the forwarded clocks and the TAP are judged. A trial run
on the flattened final netlist of the last sign-off gate-level run showed
this: after 3,000 shift cycles with random ``afe_sdata`` and no reset,
``SEED`` read ace1 instead of the 1357 written, and ``afe_conv`` and
``rd_sdata`` had toggled 1,457 and 1,821 times, where the RTL kept 1357 and
toggled neither. The interface specification, section 9, now states the
points of test mode that the run needs: ``test_mode`` is changed only in
reset, the domains leave reset as ``rst_n`` rises, the SPI registers and
the functional outputs work with ``scan_en`` low, and a reset must follow a
shift.

3 Results
=========

``signoff run signoff/hualpen_tsc.toml --only bench,coverage -j 3`` gave
the figures in the following table, before the change (folder
``build/signoff-base``, commit b46cc4d) and after it (folder
``build/signoff-bench``, commit 6b0aaf2). Other work ran on the machine
during both runs, so the seconds differ by more than the work does.

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
Bench items                       13 of 13        14 of 14
Runs                              9               10
Simulation, all runs              25.0 s          27.8 s
Lines, branches (own bench)       98.8%, 96.4%    98.8%, 96.4%
Lines, branches (with BIST)       99.0%, 96.6%    99.0%, 96.6%
================================  ==============  ==============

The run times after the change are listed in the following table, from the
run logs of ``build/signoff-bench``.

======================  ===========  ===========
Run                     Simulated    Wall time
======================  ===========  ===========
``test=workload``       6 ms         5.05 s
``test=resets``         3 ms         2.16 s
``test=startstop``      6 ms         4.23 s
``test=capture``        9 ms         5.40 s
``test=fullscale``      3 ms         3.01 s
``test=registers``      3 ms         2.09 s
``test=testmode``       91 us        0.16 s
``test=jtag``           3 ms         3.15 s
``test=resets,seed=2``  3 ms         1.65 s
``test=jtag,seed=2``    3 ms         1.74 s
======================  ===========  ===========

The work added was also counted in instructions, which the other loads do
not change. ``test=jtag``, whose stimulus the change leaves alone, took
8,163,255,997 instructions before and 8,296,991,399 after (1.6% more, the
``spi_miso`` monitor). The registers run simulates 76 us more (3.190 to
3.266 ms) and the capture and full-scale runs end at the same time as
before, so the change adds about 0.5 s to the 25 s of all runs.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 133 s
         note: lines: 98.8% by the design's own bench alone, which is what
         binds at a release
   [3264159.7 ns] preamble afe_conv 608 and 668 interface cycles after the
         enable, CHIP_LEN 240 and 300
   [84372.2 ns] after test mode the forwarded clocks start 11.5 clk cycles
         after rst_n rises

The test-mode run, and the registers, full-scale and capture runs with the
new checks, were also run on the flattened final netlist of the last
sign-off gate-level run, which has the stitched scan chains. The test-mode
run passed from three random starts and from all ones, the other three
from one random start each.

4 Fault runs
============

Each new check was run against a copy of the RTL outside the repository
with one fault planted, under the simulator, and each run failed. The
faults and the first message of each are listed in the following table.
The copies were not committed.

==============================================  =============  ==========================================================
Fault                                           Run            First message
==============================================  =============  ==========================================================
``forward_en`` without ``~test_mode``           testmode       test mode: afe_sclk 1 rd_sclk 1 host_clk 1
core reset through its synchronizer in test     testmode       spi_miso not driven three cycles after spi_cs_n falls,
mode (mux select tied low)                                     then test mode: spi_miso not driven three clk cycles
                                                               after rst_n rises
test-mode reset taken from a register of        testmode       spi_miso still driven after rst_n falls
``rst_n``
core reset straight from ``rst_n`` in normal    testmode       spi_miso driven two clk cycles after rst_n rises,
mode (mux select tied high)                                    before the core leaves reset
``spi_miso`` one ``clk`` cycle late             testmode       spi_miso changed to 1 4 clk edges after a falling
                                                               spi_sclk edge, expected 3
``spi_miso`` enable held two cycles longer      testmode       spi_miso still driven three cycles after spi_cs_n rises
``spi_miso`` pad disabled in test mode          testmode       spi_miso not driven three cycles after spi_cs_n falls
TAP reset while ``scan_en`` is high in test     testmode       tdo released in SH_DR (during the shift)
mode
TAP reset in test mode                          testmode       tdo released in SH_DR
``afe_conv`` pad forced high in test mode       testmode       outputs in reset: afe_conv 1
readout-only chip takes the new ``CHIP_LEN``    fullscale      readout-only chip of 240 interface cycles: RUNNING 1
                                                               at its end
readout-only chip one interface cycle short     capture        readout-only chip of 240 interface cycles: RUNNING 0
                                                               two cycles before its end
preamble of the reset ``CHIP_LEN`` (838)        registers      preamble grows by 0 interface cycles for a CHIP_LEN
                                                               60 larger
==============================================  =============  ==========================================================

The faults with ``spi_miso`` one cycle late and with the core reset through
its synchronizer in test mode also failed in the two-state build that the
sign-off command uses. The readout-only chip one cycle short passed every
check of the bench before this change.

5 Open
======

The preamble keeps its row in ``signoff/pending``. Its length is known only
up to the table build, so a preamble off by a fixed number of cycles would
still pass. The start meeting an enable keeps its row too. The start
crosses from ``tck`` through a synchronizer whose delay the specification
does not give, and although a read of ``STATUS.BIST_BUSY`` can be placed to
the ``clk`` cycle, the cycle in which that flag rises after the start is
taken is not given either.

Two gates of test mode show at no pin, and the test-mode row now names
them. A BIST run started in test mode, with ``A_BIST_EN`` held low, never
reaches the macros and still reports DONE with no failure, as a passing run
does. A trial run in the RTL showed this, and it is a weakness of the
status, not a check. ``A_MEN`` held low while ``scan_en`` is high shows only
in the netlist scan shift simulation, which also holds ``A_BIST_EN`` low in
shift cycles. No simulation checks ``A_BIST_EN`` in capture cycles. The
scan-out pins are not read in test mode.

The sign-off command's gate-level check and the mutants check were not run
after the change. The netlist runs above used the netlist of the last
sign-off gate-level run, not a new layout.
