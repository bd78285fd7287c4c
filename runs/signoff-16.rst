.. ===========================================================================
.. signoff-16.rst : release 1.4's layout from a clean checkout of e8414d7
.. ===========================================================================

=========================================================
Run signoff-16: SIGNOFF PASS on release 1.4's layout
=========================================================

Run signoff-16 was ``make signoff`` with ``RUN=signoff-16`` and THREADS=4 in
a fresh clone of commit e8414d7, on a copy of the first build folder of run
repro-3, whose eco and finish stages last ran at commit a8bbc8a. Commit
e8414d7 differs from a8bbc8a in the bench's base-RTL target and in
documents, none of them an input of a build stage, so every stage was found
unchanged by its content stamps and kept (build 2 s), and every check ran
on the layout that run repro-3 built twice with equal results.

Own checks
==========

Every step passed:

.. code-block:: text

   build 2 s, views 317 s, views-faults 23 s, abstract 2 s,
   abstract-faults 2 s, compare-faults 231 s, interface 78 s, floorplan 1 s,
   chains 1 s, scan-sim 66 s, xcheck 29 s, clock-report 103 s,
   clock-report-faults 96 s, clock-route 20 s, signoff 2,760 s, results 3 s,
   results-faults 12 s
   signoff: no failures
   17 passed, 0 failed

The interface check timed all 426 arcs of each corner's view within 0.1 ps
of the layout's own timing. The scan shift simulation of ``6_final.v``
passed all 8 chains (564 or 565 flops on the seven clk_chan chains, 122 on
clk_ctrl's), and the four-state simulation passed.

The clock report, extracted, gave the figures below (clk_chan, 3,974 pins;
clk_ctrl, 122 pins):

.. code-block:: text

   Corner  Clock     Earliest  Latest   Skew    Slew
   slow    clk_chan  2.148     2.717    0.569   0.127
   slow    clk_ctrl  0.711     1.063    0.352   0.149
   typ     clk_chan  1.317     1.722    0.404   0.086
   typ     clk_ctrl  0.453     0.698    0.245   0.116
   fast    clk_chan  0.898     1.235    0.337   0.060
   fast    clk_ctrl  0.317     0.509    0.192   0.098

Its one departure from the plan of DR-5 is the delay line's equalized-sample
SRAM, clocked 0.305 ns ahead of a read register against the plan's 0.3 ns;
that SRAM's read setup slack is +0.430 ns at slow. The clock-route check
(``runs/signoff-16-clock-route.rpt``) found 0 faults on 237 clock nets
above the leaf buffers. The spare report (``runs/signoff-16-spares.rpt``)
counts 528 spares in 33 groups, all 33 whole, and 296.0 um at most from any
cell to a whole group.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended as below:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 247 s
   PASS  gatesim      24 of 24 items passed, 386 s
   PASS  power        4 of 4 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 530 s
   PASS  rtl          6 of 6 items passed, 612 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  lvs          10 of 10 items passed, 874 s
   PASS  drc          3 of 3 items passed, 2752 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures (report.json): power_mw=91.714 cell_area_um2=639574 setup_slack_ns=0.1971
                          hold_slack_ns=0.010094 synth_cells=34326 wire_length_um=2.4399e+06
                          lines_percent=100 branches_percent=100 mutants_percent=100
                          control_mutants_percent=95 ir_drop_pct=0.092 drc_violations=0
                          clock_skew_ns=0.544 clock_slew_ps=115.74
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every one of the 28 checks passed; the lines above are a selection, and the
whole list is in ``runs/signoff-16-excerpts.txt`` and the results document.
The goals check judged both goals of release 1.4: ``power_mw`` 91.714
against at most 97.0 and ``cell_area_um2`` 639,574 against at most 647,040.
The worst hold is +0.010 ns at fast in both modes, at
``u_learner_0.issue_context[6]/SCD`` from ``u_sweep.lane_word_0[21]``.

The lock was not compared in the clone, which has no lock beside it; it
passes in the project's own checkout (``signoff lock``).

After the run
=============

``make power-report`` with this run's parasitics and activity gave the
same groups as run power-3, 91.470 mW against sign-off's 91.714 mW
(-0.27%). ``make hold-cells`` on the same layout
(``runs/signoff-16-hold-cells.rpt``) counts 1,490 hold cells, which the
power report puts at 1.381 mW: 1,068 from the route stage's hold repair
(0.894 mW), 360 at SRAM inputs (0.426 mW) and 62 in front of output port
buffers (0.061 mW).

The figures (``runs/signoff.csv``), results document, report excerpts,
layout picture and picture of the spare groups of this run are committed
with it.

Release run
===========

``signoff run signoff/prml_adapt.toml --release -j 8`` then ran in the same
clone, pulled forward to the commit that records this run (f5401a0), on the
same build, and ended with ``SIGNOFF PASS``. Its DRC leaves out the kit's
extra rules, which it does for a release of over 10,000 cells:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 561 s
   PASS  lvs          10 of 10 items passed, 744 s
   PASS  drc          3 of 3 items passed, 845 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prml_adapt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
