.. ==========================================================================
.. design_review.rst    Findings of the plan review and their fixes
.. ==========================================================================

============================
Hualpen-TSC design review
============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R13 come from that review, S1 to S4 from a second reading of the plan, F1
from the first full pass of the layout and sign-off, B1 from the
test-mode run of the top-level testbench after release 1.0, E1 to E3 from
the review of release 1.1, and R14 to R18 from the review of the base
revision 2.0. That review was one independent reading of the requirements
and the whole plan, across operation, limits and mode changes, and budgets.
A row that names a target or file of an earlier release is kept as the
record of that release, and its last column gives the 2.0 counterpart.
Section numbers refer to the Hualpen-TSC design specification. Severity is
high for a fault that breaks the function or a target in normal use, medium
for one that needs a corner case, a mode change or a rule of a macro or a
standard, and low for a figure that was wrong without a failure.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With the divider and test mux at the core root, a ``clk_if`` register
       at the west pads sees 0.4 ns (pad) + 1.0 (trunk) + 0.35 to 0.45
       (divider) + 0.3 (mux) + 0.9 (distribution) + 0.8 (leaves), about
       3.8 ns at the slow corner, over the 3.5 ns cap. The clock-gate figure
       of 0.2 ns was also below one ``sg13g2_slgcp_1``.
     - high
     - Divider and test mux beside the root buffer at the clock pad, a
       separate placed ``clk_if`` trunk, budgets per clock (3.25 ns core,
       2.85 ns interface), and the interface tree padded to the core's
       within 0.3 ns (section 8.5).
     - the insertion and skew script (``make check-clocks``) on the routed
       database, which passes in run ``signoff_3`` (insertion 2.21 ns
       ``clk_core`` and 2.28 ns ``clk_if``, skew 0.23 and 0.13 ns, interface
       tree +0.11 ns against the core's), and the sign-off clocks check
   * - R2
     - At 64 accumulators, pass 1 must correlate with codes 64 to 127, but
       ``parity(i & k)`` repeats codes 0 to 63. Accumulator 0 yields the
       common mode again and rows ``inv[64..127]`` keep the old image. Widths
       from 65 to 127 also need two passes, so decode time is not inversely
       proportional there.
     - high
     - ``ACC_PER_PASS`` is 128 or 64. At 64 the pass bit is broadcast and the
       code bit is ``parity(i & k) ^ (p & k[6])`` (section 3.2).
     - unit testbench of the bank at 128 and 64 against the reference
       model (``make corr-bank-test``), which passes and fails with the
       pass bit dropped
   * - R3
     - ``spi_miso`` is launched by ``clk_core`` but had neither an output
       delay nor a bound, an unconstrained endpoint in ``func`` and
       ``mbist``. In the scan modes the 16 ns default timed ``tms``, ``tdi``
       and ``tdo`` against ``tck`` at 16 ns, below the 40 ns requirement.
     - high
     - ``spi_miso`` is bounded by a maximum delay of one core period without
       a hold check, with its reason in the SDC. ``tms`` and ``tdo`` keep
       40 ns in every mode. ``tdi`` keeps 40 ns in ``func`` and ``mbist`` and
       is timed as ``scan_in[7]`` in the scan modes (sections 6.3 and 6.4).
     - early sign-off run (sdc and constrained checks) in every mode, in
       CI (``make early``), which passes
   * - R4
     - At enable, the table set of frame 0 and the row bits of chip 0 were
       never written. After BIST ``u_perm`` holds zeros, so every row would
       get code 0, which must never be driven. During chip 0 the AFEs return
       a chip that was never sent, and after a stop at chip 127 that chip is
       never read, so the last decode waits forever.
     - high
     - On enable, the set of frame 0 is built and a preamble chip follows
       whose readout is discarded. On disable, a readout-only chip follows,
       then decode and report finish, then the idle flag is set
       (section 3.5).
     - testbench run ``test=startstop``, which passes (enable after reset and after
       BIST with an assertion that code 0 is never driven, stop after the
       last chip, enable, disable and enable again). The runs
       ``test=capture`` and ``test=fullscale`` time the end of the
       readout-only chip through ``STATUS.RUNNING``, and ``test=registers``
       holds the preamble's ``afe_conv`` to its ``clk`` cycle after the
       enable write in each phase of ``clk_if`` (all pass)
   * - R5
     - 7,200 scan flops at 63.5 um2 take 0.457 of the planned 0.65 mm2,
       leaving 7.8 um2 for each other cell. The routed cell area is about
       0.9 mm2, so a 2,330 um core would sit near 56%, and a bank region of
       0.72 mm2 would be 82% full before the tree and repair.
     - high
     - Core about 2,430 um, die about 3,000 um, bank region at least
       0.85 mm2. Trial synthesis replaces the estimates and the outline is
       fixed at RTL freeze (sections 8.1 and 8.4).
     - trial synthesis record (35,266 cells), and the floorplan check in CI
       (51% utilization after placement)
   * - R6
     - In a capture frame the frame engine would read ``base(c, inv[i])``
       for the subtraction and write the scaled values of column ``c`` to the
       same single-port macro, 128 reads and 128 writes in 128 cycles.
     - high
     - A capture frame writes the baseline and the image without reading the
       baseline, and its report is flagged (section 3.3).
     - testbench run ``test=capture``, which passes (a capture frame followed by normal
       frames, checked against the model)
   * - R7
     - After a stop the last decode runs up to 8,340 cycles and its report
       16,388 interface cycles. A BIST start then flips ``A_BIST_EN`` while
       the host port reads ``u_img``, against the macro rule of no access one
       cycle either side, and the host receives March patterns. A TAP reset
       during BIST could drop the enable in the same way.
     - medium
     - Start only when idle, else refused in ``MBIST_STAT``. All enables are
       low one cycle around each ``A_BIST_EN`` change, acquisition enable is
       blocked during BIST, and a TAP reset aborts through the same exit
       (section 7.4).
     - testbench run ``test=jtag``, which passes (refused start during acquisition, TAP
       reset in mid-BIST, acquisition after BIST), and the BIST bench, whose
       monitor holds every macro's enables low around each ``A_BIST_EN``
       change and checks the March C- order at the pins (passes)
   * - R8
     - With offset-binary samples, code 0 at mid-scale sums
       128 x 8,192 = 2^20, one above the 21-bit maximum, and wraps. With two's
       complement every sum fits, but ``sum + 64`` for the rounding reaches
       2^20.
     - medium
     - Two's complement samples, an offset-binary conversion bit in
       ``afe_rx``, and rounding in 22 bits (section 3.3).
     - testbench run ``test=fullscale``, which passes (frames at -8,192 and
       8,191 on every chip, in both sample formats)
   * - R9
     - With the divider reset asynchronously, ``rst_n`` falling 3 ns after a
       ``clk_if`` rise gives a 3 ns pulse on all three forwarded clocks,
       below the 3.8 ns rise of the pad at 10 pF.
     - medium
     - The divider is reset synchronously, and each forwarded clock passes
       through a latch-based clock gate that stops it low (section 2.3).
     - testbench run ``test=resets``, which passes (assertion on the minimum high and low time of
       each forwarded clock, with ``rst_n`` asserted in each core phase and
       in mid-traffic)
   * - R10
     - ``CHIP_LEN`` below 240 cuts the AFE readout and shortens the frame
       below the report time, so a decode overwrites the image being sent. A
       seed of 0 locks the LFSR and every frame gets the same permutation.
     - medium
     - ``CHIP_LEN`` is clamped to 240 to 4095, a zero seed is replaced by
       0xACE1, both read back as applied, and a new ``CHIP_LEN`` is taken at
       a frame boundary (section 3.5).
     - testbench run ``test=registers``, which passes (writes of 0, 239,
       4096 and a zero seed, read-back and behaviour)
   * - R11
     - On ``sg13g2_IOPadOut16mA``, ``tdo`` drives in every TAP state,
       against IEEE 1149.1.
     - medium
     - ``sg13g2_IOPadTriOut16mA`` for ``tdo``, enabled in Shift-IR and
       Shift-DR, and for ``spi_miso``, enabled while ``spi_cs_n`` is low
       (section 8.2).
     - testbench run ``test=jtag`` and the four-state reset simulation
       (``make reset-x``) on RTL and netlist, which both pass
   * - R12
     - The macro input hold at the slow corner is up to 1.05 ns on data and
       mask pins and 0.85 ns on address pins, against about 0.4 ns of
       register clock-to-output, on about 2,500 pins.
     - medium
     - One delay stage per distinct input net in each wrapper, and no
       deliberate clock advance of the macros (section 8.8).
     - sign-off slack in every mode and corner, which passes in run
       ``signoff_3`` (macro input pins at +0.210 ns hold at the slow corner
       and +0.136 ns at the typical one, worst hold +0.083 ns at the fast
       corner), and the hold-buffer count in the record ``routed_final``
   * - R13
     - The plan gave 1.6 ns of margin on the read path. With the 0.49 ns
       setup of a scan flop it is about 1.1 ns before skew.
     - low
     - Corrected, with the capture registers placed at the macro pins
       (section 8.7).
     - sign-off slack at the slow corner, which passes in run ``signoff_3``
       (the worst setup path of ``func`` and ``mbist`` runs from
       ``A_DOUT`` of ``u_samp0`` at +1.031 ns)
   * - S1
     - An enable written while the tail of a stopped acquisition still runs
       (readout-only chip, decode, report) would rebuild table set 0 and
       start writing samples, overwriting tables and samples that the old
       decode may still read.
     - high
     - The enable is held pending until idle (Hualpen-TSC interface
       specification, section 6.3, and section 3.5).
     - testbench run ``test=startstop``, which passes (enable writes
       throughout the stop sequence)
   * - S2
     - The functional input pins of the SRAMs have no production test. MBIST
       uses the BIST pins, and scan cannot observe the functional inputs.
     - medium
     - In test mode ``A_BIST_EN`` is held low, and ``A_MEN`` low while
       ``scan_en`` is high, so capture cycles can write and read each macro
       through its functional port. The patterns are the tester's, and no
       ATPG is run in this project (section 7.2).
     - test-mode gating in the SRAM wrappers, checked by the netlist scan
       shift simulation, which holds every macro's A_MEN, A_BIST_MEN and
       A_BIST_EN low in each shift cycle (``make scan-shift``) and fails with
       one A_MEN tied high (``make scan-enable-fault``). Capture patterns
       that write and read the macros are not generated, since the project
       runs no ATPG
   * - S3
     - A reset during decode can damage stored baseline words, which later
       frames would then subtract.
     - medium
     - ``rst_n`` and BIST clear ``BASELINE_VALID``, and the frame engine
       subtracts zero until a new capture completes (section 3.3).
     - testbench run ``test=capture``, which passes (``BASELINE_VALID``
       cleared by ``rst_n`` and by BIST)
   * - S4
     - A BIST start and an acquisition enable in the same cycle were both
       accepted.
     - medium
     - One rule. The enable wins and the start is refused (Hualpen-TSC
       interface specification, section 6.3, and section 7.4).
     - testbench run ``test=jtag``, which passes (the start swept across the
       enable write, each outcome held to the ``clk`` cycle in which the
       start is taken)
   * - F1
     - The sign-off run ``signoff_2`` loaded ``tdo`` and ``spi_miso`` with
       10.25 pF (the 10 pF board load and 0.25 pF of bond-pad metal), beyond
       the 10 pF end of the kit's three-state pad tables
       (``sg13g2_IOPadTriOut16mA``).
     - medium
     - The board load of the three-state outputs is 8 pF, and the two-state
       outputs keep 10 pF (section 6.3, and the integration notes).
     - the electrical check of run ``signoff_3``, which passes (37 of 37
       items)
   * - B1
     - A BIST start made in test mode is accepted. ``A_BIST_EN`` is held
       low, so the run reaches no macro, and it still ends with ``DONE`` and
       no ``FAIL`` bit, which reads as a passing run.
     - medium
     - Release 1.1 patch (``eco/refuse_bist_in_test_mode.patch``). A start
       is refused while ``test_mode`` is high, as outside idle, so
       ``REFUSED`` is set and ``BUSY`` never rises. ``test_mode`` is static
       and needs no synchronizer (Hualpen-TSC interface specification,
       sections 6.3 and 9).
     - testbench run ``test=testmode`` on the release 1.1 RTL, which passes
       there and fails on the release 1.0 RTL (``REFUSED`` alone in
       ``MBIST_STAT``, ``STATUS.BIST_BUSY`` clear for the length of a run),
       and the netlist BIST run in test mode (``make eco-bist-sim``), which
       passes on the 1.1 final netlist and fails on the 1.0 one, where
       ``DONE`` is reported and ``BUSY`` is seen.
       ``A_BIST_EN`` shows at no pin, so the testbench judges the status
       alone. The netlist run also watches ``A_BIST_EN`` at every macro.
       The patch and ``make eco-bist-sim`` belong to the release 1.1
       commit. In 2.0 the refusal is in the RTL, and ``make bist-sim`` runs
       the test-mode BIST on the final netlist, with the netlist
       synthesized without the refusal as its bad input
   * - E1
     - The functional ECO of release 1.1 is worked out again from a clean
       checkout and can give another patch. The patch step walked sets of
       net names, whose order follows Python's string hash seed, and kept the
       first of equally scored rectification points. Hash seeds 2 and 3
       drive ``net6842`` through three copied gates and keep ``remap6895``,
       so the 1.1 frozen check fails.
     - medium
     - Rectification points are walked in name order and ranked by sinks
       mended, then cells added, then distance, then name. The patch is the
       released one under every seed tried.
     - ``make eco-patch-seeds`` (hash seeds 0, 1, 2, 3 and 17, each compared
       with the build's patch) in ``make signoff``, and the release 1.2 run
       (``runs/release_1_2.rst``), whose clean build gave the released 1.1
       final DEF. The target belongs to the release 1.2 commit. 2.0 works
       out no ECO patch, so it has no counterpart
   * - E2
     - ``scan_en`` is held constant in both scan modes, so its tree is timed
       nowhere. Changed 0 ns after a ``clk`` edge, it reaches the scan
       flops' enables 1.6 ns later at the slow corner, while the clock tree
       takes 2.3 to 2.5 ns, so capture flops can take the shift data at the
       same edge. On the 1.1 database hold misses by 0.675 ns (slow) and
       0.404 ns (fast).
     - high
     - Release 1.2 adds two ``sg13g2_dlygate4sd3_1`` cells between the
       ``scan_en`` pad and the three roots of its tree, as an ECO on the 1.1
       database (``eco/scan_en_delay.tcl``). The sign-off configuration of
       1.2 releases ``scan_en`` in the capture mode with a delay of 0 to
       16 ns (``signoff/scan_en.sdc``), which the layout does not read.
     - slack check of the release 1.2 sign-off run, and ``make
       scan-en-timing``, which reports the ``scan_en`` slack of 1.1 and 1.2
       at both corners. The delay ECO, ``signoff/scan_en.sdc`` and the
       target belong to the release 1.2 commit. In 2.0 the flow times
       ``scan_en`` (R15), which ``make scan-en-endpoints`` and ``make
       sdf-sim`` cover
   * - E3
     - The 1.1 sign-off configuration freed ``test_mode`` and took
       ``rd_sdata`` and ``host_data`` out of the sign-off equivalence in
       every mode, so twelve outputs were not compared, four of which
       (``host_data[7:4]``) carry no chain.
     - medium
     - The sign-off configurations hold ``test_mode`` at 0 and compare every
       port, as 1.0 does. The project's test-mode proof leaves out only the
       eight chain tails, through a wrapper (``tools/equiv_test_top.v``).
     - equiv and rtl checks of the release 1.2 sign-off run, and ``make
       eco2-equiv`` with ``make eco-equiv-fail``, which shows the test-mode
       proof failing on the 1.0 netlist. Both targets belong to the release
       1.2 commit. In 2.0 ``make equiv-final`` runs both proofs on the final
       netlist, and ``make equiv-test-mode-fail`` shows the test-mode proof
       failing on the netlist synthesized without the refusal
   * - R14
     - With the 1.1 change and the revision cells in the RTL and ``scan_en``
       timed in the capture constraints, a rebuild of 1.0 from the head
       reads IDCODE version 2 and the 1.1 patch no longer applies, so the
       rebuilt databases are not the released ones.
     - high
     - Releases 1.0 to 1.3 are rebuilt from clean checkouts of their own
       release commits, which the README lists with the command for each.
       The head's ``make signoff`` and continuous integration cover 2.0
       alone (section 11.1).
     - the run record ``release_2_0``, which gives each earlier release's
       commit and command, and ``make signoff`` of 2.0 from a clean
       checkout
   * - R15
     - The mode table held ``scan_en`` at 0 in ``scan_capture``, so an
       input delay of 0 to 16 ns on it starts no timed path. Hold repair
       adds nothing on the ``scan_en`` tree, and without the hand-placed
       delay cells the hold miss of 1.1 (-0.404 ns at the fast corner)
       returns.
     - high
     - From 2.0 the capture mode holds only ``test_mode``. ``scan_en`` is
       live and timed 0 to 16 ns after ``clk_scan`` in the flow's
       constraints from the first stage (sections 6.1 and 11.2).
     - ``make scan-en-endpoints``, in which the fast-corner hold report of
       ``scan_capture`` has one ``scan_en`` endpoint per scan flop and clock
       gate (8,595 of 8,595, worst +0.644 ns in run ``signoff_2_0_ring``), with
       ``make scan-en-endpoints-fault`` failing on constraints that hold
       ``scan_en``, and the timed scan run at the fast corner with inputs at
       0 ns (``make sdf-sim``)
   * - R16
     - A fix of 2.1 that needs a register uses a spare flop with reset
       alone. It cannot join a chain by a metal change, so it holds an
       uncontrolled value in capture and its fan-in goes unobserved.
     - medium
     - Spare flops are the chains' scan flop (``sg13g2_sdfrbpq_1``) with
       scan input and scan enable tied, so a metal-only change can stitch
       one into the nearest chain, about 0.1% of its length
       (section 11.4).
     - ``make check-spares`` (every spare flop of the chains' scan flop
       type, tied, and off every chain and tree)
   * - R17
     - If the flow places the revision cells, the router reaches the used
       tie output on layers of its choosing and the unused one has no net,
       so changing bit 28 needs new Via1, Metal1 and Metal2 shapes.
     - low
     - Each revision cell is an abutted tie pair at a fixed location, with
       both outputs on Metal2 stubs and the bit's net ending on one Metal2
       link between them (section 11.3).
     - ``make check-revision`` (pairs, stubs and links in the final layout,
       and IDCODE read on the netlist by the TAP test) and ``make
       revision-metal-change`` (version 3 by a Metal2 change alone)
   * - R18
     - A square 200 um grid of spare groups over the 3.7 mm2 of core
       outside the macros needs about 94 groups, 20,700 to 28,200 um2, at
       or over a flat cap of 3%, and raises utilization by up to half a
       point on an outline fixed at 52%.
     - low
     - A staggered grid with the same 200 um cover and about half the
       groups, a cap of 1.5% of the standard-cell area, and the spares
       counted in utilization, which is reported with and without them
       (section 11.4).
     - the distance figures and area share of ``make check-spares``, and
       the utilization figure of the 2.0 run. In run ``signoff_2_0_ring``
       the cover holds (104 groups, farthest logic cell 190.1 um), but the
       logic fills the whole core around the macros, so the cover takes
       twice the estimated groups and the share is 3.17%, over the cap. The
       check reports it as a fault, and it stays open.
