.. ==========================================================================
.. bist_netlist.rst    Memory BIST through the TAP on the final netlist
.. ==========================================================================

=================================
Run record: bist_netlist
=================================

1 Cause
=======

The March C- simulation of all nine macros through the TAP must run on the
netlist that made the GDS, load and check IDCODE, check BYPASS, start BIST,
read the pass and first failing address of every macro, and fail once with
a stuck cell in one macro, at the right macro and address. The netlist run
before this change read IDCODE only as the reset instruction, did not check
BYPASS, and printed a line only for a failing macro. Its fault runs edited a
copy of the netlist to put a wrapper with one stuck bit in place of a macro.

2 Change
========

``make bist-sim`` runs ``bist-netlist`` and then ``bist-netlist-fault`` on
the netlist that ``GATESIM_NETLIST`` names, in the four-state simulator with
the cell models written from Liberty and the project's SRAM macro models.
The testbench now reads IDCODE after reset and again after loading the
instruction, shifts 17 bits through BYPASS and expects the captured 0
followed by the data delayed by one bit, and prints pass or FAIL and the
first failing address for each macro.

The fault runs plant their stuck cell with ``+sram_stuck`` of the macro
models, so the netlist is simulated as it is. Each run must print exactly
one planted cell, fail, and name exactly the planted macro and address.
The editing step and its wrapper were removed. The sign-off target runs
``bist-sim`` in place of ``bist-netlist``.

3 Results
=========

The run used the final netlist of the closed layout, copied into
``build/gatesim/closure/hualpen_tsc.v`` (SHA-256 ``ee490ce3ac79...``, the
value that the final stage logged when it wrote the netlist). The command
was the following one, and it took 27 s.

.. code-block:: text

   make bist-sim GATESIM_NETLIST=build/gatesim/closure/hualpen_tsc.v

The lines that it printed are shown below.

.. code-block:: text

   memory BIST on build/gatesim/closure/hualpen_tsc.v
   IDCODE 175c0001
   BYPASS shifted 10d6a
   done 1 busy 0 refused 0 aborted 0 fail 000000000
   run ended between 9951 and 11372 clk cycles after the start
   macro u_samp0 pass first failing address 0
   ...
   macro u_perm  pass first failing address 0
   bist_netlist: PASS
   memory BIST on build/gatesim/closure/hualpen_tsc.v with bit 13 of word 679 of u_samp2 stuck at 1
   ERROR: tests/bist_netlist_tb.sv:97: [135650.000 ns] MACRO u_samp2 FAIL address 679
   memory BIST on build/gatesim/closure/hualpen_tsc.v with bit 30 of word 179 of u_perm stuck at 0
   ERROR: tests/bist_netlist_tb.sv:97: [135650.000 ns] MACRO u_perm FAIL address 179
   bist_netlist_fault: each stuck-at bit was found at its macro and address, as it must be
   bist_sim: PASS on build/gatesim/closure/hualpen_tsc.v

The log of the ``u_samp2`` fault run shows the cell planted in the flat
netlist and the failure of that macro alone.

.. code-block:: text

   bist_netlist_tb.dut.u_core/u_samp2/u_macro.u_faults: stuck cell planted, u_samp2:2A7:13:1
   done 1 busy 0 refused 0 aborted 0 fail 000000100
   macro u_samp2 FAIL first failing address 679
   BIST FAIL (1 faults)

The results are compared in the following table.

================================  ====================  ====================
Item                              Before                bist_netlist
================================  ====================  ====================
IDCODE                            after reset           after reset, loaded
BYPASS                            not checked           17 bits, pass
Per-macro pass and address        failing macros only   all nine, pass
Stuck cell in ``u_samp2``         by a netlist edit     model plusarg, 679
Stuck cell in ``u_perm``          by a netlist edit     model plusarg, 179
================================  ====================  ====================

4 Open
======

A first ``make bist-sim`` with the copy placed at
``build/pnr/final/hualpen_tsc.v`` found that file out of date against its
missing stage stamps and rebuilt synthesis and every layout stage first, at
eight threads. The rebuilt netlist had the same SHA-256 as the copy, and its
BIST runs gave the same lines. A copied netlist is therefore placed under
``build/gatesim``, as a comment in the netlist tests now says. Only stuck
cells were planted in the netlist runs. The coupled cells of the macro
models ran in the RTL bench alone.
