.. ===========================================================================
.. signoff-17.rst : release 1.4 from a clean checkout of 79a316e
.. ===========================================================================

=========================================================
Run signoff-17: SIGNOFF PASS for release 1.4
=========================================================

Run signoff-17 was ``make signoff`` with ``RUN=signoff-17`` and THREADS=4 in
a fresh clone of commit 79a316e, on a copy of the first build folder of run
repro-3, whose eco and finish stages last ran at commit 00bf035 (the eco
stage's delay cells at ends near hold, run hold-2). Commit 79a316e differs
from 00bf035 only in run records, so every stage was found unchanged by its
content stamps and kept (build 1 s), and every check ran on the layout that
run repro-3 built twice with equal results at 00bf035.

Own checks
==========

Every step passed:

.. code-block:: text

   build 1 s, views 232 s, views-faults 15 s, abstract 3 s,
   abstract-faults 1 s, compare-faults 156 s, interface 58 s, floorplan 1 s,
   chains 1 s, scan-sim 51 s, xcheck 22 s, clock-report 86 s,
   clock-report-faults 69 s, clock-route 12 s, signoff 2,381 s, results 3 s,
   results-faults 11 s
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
   slow    clk_chan  2.149     2.719    0.570   0.128
   slow    clk_ctrl  0.709     1.062    0.352   0.151
   typ     clk_chan  1.318     1.722    0.404   0.087
   typ     clk_ctrl  0.451     0.697    0.246   0.118
   fast    clk_chan  0.899     1.235    0.337   0.060
   fast    clk_ctrl  0.316     0.509    0.193   0.101

Its one departure from the plan of DR-5 is the delay line's equalized-sample
SRAM, clocked 0.308 ns ahead of a read register against the plan's 0.3 ns;
the SRAMs' worst read setup slack is +0.431 ns at slow, and their worst
input hold +0.059 ns at fast. The clock-route check
(``runs/signoff-17-clock-route.rpt``) found 0 faults on 237 clock nets
above the leaf buffers. The spare report (``runs/signoff-17-spares.rpt``)
counts 528 spares in 33 groups, all 33 whole, and 296.0 um at most from any
cell to a whole group.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended as below:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2374 s
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures (report.json): power_mw=91.804 cell_area_um2=642617 setup_slack_ns=0.1794
                          hold_slack_ns=0.049105 synth_cells=34326 wire_length_um=2.4414e+06
                          control_mutants_percent=95 ir_drop_pct=0.092 drc_violations=0
                          clock_skew_ns=0.545 clock_slew_ps=118.27
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every one of the 28 checks passed; the lines above are a selection, and the
whole list is in ``runs/signoff-17-excerpts.txt`` and the results document.
The goals check judged both goals of release 1.4: ``power_mw`` 91.804
against at most 97.0 and ``cell_area_um2`` 642,617 against at most 647,040.
The worst hold is +0.049 ns at fast in both modes, at ``in_row[8]/D`` from
the input port ``fe_sample[8]``.

The lock was not compared in the clone, which has no lock beside it; it
passes in the project's own checkout (``signoff lock``).

After the run
=============

``make power-report`` with this run's parasitics and activity gave 91.561
mW in its groups against sign-off's 91.804 mW (-0.27%). ``make hold-cells``
on the same layout (``runs/signoff-17-hold-cells.rpt``) counts 1,677 hold
cells, which the power report puts at 1.483 mW: 1,068 from
``repair_timing -hold`` (0.894 mW), 360 at SRAM inputs (0.426 mW), 187 at
ends near hold (0.103 mW) and 62 in front of output port buffers
(0.060 mW).

The figures (``runs/signoff.csv``), results document, report excerpts,
layout picture and picture of the spare groups of this run are committed
with it.

Release run
===========

``signoff run signoff/prml_adapt.toml --release -j 8`` then ran in the same
clone, pulled forward to commit 9ebcad6, which records this run, on the
same build, and ended with ``SIGNOFF PASS``. Its DRC leaves out the kit's
extra rules, which it does for a release of over 10,000 cells:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 473 s
   PASS  lvs          10 of 10 items passed, 638 s
   PASS  drc          3 of 3 items passed, 719 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prml_adapt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Commit 9ebcad6 is tagged ``v1.4``.
