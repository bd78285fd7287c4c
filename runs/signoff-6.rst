.. ===========================================================================
.. signoff-6.rst : the stopped whole run of the Metal5 clk_ctrl floorplan
.. ===========================================================================

===================================================
Run signoff-6: two eco stages stopped on the layout
===================================================

Run signoff-6 was ``make signoff`` with ``RUN=signoff-6`` in a fresh clone
at commit 856c994 (``clk_ctrl`` on Metal5, eco setup margin 0.35 ns, hold
floor at global route -0.25 ns), at 4 threads and detailed routing at 8.
Synthesis to the route stage ran as committed; the eco stage stopped twice,
and each cause was fixed in a commit that the clone then pulled, so that
only the eco stage and what follows it ran again. The run was stopped
before its views and sign-off steps.

Route stage
===========

.. code-block:: text

   global route:                       slow setup WNS  -3.449  hold WNS  -0.135
   global route, repaired:             slow setup WNS  -1.194  hold WNS   0.259
                                       fast                    hold WNS  -0.103
   global route, setup repaired again: slow setup WNS   0.316  hold WNS   0.259
                                       fast                    hold WNS  -0.103
   route: 406 delay cells at SRAM inputs
   6_route: 0 router markers, 0 antenna violations

The stage took 3,355 s. Hold at fast stands at -0.103 ns on global-route
estimates, now above the floor of -0.25 ns (run route-6).

First eco stage: antennas on two clock nets
===========================================

.. code-block:: text

   routed, extracted:         slow setup WNS  -0.135  hold WNS   0.136
                              fast setup WNS   2.493  hold WNS  -0.049
   eco: clk_chan arrives from 2.125 to 3.028 ns, skew 0.903 ns
   eco: 151 buffers for clock skew
   repaired, extracted wires: slow setup WNS   0.259  hold WNS   0.261
                              fast                    hold WNS   0.056
   clock hold: 416 clock nets routed on Metal4 and Metal5, 0 markers, 177 s
   clock hold: full route 0 markers, 794 s
   6_eco: 0 router markers, 2 antenna violations
   Error: clock_hold.tcl, 166 0 router markers and 2 antenna violations remain

The new placement gave a tree with 0.903 ns of ``clk_chan`` skew on
extracted parasitics, which the stage brought to 0.6 ns with 151 buffers in
three rounds. Two clock nets, ``clknet_5_8_0_u_sweep.sweep_clk`` and
``clknet_6_47__leaf_clk_chan_regs``, broke the cumulative Metal4 antenna
ratio into a leaf buffer's input (343 and 336, against 200). The clock pass
routed them without an antenna check, and the full route checks only the
regular nets, so the fault surfaced at the import step. Commit 21fb9a6 routes
the clock pass through the antenna-mending loop of the route stage; a probe
of the clock pass alone on this layout put 2 diodes and left 0 violations.

Second eco stage: output hold
=============================

.. code-block:: text

   clock hold: 416 clock nets routed on Metal4 and Metal5, 0 markers, 364 s
   clock hold: full route 0 markers, 728 s
   6_eco: 0 router markers, 0 antenna violations
   finish:                    slow setup WNS   0.232  hold WNS   0.113
                              fast setup WNS   2.247  hold WNS  -0.089 TNS -1.518

Setup was met with 0.232 ns to spare, but 28 output ports missed hold at
fast, worst ``det_level_last`` at -0.089 ns (TNS -1.518 ns; the message of
commit 9c91cba says 61 outputs, which is wrong: the probe below counts 28). Outputs are timed for hold
against the registers' mean clock arrival; after repair they met it at
+0.056 ns, and the clock pass, which draws the clock nets again on Metal4
and Metal5, moved the arrivals by up to 0.145 ns. Commit 9c91cba gives each
output within 0.2 ns of hold a delay cell in front of its port buffer; a
probe on this routed layout with its extracted parasitics put 77 cells and
read +0.059 ns at fast before routing. The same probe found that the
stage's delay cell was looked up as a library cell, which returns one cell
a corner with two corners loaded, so ``insert_buffer`` would have refused
it (STA-0116); it is now named.

The run was stopped here, and run signoff-7 is the whole run.

Third eco stage: the clone continued at 9c91cba
===============================================

The clone then ran ``make finish``, the clock-route check and the clock
report at 9c91cba, as a probe of the layout that run signoff-7 builds (the
same inputs at the same thread counts; signoff-7's finish stage printed the
same figures).

.. code-block:: text

   eco: 8 buffers at drivers of long wires, 0 nets left over 1.08 ns
   eco: 151 buffers for clock skew
   eco: 46 delay cells put in front of output port buffers
   eco: 230 cells added, 9 resized
   clock pass: 2 antenna violations, 2 diodes, then 0
   full route: 1 antenna violation, 3 diodes, then 0; 0 markers
   6_eco: 0 router markers, 0 antenna violations
   finish:    slow setup WNS   0.236  hold WNS   0.256
              fast setup WNS   2.247  hold WNS  -0.005 TNS -0.005
   clock-route check: PASS

The flow's own report still reads three outputs at fast within a few ps of
hold (``det_level_index[2]`` -0.005 ns), which had no delay cell, so they
were over 0.2 ns before the clock pass and lost more than that. Sign-off
reads the same output at +0.217 ns. The flow times outputs against the
clock arrival at one reference register of its SDC session
(``u_register_crossing.cfg_mu_shift[0]``, 1.155 ns at fast); the cause of
the 0.222 ns between the two readings has not been established. The output
delay cells of 9c91cba were set from the flow's reading, which on this
layout is the more pessimistic one.

Partial sign-off runs on this layout, at 4 jobs each:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 120 s
   figures: period_ns=7.1428 setup_slack_ns=0.23623 hold_slack_ns=0.097365
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_equalizer_0.product[12]/D 1.201 ns (at most 1.2), _29641_/Y 1.201 ns (at most 1.2)
           fail slew/shift/slow_1p08V_125C: (the same two pins)
   PASS  clocks       16 of 16 items passed

The slew miss is one net: an ``xnor2_1`` into its flop's ``D``, under the
eco stage's 1.08 ns before the wires were drawn again. It stands in the
pending list for run signoff-7 (commit 738d811), and commit c1a843c starts
the eco stage's driver buffers at 1.0 ns (run eco-6).
