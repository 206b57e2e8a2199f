.. ==========================================================================
.. release_1_1.rst    ECO, make signoff and release run of 1.1
.. ==========================================================================

=================================
Run record: release_1_1
=================================

1 Runs
======

Release 1.1 refuses a BIST start made in test mode. It was built as a
functional ECO on the routed 1.0 database and signed off with its own
configuration, ``signoff/hualpen_tsc_eco1.toml``, which keeps the locked
limits, adds a ``[frozen]`` table whose start is the 1.0 final database,
and leaves the kit's extra DRC rules in.

A whole run of that configuration on the working build (run
``eco1_rehearsal``) came first. It ran every check, the extra rules
included, on the same 1.1 layout as the release build, and failed only on
the top-layer row, which was not yet listed for 1.1, and on the record,
which had no 1.1 figures yet.

The release runs were made in a fresh clone of commit 13589e9 with an empty
build folder and an empty HOME, beside the project's locked limits, so the
lock check compared them.

- ``make signoff SIGNOFF_CORES=8`` rebuilt 1.0 from synthesis to the sealed
  and filled GDS and the hand-off folder, ran the sign-off command on the 1.0
  configuration with ``--record`` (run ``signoff_4``) and the own scripts on
  the 1.0 netlist. It then built 1.1 and ran the sign-off command on the 1.1
  configuration with ``--record`` (run ``signoff_eco1``) and the own scripts
  on the 1.1 netlist.
- ``signoff run signoff/hualpen_tsc_eco1.toml --release`` (run
  ``release_1_1``) followed on the same build.

The 1.1 run with the extra rules takes about two hours on this die, so the
order was changed to end within the working day. While ``signoff_4`` was
running, the 1.1 stages (``make eco-layout eco-handoff``, the targets that
``make signoff`` runs next) were run by hand in the clone, and ``make
signoff`` then found them up to date. A ``--record --only`` run of the
checks that carry the main figures (run ``eco1_record``: bench, placement,
exceptions, slack, power, size, constrained, routing, sdc) wrote the 1.1
figures to ``runs/signoff.csv``, and ``release_1_1`` ran on the same build
while ``signoff_eco1`` was still running. The release run therefore came
before the end of ``make signoff``, not after it, and shared the machine
with it. The lines of ``make signoff`` follow. Every stage and script
passed. The summary is FAIL because neither sign-off run gave SIGNOFF PASS,
and the shell error comes from the recipe, which kept its own status in the
variable that each stage run overwrites. That was mended after the run
(``flow/handoff.mk``); it changed no verdict, stage or script line.

.. code-block:: text

   synth: pass, 17 s
   floorplan: pass, 0 s
   grid: pass, 2 s
   scan: pass, 7 s
   place: pass, 14 s
   cts: pass, 130 s
   route: pass, 96 s
   eco: pass, 78 s
   finish: pass, 35 s
   handoff: pass, 324 s
   signoff run hualpen_tsc: SIGNOFF OPEN hualpen_tsc (not signed off): 28
       passed; open: routing; not applicable: frozen, rebuilt, levels, faults,
       record, 3982 s
   check-clocks: pass, 5 s
   check-wire-layers: pass, 5 s
   scan-shift: pass, 9 s
   reset-x: pass, 15 s
   bist-sim: pass, 23 s
   check-floorplan: pass, 1 s
   eco-layout: pass, 2 s
   eco-handoff: pass, 1 s
   signoff run hualpen_tsc_eco1: SIGNOFF OPEN hualpen_tsc_eco1 (not signed
       off): 29 passed; open: routing; not applicable: rebuilt, levels, faults,
       record, 6690 s
   eco-equiv: pass, 26 s
   eco-equiv-fail: pass, 78 s
   eco-check-clocks: pass, 4 s
   eco-check-wire-layers: pass, 5 s
   eco-scan-shift: pass, 7 s
   eco-reset-x: pass, 13 s
   eco-bist-sim: pass, 37 s
   eco-check-floorplan: pass, 3 s
   environment: line 26: return: pass: numeric argument required  (twice)
   make signoff: FAIL, summary in build/signoff/make_signoff.log

The 1.0 final DEF of the clone (sha256 f549f527...) and its 1.1 final DEF
(c1988b0b...) are those of the working build, and KLayout's layout compare
found the two 1.1 GDS files identical.

2 Verdicts
==========

The verdict line of each run follows.

.. code-block:: text

   signoff_4       SIGNOFF OPEN hualpen_tsc (not signed off): 28 passed; open:
       routing; not applicable: frozen, rebuilt, levels, faults, record
   eco1_rehearsal  SIGNOFF FAIL hualpen_tsc_eco1 (not signed off): 29 passed;
       failed: routing, record; not applicable: rebuilt, levels, faults
   eco1_record     SIGNOFF PARTIAL hualpen_tsc_eco1 (not signed off): 8 passed;
       open: routing; not applicable: record; not run: the other 24 checks
   signoff_eco1    SIGNOFF OPEN hualpen_tsc_eco1 (not signed off): 29 passed;
       open: routing; not applicable: rebuilt, levels, faults, record
   release_1_1     SIGNOFF FAIL hualpen_tsc_eco1 (not signed off): 30 passed;
       failed: routing; not applicable: rebuilt, levels, faults

In every run the only check that did not pass, but for the record of the
rehearsal, is the top-layer check of routing, listed in ``signoff/pending``
for each configuration. Every signal port of the padded die is its bond pad,
which the kit's pad and bond-pad cells draw on TopMetal2, so the check
cannot pass on this die. ``make check-wire-layers`` passed on both netlists
and stands in for it.

3 Before and after
==================

The figures of 1.0 (``signoff_4``) and 1.1 (``release_1_1``) are listed in
the following table.

==================================  =====================  ==========================
Figure                              1.0, signoff_4         1.1, release_1_1
==================================  =====================  ==========================
Setup slack, func, slow             +1.031 ns              +1.031 ns
Setup slack, func, typical          +3.380 ns              +3.380 ns
Setup slack, func, fast             +3.754 ns              +3.754 ns
Setup slack, mbist, slow            +1.031 ns              +1.031 ns
Setup slack, mbist, typical         +3.380 ns              +3.380 ns
Setup slack, mbist, fast            +3.754 ns              +3.754 ns
Setup slack, scan_shift, slow       +0.975 ns              +0.974 ns
Setup slack, scan_shift, typical    +2.087 ns              +2.087 ns
Setup slack, scan_shift, fast       +2.692 ns              +2.692 ns
Setup slack, scan_capture, slow     +0.975 ns              +0.974 ns
Setup slack, scan_capture, typical  +2.087 ns              +2.087 ns
Setup slack, scan_capture, fast     +2.692 ns              +2.692 ns
Hold slack, func, slow              +0.210 ns              +0.210 ns
Hold slack, func, typical           +0.136 ns              +0.136 ns
Hold slack, func, fast              +0.083 ns              +0.083 ns
Hold slack, mbist, slow             +0.210 ns              +0.210 ns
Hold slack, mbist, typical          +0.136 ns              +0.136 ns
Hold slack, mbist, fast             +0.083 ns              +0.083 ns
Hold slack, scan_shift, slow        +0.258 ns              +0.258 ns
Hold slack, scan_shift, typical     +0.149 ns              +0.149 ns
Hold slack, scan_shift, fast        +0.085 ns              +0.085 ns
Hold slack, scan_capture, slow      +0.210 ns              +0.210 ns
Hold slack, scan_capture, typical   +0.136 ns              +0.136 ns
Hold slack, scan_capture, fast      +0.083 ns              +0.083 ns
Power in the burst window           92.77 mW               92.77 mW
Static IR drop, VDD                 0.42% (5.07 mV)        0.42% (5.07 mV)
Static IR drop, VSS                 0.572% (6.86 mV)       0.572% (6.86 mV)
Synthesized cells, logic cells      35,290, 32,500         35,600, 32,721
Placed cells                        43,185                 43,187
Cell area                           951,370 um2            951,393 um2
Wire length, vias                   3,025,427 um, 346,764  3,028,860 um, 346,840
Clock latency (sign-off figure)     2.343 ns               2.356 ns
Router violations, DRC markers      0, 0                   0, 0
DRC rules run                       591 (main rules)       591 (863 in signoff_eco1)
LVS                                 pass                   pass
==================================  =====================  ==========================

The worst path of every mode and corner is the same in both releases. The
paths through the new cells have at least 2.24 ns of setup slack at the slow
corner (the layout's own timing with the extracted parasitics, without the
sign-off derate). The ECO rerouted 22 nets, some of them clock wires near
the new cells, which moved the ``clk_if`` arrival by 13 ps and the
``clk_scan`` skew by 14 ps.

4 The ECO
=========

``flow/eco_patch.py`` compared the 1.0 final netlist with the synthesis of
the patched RTL over 131,072 random vectors at the registers, macros and
ports, which it matches by name. 105 register inputs differ, all in the
BIST controller: ``state``, ``bist_clear``, the four status flags, the nine
fail flags and the 90 bits of the failing addresses. One net of the 1.0
netlist, the accept condition of a start, mends all 105 when it carries the
new condition, so the patch drives that net from two copied gates and
removes the four that are left unloaded.

.. code-block:: text

   changed sinks    105
   rectified        net1864 now carries new net u_core/u_mbist_ctrl/_0022_, 105 of 105 sinks mended
   cells added      2 (23.6 um2)
     add eco1_1 sg13g2_or4_1 copy of u_core/u_mbist_ctrl/_0404_
     add eco1_2 sg13g2_nor3_1 copy of u_core/u_mbist_ctrl/_0405_
   cells removed    4

The ECO stage (``flow/eco_apply.tcl``) applied it to the 1.0 final
database. The old gates drove a wire of about 1.2 mm from the SPI registers
to the BIST controller, which the new gates could not drive within the slew
limit, so the changed nets were buffered with every other cell and net held.
The new cells were placed with every other cell locked, and only the nets
whose pins changed were routed again.

.. code-block:: text

   ECO repair added load_slew8991 sg13g2_buf_1
   ECO repair added load_slew8992 sg13g2_buf_1
   ECO repair added load_slew8993 sg13g2_buf_1
   ECO repair added load_slew8994 sg13g2_buf_1
   ECO cells added 6
   ECO cells removed 4
   ECO cells resized 0
   ECO cells moved 0
   ECO removed remap6893 sg13g2_inv_1
   ECO removed remap6894 sg13g2_nand2_1
   ECO removed remap6895 sg13g2_inv_2
   ECO removed u_core/u_mbist_ctrl/_0415_ sg13g2_nor4_1

The frozen check of ``signoff_eco1`` found ports, pins, pin order, outline,
placement and clock tree unchanged, with the four removed gates excepted.
Its figures were 6 cells added, 4 removed, 0 resized, 0 moved and 22 nets
rerouted, against the goals of 8, 6, 0 and 24. The new cells take free
sites, so the base layers changed and 1.1 is not a metal-only change. No
register was added, and the chains and the clock trees' cells, places and
sinks are those of 1.0. The clock wires are not: the router moved clock
wires near the new cells, which put 13 ps on the ``clk_if`` arrival and 14
ps on the ``clk_scan`` skew (section 3). The ECO stage holds no wire of an
untouched net, which a later metal-only ECO must do for the clock nets.

Two proofs showed the 1.1 final netlist equal to the patched RTL (``make
eco-equiv``): one with scan and test mode held at 0 that compares every
output, and one with test mode free that leaves out ``rd_sdata`` and
``host_data``, which carry the chain tails in test mode. The first cannot
see the change. The second failed on the 1.0 netlist, as it must (``make
eco-equiv-fail``), with 105 differing points, the 105 register inputs
above. The sign-off command's equiv and rtl checks of 1.1 hold only
``scan_en``, so they compare test mode as well.

5 Extra DRC rules
=================

The drc check of ``signoff_eco1`` ran the kit's main and extra rules and
the density rules on the 1.1 GDS, 863 KLayout rules in all, and counted no
marker. The rehearsal gave the same result.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6677 s
         gds/wires  0 shapes of the database are missing from the GDS
         gds/cells  0 cells differ between the GDS and the database
         deck       ran 863 KLayout rules, density
         note: not counted: 750 markers inside black boxes, where a bond pad
       meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
       Pad.fR_TM1, Pad.fR_TM2)

The command reads the kit's pad, bond-pad and memory cells as black boxes.
It noted 750 Pad.fR markers where a bond pad meets its I/O cell, which it
does not count, and reported no marker of the recommended rules Pad.kR and
Pad.d1R, which the project's own run of the extra rules on 1.0 had found
inside the pad cells (``drc_extra.rst``, 576 and 63 markers). The pad ring
of 1.1 is that of 1.0, so those markers stand as they were. Clearing them
needs a bond pad drawn without TopVia2 under its opening and about 3.1 um
more between the opening and the I/O cell, a change of the pad ring that
was not made. They are not rows of ``signoff/pending``, since no check
fails on them.

6 Own scripts
=============

``make signoff`` ran the project's own scripts on each final netlist and
database. On 1.1 they also include the two proofs and the netlist BIST run
in test mode, which passes on the 1.1 netlist and fails on the 1.0 one.

.. code-block:: text

   CLOCK clk_core  sinks  8568  earliest  1.986  mean  2.099  insertion  2.212
       skew  0.226
   CLOCK clk_if    sinks    25  earliest  2.156  mean  2.209  insertion  2.283
       skew  0.127
   OFFSET clk_if against clk_core: +0.110 ns
   CHECK WIRE LAYERS PASS: 43741 nets, every wire on Metal1 to Metal5
   scan_shift: PASS
   done 1 busy 0 refused 0 aborted 0 fail 000000000
   bist_netlist: PASS
   bist_netlist_fault: each stuck-at bit was found at its macro and address, as
       it must be
   done 0 busy 0 refused 1 aborted 0 fail 000000000
   bist_netlist_testmode: PASS, the start in test mode was refused
   bist_netlist_testmode_fault: the run failed on
       build/pnr/final/hualpen_tsc.v, which accepts the start, as it must
   functional proof (scan and test mode at 0): equivalent
   test-mode proof (test mode free): equivalent
   test-mode proof on the 1.0 netlist: not equivalent
   the test-mode proof failed on the 1.0 netlist, as it must
   CHECK chain lengths 1072 1071 1072 1071 1071 1072 1071 1072
   CHECK FLOORPLAN PASS

The three proof lines give the equivalence checker's verdicts in short,
since its own messages are kept with the tools.

7 Rebuilding the patch
======================

A clean-checkout ``make signoff`` of commit c64772b wrote another patch
than the released one in a later run. ``flow/eco_patch.py`` walked Python
sets of net names, whose order follows the interpreter's string hash seed,
and kept the first of several rectification points with equal scores. With
``PYTHONHASHSEED`` 0 and 1 it wrote the released patch (two copied gates,
``eco1_1`` and ``eco1_2``, and four removed gates), and with 2 and 3 one that
drives ``net6842`` through three copied gates and removes three, which fails
the frozen check of ``signoff/hualpen_tsc_eco1.toml``.

The patch step now walks its candidates in name order and takes, among
points that mend as many sinks, the one that adds the fewest cells, then
the one with the nearest value, then the first by name. Under hash seeds 0,
1, 2 and 3 it writes the same patch, and that patch is the released one
(the same bytes as the patch of the release build). ``make eco-patch-seeds``
repeats this under seeds 0, 1, 2, 3 and 17 in every ``make signoff``. The
layout stage run again on that patch gave the released final DEF (sha256
c1988b0b...).

The released 1.1 database is rebuilt from commit c64772b with the hash seed
fixed, ``PYTHONHASHSEED=0 make eco-layout``, which writes the released
patch. From later commits a plain ``make eco-layout`` does the same under
any seed.

8 Not run
=========

The release run did not follow the end of ``make signoff``, as section 1
states. The faults, levels and rebuilt checks had nothing to judge. No
other check was left out.
