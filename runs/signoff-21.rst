.. ===========================================================================
.. signoff-21.rst : both grades' sign-off of the base with shared SRAM ties
.. ===========================================================================

==========================================================
Run signoff-21: both grades on the current base
==========================================================

Run signoff-21 was ``make signoff RUN=signoff-21 THREADS=4`` in a clean
checkout of commit f40c7d5, with its build folder a copy of run repro-6's
build A (the fix stage of commit 3a63553; no stage input changed since, and
the build step found every stage up to date). It ran every own step and
both grades' whole runs with ``--record``, side by side, in 54 minutes.

Verdicts
========

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS prml_adapt: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   OPEN  goals        3 of 4 items passed, 0 s
         fail setup_slack_ns: -0.15051 (at least 0.417) [open: ...]
   SIGNOFF OPEN prml_adapt_150 (not signed off): 27 passed; open: slack, goals; not applicable: lock, frozen, rebuilt, levels, record
   signoff: fill-timing-150 signoff-150-wait
   26 passed, 2 failed

The 140 MHz grade is signed off on this layout, its five goals among the
checks: setup, hold, electrical, routing, DRC with the kit's extra rules,
LVS, antenna, crossings, the faults (5 of 5, the crossing faults among
them), equivalence, gate-level simulation, mutants and coverage. The lock
check is not applicable in a checkout outside the project's folder. At
150 MHz the bare layout misses setup by 0.151 ns, and the grade's goal and
the own step ``fill-timing-150`` fail, as the pending list states.

Figures
=======

+------------------------------+-------------------+-------------------+
| Figure                       | 140 MHz           | 150 MHz           |
+==============================+===================+===================+
| Setup slack, slow            | +0.3113 ns        | -0.1505 ns        |
+------------------------------+-------------------+-------------------+
| Setup slack, fill grounded   | +0.1202 ns        | -0.3416 ns        |
|                              | (run fill-27)     | (15 ends under    |
|                              |                   | +0.050 ns)        |
+------------------------------+-------------------+-------------------+
| Hold slack, fast             | +0.1200 ns        | +0.1200 ns        |
+------------------------------+-------------------+-------------------+
| Power at the workload        | 91.856 mW         | 98.373 mW         |
+------------------------------+-------------------+-------------------+
| Static IR drop, worst rail   | 0.99 mV (0.083%)  | 1.06 mV (0.088%)  |
+------------------------------+-------------------+-------------------+
| Throughput                   | 560 Msample/s     | 600 Msample/s     |
+------------------------------+-------------------+-------------------+
| Cell area                    | 637,509 um2       | 637,509 um2       |
+------------------------------+-------------------+-------------------+

The worst setup end at both grades is ``in_row[10]`` to
``u_equalizer_1.product[15]``, then ``u_sweep.lane_word_1[1]`` to
``u_sweep.pair_count_01[11]`` (+0.347 ns at 140 MHz). With the fill
grounded the sweep's end binds. The clock report passes at every corner
under both grades' constraints: skew 0.445 ns and latest pin 2.745 ns at
slow, clock-pin slew 83 ps at typical, worst SRAM read +0.660 ns at
140 MHz and +0.198 ns at 150 MHz. The clock-route check passes on 260
clock nets. The access-count power (``make power-report``) was not run on
this base.

The excerpts are in ``runs/signoff-21-excerpts.txt`` and the 140 MHz run's
results in the sign-off results.
