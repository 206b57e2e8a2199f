.. ==========================================================================
.. handoff_views.rst    Hand-off views of the routed database
.. ==========================================================================

================================
Run record: hand-off views
================================

1 Run
=====

``make views`` was run on the final database after the ECO (run
``routed_rebuild`` of the run table). Every view comes from
``flow/views.tcl`` in a run of its own: the abstract, the netlist, the
parasitics and the timing model of each corner, and the constraints of each
mode. The parasitics use the kit's OpenRCX rules of the corner's RC
(``ihp-sg13g2.max``, ``.nom`` and ``.min.magic.rules``). Each timing model
reads its own corner's Liberty and parasitics, and a copy of the functional
constraints without ``set_driving_cell``.

2 Failure and cause
===================

The first ``make signoff`` stopped in the hand-off at the slow parasitics:

.. code-block:: text

   FAIL: build/views/hualpen_tsc_slow_1p08V_125C.spef holds no routed net
   handoff: FAIL, 237 s

The file was complete. The check read only its first 4 MB, and the name map
of 44,000 nets fills more than that ahead of the first ``*D_NET``.

3 Fix
=====

Each view's content check now searches the whole file for its pattern. The
next run wrote every view in 109 s on one thread. The files are listed in
the following table.

====================================  ===========  ==================================
File                                  Size         Content
====================================  ===========  ==================================
``hualpen_tsc.lef``                   11.6 kB      die, 39 pins, one blockage a layer
``hualpen_tsc.v``                     12.2 MB      netlist without physical cells
``hualpen_tsc_slow_1p08V_125C.lib``   65.5 kB      timing model, slow corner
``hualpen_tsc_typ_1p20V_25C.lib``     64.9 kB      timing model, typical corner
``hualpen_tsc_fast_1p32V_m40C.lib``   65.7 kB      timing model, fast corner
``hualpen_tsc_slow_1p08V_125C.spef``  93.9 MB      maximum RC
``hualpen_tsc_typ_1p20V_25C.spef``    91.0 MB      nominal RC
``hualpen_tsc_fast_1p32V_m40C.spef``  89.2 MB      minimum RC
``hualpen_tsc_MODE.sdc``              26.8 kB      ``func``, ``mbist``, ``scan_shift``,
                                                   ``scan_capture``
====================================  ===========  ==================================

The clock-to-output of ``host_data[0]`` at the smallest load is 10.57 ns in
the slow model, 6.43 ns in the typical one and 4.31 ns in the fast one, so
each model carries its own corner.

The abstract blocks every layer over the die, TopMetal2 inside the bond pad
row included, because ``-bloat_occupied_layers`` merges the pads with the
ring. It serves the package and board, which reach the die only at its bond
pads.

4 Not checked
=============

The timing models were not compared with flat timing of the database, and
no tool read the abstract back but OpenROAD's LEF reader. The parasitics
use the kit's corner rules, while the sign-off command scales its own
nominal extraction, so the two differ by the spread between those sets.
