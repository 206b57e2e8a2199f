.. ==========================================================================
.. handoff_folder.rst    Hand-off folder from the final database
.. ==========================================================================

================================
Run record: handoff_folder
================================

1 Run
=====

``make handoff HANDOFF_THREADS=2 ROUTER_THREADS=2`` was run on copies of
two finished builds of the run table, each with its final database, sealed
and filled GDS and synthesized netlist. The first was run
``closure_layout``, whose stage inputs match commit b46cc4d, and the
failures of section 2 were seen on it. The second was run ``closure_root``
(commit 8bbda5f), whose content stamps match every layout stage of this
commit, so it is the layout of the hand-off. No stage ran in either. The synthesized netlist,
the routed stage's parasitics and both GDS files were passed to make with
``-o``, because a fresh checkout's file times were newer than theirs and
would have started synthesis, extraction and the fill again. ``make -n``
listed no synthesis, layout, stream or fill command before each run.

On ``closure_root``, from empty ``build/views`` and ``build/handoff``, the
rule wrote every view, both maps, the checked folder and its manifest in
69 s (114 s of user time). The folder holds the files in the following
table.

====================================  ============  ==========================================
File                                  Bytes         Content
====================================  ============  ==========================================
``hualpen_tsc.gds``                   138,334,974   sealed and filled layout
``hualpen_tsc.lef``                   11,565        die, 39 pins with 55 shapes
``hualpen_tsc.v``                     12,236,117    43,229 instances, 8,572 scan flops,
                                                    5 lockup latches
``hualpen_tsc_slow_1p08V_125C.lib``   65,428        timing model, slow corner
``hualpen_tsc_typ_1p20V_25C.lib``     64,465        timing model, typical corner
``hualpen_tsc_fast_1p32V_m40C.lib``   65,832        timing model, fast corner
``hualpen_tsc_slow_1p08V_125C.spef``  92,580,566    43,772 nets, maximum RC
``hualpen_tsc_typ_1p20V_25C.spef``    89,612,578    43,772 nets, nominal RC
``hualpen_tsc_fast_1p32V_m40C.spef``  87,841,727    43,772 nets, minimum RC
``hualpen_tsc_func.sdc``              26,797        functional mode
``hualpen_tsc_mbist.sdc``             26,797        BIST mode, the same text as ``func``
``hualpen_tsc_scan_shift.sdc``        26,917        scan shift
``hualpen_tsc_scan_capture.sdc``      26,917        scan capture
``scan_map.csv``                      814,266       8 chains, 8,577 rows
``pad_map.csv``                       3,396         55 pads
``manifest.csv``                                    file, bytes and SHA-256 of the above
====================================  ============  ==========================================

Both builds gave the same two maps, byte for byte. On ``closure_layout`` a
second run from empty folders gave the same SHA-256 for every file.

2 Failures and causes
=====================

The first ``make handoff``, on ``closure_layout``, stopped at the scan map:

.. code-block:: text

   7c7
   < 0,5,u_core/u_samp0/bm_q[24]$_DFF_PN0_,clk_core,afe_sdata[0],rd_sdata[0]
   ---
   > 0,5,u_core/u_samp0/bm_q[22]$_DFF_PN0_,clk_core,afe_sdata[0],rd_sdata[0]
   doc/scan_map.csv differs from the map of the final database: run make maps and commit it

The committed map had been written from an earlier placement. Its chains had
the same lengths and pads, so the scan shift simulation, which checks only
those, had passed with it. The flop order differed from position 5 of chain
0 on. The map written from the placed database of that build equals the one
from its final database.

The abstract covered its own pins. ``write_abstract_lef
-bloat_occupied_layers`` blocked TopMetal2 from 70 um inside the die edge,
over every bond pad. On the abstract that the earlier views script wrote
from the database of ``closure_layout``, the hand-off check reported the
following.

.. code-block:: text

   FAULT lef: 39 pins lie under a blockage of their layer, first IOVDD

3 Fixes
=======

``make maps`` wrote both maps from the final database into ``doc/``, and
the next ``make handoff`` passed. The abstract's blockage on the pin layer
now starts at the inner edge of the bond pad row. The figures before and
after are listed in the following table.

==========================================  ========================  ========================
Figure                                      Before                    After
==========================================  ========================  ========================
Scan map source                             earlier placement         final database
TopMetal2 blockage in the abstract          70 to 3,112 um            140 to 3,042 um
Pins under a blockage of their layer        39                        0
Pad map columns                             side, position along it   side, order, bond pad
                                                                      centre x and y
==========================================  ========================  ========================

Each timing model was written in a run of its own with only its corner's
libraries and parasitics loaded. On ``closure_root`` the clock-to-output of
``host_data[0]`` at the smallest load is 9.35 ns in the slow model, 5.59 ns
in the typical one and 3.63 ns in the fast one, and all 17 clocked outputs
are faster at each faster corner.

4 Checks
========

``make views-check-faults`` passed on both builds. The parasitics view
failed on the placed database, the timing model failed without its corner's
parasitics, the map comparison failed on a pad map with one row removed, and
the folder check found all 18 faults of a copy with one fault in every view.
Some of them on ``closure_layout`` follow.

.. code-block:: text

   FAULT gds: hualpen_tsc holds no sealring cell
   FAULT netlist: 4 lockup latches, and the scan map holds 5
   FAULT lef: 38 pins lie under a blockage of their layer, first IOVDD
   FAULT lib corners: 17 of 17 outputs are not faster at fast_1p32V_m40C than at typ_1p20V_25C, ...
   FAULT spef corners: typ_1p20V_25C carries 1105.4 against 974.1 at slow_1p08V_125C, not less
   FAULT sdc scan_shift: scan_en is held at 0, the source holds 1

``make scan-shift`` on the hand-off netlist of each build with the new scan
map passed all eight chains at their mapped lengths (1,071 and 1,072
flops).

5 Not checked
=============

The GDS was copied from the finished builds and not streamed or filled
again, and the kit's DRC was not run on it. The sign-off command was not
run. No tool but the hand-off check read the abstract back. The timing
models were not compared with flat timing of the database, and the
parasitics use the kit's corner rules, not the sign-off command's
extraction. ``scan_en`` is constant in both scan modes, so its own paths
are untimed, and the switch between shift and capture was not simulated.
