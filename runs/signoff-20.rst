.. ===========================================================================
.. signoff-20.rst : both grades' sign-off of the current base
.. ===========================================================================

==========================================================
Run signoff-20: both grades on the current base
==========================================================

Run signoff-20 was ``make signoff RUN=signoff-20 THREADS=4`` in a clean
checkout of commit ec8e1ad, with its build folder a copy of run repro-5's
build A (the fix stage of commit f9ca308; no stage input changed since, and
the build step found every stage up to date). It ran every own step and
both grades' whole runs with ``--record``, side by side, in 57 minutes. A
first try on the fix stage of commit 8dc63a4 was stopped after its
clock-route step failed (run fix-1).

Verdicts
========

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
         fail cell_area_um2: 6.51e+05 (at most 6.4704e+05)
   SIGNOFF FAIL prml_adapt (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN prml_adapt_150 (not signed off): 27 passed; open: slack, goals; not applicable: lock, frozen, rebuilt, levels, record
   signoff: fill-timing-150 signoff-140 signoff-150-wait
   25 passed, 3 failed

At 140 MHz every check but the goals passes: setup, hold, electrical,
routing, DRC, LVS, antenna, crossings with the new entries, the faults
(5 of 5, the crossing faults among them), equivalence, gate-level
simulation, mutants and coverage. The cell-area goal fails by 3,965 um2
(0.6%), and the pending list at the run's commit did not hold it, so the
verdict is FAIL; the row is added after the run. At 150 MHz the bare layout
misses setup by 0.092 ns, as the pending list states.

Figures
=======

+------------------------------+-------------------+-------------------+
| Figure                       | 140 MHz           | 150 MHz           |
+==============================+===================+===================+
| Setup slack, slow            | +0.3698 ns        | -0.0920 ns        |
+------------------------------+-------------------+-------------------+
| Setup slack, fill grounded   | +0.1385 ns        | -0.3233 ns        |
|                              | (run fill-26)     | (19 ends under    |
|                              |                   | +0.050 ns)        |
+------------------------------+-------------------+-------------------+
| Hold slack, fast             | +0.0862 ns        | +0.0862 ns        |
+------------------------------+-------------------+-------------------+
| Power at the workload        | 91.845 mW         | 98.361 mW         |
+------------------------------+-------------------+-------------------+
| Static IR drop, worst rail   | 1.02 mV (0.085%)  | 1.10 mV (0.091%)  |
+------------------------------+-------------------+-------------------+
| Throughput                   | 560 Msample/s     | 600 Msample/s     |
+------------------------------+-------------------+-------------------+
| Cell area                    | 651,005 um2       | 651,005 um2       |
+------------------------------+-------------------+-------------------+

The worst setup end at both grades is ``u_sweep.lane_word_1[2]`` to
``u_sweep.pair_count_01[10]``. The clock report passes at every corner
under both grades' constraints: skew 0.465 ns and latest pin 2.766 ns at
slow, clock-pin slew 82 ps at typical, worst SRAM read +0.661 ns at
140 MHz. The clock-route check passes. The access-count power
(``make power-report``) was not run on this base.

The excerpts are in ``runs/signoff-20-excerpts.txt`` and the 140 MHz run's
results in the sign-off results.
