.. ==========================================================================
.. bist_bench.rst    BIST bench with pin monitor and stuck cells
.. ==========================================================================

=================================
Run record: bist_bench
=================================

1 Cause
=======

The whole run ``signoff_2`` caught 24 of 30 mutants (80%, bar 85%). Three of
the survivors sat in the BIST path, where the top-level testbench had no
view: the first-fail guard of ``sram_check`` (no run made a macro fail), the
BIST read enable of ``u_samp1`` held high during writes (the macro then
writes through, and no compare reads it), and ``u_perm`` enabled above its
256 words.

2 Change
========

A second bench of the same top, the BIST bench, adds
``tb/bist_monitor.sv`` to the top-level testbench. A monitor is bound into
each SRAM macro. It samples the BIST pins at the falling ``clk`` edge and
holds every access of a run to March C- as the interface specification,
section 8, gives it: the order of elements and addresses, the read and
write enables, all-zero or all-one data with a full mask, 1,024 words
(256 for ``u_perm``), and every enable low for one cycle on each side of a
change of ``A_BIST_EN``. An aborted run must give a prefix of the sequence,
and a run that reports DONE must give all of it.

The new run ``test=bistfault`` writes stuck cells into the macro models at
every falling edge, in six macros with seed 1 and at random with seed 2.
It expects the FAIL bit of each faulty macro and no other, and the first
failing address in March C- order, which the testbench works out from the
algorithm. A TAP reset in a faulty run must then leave ABORTED with no
failure, and a run with the cells mended must pass.

The monitor and the stuck cells reach inside the design, which the
sign-off command allows only in an extra bench, so the BIST bench is
listed under ``[[extra_bench]]`` with the runs ``test=bistfault`` (seeds 1
and 2) and ``test=resets``. Every run needs ``+bist_bench``, and without the
monitors ``test=bistfault`` fails at once.

3 Results
=========

``signoff run --only bench,coverage,mutants`` after the change gave the
figures in the following table (folder ``build/tb2/signoff2``).

====================================  ==============  ==============
Figure                                signoff_2       bist_bench
====================================  ==============  ==============
Bench items                           10 of 10        13 of 13
Lines, branches                       98.8%, 96.4%    98.8%, 96.4%
Mutants, all                          24 of 30        26 of 30
Mutants, control                      17 of 20        18 of 20
====================================  ==============  ==============

.. code-block:: text

   mutants  all: 86.667 % (at least 85), 26 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
            note: all: 80.0% by the design's own bench alone, which is what
            binds at a release

Copies of the RTL outside the repository, each with one fault, were run
under the simulator with ``+test=bistfault +bist_bench``, and each run
failed: the read enable held high during writes ("write with WEN 1 REN 1"),
the first-fail guard removed (``u_base1`` FAIL_ADDR 155 against 0aa),
``u_perm`` without its address range, no enable-hold cycles, and element 3
run upwards.

4 Open
======

At a release only the design's own bench counts, so the mutation score
there stays at 24 of 30, listed in ``signoff/pending``. The stuck cells are
always first found in an upward element, so no failing address comes from
a downward one, although the monitor checks the downward order at the
pins. The stuck cells name the memory array inside the kit's macro model,
and another model would need that name changed. The gate-level simulation
runs the design's own bench only, so the monitor was not run on the
netlist.
