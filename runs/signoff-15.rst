.. ===========================================================================
.. signoff-15.rst : release 1.3 checks from a clean checkout of a0d4f7b
.. ===========================================================================

=========================================================
Run signoff-15: SIGNOFF PASS for release 1.3
=========================================================

Run signoff-15 was ``make signoff`` with ``RUN=signoff-15`` in a fresh clone
of commit a0d4f7b, with an empty HOME and a bare environment, on the build
folder of run signoff-14. Commit a0d4f7b differs from baa81a6, the commit of
run signoff-14's second part, in the interface check and a results fault
case, which signoff-14 failed, in the bench's base-RTL target and in
documents; none of them is an input of a build stage. Every build stage was
found unchanged by its content stamps and kept (build 2 s, fix 3 s, views
5 s), so the layout is run signoff-14's, which run repro-2 rebuilt from
empty, and every check ran again.

Own checks
==========

Every step passed:

.. code-block:: text

   build 2 s, fix 3 s, views 5 s, views-faults 25 s, abstract 4 s,
   abstract-faults 1 s, compare-faults 168 s, interface 68 s, floorplan 1 s,
   chains 1 s, scan-sim 54 s, xcheck 28 s, clock-report 90 s,
   clock-report-faults 60 s, clock-route 16 s, signoff 2,732 s, results,
   results-faults
   signoff: no failures
   18 passed, 0 failed

The interface check timed all 426 arcs of each corner's view within 0.1 ps
of the fixed layout's own timing, and the scan shift simulation of
``7_final.v`` passed all 8 chains, with 621 flops on chain 3 and 122 on
chain 7.

The clock report (slow corner: skew 0.555 ns, insertion 2.718 ns, 4,366
clk_chan and 122 clk_ctrl pins, the fix's three flops among them), the
clock-route check (``runs/signoff-15-clock-route.rpt``, 261 nets, 0
faults), the spare report and the distance to whole groups
(``runs/signoff-15-spares.rpt``) and the fix's table of spares in service
(``runs/signoff-15-fix-spares.rpt``) are committed with this record.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended as below:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  frozen       6 of 6 items passed, 274 s
   PASS  gatesim      24 of 24 items passed, 312 s
   PASS  rtl          6 of 6 items passed, 551 s
   PASS  lvs          10 of 10 items passed, 765 s
   PASS  drc          3 of 3 items passed, 2722 s
   figures: power_mw=108.07 setup_slack_ns=0.21922 hold_slack_ns=0.055924
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=162
            lines_percent=100 branches_percent=100 mutants_percent=100
            control_mutants_percent=95 ir_drop_pct=0.088 drc_violations=0
   SIGNOFF PASS prml_adapt: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock was not compared in the clone, which has no lock beside it; it
passes in the project's own checkout (``signoff lock``).

The figures (``runs/signoff.csv``), results document, report excerpts
(``runs/signoff-15-excerpts.txt``), layout picture and picture of the fix
of this run are committed with it.

Release run
===========

``signoff run signoff/prml_adapt.toml --release -j 8`` then ran in the same
clone, pulled forward to the commit that records this run (66fb922), on the
same build, in 894 s. It ended with ``SIGNOFF PASS``, its DRC without the
kit's extra rules, which it leaves out for a release of over 10,000 cells:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 822 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prml_adapt: 30 passed; not applicable: lock, rebuilt, levels, faults
