.. ==========================================================================
.. routed_final.rst    First routed chip with its ECO and final views
.. ==========================================================================

==================================
Run record: routed chip and ECO
==================================

1 Run
=====

``make finish final-reports check-clocks check-clock-faults`` was run on the
placed chip of the build/synth netlist. It builds the clock trees and
repairs timing in the functional, shift and capture modes at both corners,
routes, extracts, repairs the last hold misses in the ECO stage and writes
``build/pnr/final``. On 8 threads the stages took about 2 min (clock
trees), 1.5 min (routing), 0.5 min for each extraction, 0.5 min (ECO) and
2.5 min for the eight timing reports. The sign-off command then ran its
``slack``, ``clocks``, ``electrical``, ``parasitics``, ``routing``,
``antenna`` and ``placement`` checks on the final DEF, with the pad and bond
pad LEFs added to a scratch copy of its configuration, in 25 min on 2 cores.

2 Results
=========

Global routing ended with no overflow and detailed routing with no
violation. The ECO found one hold miss at the fast corner against its
0.03 ns margin, added 184 hold buffers for it and for the endpoints that the
repair judged too narrow, and routed 577 nets again with no violation. The router's antenna check
found no violation.

The extracted timing of the final layout is listed in the following table,
as the flow reports it and as the sign-off command measured it. No mode has
negative total slack.

==============  ======  ===============  ===============  ===============  ===============
Mode            Corner  Setup, flow      Hold, flow       Setup, sign-off  Hold, sign-off
==============  ======  ===============  ===============  ===============  ===============
func            slow    +1.101 ns        +0.194 ns        +1.106 ns        +0.187 ns
func            fast    +3.830 ns        +0.079 ns        +3.835 ns        +0.067 ns
mbist           slow    +1.101 ns        +0.194 ns        +1.106 ns        +0.187 ns
mbist           fast    +3.830 ns        +0.079 ns        +3.835 ns        +0.067 ns
scan_shift      slow    +1.406 ns        +0.325 ns        +1.401 ns        +0.326 ns
scan_shift      fast    +2.797 ns        +0.079 ns        +2.803 ns        +0.067 ns
scan_capture    slow    +1.406 ns        +0.194 ns        +1.401 ns        +0.187 ns
scan_capture    fast    +2.797 ns        +0.079 ns        +2.803 ns        +0.067 ns
==============  ======  ===============  ===============  ===============  ===============

The worst setup path at the slow corner is the memory read into its output
register, which the plan budgets at 1.1 ns:

.. code-block:: text

   WORST setup 1.101 ns from u_core/u_samp0/u_macro/A_DOUT[57] to u_core/u_samp0/dout[57]$_DFF_PN0_/D
   WORST hold 0.194 ns from u_core/u_base0/bm_q[53]$_DFF_PN0_/Q to u_core/u_base0/u_macro/A_BM[53]
   WORST hold 0.079 ns from .../g_group[7].u_group/g_acc[12].u_acc/acc[19]$_DFF_PN0_/Q
                       to .../g_group[1].u_group/g_acc[2].u_acc/acc[20]$_DFF_PN0_/SCD   (fast)

The clock figures of ``flow/clock_report.tcl`` are listed in the following
table, at the slow corner from the pad.

==============  =======  ===============  ===============  ===============
Clock           Sinks    Mean arrival     Insertion        Skew
==============  =======  ===============  ===============  ===============
``clk_core``    8,568    2.232 ns         2.426 ns         0.308 ns
``clk_if``      25       2.253 ns         2.329 ns         0.217 ns
``tck``         127      1.282 ns         1.594 ns         0.336 ns
``clk_scan``    8,593    2.232 ns         2.426 ns         0.308 ns
==============  =======  ===============  ===============  ===============

The interface tree lies 0.021 ns after the core tree. The clock check
failed, as it must, on trees with a register 16 buffers late and an
interface tree 8 buffers late (``tests/cases/clock_faults.tcl``). The final
netlist was proved equal to the RTL by ``make equiv`` with
``EQUIV_NETLIST`` set to it. The layout has 43,541 cells (953,478 um2, 52.3% with the
macros), of them 2,112 hold buffers, 1,463 tree buffers and 1,223 reset tree
buffers.

3 Open
======

The sign-off run failed three checks, none of them on slack:

.. code-block:: text

   fail top_layer: 35 nets above Metal5: afe_conv on TopMetal2 at 105.000 440.000 um, ...
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
   fail port_skew/scan_shift/slow_1p08V_125C/clk_scan: 1.8168 ns (at most 1.2),
        u_core/u_clk_rst/u_divider1/CLK at 0.5322, mean 2.349; 2 of 8572 port registers over

The 35 nets are the ports, whose pins lie on the TopMetal2 bond pads. The
two three-state pads carry the 10 pF board load on top of their own pin and
are not listed among the pad pins that face the board. The two divider
registers are clocked straight from the root buffer, as the plan places
them, and in the scan modes the reset port reaches them, so they count as
port registers 1.8 ns before the mean. Each needs an entry in the sign-off
configuration with its reason, or a change of the floorplan or constraints.

The floorplan check of the placed stage stops on the final database at the
delay cells that hold repair put behind each scan-in pad, because its chain
trace passes buffers and inverters only. Traced through those cells, the
eight chains hold 1,071 to 1,073 cells each.

4 Not run
=========

DRC, LVS, power and IR drop were not run on this layout. The typical corner
rests on the sign-off run alone.
