.. ==========================================================================
.. grid_memory_straps.rst    First power grid over the memories
.. ==========================================================================

=====================================
Run record: memory straps of the grid
=====================================

1 Run
=====

The floorplan and grid stages were run on a netlist synthesized from the
RTL of the working tree with ``tools/synth.tcl``. The first memory grids put
their Metal5 straps inside the band of 38 um above each memory's pin edge,
where the VDD! and VSS! pins start.

2 Failure and cause
===================

The grid stage stopped at its own connectivity check. VDD fell into ten
parts: the core grid and one part for each of the nine memories, each
holding only that memory's VDDARRAY! pin. The kit's LEF draws VDDARRAY! on
Metal4 from 45.5 um above the pin edge to the far edge, so a strap inside
the pin band never crosses it.

3 Fix
=====

The straps now lie over the body of each memory, clear of a 50 um pin band,
at a 48 um pitch, and cross VDD!, VDDARRAY! and VSS! alike. Each
orientation and macro height gets its own memory grid, because the strap
offsets count from the lower edge of the placed macro.

The figures before and after the fix are listed in the following table.

=======================  ===========================  ========================
Figure                   Before                       After
=======================  ===========================  ========================
Parts of VDD             10                           1
Parts of VSS             1                            1
Straps per 1024x64       2 sets in the pin band       6 sets over the body
Straps per 256x32        2 sets in the pin band       1 set over the body
=======================  ===========================  ========================

4 Not checked
=============

Static IR drop, via current and the DRC of the straps were not run.
