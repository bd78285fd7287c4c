.. ===========================================================================
.. signoff-19.rst : both grades' sign-off of the layout closed at 150 MHz
.. ===========================================================================

==========================================================
Run signoff-19: both grades on the layout of run speed-5
==========================================================

Run signoff-19 was ``make signoff RUN=signoff-19 THREADS=4`` in a clean
checkout of commit a7a216b, with its build folder a copy of run speed-5's
(built at commit 017a785; no stage input changed between the two commits,
and the build step found every stage up to date). It ran every own step
and both grades' whole runs with ``--record``, side by side.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS prml_adapt: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN prml_adapt_150 (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record
   OPEN  goals        3 of 4 items passed, 0 s
         fail setup_slack_ns: 0.10471 (at least 0.417) [open: ...]
   signoff: fill-timing-150 signoff-150-wait
   24 passed, 2 failed

The 140 MHz grade is signed off on this layout, its goals among the
checks. The 150 MHz grade passes every check but its setup goal, which is
on the pending list, and the own step ``fill-timing-150`` fails, as the
pending list states: with the fill grounded, two ends keep less than
+0.050 ns and the setup item fails (worst -0.077 ns, as in run fill-22).
The step ``signoff-150-wait`` fails because that run's verdict is OPEN,
not PASS. Lock was compared in the project's checkout (``signoff lock``:
LOCK PASS); from the clean checkout, which has no shared folder beside it,
sign-off reports it as not applicable.

Figures
=======

+------------------------------+-------------------+-------------------+
| Figure                       | 140 MHz           | 150 MHz           |
+==============================+===================+===================+
| Setup slack, slow            | +0.5665 ns        | +0.1047 ns        |
+------------------------------+-------------------+-------------------+
| Hold slack, fast             | +0.1276 ns        | +0.1276 ns        |
+------------------------------+-------------------+-------------------+
| Power at the workload        | 91.419 mW         | 97.741 mW         |
+------------------------------+-------------------+-------------------+
| Power by access counts       | 106.2 mW          | 113.6 mW          |
+------------------------------+-------------------+-------------------+
| Static IR drop, VDD / VSS    | 0.910 / 0.807 mV  | 0.975 / 0.864 mV  |
+------------------------------+-------------------+-------------------+
| Throughput                   | 560 Msample/s     | 600 Msample/s     |
+------------------------------+-------------------+-------------------+
| Cell area                    | 638,250 um2       | 638,250 um2       |
+------------------------------+-------------------+-------------------+

The access-count power is ``make power-report`` on each grade's sign-off
folder: sign-off's figure with the SRAMs priced at their reads and writes
(26.0 pJ and 33.4 pJ) instead of sign-off's enable duties. The clock
report passes at every corner under both grades' constraints: skew 0.519 ns
and latest pin 2.711 ns at slow, clock-pin slew 82 ps at typical, and each
SRAM's read setup, input setup and input hold as in the specification,
section 9.2. The clock-route check passes on the 264 clock nets above the leaf buffers. DRC with the
kit's extra rules, LVS, antenna, routing, IR drop, equivalence, gate-level
simulation, coverage and mutants pass under both grades; the control
mutant that survives is release 1.5's mutant 104, now numbered 105.

The excerpts are in ``runs/signoff-19-excerpts.txt`` and the 140 MHz run's
results in the sign-off results.
