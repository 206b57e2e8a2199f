.. ==========================================================================
.. integration.rst    Integration notes for the chip team
.. ==========================================================================

=================================
Hualpen-TSC integration notes
=================================

1 Design
========

Hualpen-TSC is delivered as a complete die in IHP SG13G2 of 3,182 x 3,182 um,
with its pad ring, seal ring and fill. The top cell is ``hualpen_tsc``. It
drives four row-driver chips, reads four AFE chips, streams images to a host
and is controlled through SPI. Memory BIST is started and read through a
JTAG TAP. The behaviour at the pins is given in the Hualpen-TSC interface
specification, and the design in the Hualpen-TSC design specification. These
notes give what the package, board and test teams need beyond them.

2 Hand-off folder
=================

2.1 Files
---------

``make handoff`` builds the folder ``build/handoff`` from the final routed
database. It holds the files in the following table and a manifest
(``manifest.csv``) with the size and SHA-256 sum of each. The manifest is
written only after every view has passed the content checks of
``flow/check_handoff.py``. None of the files but the two maps is kept in the
repository. The folders of the later releases are ``build/eco1/handoff``
(1.1) and ``build/eco2/handoff`` (1.2, and 1.3 on the same layout).

==================================  ==========  ==================================================
File                                Format      Content
==================================  ==========  ==================================================
``hualpen_tsc.gds``                 GDSII       sealed and filled layout, pad ring included
``hualpen_tsc.lef``                 LEF         die outline, 39 pins on the 55 bond pads, blockages
``hualpen_tsc.v``                   Verilog     final netlist with scan flops and lockup latches
``hualpen_tsc_CORNER.lib``          Liberty     timing model of the die, one for each corner
``hualpen_tsc_CORNER.spef``         SPEF        extracted parasitics, one for each corner
``hualpen_tsc_MODE.sdc``            SDC         constraints of ``func``, ``mbist``,
                                                ``scan_shift`` and ``scan_capture``, the last
                                                timing ``scan_en`` from 1.3 (section 6.2)
``pad_map.csv``                     CSV         side, order, cell, port or supply and bond pad
                                                centre of every pad
``scan_map.csv``                    CSV         every chain in shift order, with its pins, the
                                                clock tree of each flop and the lockup latches
``hualpen_tsc.stil``                STIL        stuck-at scan patterns, from release 1.2
                                                (section 6.4)
``hualpen_tsc_tap.stil``            STIL        TAP test, from release 1.3 (section 6.6)
``hualpen_tsc_mbist.stil``          STIL        memory BIST pattern, from release 1.3
                                                (section 7.3)
==================================  ==========  ==================================================

Both maps are generated files. ``flow/write_maps.tcl`` writes them from the
final database (``make maps``), and they are committed as ``doc/pad_map.csv``
and ``doc/scan_map.csv``. CSV has no comment line, so the files do not name
their generator themselves. ``make handoff`` fails while a committed map
differs from the one of the final database.

Each timing model is written in a run of its own with only its corner's
libraries and parasitics loaded, because with several corners loaded the
fast model takes the slow corner's clock-to-output. The models are written
from the functional constraints without ``set_driving_cell``, which would
otherwise add the input driver to every arc.

2.2 Corners
-----------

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

3 Pads and board
================

3.1 Pad ring
------------

The die has 55 pads, 35 for signals and 20 for supplies. They are spread over
the sides as the following table gives.

=========  ======  ================  =================  =====
Side       Signal  Core VDD and VSS  IOVDD and IOVSS    Pads
=========  ======  ================  =================  =====
South      9       1 pair            1 pair             13
West       6       2 pairs           1 pair             12
North      6       2 pairs           1 pair             12
East       14      1 pair            1 pair             18
=========  ======  ================  =================  =====

All 12 core supply pads must be bonded, because the grid is fed from all six
pairs and the drop figures of section 4.2 assume them.

3.2 Pad map
-----------

The pads of each side are numbered from the southwest end of the side, so
the south and north sides count from west to east and the west and east
sides from south to north. Coordinates are the centres of the 70 x 70 um bond
pads on TopMetal2, from the die's lower left corner. The south side is listed
in the following table.

=====  ==============  ==========================  ======  ======
Order  Port or supply  Cell                        x (um)  y (um)
=====  ==============  ==========================  ======  ======
1      ``clk``         ``sg13g2_IOPadIn``          360.0   105.0
2      ``rst_n``       ``sg13g2_IOPadIn``          440.0   105.0
3      ``test_mode``   ``sg13g2_IOPadIn``          520.0   105.0
4      ``scan_en``     ``sg13g2_IOPadIn``          600.0   105.0
5      ``tck``         ``sg13g2_IOPadIn``          680.0   105.0
6      ``tms``         ``sg13g2_IOPadIn``          760.0   105.0
7      ``tdi``         ``sg13g2_IOPadIn``          840.0   105.0
8      ``tdo``         ``sg13g2_IOPadTriOut16mA``  920.0   105.0
9      ``trst_n``      ``sg13g2_IOPadIn``          1000.0  105.0
10     ``IOVDD``       ``sg13g2_IOPadIOVdd``       1090.0  105.0
11     ``IOVSS``       ``sg13g2_IOPadIOVss``       1190.0  105.0
12     ``VDD``         ``sg13g2_IOPadVdd``         1541.0  105.0
13     ``VSS``         ``sg13g2_IOPadVss``         1641.0  105.0
=====  ==============  ==========================  ======  ======

The west side is listed in the following table.

=====  ================  =======================  ======  ======
Order  Port or supply    Cell                     x (um)  y (um)
=====  ================  =======================  ======  ======
1      ``afe_sclk``      ``sg13g2_IOPadOut16mA``  105.0   360.0
2      ``afe_conv``      ``sg13g2_IOPadOut16mA``  105.0   440.0
3      ``afe_sdata[0]``  ``sg13g2_IOPadIn``       105.0   520.0
4      ``afe_sdata[1]``  ``sg13g2_IOPadIn``       105.0   600.0
5      ``afe_sdata[2]``  ``sg13g2_IOPadIn``       105.0   680.0
6      ``afe_sdata[3]``  ``sg13g2_IOPadIn``       105.0   760.0
7      ``IOVDD``         ``sg13g2_IOPadIOVdd``    105.0   850.0
8      ``IOVSS``         ``sg13g2_IOPadIOVss``    105.0   950.0
9      ``VDD``           ``sg13g2_IOPadVdd``      105.0   1441.0
10     ``VSS``           ``sg13g2_IOPadVss``      105.0   1541.0
11     ``VDD``           ``sg13g2_IOPadVdd``      105.0   1641.0
12     ``VSS``           ``sg13g2_IOPadVss``      105.0   1741.0
=====  ================  =======================  ======  ======

The north side is listed in the following table.

=====  ===============  =======================  ======  ======
Order  Port or supply   Cell                     x (um)  y (um)
=====  ===============  =======================  ======  ======
1      ``rd_sclk``      ``sg13g2_IOPadOut16mA``  360.0   3077.0
2      ``rd_latch``     ``sg13g2_IOPadOut16mA``  440.0   3077.0
3      ``rd_sdata[0]``  ``sg13g2_IOPadOut16mA``  520.0   3077.0
4      ``rd_sdata[1]``  ``sg13g2_IOPadOut16mA``  600.0   3077.0
5      ``rd_sdata[2]``  ``sg13g2_IOPadOut16mA``  680.0   3077.0
6      ``rd_sdata[3]``  ``sg13g2_IOPadOut16mA``  760.0   3077.0
7      ``IOVDD``        ``sg13g2_IOPadIOVdd``    850.0   3077.0
8      ``IOVSS``        ``sg13g2_IOPadIOVss``    950.0   3077.0
9      ``VDD``          ``sg13g2_IOPadVdd``      1441.0  3077.0
10     ``VSS``          ``sg13g2_IOPadVss``      1541.0  3077.0
11     ``VDD``          ``sg13g2_IOPadVdd``      1641.0  3077.0
12     ``VSS``          ``sg13g2_IOPadVss``      1741.0  3077.0
=====  ===============  =======================  ======  ======

The east side is listed in the following table.

=====  ================  ==========================  ======  ======
Order  Port or supply    Cell                        x (um)  y (um)
=====  ================  ==========================  ======  ======
1      ``host_clk``      ``sg13g2_IOPadOut16mA``     3077.0  360.0
2      ``host_valid``    ``sg13g2_IOPadOut16mA``     3077.0  440.0
3      ``host_data[0]``  ``sg13g2_IOPadOut16mA``     3077.0  520.0
4      ``host_data[1]``  ``sg13g2_IOPadOut16mA``     3077.0  600.0
5      ``host_data[2]``  ``sg13g2_IOPadOut16mA``     3077.0  680.0
6      ``host_data[3]``  ``sg13g2_IOPadOut16mA``     3077.0  760.0
7      ``host_data[4]``  ``sg13g2_IOPadOut16mA``     3077.0  840.0
8      ``host_data[5]``  ``sg13g2_IOPadOut16mA``     3077.0  920.0
9      ``host_data[6]``  ``sg13g2_IOPadOut16mA``     3077.0  1000.0
10     ``host_data[7]``  ``sg13g2_IOPadOut16mA``     3077.0  1080.0
11     ``spi_sclk``      ``sg13g2_IOPadIn``          3077.0  1160.0
12     ``spi_cs_n``      ``sg13g2_IOPadIn``          3077.0  1240.0
13     ``spi_mosi``      ``sg13g2_IOPadIn``          3077.0  1320.0
14     ``spi_miso``      ``sg13g2_IOPadTriOut16mA``  3077.0  1400.0
15     ``VDD``           ``sg13g2_IOPadVdd``         3077.0  1541.0
16     ``VSS``           ``sg13g2_IOPadVss``         3077.0  1641.0
17     ``IOVDD``         ``sg13g2_IOPadIOVdd``       3077.0  1741.0
18     ``IOVSS``         ``sg13g2_IOPadIOVss``       3077.0  1841.0
=====  ================  ==========================  ======  ======

3.3 Board loads and input drive
-------------------------------

Inputs are timed as driven by ``sg13g2_buf_4``, and outputs into the board
loads of the following table. The board must keep within them for the port
budgets of the Hualpen-TSC design specification, section 6.3, to hold.

==================================  ==========================  ==========
Outputs                             Pad                         Board load
==================================  ==========================  ==========
``afe_sclk``, ``afe_conv``,         ``sg13g2_IOPadOut16mA``     10 pF
``rd_*``, ``host_*``
``tdo``, ``spi_miso``               ``sg13g2_IOPadTriOut16mA``  8 pF
==================================  ==========================  ==========

The kit characterizes the three-state pads only up to 10 pF, including the
bond pad's metal, which is why their board load is lower.

4 Supplies and power
====================

4.1 Supply pads
---------------

The supply pads are listed in the following table.

=====================  =====  ================================  ===============================
Supply                 Pads   Cell                              Placement
=====================  =====  ================================  ===============================
Core VDD and VSS       6 + 6  ``sg13g2_IOPadVdd``,              one pair at mid-side on south
                              ``sg13g2_IOPadVss``               and east, two on west and north
I/O VDD and VSS        4 + 4  ``sg13g2_IOPadIOVdd``,            one pair on each side
                              ``sg13g2_IOPadIOVss``
=====================  =====  ================================  ===============================

4.2 Power and IR drop
---------------------

Power was measured over the correlation burst of the workload run, from
2,437,101 ns to 2,518,154 ns of the run (81.05 us), in the functional mode at
the typical corner. The on-die budget is a static drop of 1.6% per rail at
that power (19.2 mV at 1.20 V). The figures of release 1.1 (run
``signoff_eco1``) are listed in the following table. Those of 1.0 (run
``signoff_4``) differ by less than 0.01 mW and 0.01 mV.

====================================  ====================  ==========
Figure (run ``signoff_eco1``)         Value                 Limit
====================================  ====================  ==========
Total power over the burst            92.8 mW
Internal, switching, leakage          66.0, 26.7, 0.02 mW
Clock tree                            19.6 mW
Registers, logic, SRAMs, pads         37.2, 12.3, 13.7,
                                      10.0 mW
Energy over the burst                 7.52 uJ
Static IR drop, VDD                   0.42% (5.07 mV)       1.6%
Static IR drop, VSS                   0.57% (6.86 mV)       1.6%
====================================  ====================  ==========

The activity came from a simulation without cell delays, so glitch power is
left out. The drop was computed with ideal supplies at the six pad pins of
each rail and without the pads' own current. IOVDD and IOVSS feed no logic
cell or macro and were not analysed. Drop in the package and board comes on
top of these figures.

5 Clocks and resets
===================

5.1 Clocks
----------

``clk`` is the core clock at 103 MHz (9.708 ns). The die divides it by four
for the interface clock (38.832 ns), which it forwards on ``afe_sclk``,
``rd_sclk`` and ``host_clk``, high for two ``clk`` cycles and low for two.
``tck`` runs at up to 10 MHz, asynchronous to ``clk``. ``spi_sclk`` runs at
up to ``clk`` / 16, and the SPI inputs are sampled by ``clk``.

5.2 Forwarded-clock interfaces
------------------------------

Data on each interface is launched by a rising edge of its forwarded clock
and captured by the receiver at the next rising edge. The budgets in the
following table are at the pins, relative to the forwarded clock at its own
pin, at every corner.

===========  ============  ======================  =========  ==============================================
Interface    Clock pin     Data pins               Direction  Budget at the pins
===========  ============  ======================  =========  ==============================================
AFE          ``afe_sclk``  ``afe_sdata[3:0]``      in         the AFE drives each bit 2.0 to 15.5 ns after
                                                              the rising edge
AFE strobe   ``afe_sclk``  ``afe_conv``            out        the AFE gets 17.5 ns of setup and 0 ns of hold
Row drivers  ``rd_sclk``   ``rd_sdata[3:0]``,      out        the row drivers get 17.5 ns of setup and 0 ns
                           ``rd_latch``                       of hold
Host         ``host_clk``  ``host_data[7:0]``,     out        the host gets 13.6 ns of setup and 0 ns of
                           ``host_valid``                     hold
===========  ============  ======================  =========  ==============================================

An output therefore settles at most 21.3 ns (25.2 ns on the host port) after
the rising edge that launched it and holds until after the next one. Because
the hold budget at the pins is 0 ns, the board should route each forwarded
clock no longer than its data lines.

5.3 Clock insertion and skew
----------------------------

The clock trees as built have the arrivals and skews in the following table,
from the ``clk`` or ``tck`` pin to the registers. Arrival is the mean clock
arrival at the registers as the sign-off command reports it, and skew is the
spread of arrival over the registers that drive or sample a port.

==============================================  =========  =========  =========  ==========
Figure (run ``signoff_eco1``)                   Slow       Typical    Fast       Limit
==============================================  =========  =========  =========  ==========
``clk_core`` arrival                            2.23 ns    1.48 ns    1.04 ns    3.5 ns
``clk_if`` arrival                              2.36 ns    1.51 ns    1.03 ns    3.5 ns
``clk_scan`` arrival                            2.23 ns    1.48 ns    1.04 ns
``tck`` arrival                                 1.18 ns    0.76 ns    0.51 ns
``clk_if`` skew, 19 port registers              0.05 ns    0.02 ns    0.03 ns    1.165 ns
``clk_scan`` skew, 8,570 port registers         0.17 ns    0.08 ns    0.07 ns    1.2 ns
``tck`` skew, 11 port registers                 0.48 ns    0.30 ns    0.20 ns    3 ns
Clock pin slew, worst of 8,704 pins                        38.4 ps               150 ps
==============================================  =========  =========  =========  ==========

The ECO left every clock buffer in place, but the router laid some clock
wires near the new cells again. Against 1.0 (run ``signoff_4``), the
``clk_if`` arrival at the slow corner grew from 2.34 ns to 2.36 ns and the
``clk_scan`` skew from 0.15 ns to 0.17 ns. The other figures are unchanged.

The project's own clock check of the same build, over every register of
each tree at the slow corner, gave an insertion of 2.21 ns and a skew of
0.23 ns for ``clk_core``, 2.28 ns and 0.13 ns for ``clk_if``, and the
interface tree 0.11 ns later than the core tree on average, within its
0.3 ns bound.

The arrival limit of 3.5 ns is that of the slow corner in the Hualpen-TSC
design specification, section 8.5.

5.4 Resets
----------

The resets of each domain are listed in the following table. Their effects
are given in the Hualpen-TSC interface specification, section 3.2.

=========  ===============================  ========================  ============================================
Domain     Reset                            Minimum length            Leaves reset
=========  ===============================  ========================  ============================================
Core       ``rst_n`` low                    8 ``clk`` cycles          2 ``clk`` cycles after ``rst_n`` rises
Interface  ``rst_n`` low                    8 ``clk`` cycles          2 ``clk_if`` cycles after the divider starts
TAP        ``trst_n`` low                   100 ns                    at the first ``tck`` cycle after ``trst_n``
                                                                      rises
TAP        ``tms`` high                     5 rising ``tck`` edges    in Test-Logic-Reset, as with ``trst_n``
=========  ===============================  ========================  ============================================

``rst_n`` does not reset the TAP, and ``trst_n`` resets the TAP alone. The
die is brought up in the following order.

1. Apply the core and I/O supplies with ``rst_n`` and ``trst_n`` low.
2. Start ``clk`` and keep ``rst_n`` low for at least 8 ``clk`` cycles after
   it runs.
3. Keep ``trst_n`` low for at least 100 ns, or clock five ``tck`` cycles
   with ``tms`` high, to reset the TAP.
4. Release ``rst_n``. SPI transactions may start two ``clk`` cycles later.
   The forwarded clocks start 12 to 16 ``clk`` cycles after the release and
   stay low until then.
5. Program ``CHIP_LEN``, ``SEED`` and ``OFFSET_BIN``, set ``CTRL.ENABLE``,
   and request a capture frame with no touch on the panel to record the
   baseline.

Asserting ``rst_n`` stops the forwarded clocks low without a short pulse.

6 Scan test
===========

6.1 Test mode
-------------

``test_mode`` is static, and high selects scan test. ``clk`` then clocks
every scan flop directly, so the tester controls all clocks, and the divider
plays no part (Testability Design Rating System: Testability Handbook,
section 7.4.2). The resets come straight from ``rst_n``, which must be held
high while patterns are shifted. The forwarded clocks stay low.
The TAP is not scanned and keeps working in test mode. Because ``tdi`` also
carries chain 7, the TAP must stay out of Shift-IR and Shift-DR, which is
simplest with ``trst_n`` held low for the whole scan test.

While ``scan_en`` is high every macro's ``A_MEN`` is held low, so no shift
writes an SRAM, and ``A_BIST_EN`` is held low throughout test mode. Capture
cycles can write and read the macros through their functional pins, so the
tester controls each macro's enables and address through the scan flops of
its wrapper (Testability Design Rating System: Testability Handbook, section
10.3). From release 1.2 the hand-off folder holds stuck-at scan patterns for
the final netlist (section 6.4).

6.2 Scan timing
---------------

The scan pins are timed against ``clk`` at 25 MHz (40 ns) in both scan
modes, with the tester budget of 16 ns each way. The requirements at the
pins are listed in the following table.

=================================================  ===================================================
Pins                                               Requirement
=================================================  ===================================================
``clk``                                            40 ns period, scan flops on the rising edge
Scan inputs and ``rst_n``                          change 0 to 16 ns after a rising ``clk`` edge
Scan outputs                                       valid from 24 ns after a rising ``clk`` edge until
                                                   the next rising edge
``scan_en``                                        high to shift, low to capture, changed like a scan
                                                   input
``test_mode``                                      high and static
=================================================  ===================================================

The layout's own constraints hold ``scan_en`` constant in both scan modes.
The capture-mode constraints of the hand-off folder release it from release
1.3 on, as the sign-off runs of release 1.2 do (``signoff/scan_en.sdc``). It
changes 0 to 16 ns after a ``clk`` edge and is timed to every scan flop's
enable and every clock gate's test enable, so an integrator's timing run of
the capture mode sees the path. The hand-off check fails on a capture view
that holds ``scan_en`` constant (``make eco2-handoff-release-faults``). The clock reaches the flops through a tree of about
2.2 ns, and on the 1.1 layout ``scan_en`` missed hold by 0.675 ns at the slow
corner and by 0.404 ns at the fast one. Release 1.2 adds two delay cells
between the ``scan_en`` pad and the roots of its tree, which gives a hold
slack of +1.133 ns (slow) and +0.277 ns (fast) and a setup slack of
+16.365 ns (slow) (``make scan-en-timing`` in the ``make signoff`` of run
``signoff_eco2``). A load
takes as many shift cycles as the longest chain has flops, 1,072
cycles or 42.9 us.

6.3 Chains
----------

The flops are split into eight chains of nearly equal length, since a long
sequential chain is better divided into several smaller ones (Testability
Design Rating System: Testability Handbook, section 8.9). The chains share
functional pads, which gives serial access to every flop without a
dedicated test pin (the same handbook, section 7.2.1). The chains of the final database are listed in the
following table (run ``handoff_folder``).

=====  ================================  ================================  =====  ============================
Chain  Scan input (side, order)          Scan output (side, order)         Flops  Lockup latch (position)
=====  ================================  ================================  =====  ============================
0      ``afe_sdata[0]`` (west, 3)        ``rd_sdata[0]`` (north, 3)        1,072  4, ``clk_if`` to ``clk_core``
1      ``afe_sdata[1]`` (west, 4)        ``rd_sdata[1]`` (north, 4)        1,071  1, ``clk_if`` to ``clk_core``
2      ``afe_sdata[2]`` (west, 5)        ``rd_sdata[2]`` (north, 5)        1,072  1, ``clk_if`` to ``clk_core``
3      ``afe_sdata[3]`` (west, 6)        ``rd_sdata[3]`` (north, 6)        1,071  6, ``clk_if`` to ``clk_core``
4      ``spi_sclk`` (east, 11)           ``host_data[0]`` (east, 3)        1,071  none
5      ``spi_cs_n`` (east, 12)           ``host_data[1]`` (east, 4)        1,072  none
6      ``spi_mosi`` (east, 13)           ``host_data[2]`` (east, 5)        1,071  none
7      ``tdi`` (south, 7)                ``host_data[3]`` (east, 6)        1,072  1063, ``clk_core`` to ``clk_if``
=====  ================================  ================================  =====  ============================

The chains hold 8,572 flops and 5 lockup latches. Positions count from 0 at
the scan input, latches included, as in the scan map. A lockup latch
(``sg13g2_dllrq_1``) stands wherever a chain passes between the core and
interface trees. It is transparent while the clock is low and adds no shift
cycle. A bit applied in one cycle leaves a chain of ``n`` flops ``n`` cycles
later, not inverted.

6.4 Scan patterns
-----------------

From release 1.2 the hand-off folder holds ``hualpen_tsc.stil``, stuck-at
scan patterns for the final netlist in STIL (IEEE 1450). The project's own
pattern generator (``atpg/``) makes them from the final netlist, the kit's
Liberty cell functions and the scan map, and ``flow/write_stil.py`` writes
the STIL file. Both run in ``make handoff`` of 1.2, and the file is listed
in the manifest with its checksum. The signals are named by their pads, and
the eight scan structures follow the scan map, with the cells listed from
scan input to scan output.

The tester cycle is 40 ns. Every input changes at 0 ns, every output is
strobed at 24 ns, and ``clk`` rises at 28 ns and falls at 38 ns in a cycle
that pulses it. Inputs therefore change 12 ns after the previous rising
edge and outputs are strobed 36 ns after it, inside the windows of section
6.2. The sequence of the file is listed in the following table.

=================  ===================================================================
Step               Pins
=================  ===================================================================
Test setup         four cycles without a clock pulse, ``test_mode`` 1, ``trst_n`` 0,
                   ``tck`` 0, ``tms`` 0, ``scan_en`` 0, ``rst_n`` 1 but 0 in the
                   second cycle, which resets every scan flop
Chain test         a load of 0011 repeated into every chain, then its unload, 1,072
                   shift cycles each with ``scan_en`` 1 and ``rst_n`` 1
Load               1,072 shift cycles, overlapped with the unload of the pattern
                   before
Capture            one cycle with ``scan_en`` 0, the pattern's values on every input,
                   the outputs strobed, then one ``clk`` pulse
Unload             the next load's shift cycles, every chain's scan output strobed
                   before each edge
=================  ===================================================================

``rst_n`` is held high while shifting and is an input of the capture cycle.
A pattern that sets it low resets every scan flop before the strobe and the
capture edge, which tests the reset pins. The clock gates' test enables
follow ``scan_en``, so in the capture cycle each gate passes the edge only
where its functional enable, computed from the loaded state, is high, and
a flop behind a closed gate keeps its value. The lockup latches are
transparent while their clock is low, so they add no shift cycle and hold
no bit of a pattern. The SRAMs are black boxes whose outputs are unknown,
``tdo`` is disabled with the TAP in reset, and every strobe or unload bit
that can be unknown is masked.

The fault list holds stuck-at-0 and stuck-at-1 on every pin of every
standard cell of the final netlist and on every signal port, with none on
fill, tap, decap and antenna cells, pads or SRAMs. The results on the 1.2
netlist are listed in the following table (``make eco2-atpg`` in the
``make signoff`` of run ``signoff_eco2``).

============================================  ===========  ============
Class                                         Collapsed    Uncollapsed
============================================  ===========  ============
Faults                                        233,716      312,106
Detected by a capture pattern                 172,515      233,371
Detected by the chain test                    48,908       55,308
Proved redundant                              936          1,005
Tied by a constant of the netlist             572          579
Untestable only because of an SRAM            6,500        15,601
Untestable under the test-mode constraints    3,072        4,909
Aborted                                       15           15
Not detected                                  1,198        1,318
Test coverage                                 95.36%       92.97%
Fault coverage                                94.74%       92.49%
============================================  ===========  ============

Test coverage is the detected faults over all faults but the redundant and
tied ones. With the faults that the TAP test detects (section 6.6), the
test coverage of the scan patterns and the TAP test together is 96.14%
collapsed and 93.93% uncollapsed, and the fault coverage 95.52% and
93.46%. There are 1,884 patterns, which with the chain test take
2,024,748 tester cycles, 81.0 ms at 25 MHz. Every pattern and the chain test
were simulated on the final netlist through its pads without a mismatch,
and each macro's ``A_BIST_EN`` was seen low in every cycle and ``A_MEN`` in
every shift cycle (``make eco2-pattern-sim``).

The faults left undetected fall in the following groups.

- SRAM wrappers (6,500). The address, data and control registers end at
  macro inputs, which no pattern observes, and the read data starts at
  macro outputs, which are unknown. These are the wrappers' own ``A_*``
  registers and hold buffers, in ``u_samp*``, ``u_img*``, ``u_base*`` and
  ``u_perm``. RAM-sequential patterns (write, then read through the macro)
  or a memory bypass in a later revision would cover them (Testability
  Design Rating System: Testability Handbook, sections 7.2 and 7.3).
- The TAP (2,796 of the 3,072 faults under the test-mode constraints). It is
  held in reset by ``trst_n`` during scan test. From release 1.3 the TAP
  test of section 6.6 is fault-simulated over the same fault list
  (``make eco2-tap-faultsim``). It detects 1,809 of the TAP's 2,801
  collapsed faults, a test coverage of 64.68% for ``u_jtag_tap``, and 7
  more at the TAP's ports. The largest groups it leaves are the capture of
  the BIST status word (396), which is 0 with the core in reset, the hold
  path of the data register (335), and resets of registers that a capture
  overwrites before they can be seen (156). The rest of the class lies in
  the clock divider, bypassed in test mode (the same handbook, section
  7.4.2), and in the reset and clock muxes' unselected inputs.
- Scan enables (1,193 of the 1,198 not detected). ``SCE`` stuck at 0 on a
  flop, or on a branch of the ``scan_en`` tree, makes the flop capture its
  functional data in the chain test. Where that data feeds back from the
  flop itself or from an SRAM, the flush simulation cannot tell its value
  after the reset (the same handbook, sections 7.1 and 7.4.4), so these are
  counted as not detected. No run shows whether the chain test on silicon
  would find them.
- Redundant logic (936, each proved by the SAT solver), most of it in
  ``u_frame_eng`` (the same handbook, section 5.1.5), and 15 faults aborted
  at the solver's limit of 10,000 conflicts.

6.5 Tester program
------------------

From release 1.3 the hand-off folder holds the whole tester program of the
die as three STIL files, which the tester runs after its own parametric and
continuity tests. The program is listed in the following table in the order
of its steps. Tester times are those of the listed cycles at the listed
rates.

=====  ==========================  ============================  ============================  =========  ===========
Step   Test                        File                          Clocks                        Cycles     Tester time
=====  ==========================  ============================  ============================  =========  ===========
1      parametric and continuity   the tester's own              none                          none       tester's
2      TAP test (section 6.6)      ``hualpen_tsc_tap.stil``      ``tck`` 10 MHz, ``clk``       421        42.1 us
                                                                 stopped
3      chain test (section 6.4)    ``hualpen_tsc.stil``          ``clk`` 25 MHz                2,144      85.8 us
4      scan patterns (6.4)         ``hualpen_tsc.stil``          ``clk`` 25 MHz                2,022,604  80.9 ms
5      memory BIST (section 7.3)   ``hualpen_tsc_mbist.stil``    ``clk`` 103 MHz, ``tck``      13,376     129.9 us
                                                                 9.36 MHz
=====  ==========================  ============================  ============================  =========  ===========

The TAP test comes first, because every later step relies on the TAP
either being held in reset or working. The chain test and the scan patterns
are one file, with the chain test first. Memory BIST comes last, since it
runs with ``test_mode`` low after a full reset and leaves the memories
undefined. The whole program takes about 81.2 ms of tester time at these
rates, nearly all of it in the scan patterns' shift cycles.

6.6 TAP test
------------

``hualpen_tsc_tap.stil`` tests the TAP alone through its pins. Each tester
cycle is 100 ns (10 MHz). ``tms``, ``tdi`` and ``trst_n`` change at 0 ns,
40 ns after the rising ``tck`` edge of the cycle before, ``tck`` rises at
60 ns and falls at 95 ns, and ``tdo`` is strobed at 5 ns, 10 ns after the
falling edge, which is what the 40 ns budget of section 7.1 leaves at a
50% duty cycle. ``clk`` is stopped and ``rst_n`` is held low, so the core
stays in reset and the test is free of any ``tck`` to ``clk`` phase.
``test_mode`` and ``scan_en`` are 0, ``spi_cs_n`` is 1 and the other inputs
are 0. The steps are listed in the following table, each named by the
annotation ahead of its vectors.

======================  ======================================================================
Annotation              Content
======================  ======================================================================
``trst_reset``          ``trst_n`` low for 300 ns
``idcode_1``            IDCODE shifted out of Test-Logic-Reset, 0x175C0001 and a trailing
                        pattern eight bits later
``ir_capture``          an 8-bit instruction scan that shows the capture value 0101
``bypass``              16 bits (0110100111000101) through BYPASS, one cycle late
``bypass_0011``,        the unlisted codes 0011 and 1011, each selecting BYPASS
``bypass_1011``
``mbist_ctrl``          the capture value 0 of ``MBIST_CTRL``, with 0 shifted in, so no
                        start is requested
``mbist_stat``          all 103 bits of ``MBIST_STAT`` at 0, the value after ``rst_n``
``tms_reset``           five ``tms`` ones from Shift-DR, then ``idcode_2``
``trst_reset_2``        ``trst_n`` low from Pause-DR with BYPASS loaded, then ``idcode_3``
======================  ======================================================================

``tdo`` is compared in 420 of the 421 cycles: high impedance in 97 cycles
outside Shift-IR and Shift-DR, and a driven level in 323. The first cycle is
not compared, since the TAP state before ``trst_n`` is unknown. Its
stuck-at coverage, found by fault simulation, is given in section 6.4.

7 TAP and memory BIST
=====================

7.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
0101) and no boundary-scan register. ``tms`` and ``tdi`` are sampled on the
rising ``tck`` edge and may change up to 40 ns after it. ``tdo`` changes on
the falling edge, is valid 40 ns before the next rising edge, and is driven
only in Shift-IR and Shift-DR. The instructions are listed in the following
table. Unlisted codes select BYPASS.

===============  ====  =======  ==================================================
Instruction      Code  DR bits  Function
===============  ====  =======  ==================================================
IDCODE           0001  32       identification code, selected in Test-Logic-Reset
``MBIST_CTRL``   1000  1        Update-DR with 1 requests a BIST start
``MBIST_STAT``   1001  103      BIST status, least significant bit first
BYPASS           1111  1        captures 0
===============  ====  =======  ==================================================

The identification code is 0x175C0001, with the fields in the following
table.

=======  ======  ===================
Bits     Value   Field
=======  ======  ===================
31:28    0x1     version
27:12    0x75C0  part number
11:1     0       manufacturer
0        1       fixed by IEEE 1149.1
=======  ======  ===================

7.2 Running memory BIST
-----------------------

BIST runs March C- on all nine SRAMs in parallel at the ``clk`` rate with
``test_mode`` low. A March test finds cell opens and shorts, address
faults and some cell interaction faults in a time proportional to the
memory size (Testability Design Rating System: Testability Handbook, section
10.4). A run is made as follows.

1. Through SPI, clear ``CTRL.ENABLE`` and wait until ``STATUS.IDLE`` is 1.
   A start at any other time is refused.
2. Load ``MBIST_CTRL``, shift a 1 into its data register and pass Update-DR.
   Keep the TAP out of Test-Logic-Reset until the run ends, because a TAP
   reset aborts it.
3. Wait at least 10,300 ``clk`` cycles (100 us at 103 MHz), or until
   ``STATUS.BIST_BUSY`` reads 0.
4. Load ``MBIST_STAT`` and shift out its 103 bits.
5. The run has passed when ``DONE`` is 1, ``BUSY``, ``REFUSED`` and
   ``ABORTED`` are 0, and every ``FAIL`` bit is 0.

The fields of ``MBIST_STAT`` are listed in the following table. The macros
are numbered ``m`` = 0 to 8 in the order ``u_samp0``, ``u_samp1``,
``u_samp2``, ``u_samp3``, ``u_base0``, ``u_base1``, ``u_img0``, ``u_img1``,
``u_perm``.

====================  ======================================================
Bits                  Field
====================  ======================================================
0                     ``DONE``, the last run completed
1                     ``BUSY``, a run is in progress
2                     ``REFUSED``, the last start was refused
3                     ``ABORTED``, the last run was ended by a TAP reset
4 + m                 ``FAIL[m]``, macro ``m`` failed in the last run
13 + 10m to 22 + 10m  ``FAIL_ADDR[m]``, first failing address of macro ``m``
====================  ======================================================

A fail thus names the macro and its first failing address, and no further
addresses are kept. An accepted start clears every field but ``BUSY``. BIST
leaves the memory contents undefined and clears ``BASELINE_VALID``, so the
next acquisition builds its tables afresh and needs a new capture frame. The
sequence and its timing are given in the Hualpen-TSC interface
specification, sections 7 and 8.

7.3 Memory BIST pattern
-----------------------

The hand-off folder holds the run of section 7.2 as a tester pattern,
``hualpen_tsc_mbist.stil``. Every vector is one ``clk`` period of 9.708 ns,
with ``clk`` pulsed high from 2.427 ns to 7.281 ns, the inputs changed at
0 ns and the outputs strobed at 8 ns. ``tck`` is driven as data, low for 7
vectors and high for 4 (106.79 ns, 9.36 MHz), so ``tms`` and ``tdi`` change
with each falling ``tck`` edge, 38.83 ns after the rising one. ``tdo`` is
compared in the last vector before each rising edge. ``spi_sclk`` is low and
high for 10 vectors each (194.16 ns, 5.15 MHz, ``clk`` / 20). Only ``tdo``
and ``spi_miso`` are compared, and every other output is masked.

The steps of the pattern are listed in the following table. Each step is
named by the annotation ahead of its vectors, so a mismatch reported by a
tester names its step, and in ``MBIST_STAT`` its field (``fail_u_samp2``,
``fail_addr_u_perm``).

=================================  =======  ==============================================
Annotation                         Vectors  Content
=================================  =======  ==============================================
``reset``                          32       ``rst_n`` low for 24 cycles, ``trst_n`` low
                                            for 25 (242.7 ns)
``spi_idle``                       1,343    ``CTRL`` written with 0, ``STATUS`` read as
                                            0x0001 (``IDLE``), TAP in Test-Logic-Reset
``mbist_start``                    176      ``MBIST_CTRL`` loaded, 1 shifted, Update-DR
``wait``                           10,516   Run-Test/Idle, see below
``mbist_stat``                     143      ``MBIST_STAT`` loaded, Capture-DR
``done`` to ``fail_addr_u_perm``   1,133    one ``tck`` cycle for each of the 103 bits
``mbist_stat``, ``end``            33       Update-DR, Run-Test/Idle
Total                              13,376   129.85 us
=================================  =======  ==============================================

The pattern expects the passing values of section 7.2 and every
``FAIL_ADDR`` field at 0. The comparators clear ``FAIL_ADDR`` at an accepted
start and load it only at the first miscompare, so a passing run leaves it
at 0, and a failing macro shows its first failing address as mismatches in
its own ``FAIL_ADDR`` field.

The wait is counted in ``clk`` cycles from the falling ``tck`` edge in
Update-DR of ``MBIST_CTRL``, which requests the start, to the first falling
edge of the ``MBIST_STAT`` instruction load. Its parts are listed in the
following table.

=====================================================  ==========  ==================================
Part                                                   clk cycles  Source
=====================================================  ==========  ==================================
Request taken by the sequencer, edge within setup      6           interface specification, section 7
Sequencer start (PREPARE and RISE)                     3           RTL of the BIST sequencer
March C-, 10 operations per word on 1,024 words        10,240      interface specification, section 8
Sequencer end (FALL, LOWER, DRAIN, FINISH), DONE set   9           RTL of the BIST sequencer
Sum                                                    10,258
Margin, 2.5% of the run rounded up to a ``tck`` cycle  258
Wait, 956 ``tck`` cycles (102.09 us)                   10,516
=====================================================  ==========  ==================================

The instruction load and Capture-DR of ``MBIST_STAT`` take 12 more ``tck``
cycles, in which ``DONE`` passes the two-stage ``tck`` synchronizer of the
TAP. Its first stage samples 117 ``clk`` cycles after the wait ends. On the
1.2 final netlist a wait cut to 922 ``tck`` cycles (10,142 ``clk`` cycles)
still reads ``DONE`` at 1 and one of 921 reads it at 0, as the sum predicts.

8 Known limitations
===================

The design has the following limitations.

- The correlator runs 128 accumulators per pass. The alternative width of 64
  doubles the decode time and misses the latency limit of 8,340 core cycles.
- The TAP has no boundary-scan register, so board interconnect cannot be
  tested through it.
- The stuck-at patterns do not cover the logic around the SRAMs that only a
  known macro output or an observed macro input would reach, nor the TAP,
  which is held in reset during scan test (section 6.4). The TAP test
  detects 64.68% of the TAP's faults. The memories themselves are tested by
  BIST, whose pattern is not fault-simulated.
- The SPI has no memory window, so images reach the host only through the
  report port.
- ``CHIP_LEN`` values below 240 are clamped, so the shortest frame is
  1.193 ms (838 frames per second).
- A BIST start requested while ``rst_n`` is low is dropped.
- BIST must be run with ``test_mode`` low. In test mode ``A_BIST_EN`` is held
  low, so a run would reach no macro. Release 1.1 refuses such a start
  (section 9). Release 1.0 runs it and ends with ``DONE`` and no failure, as
  a passing run does.
- Figures in the design specification that are marked as estimates stand
  until the runs replace them.

9 Changes in release 1.1
========================

9.1 Function
------------

Release 1.1 refuses a BIST start made while ``test_mode`` is high, in the
same way as a start made outside idle. ``MBIST_STAT.REFUSED`` is set,
``BUSY`` never rises, no macro's ``A_BIST_EN`` moves and the other fields
keep their values. Nothing else changes at the pins or in the registers.

``test_mode`` changes only while ``rst_n`` is low, and ``rst_n`` clears
``MBIST_STAT``. A tester program that starts BIST with ``test_mode`` left
high therefore reads ``REFUSED`` at 1 and ``DONE`` at 0 in 1.1, where 1.0
gave ``DONE`` at 1 and no ``FAIL`` bit for memories that were never tested.
A program that follows section 7.2 reads the same in both releases. The
rule is given in the Hualpen-TSC interface specification, sections 6.3, 7
and 9.

9.2 Layout
----------

Release 1.1 is a functional ECO on the routed 1.0 database. The patch in
``eco/`` changes one line of the RTL and the testbench's test-mode run, and
make applies it to a copy under ``build/eco1``, so ``rtl/`` and the scripts
that build 1.0 are unchanged. The ECO stage (``flow/eco_patch.py`` and
``flow/eco_apply.tcl``) finds the net of the old start condition in the 1.0
netlist, drives it from two new gates, buffers the changed nets, removes the
four gates that are left unloaded and reroutes the touched nets. Every other
cell of 1.0 keeps its master and place, so the clock trees' cells and
sinks, the scan chains and both maps are those of 1.0. The router moved
clock wires near the new cells, which added 13 ps to the ``clk_if`` arrival
and 14 ps to the ``clk_scan`` skew. New cells were placed in free sites, so 1.1
changes the base layers and is not a metal-only change.

The 1.1 hand-off folder is built by ``make eco-handoff`` into
``build/eco1/handoff``, with the same files as section 2.1, and its maps are
compared with the committed ones.

10 Changes in release 1.2
=========================

Release 1.2 changes no function. Two ``sg13g2_dlygate4sd3_1`` cells between
the ``scan_en`` pad and the three roots of its tree delay the scan enable
past the clock tree's insertion, so that it meets hold at every scan flop
and clock gate (section 6.2). They were added as an ECO on the routed 1.1
database (``make eco2-layout``), with no cell moved, removed or resized and
three nets routed again. Their sites were free, so 1.2 changes the base
layers and is not a metal-only change, and the router moved wires of other
nets near them. The hand-off folder of 1.2 adds the STIL patterns (section
6.4). The timing views and constraints of the 1.2 folder still hold
``scan_en`` constant in the scan modes.

11 Changes in release 1.3
=========================

Release 1.3 changes neither function nor layout. Its hand-off folder is
that of 1.2 with the capture-mode constraints timing ``scan_en`` (section
6.2), and with the TAP test and the memory BIST pattern beside the scan
patterns, which together make the tester program of section 6.5. The
project's own scripts fault-simulate the TAP test (section 6.4) and run the
program with SDF at the slow and fast corners.

12 Open items at release
========================

The items that stay open at release 1.3 are listed in the following table
with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Reason
   * - Signal layers at the ports
     - The sign-off command's layer check reports 35 nets above Metal5, in
       1.0, 1.1, 1.2 and 1.3. Each is a signal port drawn on TopMetal2 at its bond
       pad. Every signal port of a padded die is its bond pad, which the
       kit's pad and bond pad cells draw on TopMetal2, so the check cannot
       pass on this die. ``make check-wire-layers``, seen to fail once on a
       wire above Metal5, holds every routed signal wire to Metal1 to Metal5
       and stands in for it.
   * - Test-mode gates of the macros
     - The test-mode run of the testbench checks the forwarded clocks, the
       resets, the TAP and SPI access, and from 1.1 the refusal of a BIST
       start, but ``A_BIST_EN`` and ``A_MEN`` show at no pin, and neither
       do the memory contents that a shift must leave unwritten. The netlist
       simulations check both enables at every macro: the pattern
       simulation holds ``A_BIST_EN`` low in every cycle and ``A_MEN`` low
       in every shift cycle of the chain test and all patterns.
   * - Faults left by the test program
     - Logic around the SRAMs, the parts of the TAP that the TAP test cannot
       reach with the core in reset, and scan enables that the chain test's
       simulation cannot decide (section 6.4). RAM-sequential patterns, a
       chain test simulated with the SRAM outputs known and a TAP test with
       a BIST status other than 0 would cover most of them. No
       transition-delay patterns are made, and the BIST pattern is not
       fault-simulated.
   * - Recommended pad rules
     - The kit's deck reports Pad.kR (TopVia2 under the opening of the
       platform's bond pad cell, 576 markers) and Pad.d1R (the I/O cells'
       Activ about 8.1 um from the pad opening, against 11.2 um, 63
       markers) inside the pad cells (run ``drc_extra`` on 1.0). The
       sign-off command reads these cells as black boxes and counted no
       marker of either rule on 1.1, whose pad ring is that of 1.0 (run
       ``signoff_eco1``). Clearing them needs a bond pad drawn without
       TopVia2 under its opening and about 3.1 um more between the opening
       and the I/O cell, which changes the pad ring. The sign-off command
       also notes 750 markers of the recommended rule Pad.fR, where each
       bond pad meets its I/O cell, and counts none, since they lie inside
       the same black boxes.
