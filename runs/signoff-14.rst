.. ===========================================================================
.. signoff-14.rst : first release run of release 1.3
.. ===========================================================================

=========================================================
Run signoff-14: SIGNOFF PASS, 16 of 18 own steps
=========================================================

Run signoff-14 was ``make signoff`` with ``RUN=signoff-14`` in a fresh
clone, with an empty HOME and a bare environment. Its build folder was a
copy of run repro-1's first build (commit 314543a, built into an empty
folder).

A first attempt from commit c638b24 re-ran the placement stage, whose
picture script had changed, and the base's finish stage; placement gave the
same database, so scan, clock tree, route and eco were reused by their
content stamps. It then built the fix (179 nets routed, 0 markers, 0
antenna violations), the fixed layout's finish and the views, and failed
the build comparison's planted faults: the same-file case linked its files
relative to a relative work folder. It was stopped there, the fault case
was mended (commit baa81a6), and ``make signoff`` ran again in a fresh
clone of baa81a6 on the same build folder, where every build stage was
kept (build 2 s, fix 3 s, views 5 s) and every check ran. Run repro-2
later built c638b24 from empty and gave the same base and fixed layouts.

Own steps
=========

16 of 18 steps passed. Two failed on correct results:

.. code-block:: text

   === interface   FAIL slow: 426 arcs, worst difference 3551.6 ps, limit 10 ps, 48 failures
   === results-faults
       other_layout MISSED  results: clock report, fast corner: 4487 clock pins where
                            sign-off timed 4488; the reports may be of another layout

The interface check timed the block from ``6_final``, the base, against
views of ``7_final``, the fixed layout, and without the fix's SDC. The
results generator caught the planted layout mismatch, but the case expected
release 1.2's pin counts. Commit a0d4f7b mends both, and on this run's build
the interface check then passed (426 arcs within 0.1 ps at every corner)
and the results cases were all caught. Run signoff-15 repeats every check
with those fixes.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs, 3,084 s) ended
with ``SIGNOFF PASS``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          10 of 10 items passed, 769 s
   PASS  drc          3 of 3 items passed, 3073 s
   figures: power_mw=108.07 setup_slack_ns=0.21922 hold_slack_ns=0.055924
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=162
   SIGNOFF PASS prml_adapt: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock was not compared in the clone, which has no lock beside it; it
passes in the project's own checkout.
