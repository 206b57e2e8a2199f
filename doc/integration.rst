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

These notes describe release 2.0, the base revision of the die, which is
built by the whole flow from synthesis. Its function, pins, pads, pad map,
outline, clocks, modes, corners and limits are those of releases 1.0 to 1.3.
It adds four revision cells, which set the version field of IDCODE, and
groups of spare cells, so that a later mask set can fix logic and give a new
version by changing metal alone (section 10). The changes against release
1.3 are listed in section 9.

2 Hand-off folder
=================

2.1 Files
---------

``make handoff`` builds the folder ``build/handoff`` from the final routed
database in ``build/pnr/final``. It holds the files in the following table
and a manifest (``manifest.csv``) with the size and SHA-256 sum of each. The
manifest is written only after every file has passed the content checks of
``flow/check_handoff.py``. None of the files but the four maps is kept in
the repository. The folders of releases 1.0 to 1.3 are built from their own
release commits (section 9.2).

==================================  ==========  ==================================================
File                                Format      Content
==================================  ==========  ==================================================
``hualpen_tsc.gds``                 GDSII       sealed and filled layout, pad ring included
``hualpen_tsc.lef``                 LEF         die outline, 39 pins on the 55 bond pads, blockages
``hualpen_tsc.v``                   Verilog     final netlist with scan flops, lockup latches,
                                                revision cells and spare cells
``hualpen_tsc_CORNER.lib``          Liberty     timing model of the die, one for each corner
``hualpen_tsc_CORNER.spef``         SPEF        extracted parasitics, one for each corner
``hualpen_tsc_MODE.sdc``            SDC         the flow's constraints of ``func``, ``mbist``,
                                                ``scan_shift`` and ``scan_capture``, the last
                                                timing ``scan_en`` (section 6.2)
``pad_map.csv``                     CSV         side, order, cell, port or supply and bond pad
                                                centre of every pad
``scan_map.csv``                    CSV         every chain in shift order, with its pins, the
                                                clock tree of each flop and the lockup latches
``spare_map.csv``                   CSV         every spare cell with its cell, group and
                                                placement (section 10.1)
``revision_map.csv``                CSV         each version bit with its three cells and their
                                                placement, the used tie and the value
                                                (section 10.2)
``hualpen_tsc.stil``                STIL        chain test and stuck-at scan patterns
                                                (section 6.4)
``hualpen_tsc_tap.stil``            STIL        TAP test (section 6.6)
``hualpen_tsc_mbist.stil``          STIL        memory BIST pattern (section 7.3)
==================================  ==========  ==================================================

The four maps are generated files. ``make maps`` writes them from the final
database and netlist, the pad and scan maps with ``flow/write_maps.tcl``, the
spare map with ``flow/check_spares.py`` and the revision map with
``flow/check_revision.py``, and they are committed in ``doc/`` under the same
names. CSV has no comment line, so the files do not name their generator
themselves. ``make handoff`` fails while a committed map differs from the one
of the final database.

Beside the content of each view, the folder check holds the three STIL files
to the start-up of section 6.5, checks the spare and revision maps against
the netlist, and counts only chained scan flops against the scan map. It
must fail on a copy of the folder with a fault planted in every view
(``make views-check-faults``) and on a copy whose capture constraints hold
``scan_en`` constant (``make handoff-release-faults``).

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

Power is measured over the correlation burst of the workload run, in the
functional mode at the typical corner. The on-die budget is a static drop of
1.6% per rail at that power (19.2 mV at 1.20 V). This is the specification's
2% at 1.25 times the burst power, scaled to the burst power itself. The
sign-off run reports the figures of the following table.

====================================  ====================  ==========================================
Figure                                Limit                 Measured
====================================  ====================  ==========================================
Total power over the burst            reported              92.87 mW
Internal, switching, leakage          reported              65.93, 26.92 and 0.02 mW
Clock tree                            reported              19.47 mW
Registers, logic, SRAMs, pads         reported              37.11, 12.61, 13.69 and 9.98 mW
Energy over the burst                 reported              7,527 nJ over 81.05 us
Static IR drop, VDD                   1.6% (19.2 mV)        0.43% (5.13 mV)
Static IR drop, VSS                   1.6% (19.2 mV)        0.54% (6.53 mV)
====================================  ====================  ==========================================

The figures come from run ``signoff_2_0_ring``.

The activity comes from a simulation without cell delays, so glitch power is
left out. The drop is computed with ideal supplies at the six pad pins of
each rail and without the pads' own current. IOVDD and IOVSS feed no logic
cell or macro and are not analysed. Drop in the package and board comes on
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

The sign-off run reports the clock arrivals and skews of the following
table at the slow, typical and fast corners, from the ``clk`` or ``tck`` pin
to the registers. Arrival is the mean clock arrival at the registers, and
skew is the spread of arrival over the registers that drive or sample a
port.

==============================================  ===================  ======================================
Figure                                          Limit                Measured, slow / typical / fast
==============================================  ===================  ======================================
``clk_if`` arrival, mean of its port registers  3.5 ns at slow       2.290 / 1.475 / 1.010 ns
``clk_scan`` arrival, mean of its port          reported             2.225 / 1.487 / 1.050 ns
registers
``tck`` arrival, mean of its port registers     reported             1.415 / 0.905 / 0.607 ns
``clk_if`` skew over its 19 port registers      1.165 ns             0.119 / 0.070 / 0.061 ns
``clk_scan`` skew over its 8,567 port           1.2 ns               0.150 / 0.097 / 0.091 ns
registers
``tck`` skew over its 11 port registers         3 ns                 0.241 / 0.149 / 0.092 ns
Clock pin slew, worst of 8,701 pins, typical    150 ps               63.6 ps
==============================================  ===================  ======================================

The figures come from run ``signoff_2_0_ring``. The project's own check
gave an insertion of 2.225 ns for ``clk_core`` and 2.289 ns for ``clk_if``
at the slow corner, skews of 0.269 ns and 0.262 ns, and ``tck`` 1.539 ns
with a skew of 0.339 ns (same run).

The project's own clock check (``make check-clocks``) measures insertion and
skew over every register of each tree at the slow corner, against 3.5 ns and
0.6 ns, and requires the interface tree to arrive within 0.3 ns of the core
tree on average. The spare flops are on no clock tree.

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

``rst_n`` leaves the TAP's state and instruction alone but clears its BIST
start request and status, and ``trst_n`` resets the TAP alone. The die is
brought up in the following order.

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

Asserting ``rst_n`` stops the forwarded clocks low without a short pulse,
also when ``test_mode`` changes during the reset, because their gates take
the divider ahead of the test clock mux.

6 Scan test
===========

6.1 Test mode
-------------

``test_mode`` is static, and high selects scan test. ``clk`` then clocks
every scan flop directly, so the tester controls all clocks, and the divider
clocks only the closed gates of the forwarded clocks (Testability Design
Rating System: Testability Handbook, section 7.4.2). The resets come
straight from ``rst_n``, which must be held high while patterns are
shifted. The forwarded clocks stay low.
The TAP is not scanned. ``trst_n`` is held low for the whole scan test, as
the scan files do, so the TAP stays in Test-Logic-Reset while ``tdi``
carries chain 7 and ``rst_n`` pulses. The scan modes are timed with
``trst_n`` at 0.

While ``scan_en`` is high every macro's ``A_MEN`` is held low, so no shift
writes an SRAM, and ``A_BIST_EN`` is held low throughout test mode. Capture
cycles can write and read the macros through their functional pins, so the
tester controls each macro's enables and address through the scan flops of
its wrapper (Testability Design Rating System: Testability Handbook, section
10.3). The hand-off folder holds stuck-at scan patterns for the final
netlist (section 6.4).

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

Both scan modes hold ``test_mode`` at 1, and the shift mode also holds
``scan_en`` at 1. The capture mode times ``scan_en`` like a scan input, with
input delays of 0 ns (minimum) and 16 ns (maximum) after ``clk_scan`` at its
pin, to every scan flop's scan enable and every clock gate's test enable.
The flow reads these constraints from its first stage on, so the clock tree
and hold repair meet the ``scan_en`` paths, and no delay cell is placed by
hand. The capture-mode SDC of the hand-off folder is the flow's own, and an
integrator's timing run of the capture mode sees the paths that the layout
was built to meet.

The project's ``scan_en`` check (``make scan-en-endpoints``) requires one
``scan_en`` hold endpoint for each scan flop and clock gate in the report of
the capture mode at the fast corner. The three clock gates of the forwarded
clocks and the spare flops have their enables tied by design and are
counted apart. On the final database it finds 8,595 of 8,595
endpoints, 211 enables tied by design (the 3 gates and 208 spare flops) and
27 other ``scan_en`` endpoints at the macro enables, with a worst hold
slack of +0.644 ns (run ``signoff_2_0_ring``, the flow's own
extraction). The
check fails on constraints that hold ``scan_en`` constant
(``make scan-en-endpoints-fault``), and so does the hand-off check on a
capture view that holds it (``make handoff-release-faults``).

6.3 Chains
----------

The flops are split into eight chains of nearly equal length, since a long
sequential chain is better divided into several smaller ones (Testability
Design Rating System: Testability Handbook, section 8.9). The chains share
functional pads, which gives serial access to every flop without a
dedicated test pin (the same handbook, section 7.2.1). The chains are listed
in the following table with their pins and the clock trees that their
lockup latches join.

=====  ================================  ================================  ============================
Chain  Scan input (side, order)          Scan output (side, order)         Lockup latch
=====  ================================  ================================  ============================
0      ``afe_sdata[0]`` (west, 3)        ``rd_sdata[0]`` (north, 3)        ``clk_if`` to ``clk_core``
1      ``afe_sdata[1]`` (west, 4)        ``rd_sdata[1]`` (north, 4)        ``clk_if`` to ``clk_core``
2      ``afe_sdata[2]`` (west, 5)        ``rd_sdata[2]`` (north, 5)        ``clk_if`` to ``clk_core``
3      ``afe_sdata[3]`` (west, 6)        ``rd_sdata[3]`` (north, 6)        ``clk_if`` to ``clk_core``
4      ``spi_sclk`` (east, 11)           ``host_data[0]`` (east, 3)        none
5      ``spi_cs_n`` (east, 12)           ``host_data[1]`` (east, 4)        none
6      ``spi_mosi`` (east, 13)           ``host_data[2]`` (east, 5)        none
7      ``tdi`` (south, 7)                ``host_data[3]`` (east, 6)        ``clk_core`` to ``clk_if``
=====  ================================  ================================  ============================

The scan map gives the flops of each chain in shift order and the position
of each lockup latch. Positions count from 0 at the scan input, latches
included. A lockup latch (``sg13g2_dllrq_1``) stands wherever a chain passes
between the core and interface trees. It is transparent while the clock is
low and adds no shift cycle. A bit applied in one cycle leaves a chain of
``n`` flops ``n`` cycles later, not inverted, so a load takes as many
shift cycles as the longest chain has flops. The chains hold 1,071 or 1,072
cells each, so a load takes 1,072 cycles (42.9 us at 25 MHz). The spare
flops are in no chain (section 10.1).

6.4 Scan patterns
-----------------

The hand-off folder holds ``hualpen_tsc.stil``, stuck-at scan patterns for
the final netlist in STIL (IEEE 1450). The project's own pattern generator
(``atpg/``) makes them from the final netlist, the kit's Liberty cell
functions and the scan map, and ``flow/write_stil.py`` writes the STIL
file. Both run in ``make handoff``, and the file is listed in the manifest
with its checksum. The signals are named by their pads, and the eight scan
structures follow the scan map, with the cells listed from scan input to
scan output.

The tester cycle is 40 ns. Every input changes at 0 ns, every output is
strobed at 24 ns, and ``clk`` rises at 28 ns and falls at 38 ns in a cycle
that pulses it. Inputs therefore change 12 ns after the previous rising
edge and outputs are strobed 36 ns after it, inside the windows of section
6.2. The sequence of the file is listed in the following table.

=================  ===================================================================
Step               Pins
=================  ===================================================================
Test setup         four cycles with ``clk`` and ``tck`` stopped and every input
                   driven, ``test_mode`` 1, ``trst_n`` 0, ``tms`` 0, ``scan_en`` 0,
                   ``rst_n`` 0 in the first two cycles and 1 in the last two, which
                   leaves every scan flop at its reset value
Chain test         a load of 0011 repeated into every chain, then its unload, each
                   as many shift cycles as the longest chain has flops, with
                   ``scan_en`` 1 and ``rst_n`` 1
Load               the shift cycles of one chain length, overlapped with the unload
                   of the pattern before
Capture            one cycle with ``scan_en`` 0, the pattern's values on every input,
                   the outputs strobed, then one ``clk`` pulse
Unload             the next load's shift cycles, every chain's scan output strobed
                   before each edge
=================  ===================================================================

``test_mode`` rises while ``rst_n`` is low, and ``rst_n`` is released with
``clk`` still stopped, which test mode allows because it bypasses the reset
synchronizers. ``rst_n`` is held high while shifting and is an input of the
capture cycle. A pattern that sets it low resets every scan flop before the
strobe and the capture edge, which tests the reset pins. The clock gates'
test enables follow ``scan_en``, so in the capture cycle each gate passes
the edge only where its functional enable, computed from the loaded state,
is high, and a flop behind a closed gate keeps its value. The lockup latches
are transparent while their clock is low, so they add no shift cycle and
hold no bit of a pattern. The SRAMs are black boxes whose outputs are
unknown, ``tdo`` is disabled with the TAP in reset, and every strobe or
unload bit that can be unknown is masked.

The fault list holds stuck-at-0 and stuck-at-1 on every pin of every
standard cell of the final netlist and on every signal port, with none on
fill, tap, decap and antenna cells, pads or SRAMs. The spare cells and the
revision cells are in the list. Every collapsed fault ends in one of the
classes of the following table.

============================================  ===================================================
Class                                         Meaning
============================================  ===================================================
Detected by a capture pattern                 seen at a strobe or in an unload
Detected by the chain test                    seen in the flush of 0011 through every chain
Proved redundant                              no test even with every test-mode constraint
                                              lifted, proved by the SAT solver
Tied by a constant of the netlist             the net is held at the stuck value by a tie cell
Untestable only because of an SRAM            testable only with the macro outputs known and
                                              the macro inputs observed
Untestable under the test-mode constraints    testable only with ``test_mode``, ``trst_n``,
                                              ``scan_en``, ``tck`` or the non-scan flops free
Aborted                                       the solver reached its limit of 10,000 conflicts
Not detected                                  every other fault
Spare cell                                    a fault of a spare, whose inputs are tied and
                                              outputs open
Revision cell                                 a fault of a revision cell, which only the TAP reads
============================================  ===================================================

Test coverage is the detected faults over all faults but the redundant,
tied, spare and revision ones, and fault coverage the detected faults over
all. The classes of the final netlist (run ``signoff_2_0_ring``) are
listed in the following table.

============================================  ==========  ===========
Class                                         Collapsed   Uncollapsed
============================================  ==========  ===========
Detected by a capture pattern                 172,821     234,720
Detected by the chain test                    49,383      56,747
Proved redundant                              894         958
Tied by a constant of the netlist             575         599
Untestable only because of an SRAM            6,527       16,160
Untestable under the test-mode constraints    3,140       5,038
Aborted                                       13          13
Not detected                                  1,223       1,419
Spare cell                                    7,696       7,904
Revision cell                                 8           8
All faults                                    242,280     323,566
============================================  ==========  ===========

The test coverage of the scan patterns is 95.32% (92.80% uncollapsed) and
the fault coverage 91.71%. With the TAP test, test coverage is 96.07%
(93.67% uncollapsed), and the TAP test covers 60.08% of ``u_jtag_tap``.
The generator writes 1,898 patterns. The TAP test is
fault-simulated over the same list (``make tap-faultsim``), which gives its
coverage of the TAP and the coverage of the scan patterns and the TAP test
together. ``make atpg-coverage`` fails when the test coverage of the scan
patterns is under 95.0%. Every pattern and the chain test are simulated on
the final netlist through its pads, and each macro's ``A_BIST_EN`` must stay
low in every cycle and ``A_MEN`` in every shift cycle (``make pattern-sim``).

The faults left undetected fall in the following groups.

- SRAM wrappers. The address, data and control registers end at macro
  inputs, which no pattern observes, and the read data starts at macro
  outputs, which are unknown. These are the wrappers' own ``A_*`` registers
  and hold buffers, in ``u_samp*``, ``u_img*``, ``u_base*`` and ``u_perm``.
  RAM-sequential patterns (write, then read through the macro) or a memory
  bypass in a later revision would cover them (Testability Design Rating
  System: Testability Handbook, sections 7.2 and 7.3).
- The TAP, which is held in reset by ``trst_n`` during scan test, so its
  faults are untestable under the test-mode constraints. The TAP test of
  section 6.6 detects part of them. The largest groups it leaves
  are the capture of the BIST status word, which is 0 with the core in
  reset, the hold path of the data register, and resets of registers that a
  capture overwrites before they can be seen. The rest of the class lies in
  the clock divider, bypassed in test mode (the same handbook, section
  7.4.2), and in the reset and clock muxes' unselected inputs.
- Scan enables. ``SCE``
  stuck at 0 on a flop, or on a branch of the ``scan_en`` tree, makes the
  flop capture its functional data in the chain test. Where that data feeds
  back from the flop itself or from an SRAM, the flush simulation cannot
  tell its value after the reset (the same handbook, sections 7.1 and
  7.4.4), so these are counted as not detected. No run shows whether the
  chain test on silicon would find them.
- Redundant logic, each fault proved by the SAT solver, most of it in
  ``u_frame_eng`` (the same handbook, section 5.1.5), and the faults aborted
  at the solver's limit.

6.5 Tester program
------------------

The hand-off folder holds the whole tester program of the die as three STIL
files, which the tester runs after its own parametric and continuity tests.
The program is listed in the following table in the order of its steps.

=====  ==========================  ============================  =====================================
Step   Test                        File                          Clocks
=====  ==========================  ============================  =====================================
1      parametric and continuity   the tester's own              none
2      TAP test (section 6.6)      ``hualpen_tsc_tap.stil``      ``tck`` 10 MHz, ``clk`` stopped
3      chain test (section 6.4)    ``hualpen_tsc.stil``          ``clk`` 25 MHz
4      scan patterns (6.4)         ``hualpen_tsc.stil``          ``clk`` 25 MHz
5      memory BIST (section 7.3)   ``hualpen_tsc_mbist.stil``    ``clk`` 103 MHz, ``tck`` 9.36 MHz
=====  ==========================  ============================  =====================================

The TAP test comes first, because every later step relies on the TAP
either being held in reset or working. It takes 424 cycles (42.4 us). The
chain test and the scan patterns are one file, with the chain test first,
and their shift cycles take nearly all of the program's tester time: the
chain test 2,144 cycles and the whole file 2,038,702 cycles (81.55 ms at
25 MHz). The program takes 81.72 ms in all, parametric tests aside. Memory
BIST comes last, since it runs with ``test_mode`` low after a full reset
and leaves the memories undefined. Its pattern takes 13,387 vectors
(130.0 us).

Every file starts with ``clk`` and ``tck`` stopped, every input driven and
``rst_n`` and ``trst_n`` low, so that no clock edge meets an input that the
tester has not yet set. In the scan file ``rst_n`` is then released with
``clk`` still stopped (section 6.4). The BIST pattern starts ``clk`` with
``rst_n`` still low, because the core reset synchronizer and the clock
divider clear only at ``clk`` edges (section 7.3). The project's STIL
converter and the hand-off check refuse a file that does not start so.

The program is simulated on the final netlist with SDF of the final
database at the slow and fast corners and the kit's cell models and timing
checks (``make sdf-sim``). The runs cover the chain test, a sample of the
scan patterns with the inputs changed 0 ns and 16 ns after the clock, the
TAP test and the BIST pattern, and count every failed timing check from the
first clock edge. Their bad input is the fast SDF with no delay on the
``scan_en`` tree, which then reaches the scan enables ahead of the clock, as
the tree of release 1.1 did. The scan run must fail on it, with its failed
checks only on pins that ``scan_en`` drives (``make sdf-scan-sim-bad``).
On the final database every run passed at both corners with no failed
check at any edge, and the bad input failed with 38,285 output mismatches
and 88 setup violations at the SRAM enables that ``scan_en`` gates (run
``signoff_2_0_ring``).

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
``start``               ``tck`` stopped, ``trst_n`` low for 200 ns, then one cycle with
                        ``trst_n`` released and ``tck`` still stopped
``trst_reset``          ``trst_n`` low for 300 ns
``idcode_1``            IDCODE shifted out of Test-Logic-Reset, 0x275C0001 and a trailing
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

The test takes 424 cycles, three of them in ``start``. ``tdo`` is compared
in 423 of them: high impedance in 100 cycles outside Shift-IR and Shift-DR,
and a driven level in 323. The first cycle is not compared, since the TAP
state before ``trst_n`` is unknown. The test's stuck-at coverage is found by
fault simulation (section 6.4). On the final netlist it must pass, and it
must fail at its cycle on an IDCODE with one bit flipped (``make tap-sim``
and ``make tap-sim-bad``). On the final netlist it passes, and the
flipped bit fails the run at cycle 28, on ``tdo`` alone (run
``signoff_2_0_ring``).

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

The identification code of release 2.0 is 0x275C0001, with the fields in
the following table.

=======  ======  ====================  ====================
Bits     Value   Field                 Set by
=======  ======  ====================  ====================
31:28    0x2     version               revision cells
27:12    0x75C0  part number           base layers
11:1     0       manufacturer          base layers
0        1       fixed by IEEE 1149.1  base layers
=======  ======  ====================  ====================

The version field is the only part of IDCODE that a mask set changing metal
alone may alter. Each such mask set gives the next version, 3 for release
2.1, and a new base revision starts from a version of its own (section
10.2).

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

``test_mode`` must be low for the whole run. A start requested while it is
high is refused, because ``A_BIST_EN`` is held low in test mode and the run
would reach no macro. ``REFUSED`` is then set, ``BUSY`` is never set, and
``DONE`` and the ``FAIL`` bits keep their values. ``test_mode`` changes only
while ``rst_n`` is low, which clears ``MBIST_STAT``, so a program that
starts BIST with ``test_mode`` left high reads ``REFUSED`` at 1 and ``DONE``
at 0.

The refusal is checked on the final netlist by the test-mode proof of
equivalence against the RTL (``make equiv-final``) and by a BIST run that
requests a start in test mode (``bist-sim-testmode``, which
``make signoff`` adds to ``make bist-sim``). Both must fail on a netlist
synthesized from the sources without the ``test_mode`` term of the refusal
(``make accept-netlist``, then ``make equiv-test-mode-fail`` and
``make bist-sim-testmode-fault``).

7.3 Memory BIST pattern
-----------------------

The hand-off folder holds the run of section 7.2 as a tester pattern,
``hualpen_tsc_mbist.stil``. Every vector is one ``clk`` period of 9.708 ns.
After the ``start`` step ``clk`` is pulsed high from 2.427 ns to 7.281 ns of
each vector. The inputs change at 0 ns and the outputs are strobed at 8 ns.
``tck`` is driven as data, low for 7 vectors and high for 4 (106.79 ns,
9.36 MHz), so ``tms`` and ``tdi`` change with each falling ``tck`` edge,
38.83 ns after the rising one. ``tdo`` is compared in the last vector before
each rising edge. ``spi_sclk`` is low and high for 10 vectors each
(194.16 ns, 5.15 MHz, ``clk`` / 20). Only ``tdo`` and ``spi_miso`` are
compared, and every other output is masked.

The steps of the pattern are listed in the following table. Each step is
named by the annotation ahead of its vectors, so a mismatch reported by a
tester names its step, and in ``MBIST_STAT`` its field (``fail_u_samp2``,
``fail_addr_u_perm``).

=================================  =======  ==============================================
Annotation                         Vectors  Content
=================================  =======  ==============================================
``start``                          11       ``clk`` and ``tck`` stopped, every input
                                            driven, ``rst_n`` and ``trst_n`` low
                                            (106.8 ns)
``reset``                          32       ``clk`` running, ``rst_n`` low for 24 more
                                            cycles, ``trst_n`` for 25 (242.7 ns)
``spi_idle``                       1,343    ``CTRL`` written with 0, ``STATUS`` read as
                                            0x0001 (``IDLE``), TAP in Test-Logic-Reset
``mbist_start``                    176      ``MBIST_CTRL`` loaded, 1 shifted, Update-DR
``wait``                           10,516   Run-Test/Idle, see below
``mbist_stat``                     143      ``MBIST_STAT`` loaded, Capture-DR
``done`` to ``fail_addr_u_perm``   1,133    one ``tck`` cycle for each of the 103 bits
``mbist_stat``, ``end``            33       Update-DR, Run-Test/Idle
Total                              13,387   129.96 us
=================================  =======  ==============================================

``clk`` starts in ``reset`` with ``rst_n`` still low, because the clock
divider clears only at a ``clk`` edge while the core reset is low, and the
core reset synchronizer releases only on ``clk``. ``tck`` stays stopped
until ``trst_n`` is released.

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
TAP. Its first stage samples 117 ``clk`` cycles after the wait ends. The
start vectors come before the request and leave the wait unchanged. On the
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
  covers 60.08% of the TAP's collapsed faults. The memories themselves are
  tested by BIST, whose pattern is not fault-simulated.
- The SPI has no memory window, so images reach the host only through the
  report port.
- ``CHIP_LEN`` values below 240 are clamped, so the shortest frame is
  1.193 ms (838 frames per second).
- A BIST start requested while ``rst_n`` is low is dropped.
- BIST must be run with ``test_mode`` low. A start in test mode is refused
  (section 7.2). Release 1.0 ran such a start with no macro enabled and
  ended with ``DONE`` and no failure, as a passing run does.
- A metal-only change can use only the cells of the spare groups near the
  logic it changes, and can change only the version field of IDCODE
  (section 10).
- Figures in the design specification that are marked as estimates stand
  until the runs replace them.

9 Changes in release 2.0
========================

9.1 Changes against release 1.3
-------------------------------

Release 2.0 is a new base revision, built by the whole flow from synthesis
as the level ``hualpen_tsc_2`` with the sign-off configuration
``signoff/hualpen_tsc_2.toml``. Its layout is new, base layers included.
Function, pins, pads and pad map, outline, clocks, modes, corners and the
locked limits are those of release 1.3. The changes are listed below.

- The refusal of a BIST start in test mode, made by release 1.1 as an ECO,
  is part of the RTL (section 7.2).
- ``rst_n`` also clears the TAP's BIST start request and status. Every
  start requested after ``rst_n`` rises is taken, where 1.3 ignored those
  made in the first core cycles after the reset ended, and an
  ``MBIST_STAT`` read captured at least 10 ns after ``rst_n`` falls returns
  0, where 1.3 could return the old ``DONE`` or ``BUSY`` (section 5.4).
- The forwarded clocks come from the divider ahead of the test clock mux,
  so a change of ``test_mode`` during a reset no longer cuts their high
  phase short. The scan test holds ``trst_n`` low (section 6.1), as the
  scan files of 1.3 already did.
- The two delay cells that release 1.2 placed ahead of the ``scan_en`` tree
  are gone. ``scan_en`` is timed in the capture mode of the flow's own
  constraints, and the clock tree and hold repair meet it (section 6.2).
  The capture-mode SDC of the hand-off folder is the flow's own, with
  nothing added for the folder.
- IDCODE is 0x275C0001. Its version field comes from four revision cells,
  each of which a Metal2 change can set (sections 7.1 and 10.2).
- Groups of spare cells are placed over the standard-cell area for later
  metal-only changes (section 10.1).
- The hand-off folder adds the spare map and the revision map (section
  2.1).
- Every STIL file starts with the clocks stopped, every input driven and
  both resets low (section 6.5). The TAP test grows by 3 cycles to 424 and
  the BIST pattern by 11 vectors to 13,387. The timed runs count every
  failed timing check from the first clock edge, where those of 1.3 set
  the first edge apart.

9.2 Earlier releases
--------------------

Release 1.0 (commit 7044b38) was the first layout. Release 1.1 (commit
13589e9) refused a BIST start in test mode through an ECO on the 1.0
layout, release 1.2 (commit dee3450) added two delay cells ahead of the
``scan_en`` tree to meet its hold, and release 1.3 (commit 8698ae4) added
the TAP test, the BIST pattern and the capture-mode ``scan_en`` timing to
the hand-off folder on the 1.2 layout. Each is rebuilt from a clean checkout
of its own release commit, not from the head.

10 Metal-only changes
=====================

10.1 Spare cells
----------------

The die holds groups of spare standard cells for logic fixes in a later
mask set that changes metal alone. The contents of a group are listed in
the following table.

========================  =====  ============================================
Cell                      Count  Use
========================  =====  ============================================
``sg13g2_nand2_1``        1      two-input NAND
``sg13g2_nor2_1``         1      two-input NOR
``sg13g2_and2_1``         1      gating an enable
``sg13g2_or2_1``          1      merging two conditions
``sg13g2_xor2_1``         1      controlled inversion, compare and parity
``sg13g2_inv_1``          1      polarity of a signal
``sg13g2_mux2_1``         1      selecting between an old and a new value
``sg13g2_a21oi_1``        1      adding a term to a condition
``sg13g2_o21ai_1``        1      blocking a condition
``sg13g2_buf_1``          1      splitting a load or restoring an edge
``sg13g2_dlygate4sd3_1``  2      hold repair on a changed path
``sg13g2_sdfrbpq_1``      2      register, the scan flop of the chains
``sg13g2_tielo``          5      ties of the group's inputs, at most 8 loads
                                 each
Group                     19
========================  =====  ============================================

Every spare input is tied low, and so is the flops' ``RESET_B``, which holds
their reset asserted. Outputs are left open. The spares are on no clock
tree and in no chain. Every spare is fixed in place, and every spare but the
flops is held against change (dont_touch). The flops are held by their fixed
placement. Each spare is named ``spare_gNN_CELL_K`` after its group, its
cell and its index in the group (``spare_g00_nand2_0``), and each tie net
``spare_gNN_tie_K``.

The groups are placed after global placement on a staggered grid over every
free span of the standard-cell rows, and a cover pass before the leaf clock
trees adds groups where needed, so that every logic cell of the final
layout lies within 200 um (Manhattan) of the centroid of a group. The spare
check (``make check-spares``) reports the number of groups and their share
of the standard-cell area. The layout holds 104 groups (1,976 cells,
30,380 um2), and the farthest logic cell lies 190.1 um from a group (run
``signoff_2_0_ring``). Their share, 3.17% of the standard-cell area, is
over the cap of 1.5% set in the Hualpen-TSC design specification, section
11.4, and stays an open item (section 11). Core utilization is 52.40%
without the spares and 52.91% with them.

The spare map (``spare_map.csv``) lists every spare cell with its cell, its
group and the placement origin (``x``, ``y``) in um from the die's lower left
corner.

10.2 Revision cells
-------------------

Each bit of the IDCODE version field (bits 31:28) comes from a revision cell
in ``u_core``. The cell holds a tie-high cell (``u_hi``, ``sg13g2_tiehi``), a
tie-low cell (``u_lo``, ``sg13g2_tielo``) and a buffer (``u_link``,
``sg13g2_buf_1``) whose input is the used tie output and whose output goes
to the IDCODE capture of the TAP. The cells of release 2.0 are listed in the
following table.

=====  ===================  ========  =====
Bit    Instance             Used tie  Value
=====  ===================  ========  =====
31     ``u_core/u_rev31``   tie-low   0
30     ``u_core/u_rev30``   tie-low   0
29     ``u_core/u_rev29``   tie-high  1
28     ``u_core/u_rev28``   tie-low   0
=====  ===================  ========  =====

The four cells are placed in core row 4, between two TopMetal1 stripes next
to the JTAG pads, with bit 28 to the west. Both tie outputs and the buffer
input carry a Via1 and a Metal2 stub, and one Metal2 link joins the buffer's
stub to the stub of the used tie. Moving a link to the other stub changes
its bit on Metal2 alone. Release 2.1 will thus give version 3 by moving
the link of bit 28 to its tie-high stub. In the final DEF the stubs and
links are regular wiring with the status ``FIXED``, which a router leaves
in place and the extractor reads, so each link net carries its
parasitics, and a metal-only change keeps them so. ``make
revision-metal-change`` makes this change on the final layout and compares
every layer: 5 of 567,536 Metal2 shapes differ (run ``signoff_2_0_ring``),
and every other layer and every cell is the same. Only bits 31:28 may
change in a metal-only mask set.

The revision map (``revision_map.csv``) lists each bit with the instance
and placement origin of its tie-high, tie-low and buffer cells, the used tie
and the value.

10.3 Making a metal-only change
-------------------------------

A logic fix on metal alone is made as follows.

1. Find the group nearest to the logic to be changed in the spare map.
2. Disconnect the inputs of the chosen spares from the group's tie net and
   connect them to the signals of the fix. This changes only the upper
   metals and vias, since the spares' pins are reachable on Metal2. A tie
   left with fewer loads stays in place.
3. For a register, clock a spare flop from a nearby leaf of the clock tree
   and stitch it into the nearest chain between two scan flops. The chain
   grows by one flop, about 0.1%, and the scan map and the patterns must be
   made again.
4. Move the links of the revision bits that differ from the next version
   (section 10.2).
5. Run timing, equivalence, DRC and LVS again.

The ECO stage of the flow does not hold the wires of untouched nets, the
clock wires among them, and a metal-only ECO must keep every wire that it
does not change. Holding them is planned for release 2.1 (section 11).

11 Open items at release
========================

The items that stay open on the layout of these notes are listed in the
following table with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Reason
   * - Mutants at the release bars
     - One of the 30 mutants drawn over all modules holds the tie-low net
       of revision cell ``u_rev28`` at 0, its own value, which no test can
       tell apart. The bench catches 25 of 30 (83.3% against the release
       bar of 85%) and 17 of 20 in control logic (run
       ``signoff_2_0_ring``).
   * - Signal layers at the ports
     - The sign-off command's layer check reports the 35 signal ports as
       nets above Metal5, as it did on 1.0 to 1.3. Each is a signal port
       drawn on TopMetal2 at its bond pad. Every signal port of a padded die
       is its bond pad, which the kit's pad and bond pad cells draw on
       TopMetal2, so the check cannot pass on this die.
       ``make check-wire-layers``, seen to fail once on a wire above Metal5,
       holds every routed signal wire to Metal1 to Metal5 and stands in for
       it.
   * - Test-mode gates of the macros
     - The test-mode run of the testbench checks the forwarded clocks, the
       resets, the TAP and SPI access and the refusal of a BIST start, but
       ``A_BIST_EN`` and ``A_MEN`` show at no pin, and neither do the
       memory contents that a shift must leave unwritten. The netlist
       simulations check both enables at every macro. The pattern
       simulation holds ``A_BIST_EN`` low in every cycle and ``A_MEN`` low
       in every shift cycle of the chain test and all patterns, and the BIST
       run in test mode holds ``A_BIST_EN`` low.
   * - Faults left by the test program
     - Logic around the SRAMs, the parts of the TAP that the TAP test cannot
       reach with the core in reset, and scan enables that the chain test's
       simulation cannot decide (section 6.4). RAM-sequential patterns, a
       chain test simulated with the SRAM outputs known and a TAP test with
       a BIST status other than 0 would cover most of them. No
       transition-delay patterns are made, and the BIST pattern is not
       fault-simulated.
   * - Timed runs
     - The timed runs cover the chain test and a sample of the scan
       patterns, not every pattern. They leave untimed the three-state
       enables of ``tdo`` and ``spi_miso``, the wires from the pads to the
       ports, and the data checks of the synchronizer first stages.
   * - Recommended pad rules
     - The kit's deck reports Pad.kR (TopVia2 under the opening of the
       platform's bond pad cell, 576 markers) and Pad.d1R (the I/O cells'
       Activ about 8.1 um from the pad opening, against 11.2 um, 63
       markers) inside the pad cells (run ``drc_extra`` on 1.0). The
       sign-off command reads these cells as black boxes and counted no
       marker of either rule on 1.0 to 1.3, whose pad ring 2.0 keeps. It
       also noted 750 markers of the recommended rule Pad.fR, where each
       bond pad meets its I/O cell, and counted none, since they lie inside
       the same black boxes. Clearing Pad.kR and Pad.d1R needs a bond pad
       drawn without TopVia2 under its opening and about 3.1 um more between
       the opening and the I/O cell, which changes the pad ring.
   * - Spare area
     - The spare groups needed to keep every logic cell within 200 um of a
       group take more than the 1.5% of the standard-cell area that the
       design specification allows (section 10.1).
   * - Reset races left unchecked
     - A runt on the forwarded clocks is possible if ``rst_n`` falls at a
       rising edge of the divider output, where the asynchronous clear of
       the interface synchronizer meets the gates' latches. ``DONE`` and
       ``BUSY`` of ``MBIST_STAT`` can disagree for one ``tck`` cycle at the
       end of a run, since their synchronizers are independent. A capture
       of ``MBIST_STAT`` within 10 ns after ``rst_n`` falls may take either
       value for each bit. None of these is tested.
   * - Reset tests at the pins
     - The test of a start just after ``rst_n`` rises checks that the start
       is taken and the run ends with ``DONE``, not the ``clk`` cycle of
       ``BIST_BUSY``, which no pin shows within the length of an SPI
       transaction. The tests of ``MBIST_STAT`` across a reset try the ends
       of each timing range, and the test of the forwarded clocks one point
       in the low half of the ``clk`` cycle, in zero-delay simulation.
   * - Wires kept by the ECO stage
     - The ECO stage of the flow holds no wire of an untouched net, the
       clock nets among them, so the router may move them. A later
       metal-only ECO must hold every untouched wire, which is planned for
       release 2.1 (section 10.3).
