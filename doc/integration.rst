.. ==========================================================================
.. integration.rst    Integration notes for the chip team
.. ==========================================================================

=================================
Hualpen-TSC integration notes
=================================

1 Design
========

Hualpen-TSC is delivered as a complete die in IHP SG13G2, with its pad
ring, seal ring and fill. The top cell is ``hualpen_tsc``. It drives four
row-driver chips, reads four AFE chips, streams images to a host and is
controlled through SPI. Its behaviour at the pins is given in the Hualpen-TSC
interface specification, and its design in the Hualpen-TSC design
specification. These notes cover what the package, board and test teams need
beyond those documents.

2 Hand-off views
================

The Makefile builds the hand-off views listed in the following table from the
routed database of a clean checkout (``make views``). None of them is kept in
the repository.

=================  ============  ==================================  ==================================================
View               Format        One per                             Content
=================  ============  ==================================  ==================================================
Layout             GDSII         die                                 sealed and filled layout, pad ring included
Abstract           LEF           die                                 outline, pad pins and blockages
Timing model       Liberty       corner                              timing of the signal pins
Netlist            Verilog       die                                 final netlist with scan, the one behind the GDS
Parasitics         SPEF          corner                              extracted RC of each net 
Constraints        SDC           mode                                ``func``, ``scan_shift``, ``scan_capture``,
                                                                     ``mbist``
Pad map            text table    die                                 every pad with side, slot, cell and position
Scan map           text table    die                                 every chain with its pins, length and flop order
BIST simulation    log           netlist                             March C- run on the final netlist, with result
=================  ============  ==================================  ==================================================

The corners are listed in the following table.

======================  ===========  ===========  ===========  ===============
Corner                  Core         I/O          Temperature  Parasitics
======================  ===========  ===========  ===========  ===============
``slow_1p08V_125C``     1.08 V       3.0 V        125 C        maximum RC
``typ_1p20V_25C``       1.20 V       3.3 V        25 C         nominal RC
``fast_1p32V_m40C``     1.32 V       3.6 V        -40 C        minimum RC
======================  ===========  ===========  ===========  ===============

The SRAM macros have no view at -40 C. The fast corner uses their view at
-55 C.

3 Pins and pads
===============

The die has 55 pads, 35 for signals and 20 for supplies. The signal pins of
each side are listed in the following table. The pad map gives the exact slot
and position of each pad, signal and supply.

=========  ============================================================================  =====
Side       Signal pins                                                                    Pads
=========  ============================================================================  =====
South      ``clk`` (first slot from the southwest corner), ``rst_n``,                       13
           ``test_mode``, ``scan_en``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
West       ``afe_sclk``, ``afe_conv``, ``afe_sdata[3:0]``                                   12
North      ``rd_sclk``, ``rd_latch``, ``rd_sdata[3:0]``, in the west half                   12
East       ``host_clk``, ``host_valid``, ``host_data[7:0]``, ``spi_sclk``,                  18
           ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, in the south half
=========  ============================================================================  =====

Pads within each side are ordered toward the southwest. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and ``tdo`` and
``spi_miso`` the three-state ``sg13g2_IOPadTriOut16mA``. Inputs are timed as
driven by ``sg13g2_buf_4``, and outputs into the board loads of the following
table. The board must keep within them for the port budgets of the design
specification, section 6.3, to hold.

==================================  ==========================  ==========
Outputs                             Pad                         Board load
==================================  ==========================  ==========
``afe_sclk``, ``afe_conv``,         ``sg13g2_IOPadOut16mA``     10 pF
``rd_*``, ``host_*``
``tdo``, ``spi_miso``               ``sg13g2_IOPadTriOut16mA``  8 pF
==================================  ==========================  ==========

The kit characterizes the three-state pads only up to 10 pF, including the
bond pad's metal, which is why their board load is lower.

4 Supplies
==========

The supply pads are listed in the following table.

=====================  =====  ================================  =============================
Supply                 Pads   Cell                              Placement
=====================  =====  ================================  =============================
Core VDD and VSS       6 + 6  ``sg13g2_IOPadVdd``,              one pair at mid-side on south
                              ``sg13g2_IOPadVss``               and east, two on west and north
I/O VDD and VSS        4 + 4  ``sg13g2_IOPadIOVdd``,            one pair on each side
                              ``sg13g2_IOPadIOVss``
=====================  =====  ================================  =============================

All core supply pads must be bonded, because the grid is fed from all six
pairs and the drop budget assumes them. The on-die budget is a static drop of
2% per rail at 1.25 times the power of the correlation burst. Drop in the
package and board comes on top of it.

5 Clocking and reset
====================

``clk`` is the core clock at 103 MHz, and the die divides it by four for the
interface clock that it forwards on ``afe_sclk``, ``rd_sclk`` and
``host_clk``. ``tck`` runs at up to 10 MHz, asynchronous to ``clk``, and
``spi_sclk`` at up to ``clk`` / 16. The SPI inputs are sampled by ``clk``.

The die is brought up in the following order.

1. Apply the core and I/O supplies with ``rst_n`` and ``trst_n`` low.
2. Start ``clk`` and keep ``rst_n`` low for at least 8 ``clk`` cycles after
   it runs.
3. Keep ``trst_n`` low for at least one ``tck`` cycle, or clock five ``tck``
   cycles with ``tms`` high, to reset the TAP.
4. Release ``rst_n``. SPI transactions may start two ``clk`` cycles later.
   The forwarded clocks start 12 to 16 ``clk`` cycles after the release and
   stay low until then.
5. Program ``CHIP_LEN``, ``SEED`` and ``OFFSET_BIN``, set ``CTRL.ENABLE``,
   and request a capture frame with no touch on the panel to record the
   baseline.

``rst_n`` resets the core and interface logic but not the TAP, and
``trst_n`` resets the TAP alone. Asserting ``rst_n`` stops the forwarded
clocks low without a short pulse. The effects of each reset are given in the
interface specification, section 3.2.

6 Test mode and pin sharing
===========================

``test_mode`` high selects scan test. ``clk`` then clocks all scan flops at
up to 25 MHz, ``scan_en`` high shifts, the forwarded clocks stay low and the
resets come straight from ``rst_n``. The eight chains share functional pads
as listed in the following table.

=======  ==================  ======================
Chain    Scan input          Scan output
=======  ==================  ======================
0        ``afe_sdata[0]``    ``rd_sdata[0]``
1        ``afe_sdata[1]``    ``rd_sdata[1]``
2        ``afe_sdata[2]``    ``rd_sdata[2]``
3        ``afe_sdata[3]``    ``rd_sdata[3]``
4        ``spi_sclk``        ``host_data[0]``
5        ``spi_cs_n``        ``host_data[1]``
6        ``spi_mosi``        ``host_data[2]``
7        ``tdi``             ``host_data[3]``
=======  ==================  ======================

The chains are about 900 flops long and agree within 1%. The scan map gives
the order of the flops, including the lockup latches where a chain crosses
between the core and interface clock trees, which add no shift cycle. The
tester budget is 16 ns at each scan pin against the 40 ns scan clock.

The TAP is not scanned and works in test mode. Because ``tdi`` also carries
chain 7, the tester must keep the TAP out of Shift-IR and Shift-DR while it
shifts the chains. While ``scan_en`` is high no SRAM is accessed. In capture
cycles the SRAMs can be written and read through their functional pins, and
patterns for that are the tester's, since no ATPG patterns are delivered.

7 Running memory BIST
=====================

BIST runs March C- on all nine SRAMs at the ``clk`` rate with ``test_mode``
low. The instruction codes and the status fields are in the interface
specification, section 7. A run is made as follows.

1. Through SPI, clear ``CTRL.ENABLE`` and wait until ``STATUS.IDLE`` is 1.
   A start at any other time is refused.
2. Load the instruction ``MBIST_CTRL``, shift a 1 into its data register and
   pass Update-DR. Keep the TAP out of Test-Logic-Reset until the run ends,
   because a TAP reset aborts it.
3. Wait at least 10,300 ``clk`` cycles (100 us at 103 MHz), or until
   ``STATUS.BIST_BUSY`` reads 0.
4. Load ``MBIST_STAT`` and shift out its 103 bits, least significant first.
5. The run has passed when ``DONE`` is 1, ``BUSY``, ``REFUSED`` and
   ``ABORTED`` are 0, and every ``FAIL`` bit is 0. For a failing macro,
   ``FAIL_ADDR`` gives its first failing address.

BIST leaves the memory contents undefined and clears ``BASELINE_VALID``. The
next acquisition builds its tables afresh, and a capture frame is needed
again before the baseline is subtracted.

8 Known limitations
===================

The design has the following limitations.

- The correlator runs 128 accumulators per pass. The alternative width of 64
  doubles the decode time and misses the latency limit of 8,340 core cycles.
- The TAP has no boundary-scan register, so board interconnect cannot be
  tested through it.
- No ATPG patterns are delivered. Scan and SRAM capture patterns are made by
  the test team from the netlist and the scan map.
- The SPI has no memory window, so images reach the host only through the
  report port.
- ``CHIP_LEN`` values below 240 are clamped, so the shortest frame is
  1.193 ms (838 frames per second).
- A BIST start requested while ``rst_n`` is low is dropped.
- Figures in the design specification that are marked as estimates stand
  until the runs replace them.

9 Open items
============

Items that remain open at hand-off are listed in the following table with
the figure reached and its cause.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Figure
     - Cause
   * - Output load of ``tdo`` and ``spi_miso``
     - 10.25 pF against 10 pF (run ``signoff_2``)
     - The kit's three-state pads are characterized to 10 pF, and the
       10 pF board load plus the bond pad's metal lies beyond that.
   * - Signal layers at the ports
     - 35 ports on TopMetal2 (run ``signoff_2``)
     - The ports are the bond pads. Every routed signal wire is on Metal1
       to Metal5 (``make check-wire-layers``), and the sign-off item is
       listed as a fault of the command.
   * - Mutation score at a release
     - 24 of 30 by the top-level testbench alone (bar 26), 26 of 30 with
       the BIST bench (run ``bist_bench``)
     - A release counts the design's own bench only, and the BIST bench
       reaches inside the design. The survivors change nothing that the
       pins show within a run.
