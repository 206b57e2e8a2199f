.. ==========================================================================
.. ci_time.rst    Wall time of make ci, step by step
.. ==========================================================================

=====================
Run record: ci_time
=====================

1 Runs
======

``make ci`` took 1,410 s in the CI of the release 1.2 landing, on 15 cores.
Three runs were made on a machine of the same kind, each pinned to 4 of its
cores with an empty HOME and an empty build folder.

- ``ci_before``: every step of the old ``make ci``, one after the other in
  its order, each timed on its own, on a clone of 3f288ac. Wall and
  processor time cover the whole process tree of a step, and the threads
  that were running or waiting to run were counted once a second.
- ``ci_after``: the new ``make ci`` through ``.ci/run``, on a clean clone of
  f749090 with the changed Makefile and ``.ci/run``.
- ``ci_flow``: the new ``make ci`` without the two bench runs, on 3 cores
  with three make slots, which is what those steps get beside the bench
  runs in CI.

2 Where the time went
=====================

The steps of the old ``make ci`` are listed in the following table. The
last column gives the times that the sign-off command printed in the later
of the two CI rehearsals of release 1.2, on 15 cores.

====================  ==============================  ======  =======  ===========
Step                  Threads set                     Wall s  CPU s    15 cores s
====================  ==============================  ======  =======  ===========
bench                 sign-off -j 6                   910     3,140    636
eco-bench             sign-off -j 6                   875     3,202    654
model-test            1                               2       2
corr-bank-test        Verilator -j 2                  70      128
sram-model            ``SIM_THREADS`` 2               27      49
atpg-bad-inputs       1, one source file at a time    50      49
synth                 ``SYNTH_THREADS`` 8             15      19
floorplan to place    8                               27      64
layout checks         8                               11      16
equiv                 ``EQUIV_THREADS`` 2             16      24
early                 sign-off, every core            164     379      81
scan-shift, reset-x   ``SIM_THREADS`` 2               32      72
total                                                 2,200   7,144    1,410
====================  ==============================  ======  =======  ===========

The two bench runs do 89% of the work (6,342 of 7,144 processor seconds),
most of it in their mutants check. They ran one after the other at -j 6, so
9 of CI's 15 cores stood idle for about 21 minutes. The other steps ran one
at a time on 1 to 2.7 cores on average. No step built the product of
another again, because the sub-makes ran in series and found the placement
up to date.

3 Change
========

``make ci`` now starts its steps side by side through one ``make -j 5``.
The two bench runs take a slot each and six cores each by their own -j 6.
The other steps share the remaining three slots at one thread each
(``SYNTH_THREADS``, ``SIM_THREADS`` and ``EQUIV_THREADS`` at 1, and the
early run at ``-j 1`` through the new ``EARLY_JOBS``). Synthesis writes the
same netlist at 1, 3 and 8 threads (sha256 ca5d653c...). The pattern
generator's sources compile side by side in the slots that are free.

Placement is built once, first, and the early run, the layout checks,
``equiv`` and the netlist simulations wait for it. They take its database
as it is (``make -o``), so that two sub-makes never rewrite its stamp files
at the same time. The steps that need only sources wait for placement too,
so that the early run, the longest of the three slots, starts as soon as it
can.

Each step writes ``build/ci/NAME.log`` and ``NAME.status``. A step that
fails stops no other, and ``make ci`` prints every log, a table of the
steps and the closing line ``ci: N passed, N failed``. A step that needs
placement is blocked when placement fails, and a blocked step, or one that
left no status, counts as failed. With placement made to fail (``NETLIST``
set to a missing file) the table read ``place FAIL``, ``early blocked``,
``layout-ci blocked`` and ``model-test pass``, and ``make ci`` ended with
``ci: 1 passed, 3 failed`` and a non-zero exit. ``.ci/run`` stops at once
when ``PDK_ROOT`` or ``FLOW_HOME`` names no folder, since the layout
settings and the sign-off configurations read both.

4 Result
========

Every step of the old ``make ci`` ran in ``ci_after`` with the same
targets and bad inputs, and each bad input failed as before ("every layout
check failed on its bad input", "atpg-bad-inputs: 2 passed, 0 failed",
"crosscheck failed on the altered log, as it must", both planted SRAM cells
shown in both simulators). The closing lines of ``ci_after`` follow.

.. code-block:: text

   make ci took 1953 s
   ci: 11 passed, 0 failed

The steps of the new ``make ci`` are listed in the following table, with
the time expected at 15 cores.

===============  ======================  ============  ===========  ===============
Step             Threads                 ci_after s    ci_flow s    15 cores s
===============  ======================  ============  ===========  ===============
bench            6                       1,953                      640 to 700
eco-bench        6                       1,942                      660 to 720
place            synthesis 1, stages 8   183           56           56
early            1                       1,372         379          379
layout-ci        8                       34            10           10
equiv            1                       80            18           18
gatesim          1                       101           32           32
corr-bank-test   Verilator -j 2          366           91           91
sram-model       1                       214           49           49
atpg-bad-inputs  free slots              170           46           46
model-test       1                       5             1            1
make ci                                  1,953         435          660 to 720
===============  ======================  ============  ===========  ===============

The three slots end in 435 s on their own 3 cores, with placement and the
early run (56 s and 379 s) as their longest chain, so at 15 cores the bench
runs set the time. Each keeps its six cores, as in the rehearsal (636 s and
654 s). The first two minutes are crowded, because a bench run asked for up
to 15 threads while it built its benches (``ci_before``) and the layout
stages take eight. ``make ci`` is therefore expected to take 11 to 12
minutes at 15 cores, against 1,410 s.

On 4 cores the 15-core layout ran with 13.4 threads runnable on average (at
most 33), and ``make ci`` took 1,953 s against 2,200 s for the old steps in
series.

4.1 Rehearsals on 15 cores
--------------------------

Three rehearsals then ran ``.ci/run`` on fresh clones of main with an empty
HOME and an empty build folder, on all 15 cores of a machine of the same
kind. All three passed every step. The step
times are listed in the following table.

==================  ====================  ====================  ====================
Step                ``ci_rehearsal_1`` s  ``ci_rehearsal_2`` s  ``ci_rehearsal_3`` s
==================  ====================  ====================  ====================
bench               662                   848                   705
eco-bench           667                   864                   743
place               64                    59                    68
early               415                   567                   469
layout-ci           15                    11                    14
equiv               25                    24                    23
gatesim             29                    38                    36
corr-bank-test      114                   142                   141
sram-model          62                    66                    73
atpg-bad-inputs     48                    54                    44
model-test          3                     3                     3
make ci             667                   864                   743
``.ci/run`` in all  11 min 7 s            14 min 24 s           12 min 23 s
==================  ====================  ====================  ====================

``ci_rehearsal_1`` ran on commit e9eeaf5 beside four single-thread
simulations of other work. ``ci_rehearsal_2`` ran on commit e8115b9 beside
the last DRC step of one sign-off run and the start of another, at the
release bars, which held several cores, and is the slower for it.
``ci_rehearsal_3`` ran on commit adf7b2e with nothing else on the machine
and took 743 s. Each is within the aim of about 20 minutes, near the
expected 11 to 12 minutes.

5 Not sped up
=============

- The bench runs. Their work is the sign-off command's own, and packed
  perfectly onto 15 cores all steps would still need about 470 s
  (7,070 processor seconds). Wider bench runs would leave the other steps
  one core, on which their 728 processor seconds would outlast the bench
  runs. ``eco-bench`` sets its -j 6 in ``flow/eco1.mk``.
- The layout stages. ``flow/common.tcl`` sets the thread count of
  ``flow/settings.tcl`` (8) after the router's ``-threads``, so
  ``ROUTER_THREADS`` does not reach them. They run for about 30 s.
- ``corr-bank-test`` builds its two widths one after the other at
  Verilator's -j 2, set in its own target.
- The 15-core time of section 4 is derived. The rehearsals of section 4.1
  measured it on machines that were not idle.
