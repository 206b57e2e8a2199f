.. ==========================================================================
.. interface.rst    Behaviour at the pins and registers
.. ==========================================================================

=====================================
Hualpen-TSC interface specification
=====================================

1 Overview
==========

Hualpen-TSC drives 127 panel rows through four row-driver chips with one
column of a 128-order Sylvester Hadamard matrix per code chip, receives one
14-bit sample per column per chip from four AFE chips (64 columns), decodes
each frame of 128 chips by correlation and streams a 64 x 128 image of 16-bit
words to the host. A host controls it through an SPI slave. Memory BIST is
started and read through an IEEE 1149.1 TAP. This document gives everything
that can be seen at the pins and in the registers. Every timing figure is in
cycles of the clock named. Cycle ``n`` after an event begins at rising edge
``n`` of that clock after the event, counted from 1.

2 Pins
======

The signal pins are listed in the following table. All outputs are driven by
16 mA pads. ``tdo`` and ``spi_miso`` are three-state pads.

==================  ===  ============  ===============================================================
Pin                 Dir  Clock         Function
==================  ===  ============  ===============================================================
``clk``             in   (source)      core clock, 103 MHz (9.708 ns); scan clock in test mode
``rst_n``           in   async         chip reset, active low
``test_mode``       in   static        1 selects scan test; 0 in normal use
``scan_en``         in   ``clk``       scan shift enable, held low while ``test_mode`` is low
``tck``             in   (source)      TAP clock, at most 10 MHz, asynchronous to ``clk``
``tms``             in   ``tck``       TAP mode select, sampled on the rising ``tck`` edge
``tdi``             in   ``tck``       TAP data in, sampled on the rising ``tck`` edge; ``scan_in[7]``
``tdo``             out  ``tck``       TAP data out, changes on the falling ``tck`` edge
``trst_n``          in   async         TAP reset, active low
``afe_sclk``        out  ``clk_if``    AFE clock, forwarded interface clock
``afe_conv``        out  ``afe_sclk``  AFE conversion strobe
``afe_sdata[3:0]``  in   ``afe_sclk``  serial sample data, one line per AFE; ``scan_in[3:0]``
``rd_sclk``         out  ``clk_if``    row-driver clock, forwarded interface clock
``rd_latch``        out  ``rd_sclk``   row-driver latch strobe
``rd_sdata[3:0]``   out  ``rd_sclk``   serial row bits, one line per row driver; ``scan_out[3:0]``
``host_clk``        out  ``clk_if``    host clock, forwarded interface clock
``host_valid``      out  ``host_clk``  report byte valid
``host_data[7:0]``  out  ``host_clk``  report byte; bits 3:0 are ``scan_out[7:4]``
``spi_sclk``        in   async         SPI clock, mode 0, at most ``clk`` / 16; ``scan_in[4]``
``spi_cs_n``        in   async         SPI chip select, active low; ``scan_in[5]``
``spi_mosi``        in   async         SPI data in; ``scan_in[6]``
``spi_miso``        out  ``clk``       SPI data out, driven only while selected
==================  ===  ============  ===============================================================

The forwarded clocks ``afe_sclk``, ``rd_sclk`` and ``host_clk``  are the
interface clock ``clk_if`` (``clk`` divided by 4, high for two ``clk`` cycles
and low for two). Each is stopped low while the chip is in reset and in test
mode, from the first rising ``clk`` edge of either. Data on the AFE, row-driver and host pins is launched by a rising edge
of its forwarded clock and is captured by the receiver on the next rising
edge. An interface cycle ``j`` begins at a rising edge and ends at the next
one.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk_core`` is the ``clk`` pin. ``clk_if`` is ``clk_core`` divided by 4.
After reset the divider starts low and makes its first rising edge two
``clk_core`` cycles after the core domain leaves reset. Transfers between
``clk_core`` and ``clk_if`` are synchronous. Core logic exchanges data with
the interface domain only in the core cycle that follows a rising edge of
``clk_if`` (the interface step). It samples interface registers and updates
the registers that interface logic reads only at the edge that ends that
cycle, which is never an interface edge.

``tck`` is asynchronous to both. Signals between the TAP and the core pass
through two-stage synchronizers or are held stable while read.

3.2 Resets
----------

The resets are listed in the following table.

==============  ================  ===================================================================
Reset           Minimum length    Clears
==============  ================  ===================================================================
``rst_n`` low   8 ``clk`` cycles  core and interface domains, the TAP's BIST start request and status
``trst_n`` low  100 ns            the TAP alone (instruction IDCODE, state Test-Logic-Reset)
``tms`` high    5 ``tck`` rising  the TAP alone, as ``trst_n``
==============  ================  ===================================================================

``rst_n`` is applied asynchronously and released through a two-stage
synchronizer in the core and interface domains. The TAP registers that it
clears are released directly. The core domain leaves reset two ``clk``
cycles after ``rst_n`` rises, and the interface domain two ``clk_if`` cycles
after the divider starts. From the first rising ``clk`` edge with ``rst_n``
low the divider is held low, so
``clk_if`` and the forwarded clocks never carry a high or low phase shorter
than one ``clk`` cycle. For the forwarded clocks this holds also when
``test_mode`` changes while ``rst_n`` is low. They stay low until the
interface domain has left reset.

A reset of one domain alone has the following effects.

- ``rst_n``: every register of the core and interface domains takes its reset
  value. Acquisition, decode, report, table generation and BIST stop at once.
  ``BASELINE_VALID`` is cleared because an access may be cut short. Outputs
  go to ``afe_conv`` = 0, ``rd_latch`` = 0, ``rd_sdata`` = 0,
  ``host_valid`` = 0, ``host_data`` = 0, the forwarded clocks low and
  ``spi_miso`` high-impedance. The TAP keeps its state and instruction. A TAP
  read of ``MBIST_STAT`` whose capture (the rising ``tck`` edge in
  Capture-DR) comes at least 10 ns after ``rst_n`` falls returns the reset
  value of the status, and one captured before ``rst_n`` falls shifts out
  what it captured. A capture within those 10 ns may take either value for
  each bit.
- ``trst_n`` or five ``tms`` high: the TAP goes to Test-Logic-Reset with
  IDCODE selected. A BIST run in progress is aborted: the sequencer stops,
  returns the macros to functional use through the same exit as a normal
  end (section 8), and reports ``ABORTED``. A TAP reset while a start
  request is still in its crossing (section 7) either drops the request and
  changes no field, or aborts the run as it starts. Acquisition and the SPI
  registers are not affected.

A BIST start requested through the TAP while ``rst_n`` is low is ignored. It
starts no run after the reset and does not set ``REFUSED``. Every start
requested after ``rst_n`` rises is taken or refused as section 6.3 gives,
at the cycle of section 7.

No pin accepts a transfer while the logic behind it is in reset: SPI
transactions, AFE data and row-driver or host output are ignored or idle while
``rst_n`` is low and until the domain has left reset, and TAP transfers while
``trst_n`` is low. The first SPI transaction may start in the first ``clk``
cycle after the core domain leaves reset (two cycles after ``rst_n`` rises),
and the first TAP transition in the first ``tck`` cycle after ``trst_n``
rises. An SPI transaction that ``rst_n`` interrupts, or whose ``spi_cs_n``
falls before the core domain leaves reset, either has no effect or takes
effect as sent, so the master repeats it after the reset.

4 Frames
========

4.1 Codes and permutation
-------------------------

Code ``i`` (0 to 127) has bit ``H(i, k) = parity(i & k)`` in chip ``k``
(0 to 127). A bit of 0 means the +1 phase, so code 0 is the all-ones code.
Each frame uses a permutation ``fwd``, with ``fwd[r]`` the code of panel row
``r`` (0 to 126), every code 1 to 127 used once, and its inverse ``inv`` with
``inv[fwd[r]] = r`` and ``inv[0] = 127``. Row slot 127 exists on the row
drivers but is not a panel row. It always receives 0 and code 0 is never
driven.

The permutation is made by a 16-bit Fibonacci LFSR with taps 16, 14, 13 and
11. One step is::

    feedback = s[0] ^ s[2] ^ s[3] ^ s[5]
    s        = (s >> 1) | (feedback << 15)

At each acquisition start the LFSR is loaded from ``SEED`` (a written zero is
replaced by 0xACE1). For each frame, in frame order, ``fwd`` starts as
``fwd[r] = r + 1`` and is shuffled::

    for i = 126 down to 1:
        advance the LFSR by 16 steps
        j = (s * (i + 1)) >> 16
        swap fwd[i] and fwd[j]

The LFSR state carries over from frame to frame within one acquisition.

4.2 Samples and correlation
---------------------------

``x(c, k)`` is the sample of column ``c`` (0 to 63) in chip ``k``, a 14-bit
two's complement value. With ``OFFSET_BIN`` set, the received word is offset
binary and ``x = word - 8192``. The correlation of column ``c`` with code
``i`` is::

    corr(c, i) = sum over k of (H(i, k) == 0 ? x(c, k) : -x(c, k))

which lies between -2^20 and 2^20 - 64 and is exact in 21 bits. The scaled
value thus lies between -8,192 and +8,192. It is scaled
in 22-bit arithmetic as ``scaled = (corr + 64) >>> 7`` (arithmetic shift).

4.3 Image
---------

The image word of column ``c`` and row slot ``s`` (0 to 127) is::

    code(s)  = fwd[s] for s < 127, 0 for s = 127
    image    = sat16(scaled(c, code(s)) - base(c, s))

where ``base`` is the stored baseline and ``sat16`` saturates to the 16-bit
two's complement range. Slot 127 thus holds the common-mode value of the
column. While ``BASELINE_VALID`` is 0, ``base`` is taken as zero.

A capture frame, requested by writing ``CTRL.CAPTURE``, writes ``scaled`` both
to the baseline (``base(c, s) = scaled(c, code(s))``) and to the image, reads
no baseline, and is flagged in its report header. ``BASELINE_VALID`` is set
when the last image word of a capture frame is written.

5 Acquisition
=============

5.1 Chips
---------

A chip lasts ``CHIP_LEN`` interface cycles, numbered ``j`` = 0 to
``CHIP_LEN`` - 1. Every output listed here is launched by the rising edge that
begins its cycle and is held for the whole cycle.

- Row bits. In cycles ``j`` = 1 to 32 of chip ``k`` the bits of chip
  ``k + 1`` are shifted out: in cycle ``j = n + 1``, ``rd_sdata[d]`` carries
  the bit of row slot ``32 d + n``. In every other cycle ``rd_sdata`` is 0.
- ``rd_latch`` is 1 in the last cycle of every chip whose successor's bits
  were shifted, so the row drivers apply chip ``k + 1`` at the edge that
  begins it.
- ``afe_conv`` is 1 in the last cycle of every chip. The AFEs sample the panel
  at the edge that ends that cycle.
- AFE readout. Call the edge at which ``afe_conv`` is seen high ``E0``, and
  the following rising edges ``E1``, ``E2`` and so on. Bit ``b`` (0 to 223)
  of the readout of AFE ``a`` is driven on ``afe_sdata[a]`` after edge
  ``E(16 + b)`` and captured by the chip at edge ``E(17 + b)``. Bits
  ``14 m`` to ``14 m + 13`` are the sample of column ``16 a + m``, most
  significant bit first. The readout of chip ``k`` thus arrives during the
  chip that follows it, and ends at the last edge of that chip when
  ``CHIP_LEN`` is 240.

5.2 Start, frames and stop
--------------------------

Setting ``CTRL.ENABLE`` while the chip is idle starts an acquisition:

1. The LFSR is loaded from ``SEED`` and the table set of frame 0 is built.
2. A preamble chip shifts the bits of frame 0 chip 0. Its ``afe_conv`` is
   issued and the readout that follows it is discarded.
3. Frames 0, 1, 2 and so on follow without gaps, 128 chips each. In the last
   chip of a frame the bits shifted are chip 0 of the next frame, with the
   next frame's permutation.
4. ``CTRL.ENABLE`` is sampled at the start of chip 127 of every frame. If it
   is 0 there, the acquisition ends after that frame. Chip 127 then shifts
   all-zero bits, which are latched as usual.
   One readout-only chip follows, with no ``afe_conv`` and no ``rd_latch``,
   which collects the samples of chip 127. When the last frame's decode and
   report have finished, ``STATUS.IDLE`` is set.

``CHIP_LEN`` is read at the start of the preamble and at the start of each
frame, and the readout-only chip has the length of the last frame. Frame
numbers count from 0 at each acquisition start.

An enable written while ``STATUS.IDLE`` is 1 and ``STATUS.BIST_BUSY`` is 0
starts the acquisition in the ``clk`` cycle in which the write takes effect
(section 6.1). The preamble's ``afe_conv`` rises at the first rising edge of
``afe_sclk`` that comes at least 4 ``CHIP_LEN`` + 1,464 ``clk`` cycles after
the start of that cycle. The phase of ``clk_if`` places it 4 ``CHIP_LEN`` +
1,464 to 4 ``CHIP_LEN`` + 1,467 cycles after that start, which is 2,424 to
2,427 cycles at a ``CHIP_LEN`` of 240. The table build takes the same time
for every ``SEED``. The steps are listed in the following table.

=============================================================  ========================
Step                                                           ``clk`` cycles
=============================================================  ========================
Enable taken, table set of frame 0 built                       1,427
Row bits of frame 0 chip 0 loaded                              37
To the next rising edge of ``clk_if``                          0 to 3
To the next rising edge, which begins preamble cycle 0         4
To the edge that begins cycle ``CHIP_LEN`` - 1, ``afe_conv``   4 (``CHIP_LEN`` - 1)
=============================================================  ========================

5.3 Decode and report
---------------------

A frame is decoded once the first column of its chip 127 is in the sample
buffer, in column arrival order (columns 0, 16, 32, 48, 1, 17 and so on). The
host report of a frame starts on the first interface edge after its last
image word is written. The report is 2 header words followed by the 8,192
image words, column 0 slots 0 to 127 first, then column 1 and so on. Each
16-bit word is sent as two bytes, most significant byte first, one byte per
interface cycle with ``host_valid`` high, 16,388 cycles without a gap.
``host_valid`` is 0 and ``host_data`` is 0 between reports.

The header words are listed in the following table.

====  ====  ===================================
Word  Bits  Content
====  ====  ===================================
0     15:8  0xA5
0     7:1   0
0     0     1 for a capture frame
1     15:0  frame number within the acquisition
====  ====  ===================================

The latency from the interface edge that captures the last sample bit of a
frame (edge ``E240`` of its chip 127's readout) to the first ``clk`` edge at
which ``host_valid`` is seen high is at most 8,340 ``clk`` cycles.

6 SPI and registers
===================

6.1 Transactions
----------------

SPI is mode 0. The master drives ``spi_mosi`` before the first rising
``spi_sclk`` edge after ``spi_cs_n`` falls and changes it after each falling
edge. A transaction is 32 bits, most significant first: a read flag (1 =
read), a 15-bit address and 16 data bits. For a read, the chip drives the
register value on ``spi_miso`` in bits 15 to 0 of the data field, so that
each bit is valid at the rising edge on which the master samples it. The
value is taken in the fourth ``clk`` cycle after the 16th rising
``spi_sclk`` edge. In the other bit times of a read and during a write
``spi_miso`` is 0. ``spi_miso`` changes only at the third rising ``clk``
edge after a falling ``spi_sclk`` edge, or at the fourth if the falling edge
comes within the setup time of a ``clk`` edge. It is driven from at most
three ``clk`` cycles after ``spi_cs_n`` falls until at most three ``clk``
cycles after it rises, and is high-impedance otherwise.

A write takes effect in the fourth ``clk`` cycle after the 32nd rising
``spi_sclk`` edge. A transaction cut short by ``spi_cs_n`` rising has no
effect. ``spi_sclk`` must be high and low for at least 8 ``clk`` cycles each,
and ``spi_cs_n`` high for at least 8 ``clk`` cycles between transactions.
``spi_cs_n`` falls at least 8 ``clk`` cycles before the first rising
``spi_sclk`` edge and rises no earlier than the last falling edge.

6.2 Register map
----------------

The registers are listed in the following table. Unlisted addresses read 0
and ignore writes.

=======  ============  ====  ======  =======================================================================
Address  Name          Bits  Reset   Function
=======  ============  ====  ======  =======================================================================
0x0000   ``ID``        15:0  0x75C1  constant
0x0001   ``CTRL``      0     0       ``ENABLE``: acquisition requested
0x0001   ``CTRL``      1     0       ``OFFSET_BIN``: samples are offset binary
0x0001   ``CTRL``      2     0       ``CAPTURE``: write 1 to request a capture frame, 0 has no effect;
                                     reads 1 while pending
0x0002   ``STATUS``    0     1       ``IDLE``: no acquisition, decode, report or table build; set in the
                                     last ``clk`` cycle of the last report byte
0x0002   ``STATUS``    1     0       ``RUNNING``: from acquisition start to the end of the interface step
                                     of the last cycle of the readout-only chip, 3 ``clk`` cycles before
                                     the rising ``clk_if`` edge that ends the chip
0x0002   ``STATUS``    2     0       ``BIST_BUSY``: a BIST run is in progress
0x0002   ``STATUS``    3     0       ``BASELINE_VALID``: a capture frame has completed since reset or since
                                     the start of the last BIST run
0x0003   ``CHIP_LEN``  11:0  838     chip length in interface cycles, 240 to 4095
0x0004   ``SEED``      15:0  0xACE1  LFSR seed for the next acquisition
0x0005   ``FRAMES``    15:0  0       number of reports sent since reset, modulo 2^16; a report counts
                                     once its last byte has been sent
=======  ============  ====  ======  =======================================================================

``ID``, ``STATUS`` and ``FRAMES`` are read-only, and writes to them are
ignored. A ``CHIP_LEN`` write outside 240 to 4095 is clamped to the nearer
limit, and a ``SEED`` write of 0 is stored as 0xACE1. Both registers read
back the value stored, which is the value applied.

6.3 Requests that meet
----------------------

Where requests meet on one register or resource, the outcome is as follows.

- ``CTRL.ENABLE`` set while not idle (the tail of a stopped acquisition is
  still running) is held pending. The new acquisition, its table build and its
  preamble start only when the old decode and report have finished, and the
  old frame is reported intact. The held enable starts the acquisition in
  the ``clk`` cycle in which ``STATUS.IDLE`` is set, with the timing of
  section 5.2.
- ``CTRL.ENABLE`` set while BIST runs is ignored and reads back 0.
- A BIST start is taken in the ``clk`` cycle given in section 7. It is
  accepted only while ``STATUS.IDLE`` is 1, ``CTRL.ENABLE`` is 0,
  ``test_mode`` is 0, no BIST run is in progress and no SPI write setting
  ``CTRL.ENABLE`` takes effect in the same ``clk`` cycle. Otherwise it is
  refused and
  ``MBIST_STAT.REFUSED`` is set. A start and an enable in the same cycle
  thus give acquisition, not BIST. Release 1.0 accepted a start in test mode
  (section 9).
- ``CTRL.ENABLE`` cleared and set again before the start of chip 127 of the
  frame in progress leaves the acquisition running without a break. Set
  again later, it is held pending until idle.
- ``CTRL.CAPTURE`` makes the next frame to start a capture frame. Several
  writes before that frame count once. A request made while idle waits for
  the next acquisition.
- ``CHIP_LEN`` writes take effect at the next frame start. ``SEED`` writes take
  effect at the next acquisition start. ``OFFSET_BIN`` is applied to each
  sample as its last bit is received.
- A write meets these samplings as given in the following table. A write
  counts for the event if it takes effect (section 6.1) no later than the
  cycle given, and otherwise for the next one.

  ================  ==============================================================
  Write             Latest ``clk`` cycle in which it takes effect
  ================  ==============================================================
  ``CHIP_LEN``      4 cycles before the rising ``afe_sclk`` edge that begins the
                    preamble or the frame
  ``CTRL.CAPTURE``  5 cycles before the rising ``afe_sclk`` edge that begins the
                    frame
  ``CTRL.ENABLE``   the cycle that begins at the rising ``afe_sclk`` edge that
                    begins chip 127
  ``OFFSET_BIN``    the cycle that begins at the rising ``afe_sclk`` edge that
                    captures the sample's last bit
  ================  ==============================================================

- The permutation memory serves the decode first, then the row-bit transmit,
  then the table generator. This order is internal and never changes a result.
- The sample buffer gives a decode read one ``clk`` cycle in four and sample
  writes the other three. This order is internal and never changes a result.
- The image memory is written by the decode and read by the report at
  different times, since every report ends before the next decode writes.
- SPI transactions during ``rst_n`` low are ignored.

7 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
0101) and no boundary-scan register. ``tdo`` is driven only in Shift-IR and
Shift-DR and is high-impedance otherwise. The instructions are listed in the
following table. Unlisted codes select BYPASS.

===========  ====  =======  =========================================================
Instruction  Code  DR bits  Function
===========  ====  =======  =========================================================
IDCODE       0001  32       0x275C0001 (version 2, part 0x75C0, manufacturer field 0)
MBIST_CTRL   1000  1        Update-DR with 1 requests a BIST start; captures 0
MBIST_STAT   1001  103      BIST status, below
BYPASS       1111  1        captures 0
===========  ====  =======  =========================================================

IDCODE is selected in Test-Logic-Reset. Its fields are listed in the
following table.

=======  ======  ======================
Bits     Value   Field
=======  ======  ======================
31:28    0x2     version
27:12    0x75C0  part number
11:1     0       manufacturer
0        1       fixed by IEEE 1149.1
=======  ======  ======================

The version is 2 in this base revision. Its four bits are set by revision
cells in the layout, one Metal2 link each, and they are the only bits of
IDCODE that a mask set changing only metal may alter. Each later metal-only
mask set gives the next version value, 3 for the first. Bits 27 to 0 are
fixed by the base layers, and a new base revision starts from a version of
its own.

``MBIST_STAT`` is shifted out least significant bit first, with the fields
in the following table. Macro order ``m`` is ``u_samp0``, ``u_samp1``,
``u_samp2``, ``u_samp3``, ``u_base0``, ``u_base1``, ``u_img0``, ``u_img1``,
``u_perm``.

====================  =========================================================
Bits                  Field
====================  =========================================================
0                     ``DONE``: the last run completed
1                     ``BUSY``: a run is in progress
2                     ``REFUSED``: the last start was refused
3                     ``ABORTED``: the last run was aborted by a TAP reset
4 + m                 ``FAIL[m]``: macro ``m`` failed in the last completed run
13 + 10m to 22 + 10m  ``FAIL_ADDR[m]``: first failing address of macro ``m``
====================  =========================================================

An accepted start clears every field but ``BUSY``, which is set. A refused
start sets ``REFUSED`` and changes nothing else. A start made while
``test_mode`` is high is refused in this way (section 6.3). ``REFUSED`` is
set, ``BUSY`` and ``STATUS.BIST_BUSY`` are never set, and ``DONE`` and the
``FAIL`` bits keep their values.

A start is requested at the falling ``tck`` edge in Update-DR of
``MBIST_CTRL`` and enters the ``clk`` domain through a four-stage
synchronizer. It is taken, and ``STATUS.BIST_BUSY`` is set, in ``clk`` cycle 5
after that edge, or in cycle 6 if the edge comes within the setup time of a
``clk`` edge. The falling ``tck`` edge can lie anywhere in a ``clk`` period,
so ``BIST_BUSY`` rises 4 to 5 ``clk`` periods after it, and at most 6. A
start requested after ``rst_n`` rises but before the core domain leaves
reset is taken in ``clk`` cycle 5 after the core domain leaves reset. The
crossing is listed in the following table.

==========================================  ==============================
Event                                       Rising ``clk`` edge after the
                                            falling ``tck`` edge
==========================================  ==============================
Request taken by the first stage            1st, or 2nd within setup time
Request leaves the fourth stage             4th, or 5th
Start taken, ``BIST_BUSY`` set              5th, or 6th
==========================================  ==============================

8 Memory BIST
=============

BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up
r0) with all-zero and all-one words, at the ``clk`` rate, on all nine macros
in parallel through their BIST ports. ``u_perm`` takes part while the address
is below 256. Before and after the run every functional and BIST enable is
held low for one cycle on each side of the change of ``A_BIST_EN``. A run
takes about 10,300 ``clk`` cycles. BIST leaves the memories undefined and
clears ``BASELINE_VALID`` when the run starts. The next acquisition builds
its tables afresh, and a capture frame is needed again.

9 Test mode
===========

With ``test_mode`` high, ``clk`` drives every scan flop, the resets come
straight from ``rst_n``, the forwarded clocks are held low, ``A_BIST_EN`` is
held low, and every macro's ``A_MEN`` is held low while ``scan_en`` is high,
so that capture cycles can write and read the macros through their
functional pins. The eight scan chains use the pins given in section 2:
``scan_in[3:0]`` on ``afe_sdata``, ``scan_in[6:4]`` on ``spi_sclk``,
``spi_cs_n`` and ``spi_mosi``, ``scan_in[7]`` on ``tdi``, ``scan_out[3:0]`` on
``rd_sdata`` and ``scan_out[7:4]`` on ``host_data[3:0]``. In test mode these
outputs carry the chain outputs. The TAP is not scanned and keeps working,
also during a shift.

``test_mode`` is static. It is changed only while ``rst_n`` is low, so it
enters the core with no synchronizer. With ``test_mode`` high the core and
interface domains leave reset as ``rst_n`` rises, with no synchronizer
delay. An SPI transaction may start in the first ``clk`` cycle
after that edge, and with ``spi_cs_n`` already low ``spi_miso`` is driven
within three ``clk`` cycles of it. While ``scan_en`` is low the SPI
registers work as in normal use, and with no acquisition started
``afe_conv``, ``rd_latch``, ``host_valid`` and ``host_data[7:4]`` hold their
reset values. A shift leaves chain data in every scanned register, so
``rst_n`` must be applied after it before the registers or these outputs are
used.

A BIST start made in test mode would test no macro, because ``A_BIST_EN`` is
held low, so it is refused (sections 6.3 and 7). Release 1.0 ran it with
``A_BIST_EN`` low and reported ``DONE`` with no failure, as after a passing
run.

